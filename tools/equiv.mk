# EQUIVALENCE OF A PLACED NETLIST AGAINST THE RTL
# $(call equivalence,level,database,folder)
# The reference is the RTL without scan outputs, and the netlist gets the same cut, because scan is compared in functional mode with scan_en held at 0.
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800
equiv_libs = $(filter-out %_FAKE.lib %_250407.lib.gz,$(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))) \
  $(foreach macro,$(MACROS_$(1)),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# The top runs the APB bridge on a clock of its own, whose crossings the sign-off's crossing check judges instead.
equiv_clocks = $(if $(filter mre_top,$(1)),pkt_clk apb_pclk,pkt_clk)
space := $(subst ,, )

define equivalence
	rm -rf $(3) && mkdir -p $(3)/in $(3)/out
	env TMPDIR=/tmp $(GATESYN) ref --top $(1) $(foreach lib,$(call equiv_libs,$(1)),--lib $(lib)) --remove-port scan_out \
	  $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) \
	  --threads $(EQUIV_THREADS) -o $(3)/in/ref.v --findings $(3)/in/ref.findings $(RTL_$(1)) > $(3)/ref.log 2>&1
	env NETLIST_DB=$(2) NETLIST_OUT=$(3)/in/placed.v $(PNR_RUN) $(PROJECT_DIR)/scripts/write_netlist.tcl > $(3)/netlist.log 2>&1
	python3 $(PROJECT_DIR)/scripts/drop_scan_outputs.py $(3)/in/placed.v $(3)/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  printf "liberty_files: [%s]\n" "$$(printf "'%s', " $(call equiv_libs,$(1)) | sed 's/, $$//')"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(call equiv_clocks,$(1)),'$(clock)'))]"; \
	  $(if $(word 2,$(call equiv_clocks,$(1))),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['$(realpath $(BUILD_DIR))/$(1)/synth/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: out/report.json"; \
	  echo "log_file: out/equiv.log"; } > $(3)/job.yaml
	cd $$(realpath $(3)) && { $(EQCHECK) --config job.yaml > out/verdict.txt 2>&1; status=$$?; tail -n 1 out/verdict.txt; exit $$status; }
endef
