# SETTINGS
MUTANT_EQUIV_THREADS ?= 4
MUTANT_EQUIV_WALL_S ?= 600
MUTANT_EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
mutant_equiv_libs = $(foreach group,AO INVBUF OA SIMPLE,$(firstword $(wildcard $(MUTANT_EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib.gz))) \
  $(MUTANT_EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# MUTANT AGAINST THE RTL
# $(call mutant_equivalence,module,mutated copy,folder)
# The mutated copy stays under the build folder and never goes into rtl/. The job runs from one reset
# cycle as in equiv.mk, because a mutant is judged from reset. Only exit 0 is a proof, and exit 2 means
# no answer.
define mutant_equivalence
	mkdir -p $(3)/in $(3)/out
	env TMPDIR=/tmp $(GATESYN) ref --top $(1) $(foreach lib,$(mutant_equiv_libs),--lib $(lib)) \
	  -o $(3)/in/ref.v --findings $(3)/in/ref.findings $(PROJECT_DIR)/rtl/mre_pkg.sv $(PROJECT_DIR)/rtl/$(1).sv > $(3)/ref.log 2>&1
	rm -rf $(3)/in/st
	env TMPDIR=/tmp $(GATESYN) --top $(1) $(foreach lib,$(mutant_equiv_libs),--lib $(lib)) --threads $(MUTANT_EQUIV_THREADS) \
	  --stages $(3)/in/st -o $(3)/in/net.v $(PROJECT_DIR)/rtl/mre_pkg.sv $(2) > $(3)/synth.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  printf "liberty_files: [%s]\n" "$$(printf "'%s', " $(mutant_equiv_libs) | sed 's/, $$//')"; \
	  echo "mode: replace"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 1"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['in/st']"; \
	  echo "threads: $(MUTANT_EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_EQUIV_WALL_S)"; \
	  echo "report_json: out/report.json"; \
	  echo "log_file: out/equiv.log"; } > $(3)/job.yaml
	cd $$(realpath $(3)) && { $(EQCHECK) --config job.yaml > out/verdict.txt 2>&1; status=$$?; tail -n 1 out/verdict.txt; exit $$status; }
endef

# SLICE MUTANT 92
# u_ack.queue_push is stuck at 1 on the queue_credit write (rtl/mre_slice_ack.sv:336). The check ends with no
# answer (exit 2) after 600 s, because the designs differ in a queue entry that is never in use.
MUTANT_EQUIV_DIR ?= $(BUILD_DIR)/mutant-equiv

.PHONY: mutant-equiv-control mutant-equiv-slice92

# unchanged copy, proves in seconds
mutant-equiv-control:
	rm -rf $(MUTANT_EQUIV_DIR)/control && mkdir -p $(MUTANT_EQUIV_DIR)/control
	cp $(PROJECT_DIR)/rtl/mre_slice_ack.sv $(MUTANT_EQUIV_DIR)/control/mre_slice_ack.sv
	$(call mutant_equivalence,mre_slice_ack,$(MUTANT_EQUIV_DIR)/control/mre_slice_ack.sv,$(MUTANT_EQUIV_DIR)/control/eq)

mutant-equiv-slice92:
	rm -rf $(MUTANT_EQUIV_DIR)/slice92 && mkdir -p $(MUTANT_EQUIV_DIR)/slice92
	perl -0pe 's/(      queue_sack\[queue_write\] <= input_sack;\n)      queue_credit\[queue_write\] <= input_credit;\n    end\n/$$1    end\n    queue_credit[queue_write] <= input_credit;\n/' \
	  $(PROJECT_DIR)/rtl/mre_slice_ack.sv > $(MUTANT_EQUIV_DIR)/slice92/mre_slice_ack.sv
	! cmp -s $(PROJECT_DIR)/rtl/mre_slice_ack.sv $(MUTANT_EQUIV_DIR)/slice92/mre_slice_ack.sv
	$(call mutant_equivalence,mre_slice_ack,$(MUTANT_EQUIV_DIR)/slice92/mre_slice_ack.sv,$(MUTANT_EQUIV_DIR)/slice92/eq)

# MUTANT AGAINST THE RTL OF THE WHOLE TOP
# $(call mutant_equivalence_top,sources,folder)
# Both designs are the flat top from every RTL file, with the SRAM macros as Liberty boxes compared at their
# pins. Both clocks are listed, so crossings go unchecked (control_rule off), both resets are held for the reset
# cycles and scan_en is held at 0.
# The top holds the reset for 10 cycles, not 1. Its registers are reset synchronously behind the synchronizers'
# four flops, so one cycle sets only the 16 flops that the reset clears directly. Ten cycles set 18,934, and
# more cycles set no more.
MUTANT_EQUIV_TOP_RESET_CYCLES ?= 10
MUTANT_EQUIV_TOP_RSS_GB ?= 9
mutant_equiv_top_rtl = $(filter $(PROJECT_DIR)/rtl/%,$(RTL_FILES))
mutant_equiv_top_libs = $(mutant_equiv_libs) $(foreach macro,$(FLAT_MACROS),$(MUTANT_EQUIV_LIB_DIR)/$(macro).lib)

define mutant_equivalence_top
	mkdir -p $(2)/in $(2)/out
	env TMPDIR=/tmp $(GATESYN) ref --top mre_top $(foreach lib,$(mutant_equiv_top_libs),--lib $(lib)) --threads $(MUTANT_EQUIV_THREADS) \
	  -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(mutant_equiv_top_rtl) > $(2)/ref.log 2>&1
	rm -rf $(2)/in/st
	env TMPDIR=/tmp $(GATESYN) --top mre_top $(foreach lib,$(mutant_equiv_top_libs),--lib $(lib)) --threads $(MUTANT_EQUIV_THREADS) \
	  --same-polarity --stages $(2)/in/st -o $(2)/in/net.v $(1) > $(2)/synth.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'mre_top'"; \
	  echo "verilog_design2_top: 'mre_top'"; \
	  printf "liberty_files: [%s]\n" "$$(printf "'%s', " $(mutant_equiv_top_libs) | sed 's/, $$//')"; \
	  echo "mode: replace"; \
	  echo "reset: {pkt_rst_n: 0, apb_presetn: 0}"; \
	  echo "reset_cycles: $(MUTANT_EQUIV_TOP_RESET_CYCLES)"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['pkt_clk', 'apb_pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/st']"; \
	  echo "threads: $(MUTANT_EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_EQUIV_WALL_S)"; \
	  echo "budget_rss_gb: $(MUTANT_EQUIV_TOP_RSS_GB)"; \
	  echo "report_json: out/report.json"; \
	  echo "log_file: out/equiv.log"; } > $(2)/job.yaml
	cd $$(realpath $(2)) && { $(EQCHECK) --config job.yaml > out/verdict.txt 2>&1; status=$$?; tail -n 1 out/verdict.txt; exit $$status; }
endef

# TOP MUTANT 14 AND SLICE MUTANT 104 IN THE TOP
# The unchanged top proves equivalent (exit 0) in 101 s of search, 153 s with both syntheses.
# Top mutant 14 ends with a difference (exit 1) after 223 s. Slice 3 leaves reset one edge before the other
# partitions, and five packet-clock edges after the release the write-data pin of its SACK context register file
# (u_slice3.u_sack_context, bit 48) differs while the write enable is low. The mutant is therefore not equivalent
# at the macro pins, and whether any port sequence shows it is not decided by this check.
# Slice mutant 104 ends with no answer (exit 2) when the 1800 s budget runs out. The search found no relation
# between the registers, because the two config_select registers agree only while config_valid is set.
.PHONY: mutant-equiv-top-control mutant-equiv-top14 mutant-equiv-top-slice104
mutant-equiv-top-control mutant-equiv-top14 mutant-equiv-top-slice104: MUTANT_EQUIV_WALL_S = 1800

mutant-equiv-top-control:
	rm -rf $(MUTANT_EQUIV_DIR)/top-control && mkdir -p $(MUTANT_EQUIV_DIR)/top-control
	cp $(PROJECT_DIR)/rtl/mre_top.sv $(MUTANT_EQUIV_DIR)/top-control/mre_top.sv
	$(call mutant_equivalence_top,$(patsubst $(PROJECT_DIR)/rtl/mre_top.sv,$(MUTANT_EQUIV_DIR)/top-control/mre_top.sv,$(mutant_equiv_top_rtl)),$(MUTANT_EQUIV_DIR)/top-control/eq)

# Sign-off's mutant takes the reset off the flop, which then loads 1 at every edge. Deleting only the clear in
# the reset branch would make stage1 hold its value through the reset instead. Slice 3 alone gets the copy.
mutant-equiv-top14:
	rm -rf $(MUTANT_EQUIV_DIR)/top14 && mkdir -p $(MUTANT_EQUIV_DIR)/top14
	perl -0pe 's/module mre_reset_sync /module mre_reset_sync_mutant14 /; s/      stage1 <= 1'\''b0;\n//; s/      stage1 <= 1'\''b1;\n//; s/(\n  \/\/ Two plain flops)/\n  always_ff \@(posedge clk) begin\n    stage1 <= 1'\''b1;\n  end\n$$1/' \
	  $(PROJECT_DIR)/rtl/mre_reset_sync.sv > $(MUTANT_EQUIV_DIR)/top14/mre_reset_sync_mutant14.sv
	perl -0pe 's/module mre_slice\n/module mre_slice_mutant14\n/; s/  mre_reset_sync u_reset_sync /  mre_reset_sync_mutant14 u_reset_sync /' \
	  $(PROJECT_DIR)/rtl/mre_slice.sv > $(MUTANT_EQUIV_DIR)/top14/mre_slice_mutant14.sv
	perl -0pe 's/  mre_slice u_slice3 /  mre_slice_mutant14 u_slice3 /' $(PROJECT_DIR)/rtl/mre_top.sv > $(MUTANT_EQUIV_DIR)/top14/mre_top.sv
	! cmp -s $(PROJECT_DIR)/rtl/mre_reset_sync.sv $(MUTANT_EQUIV_DIR)/top14/mre_reset_sync_mutant14.sv
	! cmp -s $(PROJECT_DIR)/rtl/mre_slice.sv $(MUTANT_EQUIV_DIR)/top14/mre_slice_mutant14.sv
	! cmp -s $(PROJECT_DIR)/rtl/mre_top.sv $(MUTANT_EQUIV_DIR)/top14/mre_top.sv
	$(call mutant_equivalence_top,$(patsubst $(PROJECT_DIR)/rtl/mre_top.sv,$(MUTANT_EQUIV_DIR)/top14/mre_top.sv,$(mutant_equiv_top_rtl)) \
	  $(MUTANT_EQUIV_DIR)/top14/mre_slice_mutant14.sv $(MUTANT_EQUIV_DIR)/top14/mre_reset_sync_mutant14.sv,$(MUTANT_EQUIV_DIR)/top14/eq)

mutant-equiv-top-slice104:
	rm -rf $(MUTANT_EQUIV_DIR)/top-slice104 && mkdir -p $(MUTANT_EQUIV_DIR)/top-slice104
	perl -0pe 's/(      if \(cfg_wr_valid\) begin\n        config_valid <= 1'\''b1;\n)        config_select <= cfg_wr_sel;\n/      config_select <= cfg_wr_sel;\n$$1/' \
	  $(PROJECT_DIR)/rtl/mre_slice.sv > $(MUTANT_EQUIV_DIR)/top-slice104/mre_slice.sv
	! cmp -s $(PROJECT_DIR)/rtl/mre_slice.sv $(MUTANT_EQUIV_DIR)/top-slice104/mre_slice.sv
	$(call mutant_equivalence_top,$(patsubst $(PROJECT_DIR)/rtl/mre_slice.sv,$(MUTANT_EQUIV_DIR)/top-slice104/mre_slice.sv,$(mutant_equiv_top_rtl)),$(MUTANT_EQUIV_DIR)/top-slice104/eq)
