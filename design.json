{
  "top": "mmu",
  "files": [
    "rtl/mmu_pkg.sv",
    "rtl/mmu.sv",
    "rtl/mmu_axi_master.sv",
    "rtl/mmu_clock_gate.sv",
    "rtl/mmu_fault_queues.sv",
    "rtl/mmu_fill_unit.sv",
    "rtl/mmu_inval_sequencer.sv",
    "rtl/mmu_lookup_arbiter.sv",
    "rtl/mmu_lookup_core.sv",
    "rtl/mmu_lookup_pipe.sv",
    "rtl/mmu_micro_tlb.sv",
    "rtl/mmu_port.sv",
    "rtl/mmu_reg_file.sv",
    "rtl/mmu_reg_front.sv",
    "rtl/mmu_reg_group.sv",
    "rtl/mmu_reset_sync.sv",
    "rtl/mmu_sram_256x32.sv",
    "rtl/mmu_sram_512x32.sv",
    "rtl/mmu_sync.sv",
    "rtl/mmu_tlb_ram.sv",
    "rtl/mmu_tlb_store.sv",
    "rtl/mmu_wait_sets.sv",
    "rtl/mmu_walk_cache.sv",
    "rtl/mmu_walk_return.sv",
    "rtl/mmu_walk_unit.sv",
    "rtl/mmu_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "reg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mmu_tb",
    "files": [
      "model/mmu_ref.sv",
      "tb/mmu_tb_pkg.sv",
      "tb/mmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=walks +seed=2",
      "+test=invalidation +seed=3",
      "+test=faults +seed=4",
      "+test=budgets +seed=5 +then=fill_turns",
      "+test=registers +seed=6",
      "+test=axi_errors +seed=7",
      "+test=core_reset +seed=8 +then=held_fills",
      "+test=register_reset +seed=9",
      "+test=review +seed=10",
      "+test=sets +seed=11",
      "+test=contention +seed=12 +then=retries"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mmu_ref.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/mmu.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
