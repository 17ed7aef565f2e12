# FOUR-STATE RESET CHECK
# $(call reset_x_check,file list,log)
reset_x_check = $(SIMULATE) -f $(1) --top mre_reset_x_tb --seed 1 > $(2) 2>&1; status=$$?; grep -E 'XCHECK|unknown' $(2) | tail -n 3; exit $$status
