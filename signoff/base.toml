# Base revision: the frozen design as the layout flow builds it.
design = "design.json"

[files]
synth = "build/synth/yelm_vlsu.v"
def = "build/final/yelm_vlsu.def"
gds = "build/final/yelm_vlsu.gds"
