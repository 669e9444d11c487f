# Tool commands of the flow

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
THREADS ?= 8

# Synthesis, by tools/synth.tcl: $(1) is the netlist, $(2) top parameters
define synthesize
	mkdir -p $(dir $(1))
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(1) SYNTH_STAGES=$(dir $(1))stages SYNTH_THREADS=$(THREADS) SYNTH_PARAMETERS="$(2)" \
	SYNTH_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS=$(CELL_LEF) \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC) SYNTH_SDC_DIR=$(SIGNOFF_HOME) SYNTH_RESERVE=$(RESERVE_SDC) \
	SYNTH_EXTRA_SDC="$(SYNTH_EXTRA_SDC)" SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" \
	$(SYNTH_TOOL) --run-record $(dir $(1))synth.record.json tools/synth.tcl 2>&1 | tee $(dir $(1))synth.log
	test -s $(1)
endef

# One layout stage: $(1) is the flow script, $(2) the log
# The router's own commands, which flow/setup.tcl sources over its plain ones
FLOW_HOOKS ?= tools/hooks.tcl
define layout_stage
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(FLOW_ENV) FLOW_HOOKS=$(FLOW_HOOKS) $(PNR_TOOL) -threads $(THREADS) -no_splash -exit $(1) 2>&1 | tee $(2); test $${PIPESTATUS[0]} -eq 0
endef

# Global-route overflow figures from the router's log: $(1) is the log, $(2) the figures
define route_overflow
	$(PYTHON) tools/route_overflow.py $(1) > $(2)
	cat $(2)
endef

comma := ,

# Equivalence of a layout netlist with the RTL: $(1) is the netlist, $(2) the work folder
# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with every input in in/. Scan is held off, and the
# scan outputs leave both the reference and the copy of the netlist.
EQUIV_WALL ?= 1500
define equivalence
	test -s "$(1)" || { echo "equiv: no netlist of the flow"; exit 1; }
	rm -rf $(2) && mkdir -p $(2)/in
	gatesyn ref --top $(TOP) $(foreach lib,$(SLOW_LIB) $(SRAM_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL) 2>&1 | tee $(2)/ref.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) tools/strip_ports.py $(1) --top $(TOP) --ports scan_out > $(2)/in/netlist.v
	cp -r $(dir $(NETLIST))stages $(2)/in/stages
	cp $(SLOW_LIB) $(SRAM_LIBS) $(2)/in/
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/netlist.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(TOP)'" \
		"verilog_design2_top: '$(TOP)'" \
		"liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIB) $(SRAM_LIBS),'in/$(notdir $(lib))'))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['clk', 'reg_clk']" \
		"control_rule: off" \
		"constants: {scan_en: 0, test_mode: 0}" \
		"hints: ['in/stages']" \
		"threads: $(THREADS)" \
		"budget_wall_s: $(EQUIV_WALL)" \
		"report_json: report.json" \
		"log_file: eqcheck.log" > $(2)/job.yaml
	cd $$(realpath $(2)) && eqcheck --config job.yaml
endef

# One session of the router on a finished layout: $(1) is the script, $(2) the log, $(3) settings for the script
# These sessions run beside layout runs, so they take fewer threads.
VIEW_THREADS ?= 4
define layout_session
	mkdir -p $(dir $(2))
	$(FLOW_ENV) $(3) $(PNR_TOOL) -threads $(VIEW_THREADS) -no_splash -exit $(1) 2>&1 | tee $(2); test $${PIPESTATUS[0]} -eq 0
endef
