# Metal-only ECO revision: the ECO revision's function wired into the spare
# cells of the base database, on the metal and via masks alone.
design = "eco/design.json"

[files]
synth = "build/eco/synth/yelm_vlsu.v"
def = "build/metal/final/yelm_vlsu.def"
gds = "build/metal/final/yelm_vlsu.gds"

# Every cell of the base stays where it is, fillers included, and the spares
# keep their names: only wires and vias may differ from the base layout
[frozen]
start = "build/final/yelm_vlsu.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
