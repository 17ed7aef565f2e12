PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(PROJECT_DIR)/build
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4

include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/flow/flow.mk
-include $(PROJECT_DIR)/model/model.mk

.DEFAULT_GOAL := help
.PHONY: help
help:
	@echo "make ci          checks that run on every landing"
	@echo "make bench       testbench runs on the RTL"
	@echo "make place       every level through detailed placement"
	@echo "make signoff     every level rebuilt and signed off"
	@echo "make model       protocol and pipeline models"

# FUNCTION
.PHONY: bench
bench:
	$(SIGNOFF) run signoff/mre_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD_DIR)/signoff/bench

# CONTINUOUS INTEGRATION
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants
.PHONY: ci ci-function ci-flow ci-early
ci: ci-function ci-flow ci-early
	@echo "ci: every check passed"

ci-function:
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml -j $(SIGNOFF_CORES) --only $(CI_FUNCTION_CHECKS) --out $(BUILD_DIR)/signoff/ci-$(level) &&) true

ci-flow: mre_slice-gpl-check

ci-early: $(foreach level,$(LEVELS),$(level)-early)

# PLACEMENT OF EVERY LEVEL
.PHONY: place
place: flow-place
