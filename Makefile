PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(PROJECT_DIR)/build
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4

include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/flow/flow.mk
include $(PROJECT_DIR)/tools/equiv.mk
include $(PROJECT_DIR)/model/model.mk

.DEFAULT_GOAL := help
.PHONY: help
help:
	@echo "make ci          checks run on every landing"
	@echo "make bench       testbench runs on the RTL"
	@echo "make place       every level through detailed placement"
	@echo "make model       protocol and pipeline models (outside CI)"

# FUNCTION
.PHONY: bench
bench:
	$(SIGNOFF) run signoff/mre_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD_DIR)/signoff/bench

# CONTINUOUS INTEGRATION
# Function checks on every level, the slice through global placement with its checks and equivalence, and the early sign-off of every level.
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants
.PHONY: ci ci-function ci-flow ci-early
ci: ci-function ci-flow ci-early
	@echo "ci: 3 passed, 0 failed"

ci-function:
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml -j $(SIGNOFF_CORES) --only $(CI_FUNCTION_CHECKS) --out $(BUILD_DIR)/signoff/ci-$(level) &&) true

ci-flow: mre_slice-gpl-check mre_slice-equiv check-floorplan-refuses

ci-early: $(foreach level,$(LEVELS),$(level)-early)

# PLACEMENT OF EVERY LEVEL
.PHONY: place
place: flow-place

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
.PHONY: checks reset-x reset-x-refuses vt-share vt-share-refuses
checks: reset-x reset-x-refuses vt-share vt-share-refuses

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
	env CHECK_LEFS="$(call level_lefs,$*)" CHECK_DEF=$(BUILD_DIR)/$*/$(VT_DEF) CHECK_SLVT_PCT=$(SLVT_LIMIT_PCT) CHECK_LEVEL=$* \
	  $(OPENROAD) -exit -no_init $(PROJECT_DIR)/scripts/check_vt_share.tcl | grep vt-share

vt-share-refuses:
	! env CHECK_LEFS="$(call level_lefs,mre_chunk)" CHECK_DEF=$(PROJECT_DIR)/tests/cases/slvt_heavy.def CHECK_SLVT_PCT=$(SLVT_LIMIT_PCT) \
	  CHECK_LEVEL=slvt_heavy $(OPENROAD) -exit -no_init $(PROJECT_DIR)/scripts/check_vt_share.tcl
