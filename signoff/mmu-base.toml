# Base revision

design = "design.json"

[files]
synth = "build/flow/synth/mmu.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"
