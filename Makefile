# Parnassus-MMU build

SHELL := /bin/bash
TOP := mmu
BUILD := build/flow
SIGNOFF_HOME ?= /opt/signoff
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# Kit views
CELL_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
TECH_LEF := $(CELL_KIT)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(CELL_KIT)/lef/sky130_fd_sc_hd.lef
# The antenna check reads the layout platform's views, which sign-off reads.
# The kit's cell LEF gives the antenna diode a gate area as well as its
# diffusion, so that checks on it passed 178 nets of layout run 42 that
# sign-off found over the ratio. The layout keeps the kit's views: with the
# platform's, the placement of layout run 44 overflowed global routing.
ANTENNA_TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
ANTENNA_CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
CELL_GDS := $(CELL_KIT)/gds/sky130_fd_sc_hd.gds
SLOW_LIB := $(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TYPICAL_LIB := $(CELL_KIT)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
FAST_LIB := $(CELL_KIT)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
# Routed wires are extracted with the kit's max rules, which sign-off reads
# at the slow corner. With the layout platform's rules the flow read the 50
# worst setup ends of layout run 50 0.18 ns better than sign-off on average
# (runs/setup_correlation.rst).
RCX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_GDS := $(foreach macro,$(SRAMS),$(SRAM_KIT)/gds/$(macro).gds)
VIEWS := $(BUILD)/views
SRAM_LIBS := $(foreach macro,$(SRAMS),$(VIEWS)/$(macro)_TT_1p8V_25C.lib)
SRAM_LEFS := $(foreach macro,$(SRAMS),$(VIEWS)/$(macro).lef)
SRAM_FAST_LIBS := $(foreach macro,$(SRAMS),$(VIEWS)/$(macro)_TT_1p8V_25C_fast.lib)
DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*

# Design
RTL ?= rtl/mmu_pkg.sv $(filter-out rtl/mmu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC ?= constraints/mmu.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
RESERVE_SDC := flow/reserve.sdc
NETLIST := $(BUILD)/synth/$(TOP).v
ANTENNA_REPORT := $(BUILD)/reports/5_3_eco_antenna_check.rpt
CLOSE_ANTENNA_REPORT := $(BUILD)/reports/5_5_close_antenna_check.rpt
SYNTH_PARAMETERS ?=
SYNTH_EXTRA_SDC ?=
SYNTH_KEEP_MODULES ?=

FLOW_ENV = FLOW_BUILD=$(BUILD) FLOW_TOP=$(TOP) FLOW_NETLIST=$(NETLIST) FLOW_SDC=$(SDC) FLOW_RESERVE=$(RESERVE_SDC) \
	FLOW_TECH_LEF=$(TECH_LEF) FLOW_CELL_LEF=$(CELL_LEF) FLOW_SRAM_LEFS="$(SRAM_LEFS)" \
	FLOW_SLOW_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" FLOW_FAST_LIBS="$(FAST_LIB) $(SRAM_FAST_LIBS)" \
	FLOW_TYPICAL_LIBS="$(TYPICAL_LIB) $(SRAM_LIBS)" \
	FLOW_DONT_USE="$(DONT_USE)" FLOW_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	FLOW_RCX_RULES=$(RCX_RULES) \
	FLOW_ROUTE_CONGESTED=$(ROUTE_CONGESTED) FLOW_ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT) \
	FLOW_CHECK_STAGE=$(CHECK_STAGE) FLOW_ANTENNA_REPORT=$(ANTENNA_REPORT)

include tools/tools.mk
-include model/murphi/model.mk
-include tools/sim.mk
-include tools/checks.mk

.PHONY: all synth size-trial floorplan place cts groute route eco antenna close antenna-again final gds early picture clock-check \
	test-clock-check arbiter-check test-arbiter-check check-floorplan test-check-floorplan equiv flow-checks ci-flow signoff clean FORCE
all: gds

# Content stamps
# A stage depends on the stamp of its inputs, which holds their hash and is
# rewritten only when that hash changes. Make then redoes a stage for new
# content and never for a new date alone. $(1) names the stage, $(2) lists
# its input files and $(3) adds settings given on the command line.
define content_stamp
$(BUILD)/stamps/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: inputs of $(1) changed"; fi
endef
FORCE:

FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(FLOW_HOOKS) $(SDC_FILES) $(RESERVE_SDC) $(SRAM_LEFS) $(SRAM_LIBS) $(SRAM_FAST_LIBS)

$(eval $(call content_stamp,synth,$(RTL) $(SDC_FILES) $(RESERVE_SDC) $(SRAM_LIBS) tools/synth.tcl $(SYNTH_EXTRA_SDC),$(SYNTH_PARAMETERS) $(SYNTH_KEEP_MODULES)))
$(eval $(call content_stamp,floorplan,$(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl))
$(eval $(call content_stamp,place,$(BUILD)/2_floorplan.def $(FLOW_COMMON) flow/place.tcl flow/scan.tcl flow/spares.tcl flow/tree.tcl))
$(eval $(call content_stamp,cts,$(BUILD)/3_place.def $(FLOW_COMMON) flow/cts.tcl flow/tree.tcl))
$(eval $(call content_stamp,groute,$(BUILD)/4_cts.def $(FLOW_COMMON) flow/groute.tcl flow/balance.tcl))
$(eval $(call content_stamp,route,$(BUILD)/5_1_groute.def $(FLOW_COMMON) flow/route.tcl,$(ROUTE_CONGESTED) $(ROUTE_TIME_LIMIT)))
$(eval $(call content_stamp,eco,$(BUILD)/5_2_route.def $(FLOW_COMMON) flow/eco.tcl,$(ROUTE_TIME_LIMIT)))
$(eval $(call content_stamp,antenna,$(BUILD)/5_3_eco.def $(ANTENNA_REPORT) $(FLOW_COMMON) flow/antenna.tcl,$(ROUTE_TIME_LIMIT)))
$(eval $(call content_stamp,close,$(BUILD)/5_4_antenna.def $(FLOW_COMMON) flow/close.tcl flow/balance.tcl flow/extract.tcl,$(ROUTE_TIME_LIMIT)))
$(eval $(call content_stamp,antenna_again,$(BUILD)/5_5_close.def $(CLOSE_ANTENNA_REPORT) $(FLOW_COMMON) flow/antenna.tcl,$(ROUTE_TIME_LIMIT)))
$(eval $(call content_stamp,final,$(BUILD)/5_6_antenna.def $(FLOW_COMMON) flow/final.tcl))
$(eval $(call content_stamp,gds,$(BUILD)/6_final.def flow/gds.py))

# Run-time SRAM views
$(SRAM_LIBS) $(SRAM_FAST_LIBS) $(SRAM_LEFS) &: flow/sram_views.py
	$(PYTHON) flow/sram_views.py --out $(VIEWS)

synth: $(NETLIST)
$(NETLIST): $(BUILD)/stamps/synth
	$(call synthesize,$@,$(SYNTH_PARAMETERS))

# Cell counts for the micro-TLB size, each a synthesis of its own
TRIAL_ENTRIES ?= 8 10 12 16
size-trial: $(SRAM_LIBS)
	for entries in $(TRIAL_ENTRIES); do \
		$(MAKE) --no-print-directory $(BUILD)/trial/$$entries/$(TOP).v || exit 1; \
	done
	@for entries in $(TRIAL_ENTRIES); do \
		printf 'MICRO_TLB_ENTRIES %2d: %s\n' $$entries "$$(grep -m1 '^cells' $(BUILD)/trial/$$entries/synth.log)"; \
	done
$(BUILD)/trial/%/$(TOP).v: $(RTL) $(SDC_FILES) $(RESERVE_SDC) tools/synth.tcl
	$(call synthesize,$@,MICRO_TLB_ENTRIES=$*)

# Layout stages
floorplan: $(BUILD)/2_floorplan.def
$(BUILD)/2_floorplan.def: $(BUILD)/stamps/floorplan
	$(call layout_stage,flow/floorplan.tcl,$(BUILD)/logs/2_floorplan.log)

place: $(BUILD)/3_place.def
$(BUILD)/3_place.def: $(BUILD)/stamps/place
	$(call layout_stage,flow/place.tcl,$(BUILD)/logs/3_place.log)

cts: $(BUILD)/4_cts.def
$(BUILD)/4_cts.def: $(BUILD)/stamps/cts
	$(call layout_stage,flow/cts.tcl,$(BUILD)/logs/4_cts.log)

# Global route, with antenna repair, for congestion
groute: $(BUILD)/5_1_groute.def
$(BUILD)/5_1_groute.def: $(BUILD)/stamps/groute
	$(call layout_stage,flow/groute.tcl,$(BUILD)/logs/5_1_groute.log)
	$(call route_overflow,$(BUILD)/logs/5_1_groute.log,$(BUILD)/reports/5_1_groute_overflow.txt)

# Detailed route stops on a congested global route unless ROUTE_CONGESTED=1
route: $(BUILD)/5_2_route.def
$(BUILD)/5_2_route.def: $(BUILD)/stamps/route
	$(call layout_stage,flow/route.tcl,$(BUILD)/logs/5_2_route.log)

# Repair on the routed wires, and route what changed
eco: $(BUILD)/5_3_eco.def
$(BUILD)/5_3_eco.def: $(BUILD)/stamps/eco
	$(call layout_stage,flow/eco.tcl,$(BUILD)/logs/5_3_eco.log)

# Antennas as sign-off's views give them, then buffers at the pins listed
# The check follows the content of the stage's DEF, since an ECO revision
# makes its own 5_3_eco.def and tells make to take it as old.
$(BUILD)/stamps/%.def: $(BUILD)/%.def FORCE
	@mkdir -p $(@D)
	@sha256sum $< | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $*.def changed"; fi
$(BUILD)/reports/%_antenna_check.rpt: $(BUILD)/stamps/%.def flow/antenna_check.tcl
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(FLOW_ENV) FLOW_CHECK_DEF=$(BUILD)/$*.def FLOW_TECH_LEF=$(ANTENNA_TECH_LEF) FLOW_CELL_LEF=$(ANTENNA_CELL_LEF) \
		FLOW_ANTENNA_REPORT=$@ openroad -no_splash -exit flow/antenna_check.tcl 2>&1 | tee $(BUILD)/logs/$*_antenna_check.log; \
		test $${PIPESTATUS[0]} -eq 0 && test -f $@
antenna: $(BUILD)/5_4_antenna.def
$(BUILD)/5_4_antenna.def: $(BUILD)/stamps/antenna
	$(call layout_stage,flow/antenna.tcl,$(BUILD)/logs/5_4_antenna.log)

# Clock branches balanced again on the routed wires, and the last slew misses
close: $(BUILD)/5_5_close.def
$(BUILD)/5_5_close.def: $(BUILD)/stamps/close
	$(call layout_stage,flow/close.tcl,$(BUILD)/logs/5_5_close.log)

# Antennas again, after the closing stage's routed repair
antenna-again: $(BUILD)/5_6_antenna.def
$(BUILD)/5_6_antenna.def: private export FLOW_ANTENNA_FROM = 5_5_close
$(BUILD)/5_6_antenna.def: private export FLOW_ANTENNA_TO = 5_6_antenna
$(BUILD)/5_6_antenna.def: $(BUILD)/stamps/antenna_again
	$(call layout_stage,flow/antenna.tcl,$(BUILD)/logs/5_6_antenna.log)

final: $(BUILD)/6_final.def
$(BUILD)/6_final.def: $(BUILD)/stamps/final
	$(call layout_stage,flow/final.tcl,$(BUILD)/logs/6_final.log)

gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/stamps/gds
	$(PYTHON) flow/gds.py --def $(BUILD)/6_final.def --tech-lef $(TECH_LEF) --lef $(CELL_LEF) $(SRAM_LEFS) \
		--gds $(CELL_GDS) $(SRAM_GDS) --top $(TOP) --out $@ 2>&1 | tee $(BUILD)/logs/6_gds.log; \
		test $${PIPESTATUS[0]} -eq 0

# Insertion delay and skew of the core clock at three corners
# By default on the tree's stage with estimated wires; with CLOCK_SPEF_DIR,
# on the routed layout with the wires that the sign-off run extracted.
CLOCK_DEF ?= $(BUILD)/4_cts.def
CLOCK_SPEF_DIR ?=
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_LIMITS ?=
clock-check: $(CLOCK_DEF)
	mkdir -p $(BUILD)/reports
	@status=0; for corner in $(CLOCK_CORNERS); do \
		$(FLOW_ENV) FLOW_CHECK_DEF=$(CLOCK_DEF) FLOW_CLOCK_CORNER=$$corner FLOW_CELL_LIB_DIR=$(CELL_KIT)/lib \
			FLOW_SRAM_LIBS="$(SRAM_LIBS)" FLOW_CLOCK_LIMITS="$(CLOCK_LIMITS)" FLOW_CHECK_SPEF_DIR=$(CLOCK_SPEF_DIR) \
			openroad -no_splash -exit flow/clock_check.tcl > $(BUILD)/logs/clock_check_$$corner.log 2>&1 || status=1; \
		grep '^clock_check:' $(BUILD)/logs/clock_check_$$corner.log || { tail -5 $(BUILD)/logs/clock_check_$$corner.log; status=1; }; \
	done; exit $$status

# Slack of the arbiter's loop at the slow corner against its reserve
ARBITER_RESERVE ?=
arbiter-check: $(CLOCK_DEF)
	mkdir -p $(BUILD)/logs
	@$(FLOW_ENV) FLOW_CHECK_DEF=$(CLOCK_DEF) FLOW_CLOCK_CORNER=ss_100C_1v60 FLOW_CELL_LIB_DIR=$(CELL_KIT)/lib \
		FLOW_SRAM_LIBS="$(SRAM_LIBS)" FLOW_ARBITER_RESERVE=$(ARBITER_RESERVE) FLOW_CHECK_SPEF_DIR=$(CLOCK_SPEF_DIR) \
		openroad -no_splash -exit flow/arbiter_check.tcl > $(BUILD)/logs/arbiter_check.log 2>&1; status=$$?; \
		grep '^arbiter_check:' $(BUILD)/logs/arbiter_check.log || tail -5 $(BUILD)/logs/arbiter_check.log; exit $$status

# The check must fail on a loop held to a reserve it cannot keep
test-arbiter-check: $(CLOCK_DEF)
	if $(MAKE) --no-print-directory arbiter-check ARBITER_RESERVE=9.0; then \
		echo "arbiter_check passed a loop under its reserve"; exit 1; fi
	@echo "arbiter_check failed the loop held to 9.0 ns, as it must"

# The check must fail on a tree over tightened limits
test-clock-check: $(CLOCK_DEF)
	if $(MAKE) --no-print-directory clock-check CLOCK_LIMITS="insertion 0.5 skew 0.02"; then \
		echo "clock_check passed a tree over its limits"; exit 1; fi
	@echo "clock_check failed the tree over tightened limits, as it must"

# Held to the floorplan and scan targets
CHECK_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
check-floorplan: $(BUILD)/3_place.def $(BUILD)/2_floorplan.def
	$(PYTHON) scripts/check_floorplan.py --def $< --floorplan $(BUILD)/2_floorplan.def --settings flow/settings.tcl --lef $(CHECK_LEFS)

# The check must fail on a floorplan that breaks the targets
test-check-floorplan: $(SRAM_LEFS)
	if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings flow/settings.tcl \
		--lef $(CHECK_LEFS); then echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@echo "check_floorplan failed the bad floorplan, as it must"

# Constraints and taps on the placed layout
early: $(BUILD)/3_place.def
	signoff run signoff/$(TOP).toml --early $<

# Equivalence of the last netlist of the flow with the RTL
# The last is the newest, since a later stage of an older run may remain.
STAGE_NETLISTS := 3_place 4_cts 5_1_groute 5_2_route 5_3_eco 5_4_antenna 5_5_close 5_6_antenna 6_final
LAST_NETLIST = $(firstword $(shell ls -t $(wildcard $(foreach stage,$(STAGE_NETLISTS),$(BUILD)/$(stage).v)) 2>/dev/null))
equiv: $(NETLIST)
	$(call equivalence,$(LAST_NETLIST),$(BUILD)/equiv)

# Checks of the last stage that the flow reached
PENDING ?= signoff/pending
CHECK_STAGE = $(basename $(notdir $(LAST_NETLIST)))
flow-checks:
	$(call layout_stage,flow/checks.tcl,$(BUILD)/logs/checks.log)
	$(PYTHON) scripts/flow_checks.py --build $(BUILD) --pending $(PENDING) --top $(TOP)

# The flow at full size through detailed routing, then its checks
# The level routes, so detailed routing runs on whatever global route the
# flow reaches and stops after CI_ROUTE_TIME_LIMIT seconds with what
# violations are left, which the stage checks then fail.
# A failing check of the project's own passes only while the pending list
# has a row for it, keyed by its name without a colon (clock_check for
# clock-check). The stage checks and the early sign-off run judge their
# items against the list themselves.
CI_ROUTE_TIME_LIMIT ?= 1800
OWN_CHECKS := clock-check arbiter-check test-arbiter-check equiv check-floorplan test-check-floorplan
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory final ROUTE_CONGESTED=1 ROUTE_TIME_LIMIT=$(CI_ROUTE_TIME_LIMIT) || exit 1; \
	status=0; \
	for target in flow-checks $(OWN_CHECKS) early; do \
		echo "ci-flow: $$target"; \
		$(MAKE) --no-print-directory $$target PENDING=$(PENDING) && continue; \
		if [[ " $(OWN_CHECKS) " == *" $$target "* ]] && \
			$(PYTHON) scripts/flow_checks.py --pending $(PENDING) --listed $${target//-/_}; then \
			echo "ci-flow: $$target failed as listed in $(PENDING)"; \
		else echo "ci-flow: $$target FAILED"; status=1; fi; \
	done; \
	echo "ci-flow: $$(( $$(date +%s) - start )) s"; exit $$status

# Sign-off from a clean checkout, to GDS, with the project's own checks
# One whole run of the sign-off command takes about an hour and 30 GB, so
# this stays out of CI. Detailed routing runs on a congested global route
# too, so that sign-off judges whatever layout the flow reaches.
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) --no-print-directory clean
	$(MAKE) --no-print-directory gds ROUTE_CONGESTED=1
	@status=0; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	for target in scan-shift four-state clock-check arbiter-check check-floorplan; do \
		echo "signoff: $$target"; \
		$(MAKE) --no-print-directory $$target CLOCK_DEF=$(BUILD)/6_final.def CLOCK_SPEF_DIR=build/signoff/full/parasitics \
			SCAN_NETLIST=$(BUILD)/6_final.v || \
			{ echo "signoff: $$target FAILED"; status=1; }; \
	done; exit $$status

# Picture of a placed layout, labelled with the run that made it
PICTURE_DEF ?= $(BUILD)/3_place.def
PICTURE_LABEL ?= placement
PICTURE_OUT ?= doc/images/placement.png
picture: $(PICTURE_DEF) flow/picture.tcl
	mkdir -p $(BUILD)/logs
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) FLOW_PICTURE_DEF=$(PICTURE_DEF) FLOW_PICTURE=$(BUILD)/placement_full.png \
		openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(BUILD)/logs/picture.log
	convert $(BUILD)/placement_full.png -resize 60% -gravity south -background black -splice 0x24 \
		-fill white -font DejaVu-Sans -pointsize 16 -annotate +0+4 "$(PICTURE_LABEL)" -colors 32 PNG8:$(PICTURE_OUT)

clean:
	rm -rf $(BUILD)

# Documents build without warnings
DOCS := $(wildcard doc/*.rst) $(wildcard runs/*.rst) README.rst tools/README.rst
docs:
	@mkdir -p build/doc
	@for file in $(DOCS); do \
		python3 -m docutils --halt=warning $$file build/doc/$$(echo $$file | tr / _).html || exit 1; \
	done; echo "docs: $(words $(DOCS)) documents built"

# The invalidation, register, retries, held-fills and fill-turns runs again with 20 micro-TLB entries
# The bench never overrides the design's parameters, so it runs on a copy
# of the RTL whose top defaults to 20 entries, and is told the size as its
# own parameter. The other runs size their page sets for 10 entries.
ENTRIES_RUNS := invalidation:+test=invalidation+seed=3 registers:+test=registers+seed=6 retries:+test=retries+seed=13 \
	held_fills:+test=held_fills+seed=14 fill_turns:+test=fill_turns+seed=15
ENTRIES_DIR := build/bench20
bench-entries:
	rm -rf $(ENTRIES_DIR)/rtl && mkdir -p $(ENTRIES_DIR) && cp -r rtl $(ENTRIES_DIR)/rtl
	sed -i 's/^\(  parameter int MICRO_TLB_ENTRIES = \)10$$/\120/' $(ENTRIES_DIR)/rtl/mmu.sv
	grep -q '^  parameter int MICRO_TLB_ENTRIES = 20$$' $(ENTRIES_DIR)/rtl/mmu.sv
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ENTRIES_DIR) BENCH_RTL_DIR=$(ENTRIES_DIR)/rtl \
		BENCH_PARAMETERS=MICRO_TLB_DEPTH=20 BENCH_RUNS="$(ENTRIES_RUNS)"
.PHONY: bench-entries

# Lane assignment of the lookup arbiter against the bounds of the table
# Fairness, and the released rule, which must miss them
model-lanes:
	$(PYTHON) model/lanes.py --rule present
test-model-lanes:
	@if $(PYTHON) model/lanes.py --rule released; then echo "the lane model passed the released rule"; exit 1; fi
	@echo "the lane model failed the released rule, as it must"
.PHONY: model-lanes test-model-lanes

# Continuous integration, the README's test command
# The function checks run first, then the flow at full size with its own
# checks, the project's scan and four-state simulations, the runs with 20
# micro-TLB entries, the lane model and the documents.
ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/ci-function
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory scan-shift four-state test-scan-shift test-four-state SCAN_NETLIST=$(BUILD)/6_final.v
	$(MAKE) --no-print-directory bench-entries
	$(MAKE) --no-print-directory model-lanes test-model-lanes
	$(MAKE) --no-print-directory docs
	@echo "ci: 9 passed, 0 failed"
.PHONY: docs ci

# Functional ECO revisions, which use the stages above
include eco/eco.mk

# Hand-off views of the base and of each revision
include flow/views.mk
