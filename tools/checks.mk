# Simulator commands of the scan shift and four-state checks

CHECKS_DIR ?= build/checks
SCAN_NETLIST ?= $(BUILD)/3_place.v
SCAN_DIR ?= $(CHECKS_DIR)/scan
SCAN_BROKEN_CHAIN ?= 20
FOUR_STATE_NETLIST ?= $(BUILD)/synth/$(TOP).v
FOUR_STATE_DIR ?= $(CHECKS_DIR)/four_state
FOUR_STATE_BAD_PORT ?= p3_rsp_valid
CHECK_THREADS ?= 2
CHECK_SEED ?= 1

CHECK_CELL_MODELS := $(CELL_KIT)/verilog
CHECK_LIBRARY := --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
	-v $(CHECK_CELL_MODELS)/primitives.v -v $(CHECK_CELL_MODELS)/sky130_fd_sc_hd.v \
	model/sky130_sram_2kbyte_1rw1r_32x512_8.sv model/sky130_sram_1kbyte_1rw1r_32x256_8.sv
CHECK_SIM := poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed $(CHECK_SEED)

# Show the bench's own lines as they come and keep the whole log.
CHECK_FILTER := grep --line-buffered -v -e ': warning: ' -e '^poppy: warning: '

# Scan shift on a stitched netlist: $(1) netlist, $(2) work folder
scan_shift_run = mkdir -p $(2) \
	&& python3 scripts/scan_chains.py --netlist $(1) --table $(2)/chains.txt --order $(2)/order.txt \
		--sim-netlist $(2)/netlist.v \
	&& printf '%s\n' $(CHECK_LIBRARY) $(2)/netlist.v tb/scan/scan_shift_tb.sv > $(2)/files.f \
	&& { $(CHECK_SIM) -f $(2)/files.f --top scan_shift_tb +chains=$(2)/chains.txt +seed=$(CHECK_SEED) 2>&1 \
		| tee $(2)/sim.log | $(CHECK_FILTER); } \
	&& grep -q '^SCAN SHIFT PASS' $(2)/sim.log

# Four-state run: $(1) design sources, $(2) work folder, $(3) name of the run
four_state_run = mkdir -p $(2) \
	&& printf '%s\n' $(CHECK_LIBRARY) $(1) tb/four_state/four_state_tb.sv > $(2)/$(3).f \
	&& echo "four-state: $(3)" \
	&& { $(CHECK_SIM) -f $(2)/$(3).f --top four_state_tb +seed=$(CHECK_SEED) 2>&1 \
		| tee $(2)/$(3).log | $(CHECK_FILTER); } \
	&& grep -q '^FOUR STATE PASS' $(2)/$(3).log

.PHONY: scan-shift test-scan-shift four-state test-four-state

scan-shift: scripts/scan_chains.py tb/scan/scan_shift_tb.sv
	test -s $(SCAN_NETLIST)
	set -o pipefail; $(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_DIR))

# The check must fail on a netlist with one chain broken, on that chain alone
test-scan-shift: scripts/scan_chains.py tb/scan/scan_shift_tb.sv tests/scan/break_chain.py
	test -s $(SCAN_NETLIST)
	mkdir -p $(CHECKS_DIR)/scan_bad
	python3 tests/scan/break_chain.py --netlist $(SCAN_NETLIST) --chain $(SCAN_BROKEN_CHAIN) \
		--out $(CHECKS_DIR)/scan_bad/broken.v
	set -o pipefail; if $(call scan_shift_run,$(CHECKS_DIR)/scan_bad/broken.v,$(CHECKS_DIR)/scan_bad); then \
		echo "scan shift passed a broken chain"; exit 1; fi
	grep -q '^SCAN SHIFT FAIL: 1 of 48 chains' $(CHECKS_DIR)/scan_bad/sim.log
	grep -Eq '^scan: chain +$(SCAN_BROKEN_CHAIN) length +[0-9]+ FAIL' $(CHECKS_DIR)/scan_bad/sim.log
	@echo "scan shift failed the broken chain $(SCAN_BROKEN_CHAIN) alone, as it must"

# The netlist is read as it stands, never rebuilt from here.
four-state: $(RTL) tb/four_state/four_state_tb.sv
	test -s $(FOUR_STATE_NETLIST)
	set -o pipefail; $(call four_state_run,$(RTL),$(FOUR_STATE_DIR),rtl)
	set -o pipefail; $(call four_state_run,$(FOUR_STATE_NETLIST),$(FOUR_STATE_DIR),netlist)

# The check must fail on a netlist whose output flop has lost its reset
test-four-state: tb/four_state/four_state_tb.sv tests/four_state/drop_reset.py
	test -s $(FOUR_STATE_NETLIST)
	mkdir -p $(CHECKS_DIR)/four_state_bad
	python3 tests/four_state/drop_reset.py --netlist $(FOUR_STATE_NETLIST) --port $(FOUR_STATE_BAD_PORT) \
		--out $(CHECKS_DIR)/four_state_bad/$(TOP).v
	set -o pipefail; if $(call four_state_run,$(CHECKS_DIR)/four_state_bad/$(TOP).v,$(CHECKS_DIR)/four_state_bad,netlist); then \
		echo "four-state passed a flop without reset"; exit 1; fi
	grep -q '^FOUR STATE FAIL' $(CHECKS_DIR)/four_state_bad/netlist.log
	grep -q ': $(FOUR_STATE_BAD_PORT) is x' $(CHECKS_DIR)/four_state_bad/netlist.log
	@echo "four-state failed the flop without reset on $(FOUR_STATE_BAD_PORT), as it must"
