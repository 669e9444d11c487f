# Parnassus-MMU build

SHELL := /bin/bash
TOP := mmu
BUILD := build/flow
SIGNOFF_HOME ?= /opt/signoff
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

# Kit views
CELL_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
TECH_LEF := $(CELL_KIT)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(CELL_KIT)/lef/sky130_fd_sc_hd.lef
SLOW_LIB := $(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(CELL_KIT)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
VIEWS := $(BUILD)/views
SRAM_LIBS := $(foreach macro,$(SRAMS),$(VIEWS)/$(macro)_TT_1p8V_25C.lib)
SRAM_LEFS := $(foreach macro,$(SRAMS),$(VIEWS)/$(macro).lef)
SRAM_FAST_LIBS := $(foreach macro,$(SRAMS),$(VIEWS)/$(macro)_TT_1p8V_25C_fast.lib)
DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*

# Design
RTL ?= rtl/mmu_pkg.sv $(filter-out rtl/mmu_pkg.sv,$(wildcard rtl/*.sv))
SDC ?= constraints/mmu.sdc
NETLIST := $(BUILD)/synth/$(TOP).v

FLOW_ENV := FLOW_BUILD=$(BUILD) FLOW_TOP=$(TOP) FLOW_NETLIST=$(NETLIST) FLOW_SDC=$(SDC) \
	FLOW_TECH_LEF=$(TECH_LEF) FLOW_CELL_LEF=$(CELL_LEF) FLOW_SRAM_LEFS="$(SRAM_LEFS)" \
	FLOW_SLOW_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" FLOW_FAST_LIBS="$(FAST_LIB) $(SRAM_FAST_LIBS)" \
	FLOW_DONT_USE="$(DONT_USE)" FLOW_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl

include tools/tools.mk
-include model/murphi/model.mk
-include tools/sim.mk

.PHONY: all synth floorplan place groute early picture check-floorplan test-check-floorplan clean
all: place

# Run-time SRAM views
$(SRAM_LIBS) $(SRAM_FAST_LIBS) $(SRAM_LEFS) &: flow/sram_views.py
	python3 flow/sram_views.py --out $(VIEWS)

synth: $(NETLIST)
$(NETLIST): $(RTL) $(SDC) $(SRAM_LIBS) tools/synth.tcl
	$(call synthesize,$@)

floorplan: $(BUILD)/2_floorplan.def
$(BUILD)/2_floorplan.def: $(NETLIST) $(SRAM_LEFS) $(SRAM_FAST_LIBS) flow/setup.tcl flow/settings.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl
	$(call layout_stage,flow/floorplan.tcl,$(BUILD)/logs/2_floorplan.log)

place: $(BUILD)/3_place.def
$(BUILD)/3_place.def: $(BUILD)/2_floorplan.def flow/place.tcl flow/scan.tcl
	$(call layout_stage,flow/place.tcl,$(BUILD)/logs/3_place.log)

# Global route, for congestion
groute: $(BUILD)/4_groute.guide
$(BUILD)/4_groute.guide: $(BUILD)/3_place.def flow/groute.tcl
	$(call layout_stage,flow/groute.tcl,$(BUILD)/logs/4_groute.log)

# Held to the floorplan and scan targets
CHECK_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
check-floorplan: $(BUILD)/3_place.def $(BUILD)/2_floorplan.def
	python3 scripts/check_floorplan.py --def $< --floorplan $(BUILD)/2_floorplan.def --settings flow/settings.tcl --lef $(CHECK_LEFS)

# The check must fail on a floorplan that breaks the targets
test-check-floorplan: $(SRAM_LEFS)
	if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings flow/settings.tcl \
		--lef $(CHECK_LEFS); then echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@echo "check_floorplan failed the bad floorplan, as it must"

# Constraints and taps on the placed layout
early: $(BUILD)/3_place.def
	signoff run signoff/$(TOP).toml --early $<

picture: doc/images/placement.png
doc/images/placement.png: $(BUILD)/3_place.def flow/picture.tcl
	mkdir -p $(BUILD)/logs
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) FLOW_PICTURE_DEF=$< FLOW_PICTURE=$(BUILD)/placement_full.png \
		openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(BUILD)/logs/picture.log
	convert $(BUILD)/placement_full.png -resize 60% -colors 32 PNG8:$@

clean:
	rm -rf $(BUILD)
