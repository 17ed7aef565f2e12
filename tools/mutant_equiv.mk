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
