# Four-state check of the control outputs after reset (Icarus)
XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_RTL ?= $(RTL_FILES)

.PHONY: xcheck

# Icarus rejects a select after a variable index into a multi-dimensional
# packed array, so Yosys writes the RTL out as flat Verilog first. Its
# multiplexers spread an unknown select where the RTL's if would take the
# else branch, so the check is no weaker for it.
$(XCHECK_DIR)/rce_engine.v: $(XCHECK_RTL) sim/asap7_icg.v
	mkdir -p $(XCHECK_DIR)
	yosys -q -l $(XCHECK_DIR)/translate.log -p "read_verilog -lib sim/asap7_icg.v; \
	  read_slang -j $(THREADS) --ignore-assertions --top rce_engine $(XCHECK_RTL); \
	  bwmuxmap; opt_clean; write_verilog -noattr $@"

$(XCHECK_DIR)/rce_xcheck_tb.vvp: $(XCHECK_DIR)/rce_engine.v tb/rce_xcheck_tb.sv sim/asap7_icg.v
	iverilog -g2012 -o $@ -s rce_xcheck_tb sim/asap7_icg.v $(XCHECK_DIR)/rce_engine.v tb/rce_xcheck_tb.sv

xcheck: $(XCHECK_DIR)/rce_xcheck_tb.vvp
	set -o pipefail; vvp -n $< | tee $(XCHECK_DIR)/xcheck.log
