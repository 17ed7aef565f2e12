# POWER FEED POINTS
# The [power] sources tables of the top's two sign-off configurations, from the bump plan and the M9 straps of the
# routed top. The DEF is no prerequisite, so that the target never starts a layout run; the script stops without it.
ifndef PROJECT_DIR
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
BUILD_DIR ?= $(PROJECT_DIR)/build

.PHONY: power-sources
power-sources:
	python3 $(PROJECT_DIR)/scripts/feed_points.py --def $(BUILD_DIR)/mre_top/final.def \
	  $(PROJECT_DIR)/signoff/mre_top.toml $(PROJECT_DIR)/signoff/mre_top_975.toml
