# Queue overflow revision

name = "mmu-overflow"

# The design names the patched RTL that make eco-design-overflow writes.
design = "build/eco/overflow/design.json"

# The ECO stage works on the base revision's routed layout.
[files]
synth = "build/eco/overflow/flow/synth/mmu.v"
def = "build/eco/overflow/flow/6_final.def"
gds = "build/eco/overflow/flow/6_final.gds"

# Only the overflow flags and their interrupt term change. The SRAMs, the grid and the pins stay where
# the base revision put them.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["met5"]
reason = "a functional ECO on the base revision's routed layout, which moves no macro, pin or grid shape; the top straps of the grid are the only shapes on met5"

# Disturbance of the ECO, cells added and moved
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400
