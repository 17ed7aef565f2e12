foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)

# EXTRACTION
# The technology LEF gives the cuts no resistance. The platform's RC script sets them on the linked design, so vias
# count as they do in sign-off.
source $::env(HANDOFF_RC_SCRIPT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $::env(HANDOFF_SPEF)
