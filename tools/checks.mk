# FOUR-STATE RESET CHECK
# $(call reset_x_check,file list,log)
reset_x_check = $(SIMULATE) -f $(1) --top mre_reset_x_tb --seed 1 > $(2) 2>&1; status=$$?; grep -E 'XCHECK|unknown' $(2) | tail -n 3; exit $$status
# SCAN SHIFT OF A LAYOUT NETLIST
# $(call scan_shift_check,file list,include folder,log)
# The netlist runs from X on the kit's cell models with their specify blocks off. Only a PASS line passes.
scan_shift_check = $(SIMULATE) -nospecify +incdir+$(2) -f $(1) --top mre_scan_shift_tb --seed 1 > $(3) 2>&1; status=$$?; \
  grep -E '^scan ' $(3) || tail -n 3 $(3); test $$status -eq 0 && grep -q '^scan .* PASS' $(3)
