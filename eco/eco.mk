# TIMING ECO OF THE 975 MHZ REVISION
# Each level's rounds start from its routed 937.5 MHz database and run in order, the partitions first. The top's rounds
# time the partitions by their 975 MHz views. A round's outputs land in build/LEVEL_975/, and the last round's become
# that revision's final database, layout, wires and stream.
ECO_ROUNDS_mre_slice = 1
ECO_ROUNDS_mre_chunk = 1 2
ECO_ROUNDS_mre_top = 1
ECO_SUFFIX = _975

# The flow's cell settings, so that the rounds pick from the same cells and lay the same fill
ECO_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ECO_FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
  $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))
ECO_ROUTING_LAYERS_mre_slice = M2 M6
ECO_ROUTING_LAYERS_mre_chunk = M2 M6
ECO_ROUTING_LAYERS_mre_top = M2 M7
ECO_SCRIPTS = $(wildcard $(PROJECT_DIR)/eco/*.tcl)

eco_dir = $(BUILD_DIR)/$(1)$(ECO_SUFFIX)

# A level's libraries with the partitions' 975 MHz views in place of their 937.5 MHz ones
# $(call eco_libs,level,corner)
eco_libs = $(foreach lib,$(call level_libs,$(1),$(2)),$(if $(filter $(BUILD_DIR)/%,$(lib)),$(subst /views/,$(ECO_SUFFIX)/views/,$(lib)),$(lib)))
eco_lefs = $(foreach lef,$(call level_lefs,$(1)),$(if $(filter $(BUILD_DIR)/%,$(lef)),$(subst /views/,$(ECO_SUFFIX)/views/,$(lef)),$(lef)))
eco_block_views = $(foreach block,$(BLACKBOXES_$(1)),$(call eco_dir,$(block))/views/$(block)_slow.lib $(call eco_dir,$(block))/views/$(block)_fast.lib)

# Rounds are numbered from 1, and each starts from the one before it, the first from the routed 937.5 MHz database.
# $(call eco_start,level,round)
eco_start = $(if $(filter 1,$(2)),$(BUILD_DIR)/$(1)/final,$(call eco_dir,$(1))/round$(word $(2),0 1 2 3 4 5 6 7 8))

# $(call eco_round_rules,level,round,start database,start wires)
define eco_round_rules
$(call eco_dir,$(1))/round$(2).key: FORCE $(3) $(4) $$(call eco_block_views,$(1))
	$$(call content_key,$$@,$(3) $(4) $(ECO_SCRIPTS) $(PROJECT_DIR)/constraints/$(1).sdc $$(call eco_block_views,$(1)),$(ECO_PERIOD_PS) $(NUM_CORES) $(ECO_DONT_USE_CELLS) $(ECO_FILL_CELLS) $(ECO_ROUTING_LAYERS_$(1)))

$(call eco_dir,$(1))/round$(2).odb $(call eco_dir,$(1))/round$(2).def $(call eco_dir,$(1))/round$(2).spef &: $(call eco_dir,$(1))/round$(2).key
	rm -f $(call eco_dir,$(1))/round$(2)_report.txt
	env PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) PKT_PERIOD_PS=$(ECO_PERIOD_PS) LEVEL_SDC=$(PROJECT_DIR)/constraints/$(1).sdc \
	  LIBS_SLOW="$$(call eco_libs,$(1),SS)" LIBS_FAST="$$(call eco_libs,$(1),FF)" DONT_USE_CELLS='$(ECO_DONT_USE_CELLS)' \
	  FILL_CELLS='$(ECO_FILL_CELLS)' MIN_ROUTING_LAYER=$(word 1,$(ECO_ROUTING_LAYERS_$(1))) MAX_ROUTING_LAYER=$(word 2,$(ECO_ROUTING_LAYERS_$(1))) \
	  ECO_START_DB=$(3) ECO_START_SPEF=$(4) ECO_OUT_DB=$(call eco_dir,$(1))/round$(2).odb ECO_OUT_DEF=$(call eco_dir,$(1))/round$(2).def \
	  ECO_OUT_SPEF=$(call eco_dir,$(1))/round$(2).spef ECO_REPORT=$(call eco_dir,$(1))/round$(2)_report.txt \
	  ECO_MOVES=$(call eco_dir,$(1))/round$(2)_moves.txt ECO_DRC_REPORT=$(call eco_dir,$(1))/round$(2)_drc.rpt \
	  $(PNR_RUN) $(PROJECT_DIR)/eco/$(1)_$(2).tcl > $(call eco_dir,$(1))/round$(2).log 2>&1
	cat $(call eco_dir,$(1))/round$(2)_report.txt
endef

# $(call eco_equiv_rules,level,round)
define eco_equiv_rules
.PHONY: $(1)-eco-equiv-round$(2)
$(1)-eco-equiv-round$(2): $(call eco_dir,$(1))/round$(2).odb
	$$(call equivalence,$(1),$(call eco_dir,$(1))/round$(2).odb,$(call eco_dir,$(1))/equiv-round$(2))
endef

# $(call eco_level_rules,level)
define eco_level_rules
$(foreach round,$(ECO_ROUNDS_$(1)),$(eval $(call eco_round_rules,$(1),$(round),$(call eco_start,$(1),$(round)).odb,$(call eco_start,$(1),$(round)).spef)))

$(call eco_dir,$(1))/final.odb $(call eco_dir,$(1))/final.def $(call eco_dir,$(1))/final.spef &: $(call eco_dir,$(1))/round$(lastword $(ECO_ROUNDS_$(1))).odb
	cp $(call eco_dir,$(1))/round$(lastword $(ECO_ROUNDS_$(1))).odb $(call eco_dir,$(1))/final.odb
	cp $(call eco_dir,$(1))/round$(lastword $(ECO_ROUNDS_$(1))).def $(call eco_dir,$(1))/final.def
	cp $(call eco_dir,$(1))/round$(lastword $(ECO_ROUNDS_$(1))).spef $(call eco_dir,$(1))/final.spef

# The stream is merged by the flow's own step from the final DEF, in a flow folder of the revision's own. The level's
# flow settings find the partitions beside the level's build folder, so the top's merge runs from a folder whose
# neighbours are links to the partitions' 975 MHz builds. Overriding the views on the command line instead drops the
# platform's LVT and SLVT LEFs, and the stream then places their flipped cells a row off.
$(call eco_dir,$(1))/final.gds: $(call eco_dir,$(1))/final.def $(foreach block,$(BLACKBOXES_$(1)),$(call eco_dir,$(block))/final.gds) $(FLOW_DIR)/gds_pins.py
	mkdir -p $(call eco_dir,$(1))/orfs/results/asap7/$(1)/base $(call eco_dir,$(1))/orfs/logs/asap7/$(1)/base $(call eco_dir,$(1))/levels/$(1)
	$(foreach block,$(BLACKBOXES_$(1)),ln -sfn $(call eco_dir,$(block)) $(call eco_dir,$(1))/levels/$(block) &&) true
	cp $(call eco_dir,$(1))/final.def $(call eco_dir,$(1))/orfs/results/asap7/$(1)/base/6_final.def
	$$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(call eco_dir,$(1))/orfs \
	  LEVEL_BUILD_DIR=$(call eco_dir,$(1))/levels/$(1) $(ORFS_VARIABLES) do-gds
	klayout -b -r $(FLOW_DIR)/gds_pins.py -rd in_gds=$(call eco_dir,$(1))/orfs/results/asap7/$(1)/base/6_final.gds -rd out_gds=$$@ \
	  -rd pin_datatype=$(GDS_PIN_DATATYPE) -rd metal_datatype=$(GDS_METAL_DATATYPE) > $(call eco_dir,$(1))/gds_pins.log 2>&1
	cat $(call eco_dir,$(1))/gds_pins.log

$(call eco_dir,$(1))/final.png: $(call eco_dir,$(1))/final.def $(FLOW_DIR)/picture.tcl
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(call eco_dir,$(1))/final.def LAYOUT_LEFS="$$(call eco_lefs,$(1))" \
	  PICTURE=$$@ $(OPENROAD) -exit -no_init $(FLOW_DIR)/picture.tcl > $(call eco_dir,$(1))/final_picture.log 2>&1

# Partition views of the revision, one session a corner, as for the 937.5 MHz ones
$(call eco_dir,$(1))/views.key: FORCE $(call eco_dir,$(1))/final.odb
	$$(call content_key,$$@,$(call eco_dir,$(1))/final.odb $(call eco_dir,$(1))/final.spef $(PROJECT_DIR)/constraints/$(1).sdc $(FLOW_DIR)/write_views.tcl,$(ECO_PERIOD_PS) slow typical fast)

$(call eco_dir,$(1))/views/$(1).lef $(call eco_dir,$(1))/views/$(1)_slow.lib $(call eco_dir,$(1))/views/$(1)_typ.lib $(call eco_dir,$(1))/views/$(1)_fast.lib &: $(call eco_dir,$(1))/views.key
	mkdir -p $(call eco_dir,$(1))/views
	$(foreach corner,slow:SS:slow fast:FF:fast typical:TT:typ,env PKT_PERIOD_PS=$(ECO_PERIOD_PS) PLACED_DB=$(call eco_dir,$(1))/final.odb \
	  VIEW_SPEF=$(call eco_dir,$(1))/final.spef LEVEL_SDC=$(PROJECT_DIR)/constraints/$(1).sdc VIEW_CORNER=$(word 1,$(subst :, ,$(corner))) \
	  VIEW_LIBS="$$(call level_libs,$(1),$(word 2,$(subst :, ,$(corner))))" VIEW_LIB=$(call eco_dir,$(1))/views/$(1)_$(word 3,$(subst :, ,$(corner))).lib \
	  $(if $(filter slow,$(word 1,$(subst :, ,$(corner)))),VIEW_LEF=$(call eco_dir,$(1))/views/$(1).lef) \
	  $(PNR_RUN) $(FLOW_DIR)/write_views.tcl > $(call eco_dir,$(1))/views/$(word 1,$(subst :, ,$(corner))).log 2>&1 &&) true

# Equivalence of each round's netlist with the RTL
$(foreach round,$(ECO_ROUNDS_$(1)),$(eval $(call eco_equiv_rules,$(1),$(round))))

.PHONY: $(1)-eco $(1)-eco-views
$(1)-eco: $(call eco_dir,$(1))/final.gds $(call eco_dir,$(1))/final.png
$(1)-eco-views: $(call eco_dir,$(1))/views/$(1).lef
endef

$(foreach level,$(LEVELS),$(eval $(call eco_level_rules,$(level))))

.PHONY: eco
eco: $(foreach block,$(PARTITIONS),$(block)-eco $(block)-eco-views) mre_top-eco

# FLOORPLAN CHECK OF THE REVISION
# The routed layout of the revision is held to the floorplan targets of its placement, the placed utilization aside.
.PHONY: $(foreach level,$(LEVELS),$(level)-eco-check)
$(foreach level,$(LEVELS),$(level)-eco-check): %-eco-check:
	$(call check_floorplan,$*,$(call eco_dir,$*)/final.def,1,routed)
