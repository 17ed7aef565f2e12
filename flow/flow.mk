FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
ifndef TOOLS_DIR
include $(PROJECT_DIR)/tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= $(PROJECT_DIR)/build
# The thread count is part of every stage's key, because placement and routing results depend on it.
NUM_CORES ?= 8
PKT_PERIOD_PS ?= 1066.7
ECO_PERIOD_PS ?= 1025.6
OPENROAD ?= openroad
export PKT_PERIOD_PS
export REPORT_PERIODS = $(PKT_PERIOD_PS) $(ECO_PERIOD_PS)

LEVELS = mre_slice mre_chunk mre_top
SIGNOFF ?= signoff

# Early sign-off reads the globally placed slice, which every landing builds, and the other levels' netlists.
EARLY_INPUT_mre_slice ?= $(BUILD_DIR)/mre_slice/gpl.def
EARLY_INPUT_mre_chunk ?= $(BUILD_DIR)/mre_chunk/synth/mre_chunk.v
EARLY_INPUT_mre_top ?= $(BUILD_DIR)/mre_top/synth/mre_top.v
# Threads of an early run; signoff's own default is every core of the machine.
EARLY_CORES ?= $(shell nproc)
PARTITIONS = mre_slice mre_chunk

# COMPACT DERIVATIVE
# The derivative builds the same modules from synthesis on at its own period, in build folders, flow settings and
# partition views of its own, so that none of its stages reads or writes a released one. Each level's period, module
# and settings go to every tool by that level's own variables, never by the environment that make was started in.
COMPACT_SUFFIX = _compact
COMPACT_PERIOD_PS ?= 1025.6
COMPACT_LEVELS = $(addsuffix $(COMPACT_SUFFIX),$(LEVELS))
COMPACT_PARTITIONS = $(addsuffix $(COMPACT_SUFFIX),$(PARTITIONS))
EARLY_INPUT_mre_slice$(COMPACT_SUFFIX) ?= $(BUILD_DIR)/mre_slice$(COMPACT_SUFFIX)/synth/mre_slice.v
EARLY_INPUT_mre_chunk$(COMPACT_SUFFIX) ?= $(BUILD_DIR)/mre_chunk$(COMPACT_SUFFIX)/synth/mre_chunk.v
EARLY_INPUT_mre_top$(COMPACT_SUFFIX) ?= $(BUILD_DIR)/mre_top$(COMPACT_SUFFIX)/synth/mre_top.v
$(foreach level,$(LEVELS),$(eval MODULE_$(level) = $(level))$(eval MODULE_$(level)$(COMPACT_SUFFIX) = $(level)))
$(foreach level,$(LEVELS),$(eval PERIOD_PS_$(level) = $$(PKT_PERIOD_PS))$(eval PERIOD_PS_$(level)$(COMPACT_SUFFIX) = $$(COMPACT_PERIOD_PS)))
PARTITION_LEVELS_mre_top = $(PARTITIONS)
PARTITION_LEVELS_mre_top$(COMPACT_SUFFIX) = $(COMPACT_PARTITIONS)

# A released level's flow settings are its own folder. A derivative level reads its module's folder, then its own,
# which holds the settings that reshape it.
$(foreach level,$(LEVELS),$(eval FLOW_FILES_$(level) = $$(filter-out %/pins.tcl,$$(wildcard $$(FLOW_DIR)/$(level)/*))))
$(foreach level,$(COMPACT_LEVELS),$(eval FLOW_FILES_$(level) = $$(filter-out %/pins.tcl,$$(wildcard $$(FLOW_DIR)/$$(MODULE_$(level))/*)) $$(wildcard $$(FLOW_DIR)/$(level)/*)))

# The compact floorplan's budgets for the slice's replica port, the chunk partition's ack port and completion ready, and
# both partitions' scan ports in functional mode (the plan's timing budgets)
SDC_VARIABLES_mre_slice$(COMPACT_SUFFIX) = REPLICA_SHARE=0.75 TEST_SHARE=0.70
SDC_VARIABLES_mre_chunk$(COMPACT_SUFFIX) = ACK_SHARE=0.65 COMPLETION_READY_SHARE=0.65 TEST_SHARE=0.70

# Environment of every tool that reads a level's constraints. The released levels take the constraints' defaults.
$(foreach level,$(COMPACT_LEVELS),$(eval LEVEL_ENV_$(level) = PKT_PERIOD_PS=$$(COMPACT_PERIOD_PS) $$(SDC_VARIABLES_$(level))))

# SOURCES AND MACROS BY LEVEL
# A level reads the shared modules and its own. The top sees the partitions' declarations only, as black boxes.
RTL_ALL = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
RTL_OWN = $(PROJECT_DIR)/rtl/$(1).sv $(sort $(wildcard $(PROJECT_DIR)/rtl/$(1)_*.sv))
RTL_SHARED = $(PROJECT_DIR)/rtl/mre_pkg.sv $(filter-out %/mre_pkg.sv $(foreach level,$(LEVELS),$(call RTL_OWN,$(level))),$(RTL_ALL))
RTL_mre_slice ?= $(RTL_SHARED) $(call RTL_OWN,mre_slice)
RTL_mre_chunk ?= $(RTL_SHARED) $(call RTL_OWN,mre_chunk)
RTL_mre_top ?= $(RTL_SHARED) $(call RTL_OWN,mre_top) $(PROJECT_DIR)/rtl/mre_slice.sv $(PROJECT_DIR)/rtl/mre_chunk.sv
$(foreach level,$(LEVELS),$(eval RTL_$(level)$(COMPACT_SUFFIX) = $$(RTL_$(level))))
MACROS_mre_slice = fakeram_256x64 fakeregfile_64x64 fakeram7_256x32
MACROS_mre_chunk = fakeram7_128x64 fakeram7_256x32
MACROS_mre_top =
BLACKBOXES_mre_slice =
BLACKBOXES_mre_chunk =
BLACKBOXES_mre_top = $(PARTITIONS)
BLOCK_LIBS_mre_slice =
BLOCK_LIBS_mre_chunk =
$(foreach level,$(LEVELS),$(eval MACROS_$(level)$(COMPACT_SUFFIX) = $$(MACROS_$(level)))$(eval BLACKBOXES_$(level)$(COMPACT_SUFFIX) = $$(BLACKBOXES_$(level))))
BLOCK_LIBS_mre_slice$(COMPACT_SUFFIX) =
BLOCK_LIBS_mre_chunk$(COMPACT_SUFFIX) =
# $(call block_views,top level): the partitions' slow and fast timing views
block_views = $(foreach block,$(PARTITION_LEVELS_$(1)),$(BUILD_DIR)/$(block)/views/$(MODULE_$(block))_slow.lib $(BUILD_DIR)/$(block)/views/$(MODULE_$(block))_fast.lib)
BLOCK_LIBS_mre_top = $(call block_views,mre_top)
BLOCK_LEFS_mre_top = $(foreach block,$(PARTITION_LEVELS_mre_top),$(BUILD_DIR)/$(block)/views/$(MODULE_$(block)).lef)
BLOCK_GDS_mre_top = $(foreach block,$(PARTITION_LEVELS_mre_top),$(BUILD_DIR)/$(block)/final.gds)
BLOCK_LIBS_mre_top$(COMPACT_SUFFIX) = $(call block_views,mre_top$(COMPACT_SUFFIX))
BLOCK_LEFS_mre_top$(COMPACT_SUFFIX) = $(foreach block,$(PARTITION_LEVELS_mre_top$(COMPACT_SUFFIX)),$(BUILD_DIR)/$(block)/views/$(MODULE_$(block)).lef)
BLOCK_GDS_mre_top$(COMPACT_SUFFIX) = $(foreach block,$(PARTITION_LEVELS_mre_top$(COMPACT_SUFFIX)),$(BUILD_DIR)/$(block)/final.gds)

# The partitions' views come from their routed databases and extracted wires. VIEW_STAGE=place gives early views from placement.
VIEW_STAGE ?= final
$(foreach level,$(LEVELS) $(COMPACT_LEVELS),$(eval VIEW_SPEF_$(level) = $(if $(filter final,$(VIEW_STAGE)),$(BUILD_DIR)/$(level)/final.spef)))

# CONTENT KEYS
# A stage runs again only when the key of its inputs changes. The key file is rewritten only then, so make sees a new date only on new content.
# $(call content_key,key file,input files,settings)
define content_key
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | cut -c1-64; echo '$(3)'; } | sha256sum | cut -c1-64 > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "Key changed: $(1)"; fi
endef

# $(call orfs_variables,period)
orfs_variables = PROJECT_DIR=$(PROJECT_DIR) PKT_PERIOD_PS=$(1) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*' SKIP_REPORT_METRICS=1 $(ORFS_TOOL_VARS) $(ORFS_EXTRA)
ORFS_VARIABLES = $(call orfs_variables,$(PKT_PERIOD_PS))

.PHONY: FORCE
FORCE:

# CLOSING ECO
# A level that names a closing ECO runs it on the flow's routed database, and its result becomes the level's final
# database, wires and stream. The flow's own result stays beside it as final_flow.*.
FINAL_ECO_mre_top$(COMPACT_SUFFIX) = $(PROJECT_DIR)/eco/mre_top$(COMPACT_SUFFIX)_1.tcl

# $(call final_eco,level)
define final_eco
	cp $(BUILD_DIR)/$(1)/final.odb $(BUILD_DIR)/$(1)/final_flow.odb
	cp $(BUILD_DIR)/$(1)/final.spef $(BUILD_DIR)/$(1)/final_flow.spef
	rm -f $(BUILD_DIR)/$(1)/final_eco_report.txt
	env PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) $(LEVEL_ENV_$(1)) LEVEL_SDC=$(PROJECT_DIR)/constraints/$(MODULE_$(1)).sdc \
	  LIBS_SLOW="$(call level_libs,$(1),SS)" LIBS_FAST="$(call level_libs,$(1),FF)" DONT_USE_CELLS='$(ECO_DONT_USE_CELLS)' \
	  FILL_CELLS='$(ECO_FILL_CELLS)' MIN_ROUTING_LAYER=$(word 1,$(ECO_ROUTING_LAYERS_$(MODULE_$(1)))) \
	  MAX_ROUTING_LAYER=$(word 2,$(ECO_ROUTING_LAYERS_$(MODULE_$(1)))) ECO_START_DB=$(BUILD_DIR)/$(1)/final_flow.odb \
	  ECO_START_SPEF=$(BUILD_DIR)/$(1)/final_flow.spef ECO_OUT_DB=$(BUILD_DIR)/$(1)/final.odb ECO_OUT_DEF=$(BUILD_DIR)/$(1)/final.def \
	  ECO_OUT_SPEF=$(BUILD_DIR)/$(1)/final.spef ECO_REPORT=$(BUILD_DIR)/$(1)/final_eco_report.txt \
	  ECO_MOVES=$(BUILD_DIR)/$(1)/final_eco_moves.txt ECO_DRC_REPORT=$(BUILD_DIR)/$(1)/final_eco_drc.rpt \
	  $(PNR_RUN) $(FINAL_ECO_$(1)) > $(BUILD_DIR)/$(1)/final_eco.log 2>&1
	cat $(BUILD_DIR)/$(1)/final_eco_report.txt
	cp $(BUILD_DIR)/$(1)/final.def $($(1)_RESULTS)/6_final.def
endef

# $(call level_rules,level)
define level_rules
$(1)_ORFS = $$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
  WORK_HOME=$(BUILD_DIR)/$(1)/orfs LEVEL_BUILD_DIR=$(BUILD_DIR)/$(1) $(ORFS_VARIABLES_$(1))
$(1)_RESULTS = $(BUILD_DIR)/$(1)/orfs/results/asap7/$(MODULE_$(1))/base
$(1)_FLOORPLAN_INPUTS = $(BUILD_DIR)/$(1)/synth/$(MODULE_$(1)).v $(PROJECT_DIR)/constraints/$(MODULE_$(1)).sdc \
  $(FLOW_FILES_$(1)) $(FLOW_DIR)/floorplan_size.tcl $(FLOW_DIR)/scan_swap.tcl \
  $(wildcard $(FLOW_DIR)/pdn_*.tcl) $$(BLOCK_LIBS_$(1)) $$(BLOCK_LEFS_$(1))
$(1)_PLACE_INPUTS = $(BUILD_DIR)/$(1)/floorplan.odb $(FLOW_CONFIGS_$(1)) $(PROJECT_DIR)/constraints/$(MODULE_$(1)).sdc \
  $(FLOW_DIR)/$(MODULE_$(1))/pins.tcl $(FLOW_DIR)/scan_stitch.tcl

# SYNTHESIS
$(BUILD_DIR)/$(1)/synth.key: FORCE $$(BLOCK_LIBS_$(1))
	$$(call content_key,$$@,$$(RTL_$(1)) $(PROJECT_DIR)/constraints/$(MODULE_$(1)).sdc $(TOOLS_DIR)/synth.tcl $$(BLOCK_LIBS_$(1)),$(PERIOD_PS_$(1)) $$(MACROS_$(1))$(if $(LEVEL_ENV_$(1)), $(LEVEL_ENV_$(1))))

$(BUILD_DIR)/$(1)/synth/$(MODULE_$(1)).v: $(BUILD_DIR)/$(1)/synth.key
	$$(call synthesize,$(MODULE_$(1)),$$(RTL_$(1)),$(PROJECT_DIR)/constraints/$(MODULE_$(1)).sdc,$$(MACROS_$(1)),$$(filter %_slow.lib,$$(BLOCK_LIBS_$(1))),$$(BLACKBOXES_$(1)),$(BUILD_DIR)/$(1)/synth,$(LEVEL_ENV_$(1)))
	grep -E '^(cells|registers|area|worst slack)' $(BUILD_DIR)/$(1)/synth/results.txt

# FLOORPLAN
$(BUILD_DIR)/$(1)/floorplan.key: FORCE $(BUILD_DIR)/$(1)/synth/$(MODULE_$(1)).v
	$$(call content_key,$$@,$$($(1)_FLOORPLAN_INPUTS),$(PERIOD_PS_$(1)) $(ORFS_VARIABLES_$(1)))

$(BUILD_DIR)/$(1)/floorplan.odb $(BUILD_DIR)/$(1)/floorplan.sdc &: $(BUILD_DIR)/$(1)/floorplan.key
	rm -rf $(BUILD_DIR)/$(1)/orfs
	$$($(1)_ORFS) do-yosys do-1_synth do-floorplan
	cp $$($(1)_RESULTS)/2_floorplan.odb $$@
	cp $$($(1)_RESULTS)/2_floorplan.sdc $(BUILD_DIR)/$(1)/floorplan.sdc

# PLACEMENT
$(BUILD_DIR)/$(1)/place.key: FORCE $(BUILD_DIR)/$(1)/floorplan.odb $(BUILD_DIR)/$(1)/floorplan.sdc
	$$(call content_key,$$@,$$($(1)_PLACE_INPUTS) $(FLOW_DIR)/report_place.tcl,$(PERIOD_PS_$(1)) $(ECO_PERIOD_PS) $(ORFS_VARIABLES_$(1)))

$(BUILD_DIR)/$(1)/place.odb $(BUILD_DIR)/$(1)/place.sdc &: $(BUILD_DIR)/$(1)/place.key
	mkdir -p $$($(1)_RESULTS)
	cp $(BUILD_DIR)/$(1)/floorplan.odb $$($(1)_RESULTS)/2_floorplan.odb
	cp $(BUILD_DIR)/$(1)/floorplan.sdc $$($(1)_RESULTS)/2_floorplan.sdc
	$$($(1)_ORFS) do-place
	cp $$($(1)_RESULTS)/3_place.odb $$@
	cp $$($(1)_RESULTS)/3_place.sdc $(BUILD_DIR)/$(1)/place.sdc
	env $(LEVEL_ENV_$(1)) PLACED_DB=$$@ PLACED_DEF=$(BUILD_DIR)/$(1)/place.def LEVEL_SDC=$(PROJECT_DIR)/constraints/$(MODULE_$(1)).sdc \
	  REPORT=$(BUILD_DIR)/$(1)/place_timing.txt LIBS_SLOW="$$(call level_libs,$(1),SS)" \
	  PERIODS="$(PERIOD_PS_$(1)) $(ECO_PERIOD_PS)" $(PNR_RUN) $(FLOW_DIR)/report_place.tcl > $(BUILD_DIR)/$(1)/place_report.log 2>&1
	cat $(BUILD_DIR)/$(1)/place_timing.txt

$(BUILD_DIR)/$(1)/picture.key: FORCE $(BUILD_DIR)/$(1)/place.odb
	$$(call content_key,$$@,$(BUILD_DIR)/$(1)/place.def $(FLOW_DIR)/picture.tcl,)

$(BUILD_DIR)/$(1)/place.png: $(BUILD_DIR)/$(1)/picture.key
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD_DIR)/$(1)/place.def LAYOUT_LEFS="$$(call level_lefs,$(1))" \
	  PICTURE=$$@ $(OPENROAD) -exit -no_init $(FLOW_DIR)/picture.tcl > $(BUILD_DIR)/$(1)/picture.log 2>&1

# GLOBAL PLACEMENT AND ITS CHECKS
# The quick path for every landing: floorplan, scan, pins and timing-driven global placement, held to the constraints and the floorplan targets.
$(BUILD_DIR)/$(1)/gpl.key: FORCE $(BUILD_DIR)/$(1)/floorplan.odb $(BUILD_DIR)/$(1)/floorplan.sdc
	$$(call content_key,$$@,$$($(1)_PLACE_INPUTS),$(PERIOD_PS_$(1)) $(ORFS_VARIABLES_$(1)))

$(BUILD_DIR)/$(1)/gpl.odb $(BUILD_DIR)/$(1)/gpl.def &: $(BUILD_DIR)/$(1)/gpl.key
	mkdir -p $$($(1)_RESULTS)
	cp $(BUILD_DIR)/$(1)/floorplan.odb $$($(1)_RESULTS)/2_floorplan.odb
	cp $(BUILD_DIR)/$(1)/floorplan.sdc $$($(1)_RESULTS)/2_floorplan.sdc
	$$($(1)_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $$($(1)_RESULTS)/3_3_place_gp.odb $(BUILD_DIR)/$(1)/gpl.odb
	env PLACED_DB=$(BUILD_DIR)/$(1)/gpl.odb PLACED_DEF=$(BUILD_DIR)/$(1)/gpl.def $(PNR_RUN) $(FLOW_DIR)/write_def.tcl > $(BUILD_DIR)/$(1)/gpl_def.log 2>&1

.PHONY: $(1)-gpl-check
$(1)-gpl-check: $(BUILD_DIR)/$(1)/gpl.def
	env $(LEVEL_ENV_$(1)) CHECK_DEF=$(BUILD_DIR)/$(1)/gpl.def CHECK_LEFS="$$(call level_lefs,$(1))" CHECK_LIBS="$$(call level_libs,$(1),SS)" \
	  CHECK_SDC=$(PROJECT_DIR)/constraints/$(MODULE_$(1)).sdc $(OPENROAD) -exit -no_init $(FLOW_DIR)/check_gpl.tcl > $(BUILD_DIR)/$(1)/gpl_check.log 2>&1
	! grep -E '^Warning: There (is|are) [0-9]+|not found|Error' $(BUILD_DIR)/$(1)/gpl_check.log
	$$(call check_floorplan,$(1),$(BUILD_DIR)/$(1)/gpl.def,0)

# EARLY SIGN-OFF
.PHONY: $(1)-early
$(1)-early: $$(EARLY_INPUT_$(1))
	$$(SIGNOFF) run signoff/$(1).toml -j $$(EARLY_CORES) --early $$(EARLY_INPUT_$(1))

# CLOCK TREE
$(BUILD_DIR)/$(1)/cts.key: FORCE $(BUILD_DIR)/$(1)/place.odb $(BUILD_DIR)/$(1)/place.sdc
	$$(call content_key,$$@,$(BUILD_DIR)/$(1)/place.odb $(BUILD_DIR)/$(1)/place.sdc $(FLOW_CONFIGS_$(1)) $(PROJECT_DIR)/constraints/$(MODULE_$(1)).sdc \
	  $(FLOW_DIR)/cts_macro_clocks.tcl $(FLOW_DIR)/post_cts.tcl $(FLOW_DIR)/report_stage.tcl $$(BLOCK_LIBS_$(1)),$(PERIOD_PS_$(1)) $(ECO_PERIOD_PS) $(ORFS_VARIABLES_$(1)))

$(BUILD_DIR)/$(1)/cts.odb $(BUILD_DIR)/$(1)/cts.sdc $(BUILD_DIR)/$(1)/cts.def &: $(BUILD_DIR)/$(1)/cts.key
	mkdir -p $$($(1)_RESULTS)
	cp $(BUILD_DIR)/$(1)/place.odb $$($(1)_RESULTS)/3_place.odb
	cp $(BUILD_DIR)/$(1)/place.sdc $$($(1)_RESULTS)/3_place.sdc
	env STAGE_REPORT=$(BUILD_DIR)/$(1)/cts_timing.txt $$($(1)_ORFS) do-cts
	cp $$($(1)_RESULTS)/4_cts.odb $(BUILD_DIR)/$(1)/cts.odb
	cp $$($(1)_RESULTS)/4_cts.sdc $(BUILD_DIR)/$(1)/cts.sdc
	$$(call write_def,$(1),cts)
	cat $(BUILD_DIR)/$(1)/cts_timing.txt

# GLOBAL ROUTE
# Overflow stops the flow here, ahead of the detailed router.
$(BUILD_DIR)/$(1)/grt.key: FORCE $(BUILD_DIR)/$(1)/cts.odb
	$$(call content_key,$$@,$(BUILD_DIR)/$(1)/cts.odb $(BUILD_DIR)/$(1)/cts.sdc $(FLOW_CONFIGS_$(1)) $(PROJECT_DIR)/constraints/$(MODULE_$(1)).sdc \
	  $(FLOW_DIR)/grt_layers.tcl $(FLOW_DIR)/report_stage.tcl $$(BLOCK_LIBS_$(1)),$(PERIOD_PS_$(1)) $(ECO_PERIOD_PS) $(ORFS_VARIABLES_$(1)))

$(BUILD_DIR)/$(1)/grt.odb $(BUILD_DIR)/$(1)/grt.sdc $(BUILD_DIR)/$(1)/grt.def &: $(BUILD_DIR)/$(1)/grt.key
	mkdir -p $$($(1)_RESULTS)
	cp $(BUILD_DIR)/$(1)/cts.odb $$($(1)_RESULTS)/4_cts.odb
	cp $(BUILD_DIR)/$(1)/cts.sdc $$($(1)_RESULTS)/4_cts.sdc
	env STAGE_REPORT=$(BUILD_DIR)/$(1)/grt_timing.txt $$($(1)_ORFS) do-grt
	cp $$($(1)_RESULTS)/5_1_grt.odb $(BUILD_DIR)/$(1)/grt.odb
	cp $$($(1)_RESULTS)/5_1_grt.sdc $(BUILD_DIR)/$(1)/grt.sdc
	cp $(BUILD_DIR)/$(1)/orfs/reports/asap7/$(MODULE_$(1))/base/congestion.rpt $(BUILD_DIR)/$(1)/grt_congestion.rpt 2>/dev/null || : > $(BUILD_DIR)/$(1)/grt_congestion.rpt
	$$(call write_def,$(1),grt)
	grep -E '^Total|^M[0-9]' $(BUILD_DIR)/$(1)/orfs/logs/asap7/$(MODULE_$(1))/base/5_1_grt.log | tail -12 > $(BUILD_DIR)/$(1)/grt_overflow.txt
	cat $(BUILD_DIR)/$(1)/grt_timing.txt $(BUILD_DIR)/$(1)/grt_overflow.txt
	! test -s $(BUILD_DIR)/$(1)/grt_congestion.rpt

# DETAILED ROUTE AND FILL CELLS
$(BUILD_DIR)/$(1)/route.key: FORCE $(BUILD_DIR)/$(1)/grt.odb
	$$(call content_key,$$@,$(BUILD_DIR)/$(1)/grt.odb $(BUILD_DIR)/$(1)/grt.sdc $(FLOW_CONFIGS_$(1)),$(ORFS_VARIABLES_$(1)))

$(BUILD_DIR)/$(1)/route.odb $(BUILD_DIR)/$(1)/route.sdc $(BUILD_DIR)/$(1)/route.def &: $(BUILD_DIR)/$(1)/route.key
	mkdir -p $$($(1)_RESULTS)
	cp $(BUILD_DIR)/$(1)/grt.odb $$($(1)_RESULTS)/5_1_grt.odb
	cp $(BUILD_DIR)/$(1)/grt.sdc $$($(1)_RESULTS)/5_1_grt.sdc
	$$($(1)_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $$($(1)_RESULTS)/5_route.odb $(BUILD_DIR)/$(1)/route.odb
	cp $$($(1)_RESULTS)/5_route.sdc $(BUILD_DIR)/$(1)/route.sdc
	$$(call write_def,$(1),route)
	grep 'Number of violations' $(BUILD_DIR)/$(1)/orfs/logs/asap7/$(MODULE_$(1))/base/5_2_route.log | tail -1 | sed 's/.*= *//; s/\.$$$$//' > $(BUILD_DIR)/$(1)/route_drc.txt
	echo "Router violations: $$$$(cat $(BUILD_DIR)/$(1)/route_drc.txt)"

# FINAL DATABASE, EXTRACTION AND SLACK
# The final step writes the database and the DEF before it extracts parasitics.
$(BUILD_DIR)/$(1)/final.key: FORCE $(BUILD_DIR)/$(1)/route.odb
	$$(call content_key,$$@,$(BUILD_DIR)/$(1)/route.odb $(BUILD_DIR)/$(1)/route.sdc $(FLOW_CONFIGS_$(1)) $(PROJECT_DIR)/constraints/$(MODULE_$(1)).sdc \
	  $(FLOW_DIR)/report_stage.tcl $(FLOW_DIR)/report_routed.tcl $$(BLOCK_LIBS_$(1))$(if $(FINAL_ECO_$(1)), $$(ECO_SCRIPTS)),$(PERIOD_PS_$(1)) $(ECO_PERIOD_PS) $(ORFS_VARIABLES_$(1)))

$(BUILD_DIR)/$(1)/final.odb $(BUILD_DIR)/$(1)/final.def $(BUILD_DIR)/$(1)/final.spef &: $(BUILD_DIR)/$(1)/final.key
	mkdir -p $$($(1)_RESULTS)
	cp $(BUILD_DIR)/$(1)/route.odb $$($(1)_RESULTS)/5_route.odb
	cp $(BUILD_DIR)/$(1)/route.sdc $$($(1)_RESULTS)/5_route.sdc
	$$($(1)_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $$($(1)_RESULTS)/6_final.odb $(BUILD_DIR)/$(1)/final.odb
	cp $$($(1)_RESULTS)/6_final.def $(BUILD_DIR)/$(1)/final.def
	cp $$($(1)_RESULTS)/6_final.spef $(BUILD_DIR)/$(1)/final.spef
	$(if $(FINAL_ECO_$(1)),$$(call final_eco,$(1)))
	env $(LEVEL_ENV_$(1)) ROUTED_DB=$(BUILD_DIR)/$(1)/final.odb ROUTED_SPEF=$(BUILD_DIR)/$(1)/final.spef LEVEL_SDC=$(PROJECT_DIR)/constraints/$(MODULE_$(1)).sdc \
	  LIBS_SLOW="$$(call level_libs,$(1),SS)" LIBS_FAST="$$(call level_libs,$(1),FF)" STAGE_REPORT=$(BUILD_DIR)/$(1)/final_timing.txt \
	  REPORT_PERIODS="$(PERIOD_PS_$(1)) $(ECO_PERIOD_PS)" FLOW_HOME=$(FLOW_HOME) PROJECT_DIR=$(PROJECT_DIR) \
	  $(PNR_RUN) $(FLOW_DIR)/report_routed.tcl > $(BUILD_DIR)/$(1)/final_report.log 2>&1
	cat $(BUILD_DIR)/$(1)/final_timing.txt

# GDS
# The stream keeps the cells as instances under the platform's layer map. The platform's map puts pin shapes on datatype 251 and metal on 0.
$(BUILD_DIR)/$(1)/final.gds: $(BUILD_DIR)/$(1)/final.def $$(BLOCK_GDS_$(1)) $(FLOW_DIR)/gds_pins.py
	$$($(1)_ORFS) do-gds
	klayout -b -r $(FLOW_DIR)/gds_pins.py -rd in_gds=$$($(1)_RESULTS)/6_final.gds -rd out_gds=$$@ \
	  -rd pin_datatype=$(GDS_PIN_DATATYPE) -rd metal_datatype=$(GDS_METAL_DATATYPE) > $(BUILD_DIR)/$(1)/gds_pins.log 2>&1
	cat $(BUILD_DIR)/$(1)/gds_pins.log

$(BUILD_DIR)/$(1)/final.png: $(BUILD_DIR)/$(1)/final.def $(FLOW_DIR)/picture.tcl
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD_DIR)/$(1)/final.def LAYOUT_LEFS="$$(call level_lefs,$(1))" \
	  PICTURE=$$@ $(OPENROAD) -exit -no_init $(FLOW_DIR)/picture.tcl > $(BUILD_DIR)/$(1)/final_picture.log 2>&1

# PARTITION VIEWS
$(BUILD_DIR)/$(1)/views.key: FORCE $(BUILD_DIR)/$(1)/$(VIEW_STAGE).odb
	$$(call content_key,$$@,$(BUILD_DIR)/$(1)/$(VIEW_STAGE).odb $$(VIEW_SPEF_$(1)) $(PROJECT_DIR)/constraints/$(MODULE_$(1)).sdc $(FLOW_DIR)/write_views.tcl,slow typical fast$(if $(LEVEL_ENV_$(1)), $(LEVEL_ENV_$(1))))

$(BUILD_DIR)/$(1)/views/$(MODULE_$(1)).lef $(BUILD_DIR)/$(1)/views/$(MODULE_$(1))_slow.lib $(BUILD_DIR)/$(1)/views/$(MODULE_$(1))_typ.lib $(BUILD_DIR)/$(1)/views/$(MODULE_$(1))_fast.lib &: $(BUILD_DIR)/$(1)/views.key
	mkdir -p $(BUILD_DIR)/$(1)/views
	env $(LEVEL_ENV_$(1)) PLACED_DB=$(BUILD_DIR)/$(1)/$(VIEW_STAGE).odb VIEW_SPEF="$$(VIEW_SPEF_$(1))" LEVEL_SDC=$(PROJECT_DIR)/constraints/$(MODULE_$(1)).sdc VIEW_CORNER=slow \
	  VIEW_LIBS="$$(call level_libs,$(1),SS)" VIEW_LIB=$(BUILD_DIR)/$(1)/views/$(MODULE_$(1))_slow.lib VIEW_LEF=$(BUILD_DIR)/$(1)/views/$(MODULE_$(1)).lef \
	  $(PNR_RUN) $(FLOW_DIR)/write_views.tcl > $(BUILD_DIR)/$(1)/views/slow.log 2>&1
	env $(LEVEL_ENV_$(1)) PLACED_DB=$(BUILD_DIR)/$(1)/$(VIEW_STAGE).odb VIEW_SPEF="$$(VIEW_SPEF_$(1))" LEVEL_SDC=$(PROJECT_DIR)/constraints/$(MODULE_$(1)).sdc VIEW_CORNER=fast \
	  VIEW_LIBS="$$(call level_libs,$(1),FF)" VIEW_LIB=$(BUILD_DIR)/$(1)/views/$(MODULE_$(1))_fast.lib \
	  $(PNR_RUN) $(FLOW_DIR)/write_views.tcl > $(BUILD_DIR)/$(1)/views/fast.log 2>&1
	env $(LEVEL_ENV_$(1)) PLACED_DB=$(BUILD_DIR)/$(1)/$(VIEW_STAGE).odb VIEW_SPEF="$$(VIEW_SPEF_$(1))" LEVEL_SDC=$(PROJECT_DIR)/constraints/$(MODULE_$(1)).sdc VIEW_CORNER=typical \
	  VIEW_LIBS="$$(call level_libs,$(1),TT)" VIEW_LIB=$(BUILD_DIR)/$(1)/views/$(MODULE_$(1))_typ.lib \
	  $(PNR_RUN) $(FLOW_DIR)/write_views.tcl > $(BUILD_DIR)/$(1)/views/typical.log 2>&1

# FLOORPLAN CHECK
.PHONY: $(1)-check
$(1)-check: $(BUILD_DIR)/$(1)/place.odb
	$$(call check_floorplan,$(1),$(BUILD_DIR)/$(1)/place.def)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-views $(1)-cts $(1)-grt $(1)-route $(1)-final
$(1)-cts: $(BUILD_DIR)/$(1)/cts.odb
$(1)-grt: $(BUILD_DIR)/$(1)/grt.odb
$(1)-route: $(BUILD_DIR)/$(1)/route.odb
$(1)-final: $(BUILD_DIR)/$(1)/final.gds $(BUILD_DIR)/$(1)/final.png
$(1)-views: $(BUILD_DIR)/$(1)/views/$(MODULE_$(1)).lef
$(1)-synth: $(BUILD_DIR)/$(1)/synth/$(MODULE_$(1)).v
$(1)-floorplan: $(BUILD_DIR)/$(1)/floorplan.odb
$(1)-place: $(BUILD_DIR)/$(1)/place.odb $(BUILD_DIR)/$(1)/place.png
endef

GDS_PIN_DATATYPE = 251
GDS_METAL_DATATYPE = 0

# $(call write_def,level,stage)
define write_def
	env PLACED_DB=$(BUILD_DIR)/$(1)/$(2).odb PLACED_DEF=$(BUILD_DIR)/$(1)/$(2).def $(PNR_RUN) $(FLOW_DIR)/write_def.tcl > $(BUILD_DIR)/$(1)/$(2)_def.log 2>&1
endef

# LIBRARIES FOR REPORTS
PLATFORM_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
VIEW_NAME_SS = slow
VIEW_NAME_TT = typ
VIEW_NAME_FF = fast
# $(call level_libs,level,corner)
level_libs = $(filter-out %_FAKE.lib %_250407.lib.gz,$(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(2)_nldm_*.lib*))) \
  $(foreach macro,$(MACROS_$(1)),$(PLATFORM_LIB_DIR)/$(macro).lib) \
  $(foreach block,$(PARTITION_LEVELS_$(1)),$(BUILD_DIR)/$(block)/views/$(MODULE_$(block))_$(VIEW_NAME_$(2)).lib)
# $(call level_lefs,level)
level_lefs = $(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS_$(1)),$(PLATFORM_LEF_DIR)/$(macro).lef) \
  $(foreach block,$(PARTITION_LEVELS_$(1)),$(BUILD_DIR)/$(block)/views/$(MODULE_$(block)).lef)

# FLOORPLAN TARGETS
# Utilization in percent of the core after placement, allowed down to UTILIZATION_SPAN points below the routed target.
UTILIZATION_mre_slice = 52
UTILIZATION_mre_chunk = 54
UTILIZATION_SPAN = 15
PIN_SIDES_mre_slice = * bottom
PIN_SIDES_mre_chunk = * left
PIN_SIDES_mre_top = iss_* right ack_* right * left
ASPECT_mre_top = 1.3
CHANNEL_mre_top = 12
$(foreach level,$(LEVELS),$(eval UTILIZATION_$(level)$(COMPACT_SUFFIX) = $$(UTILIZATION_$(level)))$(eval PIN_SIDES_$(level)$(COMPACT_SUFFIX) = $$(PIN_SIDES_$(level))))
ASPECT_mre_top$(COMPACT_SUFFIX) = 1.3
ASPECT_SPAN_mre_top$(COMPACT_SUFFIX) = 0.05
CHANNEL_mre_top$(COMPACT_SUFFIX) = 12
# A side channel of the chunk partition carries repeaters, so it must hold rows of cells between the two 2.16 um halos.
CHANNEL_MIN_mre_top$(COMPACT_SUFFIX) = 6.48
PIN_CHANNEL = 4

# The derivative's routed partitions are held to their utilization within half a point either way.
$(foreach level,$(COMPACT_PARTITIONS),$(eval UTILIZATION_ROUTED_$(level) = $$(UTILIZATION_$(level))))
UTILIZATION_ROUTED_SPAN = 0.5

# The utilization rule judges a placement, whose figure must leave the tree and repair their share, so a routed layout
# (fourth argument: routed) is held to every rule but that one, or to its routed target where the level has one.
# $(call check_floorplan,level,def[,legalized: 1 or 0][,routed])
define check_floorplan
	env CHECK_DEF=$(2) CHECK_LEGALIZED=$(if $(3),$(3),1) CHECK_LEFS="$(call level_lefs,$(1))" CHECK_CONFIG="$(FLOW_CONFIGS_$(1))" \
	  CHECK_LIMITS=$(PROJECT_DIR)/signoff/$(1).limits.toml CHECK_UTILIZATION="$(if $(4),,$(UTILIZATION_$(1)))" \
	  CHECK_UTILIZATION_SPAN=$(UTILIZATION_SPAN) CHECK_PIN_SIDES="$(PIN_SIDES_$(1))" CHECK_PIN_CHANNEL=$(PIN_CHANNEL) \
	  CHECK_ORIENTED='fake*' CHECK_ASPECT="$(ASPECT_$(1))" CHECK_CHANNEL="$(CHANNEL_$(1))"$(call check_floorplan_options,$(1),$(4)) \
	  $(OPENROAD) -exit -no_init $(PROJECT_DIR)/scripts/check_floorplan.tcl
endef

# The aspect span, the channel minimum and the routed target reach the check only for a level that sets them.
# $(call check_floorplan_options,level[,routed])
check_floorplan_options = $(if $(2),$(if $(UTILIZATION_ROUTED_$(1)), CHECK_UTILIZATION_ROUTED=$(UTILIZATION_ROUTED_$(1)) \
  CHECK_UTILIZATION_ROUTED_SPAN=$(UTILIZATION_ROUTED_SPAN)))$(if $(ASPECT_SPAN_$(1)), CHECK_ASPECT_SPAN=$(ASPECT_SPAN_$(1)))$(if \
  $(CHANNEL_MIN_$(1)), CHECK_CHANNEL_MIN=$(CHANNEL_MIN_$(1)))

$(foreach level,$(LEVELS),$(eval ORFS_VARIABLES_$(level) = $$(ORFS_VARIABLES))$(eval FLOW_CONFIGS_$(level) = $$(FLOW_DIR)/$(level)/config.mk))
$(foreach level,$(COMPACT_LEVELS),$(eval ORFS_VARIABLES_$(level) = $$(call orfs_variables,$$(COMPACT_PERIOD_PS)) $$(SDC_VARIABLES_$(level))) \
  $(eval FLOW_CONFIGS_$(level) = $$(FLOW_DIR)/$$(MODULE_$(level))/config.mk $$(FLOW_DIR)/$(level)/config.mk))

$(foreach level,$(LEVELS) $(COMPACT_LEVELS),$(eval $(call level_rules,$(level))))

# BLOCK PICTURE
# The README's picture (runs/mre_top.png): the top's outline with each partition instance in place and named, and every
# level's SRAM macros and placed logic cells, from the routed DEFs. make readme-picture copies it into runs/.
# The labels need Qt, so KLayout runs with -z on the offscreen platform, where -b has no text drawing.
BLOCK_PICTURE = $(BUILD_DIR)/mre_top/block.png
BLOCK_PICTURE_LEFS = $(sort $(foreach level,$(LEVELS),$(filter-out $(BUILD_DIR)/%,$(call level_lefs,$(level)))))
$(BLOCK_PICTURE): $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/final.def) $(FLOW_DIR)/block_picture.py
	env QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r $(FLOW_DIR)/block_picture.py -rd top_def=$(BUILD_DIR)/mre_top/final.def \
	  -rd part_defs="$(foreach level,$(PARTITIONS),$(BUILD_DIR)/$(level)/final.def)" -rd lefs="$(BLOCK_PICTURE_LEFS)" \
	  -rd period_ps=$(PKT_PERIOD_PS) -rd out=$@ > $(BUILD_DIR)/mre_top/block_picture.log 2>&1
	cat $(BUILD_DIR)/mre_top/block_picture.log

mre_top-final: $(BLOCK_PICTURE)

# The derivative's picture, drawn the same way from its own routed DEFs
COMPACT_PICTURE = $(BUILD_DIR)/mre_top$(COMPACT_SUFFIX)/block.png
$(COMPACT_PICTURE): $(foreach level,$(COMPACT_LEVELS),$(BUILD_DIR)/$(level)/final.def) $(FLOW_DIR)/block_picture.py
	env QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r $(FLOW_DIR)/block_picture.py -rd top_def=$(BUILD_DIR)/mre_top$(COMPACT_SUFFIX)/final.def \
	  -rd part_defs="$(foreach level,$(COMPACT_PARTITIONS),$(BUILD_DIR)/$(level)/final.def)" -rd lefs="$(BLOCK_PICTURE_LEFS)" \
	  -rd period_ps=$(COMPACT_PERIOD_PS) -rd out=$@ > $(BUILD_DIR)/mre_top$(COMPACT_SUFFIX)/block_picture.log 2>&1
	cat $(BUILD_DIR)/mre_top$(COMPACT_SUFFIX)/block_picture.log

mre_top$(COMPACT_SUFFIX)-final: $(COMPACT_PICTURE)

.PHONY: readme-picture
readme-picture: $(BLOCK_PICTURE) $(COMPACT_PICTURE)
	cp $(BLOCK_PICTURE) $(PROJECT_DIR)/runs/mre_top.png
	cp $(COMPACT_PICTURE) $(PROJECT_DIR)/runs/mre_top_compact.png

# A hand-made floorplan with faults of every kind, which the check must refuse.
# CLOCK REPORT
# Skew and insertion delay at the port registers of each routed level, one line a level.
CLOCK_REPORT_LEVELS ?= $(LEVELS)
.PHONY: clock-report
clock-report:
	rm -f $(BUILD_DIR)/clock_report.txt
	$(foreach level,$(CLOCK_REPORT_LEVELS),env CLOCK_LEVEL=$(level) CLOCK_NAME=pkt_clk CLOCK_DEF=$(BUILD_DIR)/$(level)/final.def \
	  CLOCK_SPEF=$(BUILD_DIR)/$(level)/final.spef CLOCK_SDC=$(PROJECT_DIR)/constraints/$(level).sdc CLOCK_LEFS="$(call level_lefs,$(level))" \
	  CLOCK_LIBS="$(call level_libs,$(level),SS)" FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init $(PROJECT_DIR)/scripts/report_clocks.tcl \
	  2>&1 | grep '^$(level) ' >> $(BUILD_DIR)/clock_report.txt;)
	cat $(BUILD_DIR)/clock_report.txt

# SIDE CHANNELS OF THE COMPACT TOP
# The nets that run in the channels beside the chunk partition, counted from the routed DEF for the plan's channel budget.
.PHONY: channel-report
channel-report:
	python3 $(PROJECT_DIR)/scripts/channel_nets.py --def $(BUILD_DIR)/mre_top$(COMPACT_SUFFIX)/final.def \
	  --lefs $(foreach block,$(COMPACT_PARTITIONS),$(BUILD_DIR)/$(block)/views/$(MODULE_$(block)).lef)

.PHONY: check-floorplan-refuses
check-floorplan-refuses:
	! $(call check_floorplan,mre_slice,$(PROJECT_DIR)/tests/cases/bad_floorplan.def)

.PHONY: flow-place
flow-place: $(foreach level,$(LEVELS),$(level)-place)
