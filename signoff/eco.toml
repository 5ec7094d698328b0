# ECO revision: the base database with the starvation guard patched in.
design = "eco/design.json"

[files]
synth = "build/eco/synth/yelm_vlsu.v"
def = "build/eco/final/yelm_vlsu.def"
gds = "build/eco/final/yelm_vlsu.gds"
