# Simulator commands for the testbench

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 3
BENCH_SEED ?= 1

BENCH_RTL_DIR ?= rtl
BENCH_RTL := $(BENCH_RTL_DIR)/mmu_pkg.sv $(filter-out $(BENCH_RTL_DIR)/mmu_pkg.sv,$(sort $(wildcard $(BENCH_RTL_DIR)/*.sv)))
BENCH_MODELS := model/sky130_sram_2kbyte_1rw1r_32x512_8.sv model/sky130_sram_1kbyte_1rw1r_32x256_8.sv
BENCH_SOURCES := model/mmu_ref.sv tb/mmu_tb_pkg.sv tb/mmu_tb.sv
BENCH_FILES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
BENCH_INCLUDES := $(wildcard tb/*.svh)

# revision defines, such as ECO_RECLAIM, which also select the bench's own runs
BENCH_DEFINES ?=
BENCH_OPTIONS := $(addprefix +define+,$(BENCH_DEFINES)) +incdir+tb

# bench parameters, such as MICRO_TLB_DEPTH=20 for a larger micro-TLB
BENCH_PARAMETERS ?=

# standard cells instantiated in RTL (the clock gate) come from the PDK's models
CELL_MODELS := $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/verilog
CELL_LIBRARY := -DFUNCTIONAL -DUNIT_DELAY= -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v

# run name and plusargs, as in the bench entry of design.json
BENCH_RUNS := \
  workload:+test=workload+seed=1 \
  walks:+test=walks+seed=2 \
  invalidation:+test=invalidation+seed=3 \
  faults:+test=faults+seed=4 \
  budgets:+test=budgets+seed=5+then=fill_turns \
  registers:+test=registers+seed=6 \
  axi_errors:+test=axi_errors+seed=7 \
  core_reset:+test=core_reset+seed=8+then=held_fills \
  register_reset:+test=register_reset+seed=9 \
  review:+test=review+seed=10 \
  sets:+test=sets+seed=11 \
  contention:+test=contention+seed=12+then=retries \
  $(BENCH_EXTRA_RUNS)

BENCH_PERIOD := +period_ns=9.615

.PHONY: bench bench-build bench-one bench-poppy test-wait-bound

bench-build: $(BENCH_DIR)/obj/Vmmu_tb

$(BENCH_DIR)/obj/Vmmu_tb: $(BENCH_FILES) $(BENCH_INCLUDES) tools/sim.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module mmu_tb -j $(BENCH_JOBS) -Mdir $(BENCH_DIR)/obj $(CELL_LIBRARY) $(BENCH_OPTIONS) \
  $(addprefix -G,$(BENCH_PARAMETERS)) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# run every entry; fails if any run does not end in BENCH PASS
bench: bench-build
	@status=0; for run in $(BENCH_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | sed 's/+/ +/g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/Vmmu_tb $$args $(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -1); \
	  printf '%-16s %6.2f s  %s\n' $$name $$(awk "BEGIN { print $$end - $$start }") "$$last"; \
	  echo "$$last" | grep -qx 'BENCH PASS' || status=1; \
	done; exit $$status

# The wait check must fail the contention run under a bound below its waits
TIGHT_WAIT_BOUND ?= 100
test-wait-bound: bench-build
	$(BENCH_DIR)/obj/Vmmu_tb +test=contention +seed=12 +wait_bound=$(TIGHT_WAIT_BOUND) $(BENCH_PERIOD) \
	  > $(BENCH_DIR)/contention_tight.log 2>&1; \
	  if grep -qx 'BENCH PASS' $(BENCH_DIR)/contention_tight.log; then \
	    echo "the contention run passed a wait bound of $(TIGHT_WAIT_BOUND) cycles"; exit 1; fi
	grep -m1 'over the bound of $(TIGHT_WAIT_BOUND)' $(BENCH_DIR)/contention_tight.log
	@echo "the contention run failed a wait bound of $(TIGHT_WAIT_BOUND) cycles, as it must"

# one run with a trace of requests, AXI beats and register accesses, for example
# make -f tools/sim.mk bench-one TEST=walks SEED=2
bench-one: bench-build
	$(BENCH_DIR)/obj/Vmmu_tb +test=$(TEST) +seed=$(SEED) +verbose $(BENCH_PERIOD) > $(BENCH_DIR)/$(TEST).trace 2>&1; \
	  grep -v '^edge' $(BENCH_DIR)/$(TEST).trace | grep -v '^- '

# the same runs in Poppy
bench-poppy:
	mkdir -p $(BENCH_DIR)
	printf '%s\n' --timescale 1ns/1ps $(CELL_LIBRARY) $(BENCH_OPTIONS) $(BENCH_FILES) > $(BENCH_DIR)/files.f
	@status=0; for run in $(BENCH_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | sed 's/+/ +/g'); \
	  poppy sim -f $(BENCH_DIR)/files.f --top mmu_tb --seed $(BENCH_SEED) $$args $(BENCH_PERIOD) \
	    > $(BENCH_DIR)/$$name.poppy.log 2>&1; \
	  last=$$(grep 'BENCH' $(BENCH_DIR)/$$name.poppy.log | tail -1); \
	  printf '%-16s %s\n' $$name "$$last"; \
	  echo "$$last" | grep -qx 'BENCH PASS' || status=1; \
	done; exit $$status
