# Functional ECO revisions

# Each revision is the frozen RTL with its patches applied to a copy under
# build/eco/NAME, and the bench built from that copy with the revision's
# defines, which add its own runs. The combined revision checks that both
# patches apply and work together.
ECO_DIR := build/eco
ECO_REVISIONS := reclaim overflow both
ECO_PATCHES := eco/reclaim.patch eco/overflow.patch

eco_patches_reclaim := eco/reclaim.patch
eco_patches_overflow := eco/overflow.patch
eco_patches_both := eco/reclaim.patch eco/overflow.patch
eco_defines_reclaim := ECO_RECLAIM
eco_defines_overflow := ECO_OVERFLOW
eco_defines_both := ECO_RECLAIM ECO_OVERFLOW
eco_runs_reclaim := reclaim:+test=reclaim+seed=12
eco_runs_overflow := overflow:+test=overflow+seed=13
eco_runs_both := $(eco_runs_reclaim) $(eco_runs_overflow)

# The per-revision targets are patterns, which make does not search for
# phony names, so only the groups are listed here.
.PHONY: eco-rtl eco-bench eco-patches eco-design
.SECONDARY: $(foreach revision,$(ECO_REVISIONS),$(ECO_DIR)/$(revision)/rtl.stamp $(ECO_DIR)/$(revision)/design.json)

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
		--runs $(eco_runs_$*) --out $@
eco-design-%: $(ECO_DIR)/%/design.json
	@echo "eco: design of $* in $<"
eco-design: $(addprefix eco-design-,reclaim overflow)
