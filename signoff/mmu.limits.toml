# Parnassus-MMU sign-off limits, from the specification

kind = "block"
kit = "sky130hd"
cells = 180000

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.615
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Request and response ports
[[timing.port]]
name = "p*_req_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "p*_rsp_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# AXI4 read master
[[timing.port]]
name = "axi_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Register port, on reg_clk
[[timing.port]]
name = "reg_*"
modes = ["func", "shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# Fault interrupts
[[timing.port]]
name = "irq"
modes = ["func", "shift"]
output_ns = [0.0, 4.8]

# Scan ports, shift only
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Macro power for IR
[power]
macro_mw = { "sky130_sram_2kbyte_1rw1r_32x512_8" = 6.0, "sky130_sram_1kbyte_1rw1r_32x256_8" = 4.0 }

# Outline 1.25:1 wide
[[goal]]
figure = "outline_ratio"
value = "die_width_um / die_height_um"
min = 1.245
max = 1.255

# Outline at RTL freeze: 54% of the core taken by cells and macros,
# 3,145.94 x 2,516.00 um (7,915,185 um2)
[[goal]]
figure = "die_area_um2"
min = 7900000
max = 7930000

# Throughput on micro-TLB hits, requests per cycle on the slowest port
[[goal]]
figure = "bench_hit_throughput"
min = 1.0

# Main-TLB hit latency without contention, cycles
[[goal]]
figure = "bench_main_hit_latency_cycles"
max = 8
