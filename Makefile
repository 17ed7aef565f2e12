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
