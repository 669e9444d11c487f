# Slot reclaim revision

name = "mmu-reclaim"

# The design names the patched RTL that make eco-design-reclaim writes.
design = "build/eco/reclaim/design.json"

# The ECO stage works on the base revision's routed layout.
[files]
synth = "build/eco/reclaim/flow/synth/mmu.v"
def = "build/eco/reclaim/flow/6_final.def"
gds = "build/eco/reclaim/flow/6_final.gds"

# Only the reclaim bits, their read data, the busy registers and the arbiter's budget flags for one grant change.
# The SRAMs, the grid and the pins stay where the base revision put them.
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
