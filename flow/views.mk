# Hand-off views of a routed layout

# Each revision's views are built from its routed database into a folder of
# their own. The base revision is the flow's layout in build/flow, and
# another revision names its layout's folder in VIEWS_FROM.
REVISION ?= base
VIEWS_FROM ?= $(if $(filter base,$(REVISION)),$(BUILD),$(ECO_DIR)/$(REVISION)/flow)
VIEWS_OUT := build/views/$(REVISION)
VIEW_DB := $(VIEWS_FROM)/6_final.odb
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
VIEW_SCRIPTS := flow/views.tcl flow/views_setup.tcl flow/settings.tcl

# Extraction rules of each corner, as sign-off takes them
RCX_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
rc_rules_ss_100C_1v60 := $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
rc_rules_tt_025C_1v80 := $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
rc_rules_ff_n40C_1v95 := $(RCX_DIR)/rules.openrcx.sky130A.min.calibre

VIEW_ENV = VIEW_DB=$(VIEW_DB) VIEW_DIR=$(VIEWS_OUT) FLOW_CELL_LIB_DIR=$(CELL_KIT)/lib \
	FLOW_SRAM_LIBS="$(SRAM_LIBS)" FLOW_SRAM_FAST_LIBS="$(SRAM_FAST_LIBS)"
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/$(TOP)_$(corner).spef)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_OUT)/$(TOP)_$(mode).sdc)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/$(TOP)_$(corner).lib)
VIEW_FILES := $(VIEWS_OUT)/$(TOP).gds $(VIEWS_OUT)/$(TOP).lef $(VIEWS_OUT)/$(TOP).v $(VIEWS_OUT)/$(TOP).pg.v \
	$(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_LIBS)
MODEL_SDC := $(VIEWS_OUT)/model/$(TOP)_func.sdc

.PHONY: views views-gds views-abstract views-parasitics views-constraints views-models \
	check-views check-abstract test-check-abstract check-timing-model test-check-timing-model
views: $(VIEW_FILES)
	@echo "views: $(words $(VIEW_FILES)) views of $(REVISION) in $(VIEWS_OUT)"
views-gds: $(VIEWS_OUT)/$(TOP).gds
views-abstract: $(VIEWS_OUT)/$(TOP).lef $(VIEWS_OUT)/$(TOP).v $(VIEWS_OUT)/$(TOP).pg.v
views-parasitics: $(VIEW_SPEFS)
views-constraints: $(VIEW_SDCS)
views-models: $(VIEW_LIBS)

# Content stamps of the revision's layout
# The views name the layout's files in no rule, so that make never starts the
# flow's own stages from here. $(1) names the stamp and $(2) lists the files.
define view_stamp
$(VIEWS_OUT)/stamps/$(1): FORCE
	@mkdir -p $$(@D)
	@for file in $(2); do test -s $$$$file || { echo "views: no $$$$file"; exit 1; }; done
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "views: $(1) of $(REVISION) changed"; fi
endef
$(eval $(call view_stamp,database,$(VIEW_DB) $(VIEWS_FROM)/6_final.def))
$(eval $(call view_stamp,gds,$(VIEWS_FROM)/6_final.gds))

# Copy the GDS, once it is known to come from the layout's DEF
$(VIEWS_OUT)/$(TOP).gds: $(VIEWS_OUT)/stamps/gds
	@{ echo ''; sha256sum $(VIEWS_FROM)/6_final.def flow/gds.py; } | sha256sum | cmp -s - $(VIEWS_FROM)/stamps/gds || \
		{ echo "views: $(VIEWS_FROM)/6_final.gds was not made from the DEF beside it; make its gds first"; exit 1; }
	cp $(VIEWS_FROM)/6_final.gds $@

# Abstract and netlists
$(VIEWS_OUT)/$(TOP).lef $(VIEWS_OUT)/$(TOP).v $(VIEWS_OUT)/$(TOP).pg.v &: $(VIEWS_OUT)/stamps/database $(VIEW_SCRIPTS)
	$(call layout_session,flow/views.tcl,$(VIEWS_OUT)/logs/abstract.log,$(VIEW_ENV) VIEW_STEP=abstract)

# Wires of each corner, extracted from the DEF by OpenRCX as sign-off extracts them
# The router's own extraction of layout run 56 at tt, on the same rules, held
# 2.9% more capacitance and 4.4% less resistance than sign-off's.
$(VIEWS_OUT)/$(TOP)_%.spef: $(VIEWS_OUT)/stamps/database flow/extract.tcl
	test -n "$(rc_rules_$*)" || { echo "views: no extraction rules for corner $*"; exit 1; }
	mkdir -p $(VIEWS_OUT)/logs
	$(FLOW_ENV) VIEW_DEF=$(VIEWS_FROM)/6_final.def VIEW_CORNER=$* VIEW_RC_RULES=$(rc_rules_$*) VIEW_SPEF=$@ \
		openroad -threads $(VIEW_THREADS) -no_splash -exit flow/extract.tcl 2>&1 | tee $(VIEWS_OUT)/logs/parasitics_$*.log; \
		test $${PIPESTATUS[0]} -eq 0

# Constraints of each mode on the routed layout
$(VIEWS_OUT)/$(TOP)_%.sdc: $(VIEW_SPEFS) $(SDC_FILES) $(VIEW_SCRIPTS)
	$(call layout_session,flow/views.tcl,$(VIEWS_OUT)/logs/constraints_$*.log,$(VIEW_ENV) VIEW_STEP=constraints \
		VIEW_MODE=$* VIEW_CORNERS="$(VIEW_CORNERS)")

# Timing models, functional mode, one corner a session
$(MODEL_SDC): $(VIEWS_OUT)/$(TOP)_func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@echo "views: $$(grep -c '^set_driving_cell' $<) driving cells left out of $@"
$(VIEWS_OUT)/$(TOP)_%.lib: $(VIEWS_OUT)/$(TOP)_%.spef $(MODEL_SDC) $(VIEW_SCRIPTS)
	$(call layout_session,flow/views.tcl,$(VIEWS_OUT)/logs/model_$*.log,$(VIEW_ENV) VIEW_STEP=model \
		VIEW_CORNER=$* VIEW_SDC=$(MODEL_SDC))

check-views: check-abstract check-timing-model

# Pins and obstructions of the abstract against the GDS
check-abstract: $(VIEWS_OUT)/$(TOP).lef $(VIEWS_OUT)/$(TOP).gds
	mkdir -p $(VIEWS_OUT)/checks
	$(PYTHON) flow/check_abstract.py --lef $(VIEWS_OUT)/$(TOP).lef --gds $(VIEWS_OUT)/$(TOP).gds --top $(TOP) \
		2>&1 | tee $(VIEWS_OUT)/checks/abstract.txt; test $${PIPESTATUS[0]} -eq 0

# The check must fail on an abstract with a moved pin, a missing pin or a missing obstruction
ABSTRACT_FAULTS := move:--move-pin=p3_req_ipa[7]=5 drop:--drop-pin=axi_rvalid obstruction:--drop-obstruction=met2
test-check-abstract: $(VIEWS_OUT)/$(TOP).lef $(VIEWS_OUT)/$(TOP).gds
	@mkdir -p $(VIEWS_OUT)/checks/bad_abstract
	@status=0; for fault in $(ABSTRACT_FAULTS); do \
		name=$${fault%%:*}; options=$$(echo $${fault#*:} | tr = ' '); bad=$(VIEWS_OUT)/checks/bad_abstract/$$name.lef; \
		$(PYTHON) tests/cases/corrupt_lef.py $(VIEWS_OUT)/$(TOP).lef --out $$bad $$options || exit 1; \
		$(PYTHON) flow/check_abstract.py --lef $$bad --gds $(VIEWS_OUT)/$(TOP).gds --top $(TOP) > $$bad.txt 2>&1; \
		grep 'FAIL' $$bad.txt; \
		if grep -q 'faults in .*: FAIL$$' $$bad.txt; then echo "test-check-abstract: $$name failed, as it must"; \
		else echo "test-check-abstract: $$name was not failed by the check"; status=1; fi; \
	done; exit $$status

# Model arcs against flat timing at sampled ports
# The tolerance is derived in doc/integration.rst, section Timing models.
MODEL_TOLERANCE := 0.010
define check_model
	$(PYTHON) flow/check_model.py prepare --lib $(2) --sdc $(MODEL_SDC) --cell $(TOP) --out $(3)
	$(call layout_session,flow/port_timing.tcl,$(3)/flat.log,$(VIEW_ENV) VIEW_CORNER=$(1) VIEW_CHECK_DIR=$(3) \
		VIEW_CHECK_DESIGN=flat VIEW_SPEF=$(VIEWS_OUT)/$(TOP)_$(1).spef)
	$(call layout_session,flow/port_timing.tcl,$(3)/model.log,$(VIEW_ENV) VIEW_CORNER=$(1) VIEW_CHECK_DIR=$(3) \
		VIEW_CHECK_DESIGN=model VIEW_MODEL=$(2))
	$(PYTHON) flow/check_model.py compare --flat $(3)/flat.txt --model $(3)/model.txt --tolerance $(MODEL_TOLERANCE) \
		--corner $(1) --report $(3)/arcs.txt 2>&1 | tee $(3)/verdict.txt; test $${PIPESTATUS[0]} -eq 0
endef
check-timing-model: $(VIEW_LIBS)
	@status=0; for corner in $(VIEW_CORNERS); do \
		$(MAKE) --no-print-directory check-timing-model-$$corner || status=1; \
	done; exit $$status
check-timing-model-%: $(VIEWS_OUT)/$(TOP)_%.lib $(VIEWS_OUT)/$(TOP)_%.spef $(MODEL_SDC)
	$(call check_model,$*,$(or $(CHECK_MODEL),$<),$(or $(CHECK_DIR),$(VIEWS_OUT)/checks/model_$*))

# The check must fail on a model whose clock-to-output arcs are 30 ps slow
BAD_MODEL := $(VIEWS_OUT)/checks/bad_model/$(TOP)_tt_025C_1v80.lib
test-check-timing-model: $(VIEWS_OUT)/$(TOP)_tt_025C_1v80.lib $(VIEWS_OUT)/$(TOP)_tt_025C_1v80.spef $(MODEL_SDC)
	mkdir -p $(dir $(BAD_MODEL))
	$(PYTHON) tests/cases/shift_model.py $< --arc clock_to_output --by 0.030 --out $(BAD_MODEL)
	@if $(MAKE) --no-print-directory check-timing-model-tt_025C_1v80 CHECK_MODEL=$(BAD_MODEL) \
		CHECK_DIR=$(dir $(BAD_MODEL))work > $(dir $(BAD_MODEL))check.log 2>&1; then \
		echo "test-check-timing-model: the check passed a model 30 ps off"; exit 1; fi
	@grep 'check_model:' $(dir $(BAD_MODEL))check.log
	@grep -q 'over: FAIL$$' $(dir $(BAD_MODEL))check.log || \
		{ echo "test-check-timing-model: the check stopped without a verdict"; exit 1; }
	@echo "test-check-timing-model: the check failed the shifted model, as it must"
