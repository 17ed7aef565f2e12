PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(PROJECT_DIR)/build
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4

include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/flow/flow.mk
include $(PROJECT_DIR)/eco/eco.mk
include $(PROJECT_DIR)/flow/feed_points.mk
include $(PROJECT_DIR)/flow/handoff.mk
include $(PROJECT_DIR)/tools/equiv.mk
include $(PROJECT_DIR)/tools/mutant_equiv.mk
include $(PROJECT_DIR)/model/model.mk

.DEFAULT_GOAL := help
.PHONY: help
help:
	@echo "make ci          checks run on every landing"
	@echo "make bench       testbench runs on the RTL"
	@echo "make place       every level through detailed placement"
	@echo "make signoff     both revisions and the compact derivative built to GDS and signed off, with the own checks"
	@echo "make eco         the 975 MHz revision's ECO rounds on the routed 937.5 MHz databases"
	@echo "make compact     the compact derivative built to GDS at 1025.6 ps"
	@echo "make handoff     hand-off views of every revision into build/handoff"
	@echo "make release     the release bars on every configuration, after make signoff"
	@echo "make model       protocol and pipeline models (outside CI)"

# FUNCTION
.PHONY: bench
bench:
	$(SIGNOFF) run signoff/mre_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD_DIR)/signoff/bench

# CONTINUOUS INTEGRATION
# Function checks on every level, the 975 MHz and compact configurations read, the slice through global placement with
# its checks and equivalence, and the early sign-off of every level, the compact derivative's on its netlists. One make
# runs the steps side by side within 15 threads, the longest first, and builds each netlist once. The top's function
# checks hold 6 threads, then the compact top's early run takes 4. Beside them the flow first holds 8 for the netlists,
# the chunk's early run and the slice's global placement (the flow's NUM_CORES). Two lanes follow: the slice's function
# checks (4), then the top's early run; and the checks and equivalence of the placement, the 975 MHz configurations and
# the slice's early run (4), then the chunk's function checks (5) and the compact slice's early run (4). The compact
# lane takes the one thread left from the start: the compact configurations, netlists and chunk's early run, one after
# another, which end before the chunk's function checks start.
# Each step ends on a line with its verdict and seconds, which the summary lists again; if one fails, make fails once
# the others have run. .WAIT, which orders the steps, needs GNU make 4.4.
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
CI_CORES_mre_top ?= 6
CI_CORES_mre_slice ?= 4
CI_CORES_mre_chunk ?= 5
CI_CORES_975 ?= 1
CI_CHECKS_975 = lock,design
CI_EARLY_CORES ?= 4
CI_CORES_COMPACT ?= 1
CI_CHECKS_COMPACT = lock,design
CI_JOBS ?= 7
CI_DIR = $(BUILD_DIR)/ci
CI_CONFIGS_975 = $(foreach level,$(LEVELS),$(level)$(ECO_SUFFIX))
# The top's synthesis and early run go without the partitions' views, which only routed partitions give.
CI_TOP_ALONE = BLOCK_LIBS_mre_top= BLOCK_LEFS_mre_top=
CI_TOP_ALONE_COMPACT = BLOCK_LIBS_mre_top$(COMPACT_SUFFIX)= BLOCK_LEFS_mre_top$(COMPACT_SUFFIX)=
CI_STEPS = mre_top-function mre_slice-function mre_chunk-function $(foreach level,$(LEVELS),$(level)-synth) \
  mre_slice-gpl mre_slice-gpl-check mre_slice-equiv check-floorplan-refuses \
  $(foreach config,$(CI_CONFIGS_975),$(config)-design) $(foreach level,$(LEVELS),$(level)-early) \
  $(foreach level,$(COMPACT_LEVELS),$(level)-design) $(foreach level,$(COMPACT_LEVELS),$(level)-synth) \
  $(foreach level,$(COMPACT_LEVELS),$(level)-early)
.PHONY: ci ci-steps ci-lanes ci-netlists ci-netlists-more ci-lane-slice ci-lane-flow ci-function ci-flow \
  ci-configs-975 ci-early ci-lane-top ci-lane-compact ci-configs-compact ci-netlists-compact \
  $(addprefix ci-,$(CI_STEPS))

# $(call ci_step,step,command): the command, then a line with the step's verdict and seconds, and its start and end
# in seconds after the start of make ci
ci_step = mkdir -p $(CI_DIR); begin=$$(date +%s); $(2); status=$$?; end=$$(date +%s); \
  verdict=$$(test $$status -eq 0 && echo PASS || echo FAIL); zero=$${CI_START:-$$begin}; \
  echo "$$verdict $$((end - begin)) $$((begin - zero)) $$((end - zero))" > $(CI_DIR)/$(1).step; \
  echo "ci step $(1): $$verdict, $$((end - begin)) s (+$$((begin - zero)) to +$$((end - zero)) s)"; exit $$status

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@export CI_START=$$(date +%s); status=0; $(MAKE) -k -j $(CI_JOBS) --output-sync=target ci-steps || status=1; \
	  passed=0; failed=0; echo "ci: verdict, step, seconds, start and end in seconds after the start"; \
	  for step in $(CI_STEPS); do \
	    if [ -f $(CI_DIR)/$$step.step ]; then read verdict seconds from to < $(CI_DIR)/$$step.step; \
	    else verdict="NOT RUN" seconds=- from=- to=-; fi; \
	    printf '  %-7s %-24s %5s s  +%s to +%s\n' "$$verdict" $$step $$seconds $$from $$to; \
	    if [ "$$verdict" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); status=1; fi; done; \
	  echo "ci: $$passed passed, $$failed failed or not run, $$(( $$(date +%s) - CI_START )) s"; exit $$status

# Longest first: the top's function checks beside all the rest
ci-steps: ci-lane-top ci-lanes ci-lane-compact
ci-lane-top: ci-mre_top-function .WAIT ci-netlists-compact .WAIT ci-mre_top$(COMPACT_SUFFIX)-early

# The netlists and the slice's global placement, then the two lanes
ci-lanes: ci-netlists .WAIT ci-mre_slice-gpl .WAIT ci-lane-slice ci-lane-flow
ci-netlists: ci-mre_slice-synth ci-netlists-more
ci-netlists-more: ci-mre_chunk-synth .WAIT ci-mre_top-synth .WAIT ci-mre_chunk-early
ci-lane-slice: ci-mre_slice-function .WAIT ci-mre_top-early
ci-lane-flow: ci-flow .WAIT ci-mre_slice-early .WAIT ci-mre_chunk-function .WAIT ci-netlists-compact .WAIT \
  ci-mre_slice$(COMPACT_SUFFIX)-early

# Function checks, one run a level
ci-function: $(foreach level,$(LEVELS),ci-$(level)-function)

$(foreach level,$(LEVELS),ci-$(level)-function): ci-%-function:
	@$(call ci_step,$*-function,$(SIGNOFF) run signoff/$*.toml -j $(CI_CORES_$*) --only $(CI_FUNCTION_CHECKS) --out $(BUILD_DIR)/signoff/ci-$*)

# Netlists and the slice's global placement
ci-mre_slice-synth:
	@$(call ci_step,mre_slice-synth,$(MAKE) mre_slice-synth)

ci-mre_chunk-synth:
	@$(call ci_step,mre_chunk-synth,$(MAKE) mre_chunk-synth)

ci-mre_top-synth:
	@$(call ci_step,mre_top-synth,$(MAKE) mre_top-synth $(CI_TOP_ALONE))

ci-mre_slice-gpl:
	@$(call ci_step,mre_slice-gpl,$(MAKE) $(BUILD_DIR)/mre_slice/gpl.def)

# The placement's checks and equivalence beside the 975 MHz configurations; the slice's steps one after another, so
# that no two makes judge its keys at once
ci-flow: ci-mre_slice-gpl-check ci-configs-975 .WAIT ci-check-floorplan-refuses .WAIT ci-mre_slice-equiv

ci-mre_slice-gpl-check:
	@$(call ci_step,mre_slice-gpl-check,$(MAKE) mre_slice-gpl-check)

ci-mre_slice-equiv:
	@$(call ci_step,mre_slice-equiv,$(MAKE) mre_slice-equiv)

ci-check-floorplan-refuses:
	@$(call ci_step,check-floorplan-refuses,$(MAKE) check-floorplan-refuses)

# The 975 MHz configurations share the RTL and bench, so CI reads them and checks their lock and design entries only.
ci-configs-975: $(foreach config,$(CI_CONFIGS_975),ci-$(config)-design)

$(foreach config,$(CI_CONFIGS_975),ci-$(config)-design): ci-%-design:
	@$(call ci_step,$*-design,$(SIGNOFF) run signoff/$*.toml -j $(CI_CORES_975) --only $(CI_CHECKS_975) --out $(BUILD_DIR)/signoff/ci-$*)

# Early sign-off of every level
ci-early: ci-mre_slice-early .WAIT ci-mre_chunk-early .WAIT ci-mre_top-early

ci-mre_slice-early:
	@$(call ci_step,mre_slice-early,$(MAKE) mre_slice-early EARLY_CORES=$(CI_EARLY_CORES))

ci-mre_chunk-early:
	@$(call ci_step,mre_chunk-early,$(MAKE) mre_chunk-early EARLY_CORES=$(CI_EARLY_CORES))

ci-mre_top-early:
	@$(call ci_step,mre_top-early,$(MAKE) mre_top-early EARLY_CORES=$(CI_EARLY_CORES) $(CI_TOP_ALONE))

# COMPACT DERIVATIVE
# Its configurations are read like the 975 MHz ones. The netlists are built one at a time on one thread, and the
# chunk's early run follows on the same thread. The slice's and the top's early runs take the lanes that end first,
# which name the netlists too, so that they wait for them; make builds them once. Synthesis writes the same netlist on
# one thread as on four, in about the same time.
ci-lane-compact: ci-configs-compact .WAIT ci-netlists-compact .WAIT ci-mre_chunk$(COMPACT_SUFFIX)-early
ci-configs-compact: $(foreach config,$(COMPACT_LEVELS),.WAIT ci-$(config)-design)
ci-netlists-compact: $(foreach level,$(COMPACT_LEVELS),.WAIT ci-$(level)-synth)

$(foreach config,$(COMPACT_LEVELS),ci-$(config)-design): ci-%-design:
	@$(call ci_step,$*-design,$(SIGNOFF) run signoff/$*.toml -j $(CI_CORES_COMPACT) --only $(CI_CHECKS_COMPACT) --out $(BUILD_DIR)/signoff/ci-$*)

$(foreach level,$(COMPACT_PARTITIONS),ci-$(level)-synth): ci-%-synth:
	@$(call ci_step,$*-synth,$(MAKE) $*-synth SYNTH_THREADS=$(CI_CORES_COMPACT))

ci-mre_top$(COMPACT_SUFFIX)-synth:
	@$(call ci_step,mre_top$(COMPACT_SUFFIX)-synth,$(MAKE) mre_top$(COMPACT_SUFFIX)-synth SYNTH_THREADS=$(CI_CORES_COMPACT) \
	  $(CI_TOP_ALONE_COMPACT))

CI_EARLY_CORES_mre_chunk$(COMPACT_SUFFIX) = $(CI_CORES_COMPACT)

$(foreach level,$(COMPACT_PARTITIONS),ci-$(level)-early): ci-%-early:
	@$(call ci_step,$*-early,$(MAKE) $*-early EARLY_CORES=$(or $(CI_EARLY_CORES_$*),$(CI_EARLY_CORES)))

ci-mre_top$(COMPACT_SUFFIX)-early:
	@$(call ci_step,mre_top$(COMPACT_SUFFIX)-early,$(MAKE) mre_top$(COMPACT_SUFFIX)-early EARLY_CORES=$(CI_EARLY_CORES) \
	  $(CI_TOP_ALONE_COMPACT))

# PLACEMENT OF EVERY LEVEL
.PHONY: place
place: flow-place

# SIGN-OFF OF EVERY LEVEL
# Every level of the 937.5 MHz revision is built to GDS from the committed files, the partitions first, and the timing
# ECO rounds of the 975 MHz revision follow on its routed databases. Each of the six configurations is then signed off
# whole, SIGNOFF_JOBS runs side by side with SIGNOFF_CORES threads each (each top once its partitions' runs have ended).
# The project's own checks of both revisions take a job of their own once the partitions' runs have ended, beside the tops.
# The compact derivative is built from synthesis on in build folders of its own, after the released revisions, and its
# three configurations and own checks join the same runs. make signoff-compact builds and signs off the derivative alone.
REVISIONS = 937p5 975 compact
CONFIGS_937p5 = $(PARTITIONS) mre_top
CONFIGS_975 = $(foreach level,$(PARTITIONS) mre_top,$(level)$(ECO_SUFFIX))
CONFIGS_compact = $(COMPACT_LEVELS)
CONFIGS = mre_top mre_top$(ECO_SUFFIX) mre_top$(COMPACT_SUFFIX) $(PARTITIONS) $(foreach level,$(PARTITIONS),$(level)$(ECO_SUFFIX)) \
  $(COMPACT_PARTITIONS)
SIGNOFF_JOBS ?= 1
.PHONY: signoff signoff-runs release released compact signoff-released signoff-compact $(addprefix signoff-run-,$(CONFIGS)) $(addprefix release-run-,$(CONFIGS))
signoff:
	$(MAKE) released
	$(MAKE) compact
	$(MAKE) -k -j $(SIGNOFF_JOBS) signoff-runs own-checks own-checks-compact

released:
	$(MAKE) mre_slice-final mre_slice-views mre_chunk-final mre_chunk-views
	$(MAKE) mre_top-final
	$(MAKE) eco

compact:
	$(MAKE) $(foreach level,$(COMPACT_PARTITIONS),$(level)-final $(level)-views)
	$(MAKE) mre_top$(COMPACT_SUFFIX)-final

# The same runs split in two, which can go side by side in one checkout: the released revisions, and the derivative
signoff-released: released
	$(MAKE) -k -j $(SIGNOFF_JOBS) $(addprefix signoff-run-,$(CONFIGS_937p5) $(CONFIGS_975)) own-checks

signoff-compact: compact
	$(MAKE) -k -j $(SIGNOFF_JOBS) $(addprefix signoff-run-,$(CONFIGS_compact)) own-checks-compact

# RECORD=--record writes each level's figures to runs/signoff.csv in place of comparing them, after a change that moves them.
# RELEASE=--release applies the release bars in the same runs, where nothing may be open. It compares the figures
# with the record, so it is refused together with RECORD=--record.
RECORD ?=
RELEASE ?=
signoff-runs: $(addprefix signoff-run-,$(CONFIGS))

.PHONY: own-checks
own-checks: $(addprefix signoff-run-,$(CONFIGS_937p5:mre_top=) $(CONFIGS_975:mre_top$(ECO_SUFFIX)=))
	status=0; $(MAKE) checks || status=1; $(MAKE) checks-975 || status=1; exit $$status

# A top's run reads its partitions' runs (their verdicts on the same GDS, and their power), so it waits for them.
signoff-run-mre_top: $(addprefix signoff-run-,$(PARTITIONS))
signoff-run-mre_top$(ECO_SUFFIX): $(addprefix signoff-run-,$(CONFIGS_975:mre_top$(ECO_SUFFIX)=))
signoff-run-mre_top$(COMPACT_SUFFIX): $(addprefix signoff-run-,$(COMPACT_PARTITIONS))

.PHONY: own-checks-compact
own-checks-compact: $(addprefix signoff-run-,$(COMPACT_PARTITIONS))
	$(MAKE) checks-compact

$(addprefix signoff-run-,$(CONFIGS)): signoff-run-%:
	mkdir -p $(BUILD_DIR)/signoff
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) $(RECORD) $(RELEASE) --out $(BUILD_DIR)/signoff/$* > $(BUILD_DIR)/signoff/$*.log 2>&1; \
	  status=$$?; tail -n 1 $(BUILD_DIR)/signoff/$*.log; exit $$status

# WHERE THE DROP SITS
# make ir-worst-NAME runs sign-off's power and drop checks alone on a built layout, into a folder of its own, and lists
# the instances with the largest drop on each supply net and the largest drop away from them (scripts/ir_worst.py).
.PHONY: $(addprefix ir-worst-,$(CONFIGS))
$(addprefix ir-worst-,$(CONFIGS)): ir-worst-%:
	mkdir -p $(BUILD_DIR)/ir
	$(SIGNOFF) run signoff/$*.toml --only power,ir -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/ir/$* > $(BUILD_DIR)/ir/$*.log 2>&1; \
	  status=$$?; tail -n 1 $(BUILD_DIR)/ir/$*.log; exit $$status
	python3 $(PROJECT_DIR)/scripts/ir_worst.py $(BUILD_DIR)/ir/$* > $(BUILD_DIR)/ir/$*.worst.txt && cat $(BUILD_DIR)/ir/$*.worst.txt

# RELEASE BARS
# After make signoff, each configuration runs again with the release bars, where nothing may be open, into a folder of
# its own; a top reads its partitions' runs of make signoff. The summary lists each verdict and every check that is not
# passed.
release:
	status=0; $(MAKE) -k -j $(SIGNOFF_JOBS) $(addprefix release-run-,$(CONFIGS)) || status=1; \
	  for config in $(CONFIGS); do grep -vE '^(PASS|N/A) ' $(BUILD_DIR)/signoff/release-$$config.log | grep -E '^[A-Z]+ +[a-z_]+ '  | sed "s/^/$$config: /"; \
	  tail -n 1 $(BUILD_DIR)/signoff/release-$$config.log; done; exit $$status

$(addprefix release-run-,$(CONFIGS)): release-run-%:
	mkdir -p $(BUILD_DIR)/signoff
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --release --out $(BUILD_DIR)/signoff/release-$* \
	  > $(BUILD_DIR)/signoff/release-$*.log 2>&1

# EQUIVALENCE OF THE PLACED SLICE
.PHONY: mre_slice-equiv
mre_slice-equiv: $(BUILD_DIR)/mre_slice/gpl.odb
	$(call equivalence,mre_slice,$(BUILD_DIR)/mre_slice/gpl.odb,$(BUILD_DIR)/mre_slice/equiv)

# OWN CHECKS
# Each writes one line that the run records quote, and each is seen to refuse a bad input.
include $(PROJECT_DIR)/tools/checks.mk
RESET_X_DIR = $(BUILD_DIR)/checks/reset_x
RTL_FILES = $(PROJECT_DIR)/rtl/mre_pkg.sv $(filter-out %/mre_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))) \
  $(sort $(wildcard $(PROJECT_DIR)/models/*.sv)) $(PROJECT_DIR)/tb/mre_icg_cell_model.sv
.PHONY: checks checks-975 reset-x reset-x-refuses vt-share vt-share-refuses flat-timing flat-timing-refuses
checks: reset-x reset-x-refuses vt-share vt-share-refuses scan-shift scan-shift-refuses flat-timing flat-timing-refuses \
  $(foreach level,$(LEVELS),$(level)-check) check-floorplan-refuses

# The 975 MHz revision's layouts take the same checks, and those of its ECO: the instance budget, the unchanged power
# grid and the equivalence of every round's netlist with the RTL. Its RTL is the frozen one, so reset-x stands for both.
ECO_BUDGET_PCT = 4
checks-975:
	$(MAKE) REV=$(ECO_SUFFIX) vt-share scan-shift flat-timing
	$(MAKE) $(foreach level,$(LEVELS),$(level)-eco-check)
	$(MAKE) eco-budget eco-budget-refuses grid-frozen grid-frozen-refuses eco-equiv

.PHONY: eco-budget eco-budget-refuses grid-frozen grid-frozen-refuses eco-equiv
eco-budget:
	$(foreach level,$(LEVELS),python3 $(PROJECT_DIR)/scripts/check_eco_budget.py --level $(level) --limit-pct $(ECO_BUDGET_PCT) \
	  $(BUILD_DIR)/$(level)/final.def $(call eco_dir,$(level))/final.def &&) true

# The chunk's layout with every twentieth RVT cell swapped to LVT changes 5% of its instances.
eco-budget-refuses:
	mkdir -p $(BUILD_DIR)/checks/eco
	python3 $(PROJECT_DIR)/tests/cases/eco_bad_layout.py thresholds $(BUILD_DIR)/mre_chunk/final.def $(BUILD_DIR)/checks/eco/thresholds.def
	! python3 $(PROJECT_DIR)/scripts/check_eco_budget.py --level mre_chunk --limit-pct $(ECO_BUDGET_PCT) \
	  $(BUILD_DIR)/mre_chunk/final.def $(BUILD_DIR)/checks/eco/thresholds.def

grid-frozen:
	$(foreach level,$(LEVELS),python3 $(PROJECT_DIR)/scripts/check_grid_frozen.py --level $(level) \
	  $(BUILD_DIR)/$(level)/final.def $(call eco_dir,$(level))/final.def &&) true

# The chunk's layout with one VDD strap moved by a database unit
grid-frozen-refuses:
	mkdir -p $(BUILD_DIR)/checks/eco
	python3 $(PROJECT_DIR)/tests/cases/eco_bad_layout.py grid $(BUILD_DIR)/mre_chunk/final.def $(BUILD_DIR)/checks/eco/grid.def
	! python3 $(PROJECT_DIR)/scripts/check_grid_frozen.py --level mre_chunk $(BUILD_DIR)/mre_chunk/final.def $(BUILD_DIR)/checks/eco/grid.def

eco-equiv: $(foreach level,$(LEVELS),$(foreach round,$(ECO_ROUNDS_$(level)),$(level)-eco-equiv-round$(round)))

# COMPACT DERIVATIVE
# The derivative's routed layouts take the same layout checks at its own period, the same RTL its own four-state reset
# check (in a folder of its own, since the released checks may run beside it), and each level's floorplan check
# with the derivative's targets: the routed utilization of the partitions, the top's aspect span and the minimum
# width of a channel of top logic. Every check runs, and any failure fails the target.
.PHONY: checks-compact check-channel-refuses check-utilization-refuses $(foreach level,$(COMPACT_LEVELS),$(level)-routed-check)
checks-compact:
	status=0; $(MAKE) -k REV=$(COMPACT_SUFFIX) RESET_X_DIR=$(BUILD_DIR)/checks/reset_x$(COMPACT_SUFFIX) reset-x vt-share scan-shift flat-timing || status=1; \
	  $(MAKE) -k $(foreach level,$(COMPACT_LEVELS),$(level)-routed-check) check-channel-refuses check-utilization-refuses || status=1; \
	  exit $$status

$(foreach level,$(COMPACT_LEVELS),$(level)-routed-check): %-routed-check:
	$(call check_floorplan,$*,$(BUILD_DIR)/$*/final.def,1,routed)

# The routed top with the chunk partition moved north until the channel above it is two halos wide. Cells are not
# judged in the halos, which the move lays over, so the outline line is the one failure.
COMPACT_REFUSED_DIR = $(BUILD_DIR)/checks/compact
check-channel-refuses:
	mkdir -p $(COMPACT_REFUSED_DIR)
	python3 $(PROJECT_DIR)/tests/cases/narrow_channel.py --lefs "$(call level_lefs,mre_top$(COMPACT_SUFFIX))" --instance u_chunk --side north --channel 4.32 \
	  $(BUILD_DIR)/mre_top$(COMPACT_SUFFIX)/final.def $(COMPACT_REFUSED_DIR)/narrow_channel.def
	$(call check_floorplan,mre_top$(COMPACT_SUFFIX),$(COMPACT_REFUSED_DIR)/narrow_channel.def,0,routed) > $(COMPACT_REFUSED_DIR)/channel.log; \
	  status=$$?; grep -E ' (PASS|FAIL) |^Floorplan' $(COMPACT_REFUSED_DIR)/channel.log; test $$status -ne 0
	grep -qE '^outline +FAIL .*narrowest 4\.32 um' $(COMPACT_REFUSED_DIR)/channel.log
	test $$(grep -c ' FAIL ' $(COMPACT_REFUSED_DIR)/channel.log) -eq 1

# The routed slice with its lowest rows taken off, so that the core is 5% smaller and the routed utilization too high
check-utilization-refuses:
	mkdir -p $(COMPACT_REFUSED_DIR)
	python3 $(PROJECT_DIR)/tests/cases/shrunk_core.py --share 0.05 $(BUILD_DIR)/mre_slice$(COMPACT_SUFFIX)/final.def \
	  $(COMPACT_REFUSED_DIR)/shrunk_core.def
	$(call check_floorplan,mre_slice$(COMPACT_SUFFIX),$(COMPACT_REFUSED_DIR)/shrunk_core.def,1,routed) > $(COMPACT_REFUSED_DIR)/utilization.log; \
	  status=$$?; grep -E ' (PASS|FAIL) |^Floorplan' $(COMPACT_REFUSED_DIR)/utilization.log; test $$status -ne 0
	grep -qE '^utilization +FAIL .* routed' $(COMPACT_REFUSED_DIR)/utilization.log
	test $$(grep -c ' FAIL ' $(COMPACT_REFUSED_DIR)/utilization.log) -eq 1

# REVISION OF THE LAYOUT CHECKS
# REV=_975 points the layout checks below at the 975 MHz revision's layouts, its period and its own result folders.
# REV=_compact points them at the compact derivative's, whose levels have LEFs and partition views of their own.
REV ?=
rev_dir = $(BUILD_DIR)/$(1)$(REV)
rev_compact = $(filter $(COMPACT_SUFFIX),$(REV))
REV_PERIOD_PS = $(if $(rev_compact),$(COMPACT_PERIOD_PS),$(if $(REV),$(ECO_PERIOD_PS),$(PKT_PERIOD_PS)))
rev_lefs = $(if $(rev_compact),$(call level_lefs,$(1)$(REV)),$(if $(REV),$(call eco_lefs,$(1)),$(call level_lefs,$(1))))

reset-x:
	mkdir -p $(RESET_X_DIR)
	printf '%s\n' $(RTL_FILES) $(PROJECT_DIR)/tests/mre_reset_x_tb.sv > $(RESET_X_DIR)/design.f
	$(call reset_x_check,$(RESET_X_DIR)/design.f,$(RESET_X_DIR)/reset_x.log)

reset-x-refuses:
	mkdir -p $(RESET_X_DIR)/refused
	printf '%s\n' $(filter-out %/mre_top.sv %/mre_top_%,$(RTL_FILES)) $(PROJECT_DIR)/tests/cases/mre_top_unreset_valid.sv \
	  $(PROJECT_DIR)/tests/mre_reset_x_tb.sv > $(RESET_X_DIR)/refused/design.f
	! ( $(call reset_x_check,$(RESET_X_DIR)/refused/design.f,$(RESET_X_DIR)/refused/reset_x.log) )

# SLVT share of each level's last layout
VT_DEF ?= final.def
SLVT_LIMIT_PCT = 28
vt-share: $(foreach level,$(LEVELS),$(level)-vt-share)

$(foreach level,$(LEVELS),$(level)-vt-share): %-vt-share:
	env CHECK_LEFS="$(call rev_lefs,$*)" CHECK_DEF=$(call rev_dir,$*)/$(VT_DEF) CHECK_SLVT_PCT=$(SLVT_LIMIT_PCT) CHECK_LEVEL=$*$(REV) \
	  $(OPENROAD) -exit -no_init $(PROJECT_DIR)/scripts/check_vt_share.tcl | grep vt-share

vt-share-refuses:
	! env CHECK_LEFS="$(call level_lefs,mre_chunk)" CHECK_DEF=$(PROJECT_DIR)/tests/cases/slvt_heavy.def CHECK_SLVT_PCT=$(SLVT_LIMIT_PCT) \
	  CHECK_LEVEL=slvt_heavy $(OPENROAD) -exit -no_init $(PROJECT_DIR)/scripts/check_vt_share.tcl

# SCAN SHIFT OF EVERY LEVEL
# Each level's last layout netlist, with the partitions' at the top. A stage older than the placement is left from an
# earlier run, so the placement is read instead, and the line names the stages read.
SCAN_STAGE ?= final
SCAN_DIR = $(BUILD_DIR)/checks-scan-shift$(REV)
SCAN_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_LEVELS_mre_top = mre_top $(PARTITIONS)
SCAN_LEVELS_mre_slice = mre_slice
SCAN_LEVELS_mre_chunk = mre_chunk
scan_stage = $(if $(REV),final,$(shell db=$(BUILD_DIR)/$(1)/$(SCAN_STAGE).odb; if [ -f $$db ] && ! [ $$db -ot $(BUILD_DIR)/$(1)/place.odb ]; then echo $(SCAN_STAGE); else echo place; fi))
scan_stages = $(if $(filter 1,$(words $(1))),--stage $(call scan_stage,$(1)),$(foreach level,$(1),--stage "$(level) $(call scan_stage,$(level))"))

# $(call scan_netlist,level,netlist)
scan_netlist = env NETLIST_DB=$(call rev_dir,$(1))/$(call scan_stage,$(1)).odb NETLIST_OUT=$(2) \
  $(PNR_RUN) $(PROJECT_DIR)/scripts/write_netlist.tcl > $(2).log 2>&1

# $(call scan_inputs,level,folder,netlists,stages)
define scan_inputs
	python3 $(PROJECT_DIR)/scripts/scan_cell_models.py --kit $(SCAN_CELL_MODELS) --clock-gate $(PROJECT_DIR)/tb/mre_icg_cell_model.sv \
	  --out $(2)/cells $(3)
	python3 $(PROJECT_DIR)/scripts/scan_chains.py --top $(1) $(4) --out $(2) $(3)
	{ cat $(2)/cells/models.f; printf '%s\n' $(sort $(wildcard $(PROJECT_DIR)/models/*.sv)) $(3) $(PROJECT_DIR)/tests/mre_scan_shift_tb.sv; } > $(2)/design.f
endef

.PHONY: scan-shift scan-shift-refuses $(foreach level,$(LEVELS),$(level)-scan-shift)
scan-shift: $(foreach level,$(LEVELS),$(level)-scan-shift)

$(foreach level,$(LEVELS),$(level)-scan-shift): %-scan-shift:
	rm -rf $(SCAN_DIR)/$* && mkdir -p $(SCAN_DIR)/$*
	$(foreach level,$(SCAN_LEVELS_$*),$(call scan_netlist,$(level),$(SCAN_DIR)/$*/$(level).v) &&) true
	$(call scan_inputs,$*,$(SCAN_DIR)/$*,$(foreach level,$(SCAN_LEVELS_$*),$(SCAN_DIR)/$*/$(level).v),$(call scan_stages,$(SCAN_LEVELS_$*)))
	$(call scan_shift_check,$(SCAN_DIR)/$*/design.f,$(SCAN_DIR)/$*,$(SCAN_DIR)/$*/scan_shift.log)

# The chunk's netlist with one flop's scan input left open must fail in simulation, not before it.
scan-shift-refuses:
	rm -rf $(SCAN_DIR)/refused && mkdir -p $(SCAN_DIR)/refused
	$(call scan_netlist,mre_chunk,$(SCAN_DIR)/refused/mre_chunk_intact.v)
	python3 $(PROJECT_DIR)/tests/cases/scan_cut_chain.py $(SCAN_DIR)/refused/mre_chunk_intact.v $(SCAN_DIR)/refused/mre_chunk.v
	$(call scan_inputs,mre_chunk,$(SCAN_DIR)/refused,$(SCAN_DIR)/refused/mre_chunk.v,--stage "$(call scan_stage,mre_chunk) with a cut")
	! ( $(call scan_shift_check,$(SCAN_DIR)/refused/design.f,$(SCAN_DIR)/refused,$(SCAN_DIR)/refused/scan_shift.log) )
	grep -q '^scan mre_chunk FAIL' $(SCAN_DIR)/refused/scan_shift.log

# FLAT TIMING ACROSS THE HIERARCHY
# The top linked flat with the partitions' netlists and extracted wires, one corner a session. Sign-off times the top
# on the partitions' views instead. FLAT_STAGE_<level> takes a level from another stage, whose wires are then not
# extracted. Placed netlists have no clock tree, so they are timed on ideal clocks.
FLAT_STAGE ?= final
FLAT_DIR = $(BUILD_DIR)/checks-flat-timing$(REV)
FLAT_MACROS = $(sort $(foreach block,$(PARTITIONS),$(MACROS_$(block))))
FLAT_SLICES = u_slice0 u_slice1 u_slice2 u_slice3
STA ?= sta
STA_THREADS ?= 2
comma := ,
flat_stage = $(or $(FLAT_STAGE_$(1)),$(FLAT_STAGE))
flat_extracted = $(strip $(foreach level,$(LEVELS),$(if $(filter final,$(call flat_stage,$(level))),$(level))))
flat_clocks = $(if $(filter floorplan place gpl,$(foreach level,$(LEVELS),$(call flat_stage,$(level)))),ideal,propagated)
flat_label = $(foreach level,mre_top $(PARTITIONS),$(level)$(REV) $(call flat_stage,$(level))$(comma)) $(flat_clocks) clocks$(comma) \
  $(if $(flat_extracted),parasitics of $(flat_extracted),no parasitics)
flat_libs = $(filter-out $(BUILD_DIR)/%,$(call level_libs,mre_top,$(1))) $(foreach macro,$(FLAT_MACROS),$(PLATFORM_LIB_DIR)/$(macro).lib)

# $(call flat_netlists,folder)
# A database older than its level's placement is left from an earlier run, and the check stops on it.
flat_netlists = $(foreach level,$(LEVELS),{ $(if $(REV),true,! [ $(BUILD_DIR)/$(level)/$(call flat_stage,$(level)).odb -ot $(BUILD_DIR)/$(level)/place.odb ]) \
  || { echo "flat: $(level) $(call flat_stage,$(level)).odb is missing or older than its placement"; false; }; } \
  && env NETLIST_DB=$(call rev_dir,$(level))/$(call flat_stage,$(level)).odb NETLIST_OUT=$(1)/$(level).v \
  $(PNR_RUN) $(PROJECT_DIR)/scripts/write_netlist.tcl > $(1)/$(level)_netlist.log 2>&1 &&) true

# $(call flat_spefs,folder)
# The router's SPEF escapes the underscores of a few net names (g_gate\_0\_), which OpenSTA refuses, so the run reads
# copies without those backslashes.
flat_spefs = $(foreach level,$(flat_extracted),sed 's/\\_/_/g' $(call rev_dir,$(level))/final.spef > $(1)/$(level).spef &&) true
flat_spef_paths = $(strip $(if $(filter mre_top,$(flat_extracted)),top $(1)/mre_top.spef) $(if $(filter mre_chunk,$(flat_extracted)),u_chunk $(1)/mre_chunk.spef) \
  $(if $(filter mre_slice,$(flat_extracted)),$(foreach slice,$(FLAT_SLICES),$(slice) $(1)/mre_slice.spef)))

# $(call flat_session,corner,folder,netlists)
flat_session = env PKT_PERIOD_PS=$(REV_PERIOD_PS) FLAT_CORNER=$(1) FLAT_LIBS="$(call flat_libs,$(1))" FLAT_NETLISTS="$(3)" FLAT_TOP=mre_top FLAT_SPEFS="$(call flat_spef_paths,$(2))" \
  FLAT_SDC=$(PROJECT_DIR)/constraints/mre_top.sdc FLAT_MACROS="$(FLAT_MACROS)" FLAT_BLOCKS="u_chunk $(FLAT_SLICES)" FLAT_CLOCKS=$(flat_clocks) \
  FLAT_REPORT=$(2)/$(1).rpt FLAT_LABEL="$(flat_label)" $(STA) -no_init -no_splash -exit -threads $(STA_THREADS) \
  $(PROJECT_DIR)/scripts/flat_timing.tcl > $(2)/$(1).log 2>&1

.PHONY: flat-timing flat-timing-refuses
flat-timing:
	rm -rf $(FLAT_DIR)/run && mkdir -p $(FLAT_DIR)/run
	$(call flat_netlists,$(FLAT_DIR)/run)
	$(call flat_spefs,$(FLAT_DIR)/run)
	( $(call flat_session,SS,$(FLAT_DIR)/run,$(foreach level,$(LEVELS),$(FLAT_DIR)/run/$(level).v)) ) & setup=$$!; \
	  ( $(call flat_session,FF,$(FLAT_DIR)/run,$(foreach level,$(LEVELS),$(FLAT_DIR)/run/$(level).v)) ); hold=$$?; wait $$setup; setup=$$?; \
	  for corner in SS FF; do grep '^flat ' $(FLAT_DIR)/run/$$corner.log || tail -n 3 $(FLAT_DIR)/run/$$corner.log; done; \
	  test $$setup -eq 0 -a $$hold -eq 0

# The chunk's netlist with its data buffers swapped for delay cells must fail setup with a negative slack, and on
# paths inside the chunk.
flat-timing-refuses:
	rm -rf $(FLAT_DIR)/refused && mkdir -p $(FLAT_DIR)/refused
	$(call flat_netlists,$(FLAT_DIR)/refused)
	$(call flat_spefs,$(FLAT_DIR)/refused)
	python3 $(PROJECT_DIR)/tests/cases/flat_slow_partition.py $(FLAT_DIR)/refused/mre_chunk.v $(FLAT_DIR)/refused/mre_chunk_slow.v
	! $(call flat_session,SS,$(FLAT_DIR)/refused,$(FLAT_DIR)/refused/mre_top.v $(FLAT_DIR)/refused/mre_slice.v $(FLAT_DIR)/refused/mre_chunk_slow.v)
	grep -E '^flat setup SS FAIL WNS -.* inside u_chunk -' $(FLAT_DIR)/refused/SS.log
