# Functional ECO revisions

# Each revision is the frozen RTL with its patches applied to a copy under
# build/eco/NAME, and the bench built from that copy with the revision's
# defines, which add its own runs. The combined revision checks that both
# patches apply and work together.
ECO_DIR := build/eco
# The base's layout, which the revisions' stages name as ECO_BASE
ECO_BASE ?= $(BUILD)
ECO_REVISIONS := reclaim overflow both
ECO_PATCHES := eco/reclaim.patch eco/overflow.patch

eco_patches_reclaim := eco/reclaim.patch
eco_patches_overflow := eco/overflow.patch
eco_patches_both := eco/reclaim.patch eco/overflow.patch
eco_defines_reclaim := ECO_RECLAIM
eco_defines_overflow := ECO_OVERFLOW
eco_defines_both := ECO_RECLAIM ECO_OVERFLOW
eco_runs_reclaim := reclaim:+test=reclaim+seed=12+then=sets
eco_runs_overflow := overflow:+test=overflow+seed=13+then=sets
eco_runs_both := $(eco_runs_reclaim) $(eco_runs_overflow)

# The sign-off bench takes twelve runs, which the base fills, so each
# revision's own test shares a run with the sets test, whose run it takes
# the place of: the bench resets both domains between the two
# (+then=sets). With the overflow test in place of the sets test alone,
# the revision caught 25 of 30 mutants and 13 of 20 in control logic,
# against the base's 29 and 19, since the sets test is the one that
# reaches the main TLB's valid and owner bits. make eco-bench still runs
# all thirteen.
eco_replaces_reclaim := sets
eco_replaces_overflow := sets

# The per-revision targets are patterns, which make does not search for
# phony names, so only the groups are listed here.
.PHONY: eco-rtl eco-bench eco-patches eco-design eco-layout-stages test-eco-cuts-reclaim
.SECONDARY: $(foreach revision,$(ECO_REVISIONS),$(ECO_DIR)/$(revision)/rtl.stamp $(ECO_DIR)/$(revision)/design.json \
	$(ECO_DIR)/$(revision)/flow/synth/$(TOP).v $(ECO_DIR)/$(revision)/flow/patch.tcl)

# Apply the patches to a fresh copy of the frozen RTL
$(ECO_DIR)/%/rtl.stamp: $(BENCH_RTL) $(ECO_PATCHES)
	rm -rf $(ECO_DIR)/$*/rtl
	mkdir -p $(ECO_DIR)/$*
	cp -r rtl $(ECO_DIR)/$*/rtl
	@for patch in $(eco_patches_$*); do \
		echo "eco: $* takes $$patch"; \
		patch -d $(ECO_DIR)/$* -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

eco-rtl-%: $(ECO_DIR)/%/rtl.stamp
	@echo "eco: RTL of $* in $(ECO_DIR)/$*/rtl"
eco-rtl: $(addprefix eco-rtl-,$(ECO_REVISIONS))

# Synthesize a revision's RTL with the base's script and options
# The run-time SRAM views stay the base's, and the stamp in the revision's
# folder redoes synthesis only for new content. The reclaim revision keeps
# the arbiter's border and the stand-ins for the budget flags that its
# patch pairs with the base's registers (eco/reclaim.cuts).
eco_rtl = $(ECO_DIR)/$(1)/rtl/mmu_pkg.sv $(filter-out $(ECO_DIR)/$(1)/rtl/mmu_pkg.sv,$(sort $(wildcard $(ECO_DIR)/$(1)/rtl/*.sv)))
eco_synth_reclaim := SYNTH_KEEP_MODULES=mmu_lookup_arbiter SYNTH_EXTRA_SDC=eco/reclaim.sdc
eco-synth-%: $(ECO_DIR)/%/rtl.stamp $(SRAM_LIBS)
	$(MAKE) --no-print-directory synth BUILD=$(ECO_DIR)/$*/flow VIEWS=$(VIEWS) RTL="$(call eco_rtl,$*)" $(eco_synth_$*)

$(ECO_DIR)/%/flow/synth/$(TOP).v: $(ECO_DIR)/%/rtl.stamp $(SRAM_LIBS) FORCE
	$(MAKE) --no-print-directory synth BUILD=$(ECO_DIR)/$*/flow VIEWS=$(VIEWS) RTL="$(call eco_rtl,$*)" $(eco_synth_$*)

# Patch of the base's routed netlist towards the revision's netlist
# The overflow patch is copied whole from the revision's netlist, back to
# registers, macros and ports. Built on nets that random words showed
# equal, it failed equivalence at irq[0] where no simulated draw parted the
# two (runs/eco_overflow.rst).
eco_patch_options_overflow := --whole
# The reclaim patch cuts both netlists at the budget flags for one grant,
# whose loads move to the revision's stand-ins. The lane assignment behind
# them, the grant select and both pipes' request multiplexers, then match
# the layout's and stay.
eco_patch_options_reclaim := --cuts eco/reclaim.cuts
ECO_MACRO_OUTPUTS := $(foreach macro,$(SRAMS),$(macro):dout0 $(macro):dout1)
$(ECO_DIR)/%/flow/patch.tcl: $(ECO_DIR)/%/flow/synth/$(TOP).v $(ECO_BASE)/6_final.v scripts/eco_patch.py $(wildcard eco/*.cuts)
	mkdir -p $(ECO_DIR)/$*/flow/logs
	set -o pipefail; $(PYTHON) scripts/eco_patch.py --layout $(ECO_BASE)/6_final.v --revision $< --liberty $(SLOW_LIB) \
		--macro-outputs $(ECO_MACRO_OUTPUTS) --skip-ports 'scan_out*' --prefix eco_$* $(eco_patch_options_$*) --out $@ \
		2>&1 | tee $(ECO_DIR)/$*/flow/logs/patch.log

# The patch's check must refuse cuts that pair the wrong partitions
test-eco-cuts-reclaim: $(ECO_DIR)/reclaim/flow/synth/$(TOP).v $(BUILD)/6_final.v scripts/eco_patch.py
	mkdir -p $(ECO_DIR)/reclaim/checks
	if $(PYTHON) scripts/eco_patch.py --layout $(BUILD)/6_final.v --revision $< --liberty $(SLOW_LIB) \
		--macro-outputs $(ECO_MACRO_OUTPUTS) --skip-ports 'scan_out*' --prefix eco_reclaim \
		--cuts tests/cases/reclaim_swapped.cuts --out $(ECO_DIR)/reclaim/checks/swapped.tcl \
		> $(ECO_DIR)/reclaim/checks/swapped.log 2>&1; then \
		echo "eco_patch took a charge with its pins swapped"; exit 1; fi
	grep -m1 'differs from the revision' $(ECO_DIR)/reclaim/checks/swapped.log
	@echo "eco_patch refused the swapped budget flags, as it must"

# The ECO stage on the base's final database, then the base's antenna, fill
# and GDS steps on its result, all in the revision's folder
# The revision's stages take the ECO's repair settings (flow/eco_settings.tcl)
# through the router's hooks for ECOs.
ECO_HOOKS := tools/eco_hooks.tcl
# The reclaim bits and the busy registers feed the arbiter's loop, so they
# take their spares by the loads toward the arbiter's registers.
eco_spare_toward_reclaim := u_lookup_core.u_arbiter.*
# The reclaim bits stand by the arbiter and also feed the register read
# data, 1,100 um away, so the reclaim revision buffers its patch's nets
# ahead of routing (flow/eco_layout.tcl). The overflow revision, whose
# routed repair left no net over a limit, was signed off without that step
# and keeps its layout.
eco_buffer_patch_reclaim := 1
# The reclaim revision's routed repair left one net of the patch over the
# slew limit at ss (0.831 ns at eco_reclaim_40/B), with its rounds spent, so
# it takes the repair's extra rounds as well.
eco_more_rounds_reclaim := 1
# The stages' own make takes the revision's netlist and patch as built
# here. It is given the revision's synthesis options too, so that the
# content stamp of synthesis stays the one that made the netlist.
eco-layout-%: $(ECO_DIR)/%/flow/patch.tcl
	$(MAKE) --no-print-directory -o $(ECO_DIR)/$*/flow/synth/$(TOP).v -o $(ECO_DIR)/$*/flow/patch.tcl \
		eco-layout-stages BUILD=$(ECO_DIR)/$*/flow VIEWS=$(VIEWS) ECO_NAME=$* $(eco_synth_$*) \
		ECO_BASE=$(BUILD) NETLIST=$(ECO_DIR)/$*/flow/synth/$(TOP).v RTL="$(call eco_rtl,$*)" FLOW_HOOKS=$(ECO_HOOKS)

# Clock leaves and scan chains of a revision's new registers, which the
# sign-off's frozen figures do not follow
ECO_LEAF_LIMIT ?=
eco-check-%: $(ECO_DIR)/%/flow/6_final.def
	mkdir -p $(ECO_DIR)/$*/flow/logs
	@$(FLOW_ENV) FLOW_CHECK_DEF=$< FLOW_ECO_PATCH=$(ECO_DIR)/$*/flow/patch.tcl FLOW_ECO_LEAF_LIMIT=$(ECO_LEAF_LIMIT) \
		openroad -no_splash -exit flow/eco_check.tcl > $(ECO_DIR)/$*/flow/logs/eco_check.log 2>&1; status=$$?; \
		grep '^eco_check:' $(ECO_DIR)/$*/flow/logs/eco_check.log || tail -5 $(ECO_DIR)/$*/flow/logs/eco_check.log; exit $$status

# The check must fail on leaves held to one register, and on the base layout
test-eco-check-%: $(ECO_DIR)/%/flow/6_final.def
	if $(MAKE) --no-print-directory eco-check-$* ECO_LEAF_LIMIT=1; then \
		echo "eco_check passed leaves over a limit of one register"; exit 1; fi
	if $(FLOW_ENV) FLOW_CHECK_DEF=$(BUILD)/6_final.def FLOW_ECO_PATCH=$(ECO_DIR)/$*/flow/patch.tcl \
		openroad -no_splash -exit flow/eco_check.tcl > $(ECO_DIR)/$*/flow/logs/eco_check_base.log 2>&1; then \
		echo "eco_check passed the base layout, which lacks the new registers"; exit 1; fi
	grep -m1 'FAIL: not in the layout' $(ECO_DIR)/$*/flow/logs/eco_check_base.log
	@echo "eco_check failed the tightened leaves and the base layout, as it must"

# Equivalence of the revision's routed netlist with its RTL
# The hints are the base's synthesis stages, whose names the routed netlist
# keeps. With the revision's stages, whose made-up names stand for other
# nets there, the overflow layout failed at irq[0] with no trace that parts
# the designs.
eco-equiv-%: RTL = $(call eco_rtl,$*)
eco-equiv-%: $(ECO_DIR)/%/flow/6_final.v $(NETLIST)
	$(call equivalence,$<,$(ECO_DIR)/$*/flow/equiv)

# The patch alone, applied to the base's final database by the ECO stage,
# which stops before placement, then proved equal to the revision's RTL as
# the routed netlist is. This takes minutes, where a layout takes a quarter
# of an hour.
eco-patch-equiv-%: RTL = $(call eco_rtl,$*)
eco-patch-equiv-%: $(ECO_DIR)/%/flow/patch.tcl $(NETLIST)
	mkdir -p $(ECO_DIR)/$*/patch_check
	$(FLOW_ENV) FLOW_BUILD=$(ECO_DIR)/$*/patch_check FLOW_ECO_BASE=$(BUILD)/6_final.odb FLOW_ECO_PATCH=$< \
		FLOW_ECO_SPARE_TOWARD='$(eco_spare_toward_$*)' FLOW_ECO_NETLIST=$(ECO_DIR)/$*/patch_check/patched.v \
		$(PNR_TOOL) -threads $(THREADS) -no_splash -exit flow/eco_layout.tcl > $(ECO_DIR)/$*/patch_check/patch.log 2>&1 || \
		{ tail -20 $(ECO_DIR)/$*/patch_check/patch.log; exit 1; }
	grep '^eco: .*patched netlist' $(ECO_DIR)/$*/patch_check/patch.log
	$(call equivalence,$(ECO_DIR)/$*/patch_check/patched.v,$(ECO_DIR)/$*/patch_check/equiv)

# Scan shift through the revision's chains, on its routed netlist
eco-scan-%: $(ECO_DIR)/%/flow/6_final.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$< SCAN_DIR=$(ECO_DIR)/$*/checks/scan

# The stages of a revision: the patch and its repair, the antenna check and
# repair, then fill, the final views and GDS. The closing stage, which
# balances the clock tree's branches again and upsizes slew drivers, is left
# out: the revision keeps the base's tree, and the ECO's repair mends the
# limits. The antenna stage's result stands in for the closing stage's
# second antenna pass, whose database the final stage opens.
ifdef ECO_NAME
$(eval $(call content_stamp,eco_layout,$(ECO_BASE)/6_final.def $(BUILD)/patch.tcl $(FLOW_COMMON) tools/hooks.tcl flow/eco_settings.tcl flow/eco_layout.tcl flow/scan.tcl,$(eco_spare_toward_$(ECO_NAME)) $(eco_buffer_patch_$(ECO_NAME)) $(eco_more_rounds_$(ECO_NAME))))
$(BUILD)/5_3_eco.odb: export FLOW_ECO_BASE = $(ECO_BASE)/6_final.odb
$(BUILD)/5_3_eco.odb: export FLOW_ECO_PATCH = $(BUILD)/patch.tcl
$(BUILD)/5_3_eco.odb: export FLOW_ECO_SPARE_TOWARD = $(eco_spare_toward_$(ECO_NAME))
$(BUILD)/5_3_eco.odb: export FLOW_ECO_BUFFER_PATCH = $(eco_buffer_patch_$(ECO_NAME))
$(BUILD)/5_3_eco.odb: export FLOW_ECO_MORE_ROUNDS = $(eco_more_rounds_$(ECO_NAME))
$(BUILD)/5_3_eco.odb: $(BUILD)/stamps/eco_layout
	$(call layout_stage,flow/eco_layout.tcl,$(BUILD)/logs/5_3_eco.log)
eco-layout-stages: $(BUILD)/5_3_eco.odb
	$(MAKE) --no-print-directory -o $(BUILD)/5_3_eco.def antenna
	@for kind in odb def v; do \
		cmp -s $(BUILD)/5_4_antenna.$$kind $(BUILD)/5_6_antenna.$$kind || cp $(BUILD)/5_4_antenna.$$kind $(BUILD)/5_6_antenna.$$kind; \
	done
	$(MAKE) --no-print-directory -o $(BUILD)/5_3_eco.def -o $(BUILD)/5_4_antenna.def -o $(BUILD)/5_6_antenna.def gds
endif

# Build and run the bench of one revision, every base run and its own
eco-bench-%: $(ECO_DIR)/%/rtl.stamp
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_DIR)/$*/bench BENCH_RTL_DIR=$(ECO_DIR)/$*/rtl \
		BENCH_DEFINES="$(eco_defines_$*)" BENCH_EXTRA_RUNS="$(eco_runs_$*)"
eco-bench:
	@status=0; for revision in $(ECO_REVISIONS); do \
		echo "eco-bench: $$revision"; \
		$(MAKE) --no-print-directory eco-bench-$$revision || { echo "eco-bench: $$revision FAILED"; status=1; }; \
	done; exit $$status

# Each patch applies alone and after the other, with either tool
eco-patches:
	@rm -rf $(ECO_DIR)/check
	@status=0; for order in "eco/reclaim.patch" "eco/overflow.patch" "eco/reclaim.patch eco/overflow.patch" \
		"eco/overflow.patch eco/reclaim.patch"; do \
		for tool in patch git; do \
			rm -rf $(ECO_DIR)/check && mkdir -p $(ECO_DIR)/check && cp -r rtl $(ECO_DIR)/check/rtl; \
			applied=1; \
			for file in $$order; do \
				if [ $$tool = patch ]; then patch -d $(ECO_DIR)/check -p1 --fuzz=0 --batch -s < $$file; \
				else (cd $(ECO_DIR)/check && git apply -p1 $(CURDIR)/$$file); fi || applied=0; \
			done; \
			if [ $$applied = 1 ]; then echo "eco-patches: '$$order' applied with $$tool"; \
			else echo "eco-patches: '$$order' FAILED with $$tool"; status=1; fi; \
		done; \
	done; rm -rf $(ECO_DIR)/check; exit $$status

# Design description of a revision for the sign-off command
$(ECO_DIR)/%/design.json: design.json eco/design.py $(ECO_DIR)/%/rtl.stamp
	$(PYTHON) eco/design.py --base design.json --rtl $(ECO_DIR)/$*/rtl --defines $(eco_defines_$*) \
		--runs $(eco_runs_$*) --replaces $(eco_replaces_$*) --out $@
eco-design-%: $(ECO_DIR)/%/design.json
	@echo "eco: design of $* in $<"
eco-design: $(addprefix eco-design-,reclaim overflow)

# The base's arbiter loop keeps a reserve at ss for the reclaim change
# (flow/settings.tcl). The reclaim revision spends it, so its loop is held
# to one cycle, slack 0. The overflow revision leaves the loop alone and
# keeps the base's reserve.
eco_arbiter_reserve_reclaim := 0

# Sign-off of a revision on its layout, with the project's own checks
# The base's layout must stand in build/flow first (make signoff). The
# revision's clock check reads the wires that its sign-off run extracted,
# and writes its logs beside the base's.
signoff-%: $(ECO_DIR)/%/flow/patch.tcl
	$(MAKE) --no-print-directory eco-layout-$* eco-design-$*
	@status=0; \
	signoff run signoff/$(TOP).toml -D revision=$* $(SIGNOFF_FLAGS) --out build/signoff/$* || status=1; \
	for target in eco-equiv-$* eco-scan-$* eco-check-$*; do \
		echo "signoff: $$target"; \
		$(MAKE) --no-print-directory $$target || { echo "signoff: $$target FAILED"; status=1; }; \
	done; \
	for target in clock-check arbiter-check; do \
		echo "signoff: $$target of $*"; \
		$(MAKE) --no-print-directory $$target CLOCK_DEF=$(ECO_DIR)/$*/flow/6_final.def \
			CLOCK_SPEF_DIR=build/signoff/$*/parasitics ARBITER_RESERVE=$(eco_arbiter_reserve_$*) || \
			{ echo "signoff: $$target of $* FAILED"; status=1; }; \
	done; exit $$status
