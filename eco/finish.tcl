# FILL
# Fill is laid again beside every changed cell, of the flavours that the flow lays: plain fillers of RVT, and fillers
# and decaps of LVT and SLVT.
remove_fillers
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# DATABASE, LAYOUT AND EXTRACTED WIRES
write_db $::env(ECO_OUT_DB)
write_def $::env(ECO_OUT_DEF)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(ECO_OUT_SPEF)

# The round's figures after the moves come from its own extraction.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_OUT_SPEF)
}
