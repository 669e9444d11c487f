# Tool commands of the flow

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
THREADS ?= 8

# Synthesis, by tools/synth.tcl
define synthesize
	mkdir -p $(dir $(1))
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(1) SYNTH_STAGES=$(dir $(1))stages SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS=$(CELL_LEF) \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC) SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
	$(SYNTH_TOOL) --run-record $(dir $(1))synth.record.json tools/synth.tcl 2>&1 | tee $(dir $(1))synth.log
	test -s $(1)
endef

# One layout stage: $(1) is the flow script, $(2) the log
define layout_stage
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(FLOW_ENV) $(PNR_TOOL) -threads $(THREADS) -no_splash -exit $(1) 2>&1 | tee $(2); test $${PIPESTATUS[0]} -eq 0
endef
