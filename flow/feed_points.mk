ifndef PROJECT_DIR
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
BUILD_DIR ?= $(PROJECT_DIR)/build

# POWER FEED POINTS
# The DEF is not a prerequisite, so this target never starts a layout run. The script stops when the
# DEF is missing.
.PHONY: power-sources
power-sources:
	python3 $(PROJECT_DIR)/scripts/feed_points.py --def $(BUILD_DIR)/mre_top/final.def \
	  $(PROJECT_DIR)/signoff/mre_top.toml $(PROJECT_DIR)/signoff/mre_top_975.toml

# The derivative's die takes the same bump plan, cut to its outline.
.PHONY: power-sources-compact
power-sources-compact:
	python3 $(PROJECT_DIR)/scripts/feed_points.py --def $(BUILD_DIR)/mre_top_compact/final.def $(PROJECT_DIR)/signoff/mre_top_compact.toml
