TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# SYNTHESIS
GATESYN ?= gatesyn
SYNTH_THREADS ?= 4

# $(call synthesize,level,sources,sdc,macros,block libs,black boxes,folder[,constraint variables])
define synthesize
	mkdir -p $(7)
	env TMPDIR=/tmp $(8) SYNTH_LEVEL=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_MACROS="$(4)" \
	  SYNTH_BLOCK_LIBS="$(5)" SYNTH_BLACKBOXES="$(6)" SYNTH_OUT_DIR=$(7) SYNTH_THREADS=$(SYNTH_THREADS) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(GATESYN) $(TOOLS_DIR)/synth.tcl > $(7)/synth.log 2>&1
endef

# PLACE AND ROUTE
# The stock flow runs with the place-and-route tool in OpenROAD's place. Its databases are its own, so layouts leave it as DEF.
PNR_EXE ?= $(shell command -v laypnr)
PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)

# SIMULATION AND EQUIVALENCE
POPPY ?= poppy
SIMULATE = $(POPPY) sim
EQCHECK ?= eqcheck
EQUIVALENCE = $(EQCHECK) --config
