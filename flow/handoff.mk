# HAND-OFF VIEWS
# Each revision is handed off from its own routed databases, into one folder a revision and level. Keys, logs and the
# extraction's scratch file stay under work/.
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_REVISIONS = 937p5 975 compact
HANDOFF_PERIOD_937p5 = $(PKT_PERIOD_PS)
HANDOFF_PERIOD_975 = $(ECO_PERIOD_PS)
HANDOFF_PERIOD_compact = $(COMPACT_PERIOD_PS)
HANDOFF_SUFFIX_937p5 =
HANDOFF_SUFFIX_975 = _975
HANDOFF_SUFFIX_compact = $(COMPACT_SUFFIX)
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_LIBRARY_SS = slow
HANDOFF_LIBRARY_TT = typical
HANDOFF_LIBRARY_FF = fast
HANDOFF_RC_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_RC_SCRIPT = $(FLOW_HOME)/platforms/asap7/setRC.tcl
HANDOFF_TECH_LEF = $(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef

# A partition's views at the top come from the same revision's hand-off.
# $(call handoff_blocks,revision,level,file suffix)
handoff_blocks = $(foreach block,$(BLACKBOXES_$(2)),$(HANDOFF_DIR)/$(1)/$(block)/$(block)$(3))
# $(call handoff_libs,revision,level,corner)
handoff_libs = $(filter-out $(BUILD_DIR)/%,$(call level_libs,$(2),$(3))) $(call handoff_blocks,$(1),$(2),_$(VIEW_NAME_$(3)).lib)
# $(call handoff_lefs,revision,level)
handoff_lefs = $(filter-out $(BUILD_DIR)/%,$(call level_lefs,$(2))) $(call handoff_blocks,$(1),$(2),.lef)

# A derivative level's tools read its constraints with the level's own variables, its period among them, which its
# written SDC then holds resolved. A released level takes the revision's period alone.
# $(call handoff_level_env,revision,level)
handoff_level_env = $(strip $(LEVEL_ENV_$(2)$(HANDOFF_SUFFIX_$(1))))
handoff_env = $(or $(call handoff_level_env,$(1),$(2)),PKT_PERIOD_PS=$(HANDOFF_PERIOD_$(1)))
handoff_key = $(HANDOFF_PERIOD_$(1))$(if $(call handoff_level_env,$(1),$(2)), $(call handoff_level_env,$(1),$(2)))

# $(call handoff_require,revision,source folder,files)
# Nothing is handed off without the revision's database. A DEF, SPEF or GDS older than the database is left from an
# earlier layout, and stops the run too.
define handoff_require
	@test -s $(2)/final.odb || { echo "handoff $(1): $(2)/final.odb is missing"; exit 1; }
	@for file in $(3); do \
	  test -s $$file || { echo "handoff $(1): $$file is missing"; exit 1; }; \
	  ! test $$file -ot $(2)/final.odb || { echo "handoff $(1): $$file is older than $(2)/final.odb"; exit 1; }; \
	done
endef

# $(call handoff_rules,revision,level,source folder,hand-off folder,work folder)
define handoff_rules
# GDS
$(5)/gds.key: FORCE
	$$(call handoff_require,$(1),$(3),$(3)/final.gds)
	$$(call content_key,$$@,$(3)/final.gds,)

$(4)/$(2).gds: $(5)/gds.key
	mkdir -p $(4)
	cp $(3)/final.gds $$@

# ABSTRACT
$(5)/lef.key: FORCE
	$$(call handoff_require,$(1),$(3),)
	$$(call content_key,$$@,$(3)/final.odb $(FLOW_DIR)/write_handoff.tcl,)

$(4)/$(2).lef: $(5)/lef.key
	mkdir -p $(4)
	env HANDOFF_DB=$(3)/final.odb HANDOFF_LIBS= HANDOFF_LEF=$$@ $$(PNR_RUN) $(FLOW_DIR)/write_handoff.tcl > $(5)/lef.log 2>&1

# NETLISTS
$(5)/netlist.key: FORCE
	$$(call handoff_require,$(1),$(3),)
	$$(call content_key,$$@,$(3)/final.odb $(FLOW_DIR)/write_handoff.tcl,)

$(4)/$(2).v $(4)/$(2)_physical.v &: $(5)/netlist.key
	mkdir -p $(4)
	env HANDOFF_DB=$(3)/final.odb HANDOFF_LIBS= HANDOFF_NETLIST=$(4)/$(2).v HANDOFF_PHYSICAL_NETLIST=$(4)/$(2)_physical.v \
	  $$(PNR_RUN) $(FLOW_DIR)/write_handoff.tcl > $(5)/netlist.log 2>&1

# PARASITICS
# Extracted from the DEF with the open tool and the platform's rules, as sign-off extracts. ASAP7 has one RC set, so
# every sign-off corner gets the same extraction under its own name.
$(5)/spef.key: FORCE $(call handoff_blocks,$(1),$(2),.lef)
	$$(call handoff_require,$(1),$(3),$(3)/final.def)
	$$(call content_key,$$@,$(3)/final.def $(call handoff_lefs,$(1),$(2)) $(HANDOFF_RC_RULES) $(HANDOFF_RC_SCRIPT) \
	  $(FLOW_DIR)/extract_handoff.tcl,$(HANDOFF_CORNERS))

$(foreach corner,$(HANDOFF_CORNERS),$(4)/$(2)_$(corner).spef) &: $(5)/spef.key
	mkdir -p $(4)
	env HANDOFF_DEF=$(3)/final.def HANDOFF_LEFS="$(call handoff_lefs,$(1),$(2))" \
	  HANDOFF_LIBS="$(filter-out $(BUILD_DIR)/%,$(call level_libs,$(2),SS))" HANDOFF_RC_SCRIPT=$(HANDOFF_RC_SCRIPT) \
	  HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) HANDOFF_SPEF=$(5)/extracted.spef \
	  $$(OPENROAD) -exit -no_init -threads $$(NUM_CORES) $(FLOW_DIR)/extract_handoff.tcl > $(5)/spef.log 2>&1
	for corner in $(HANDOFF_CORNERS); do cp $(5)/extracted.spef $(4)/$(2)_$$$$corner.spef; done
	rm $(5)/extracted.spef

# CHECK
# The open tool reads the views back: the abstract against each corner's Liberty, both netlists linked, and the
# functional constraints timed on the logical netlist with the slow corner's wires, where every name must resolve.
# Linking the physical netlist warns that the SRAM views have no supply pins, which is expected.
$(5)/check.key: FORCE $(4)/$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(4)/$(2)_$(VIEW_NAME_$(corner)).lib) $(4)/$(2).v \
  $(4)/$(2)_SS.spef $(4)/$(2)_func.sdc $(call handoff_blocks,$(1),$(2),.lef) $(call handoff_blocks,$(1),$(2),_slow.lib)
	$$(call content_key,$$@,$$(filter-out FORCE,$$^) $(4)/$(2)_physical.v $(call handoff_lefs,$(1),$(2)) \
	  $(call handoff_libs,$(1),$(2),SS) $(FLOW_DIR)/check_handoff.tcl,)

$(5)/check.txt: $(5)/check.key
	env CHECK_REVISION=$(1) CHECK_DESIGN=$(2) CHECK_TECH_LEF=$(HANDOFF_TECH_LEF) CHECK_VIEWS= \
	  CHECK_LEFS="$(filter-out $(HANDOFF_TECH_LEF),$(call handoff_lefs,$(1),$(2)))" CHECK_LIBS="$(call handoff_libs,$(1),$(2),SS)" \
	  CHECK_NETLIST=$(4)/$(2)_physical.v CHECK_SPEF= $$(OPENROAD) -exit -no_init $(FLOW_DIR)/check_handoff.tcl > $(5)/check_physical.log 2>&1
	env CHECK_REVISION=$(1) CHECK_DESIGN=$(2) CHECK_TECH_LEF=$(HANDOFF_TECH_LEF) CHECK_LEF=$(4)/$(2).lef \
	  CHECK_VIEWS="$(foreach corner,$(HANDOFF_CORNERS),$(4)/$(2)_$(VIEW_NAME_$(corner)).lib)" \
	  CHECK_LEFS="$(filter-out $(HANDOFF_TECH_LEF),$(call handoff_lefs,$(1),$(2)))" CHECK_LIBS="$(call handoff_libs,$(1),$(2),SS)" \
	  CHECK_NETLIST=$(4)/$(2).v CHECK_SPEF=$(4)/$(2)_SS.spef CHECK_SDC=$(4)/$(2)_func.sdc \
	  $$(OPENROAD) -exit -no_init -threads $$(NUM_CORES) $(FLOW_DIR)/check_handoff.tcl > $(5)/check.log 2>&1
	! grep 'not found' $(5)/check.log
	grep -h -E '^handoff |^Found ' $(5)/check_physical.log $(5)/check.log > $$@
	cat $$@
endef

# $(call handoff_liberty,revision,level,source folder,hand-off folder,work folder,corner)
# One corner a session, from the SDC in the flow's mode, as the partitions' own views. The top's SDC sets its drivers
# even under VIEW_WITHOUT_DRIVERS. Its Liberty came out byte for byte the same from a copy without that line, so the
# SDC is read as it stands.
define handoff_liberty
$(5)/lib_$(6).key: FORCE $(call handoff_blocks,$(1),$(2),_$(VIEW_NAME_$(6)).lib)
	$$(call handoff_require,$(1),$(3),$(3)/final.spef)
	$$(call content_key,$$@,$(3)/final.odb $(3)/final.spef $(PROJECT_DIR)/constraints/$(2).sdc $(FLOW_DIR)/write_views.tcl \
	  $(call handoff_libs,$(1),$(2),$(6)),$(call handoff_key,$(1),$(2)) $(HANDOFF_LIBRARY_$(6)))

$(4)/$(2)_$(VIEW_NAME_$(6)).lib: $(5)/lib_$(6).key
	mkdir -p $(4)
	env -u SIGNOFF_MODE $(call handoff_env,$(1),$(2)) FLOW_HOME=$(FLOW_HOME) PLACED_DB=$(3)/final.odb VIEW_SPEF=$(3)/final.spef \
	  LEVEL_SDC=$(PROJECT_DIR)/constraints/$(2).sdc VIEW_CORNER=$(HANDOFF_LIBRARY_$(6)) VIEW_LIBS="$(call handoff_libs,$(1),$(2),$(6))" \
	  VIEW_LIB=$$@ $$(PNR_RUN) $(FLOW_DIR)/write_views.tcl > $(5)/lib_$(6).log 2>&1
endef

# $(call handoff_constraints,revision,level,source folder,hand-off folder,work folder,mode)
define handoff_constraints
$(5)/sdc_$(6).key: FORCE $(4)/$(2)_SS.spef $(call handoff_blocks,$(1),$(2),_slow.lib)
	$$(call handoff_require,$(1),$(3),)
	$$(call content_key,$$@,$(3)/final.odb $(4)/$(2)_SS.spef $(PROJECT_DIR)/constraints/$(2).sdc $(FLOW_DIR)/write_handoff.tcl \
	  $(call handoff_libs,$(1),$(2),SS),$(call handoff_key,$(1),$(2)) $(6))

$(4)/$(2)_$(6).sdc: $(5)/sdc_$(6).key
	env SIGNOFF_MODE=$(6) $(call handoff_env,$(1),$(2)) HANDOFF_DB=$(3)/final.odb HANDOFF_LIBS="$(call handoff_libs,$(1),$(2),SS)" \
	  HANDOFF_SPEF=$(4)/$(2)_SS.spef HANDOFF_SDC=$(PROJECT_DIR)/constraints/$(2).sdc HANDOFF_CONSTRAINTS=$$@ \
	  $$(PNR_RUN) $(FLOW_DIR)/write_handoff.tcl > $(5)/sdc_$(6).log 2>&1
endef

# $(call handoff_files,revision,level)
handoff_files = $(foreach suffix,.gds .lef .v _physical.v $(foreach corner,$(HANDOFF_CORNERS),_$(VIEW_NAME_$(corner)).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc),$(HANDOFF_DIR)/$(1)/$(2)/$(2)$(suffix))

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(LEVELS), \
  $(eval $(call handoff_rules,$(revision),$(level),$(BUILD_DIR)/$(level)$(HANDOFF_SUFFIX_$(revision)),$(HANDOFF_DIR)/$(revision)/$(level),$(HANDOFF_DIR)/work/$(revision)/$(level))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(revision),$(level),$(BUILD_DIR)/$(level)$(HANDOFF_SUFFIX_$(revision)),$(HANDOFF_DIR)/$(revision)/$(level),$(HANDOFF_DIR)/work/$(revision)/$(level),$(corner)))) \
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(revision),$(level),$(BUILD_DIR)/$(level)$(HANDOFF_SUFFIX_$(revision)),$(HANDOFF_DIR)/$(revision)/$(level),$(HANDOFF_DIR)/work/$(revision)/$(level),$(mode))))))

# MANIFEST
# Every file of a revision with its SHA-256, for sha256sum -c in the revision's folder.
# $(call handoff_manifest,revision)
define handoff_manifest
$(HANDOFF_DIR)/$(1)/manifest.txt: $(foreach level,$(LEVELS),$(call handoff_files,$(1),$(level)) $(HANDOFF_DIR)/work/$(1)/$(level)/check.txt)
	{ echo "# Generated by make handoff (flow/handoff.mk) from the routed databases, packet clock $(HANDOFF_PERIOD_$(1)) ps"; \
	  cd $(HANDOFF_DIR)/$(1) && sha256sum $(foreach level,$(LEVELS),$(patsubst $(HANDOFF_DIR)/$(1)/%,%,$(call handoff_files,$(1),$(level)))); } > $$@.new
	mv $$@.new $$@

handoff-$(1): $(HANDOFF_DIR)/$(1)/manifest.txt
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_manifest,$(revision))))

.PHONY: handoff $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))
handoff: $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))
