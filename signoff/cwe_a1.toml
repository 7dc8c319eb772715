include = ["signoff/cwe.limits.toml", "signoff/cwe_common.toml"]
name = "cwe_a1"
design = "eco/cwe_a1.json"

# The equivalence of the layout is taken against the A0 synthesized netlist with the same patch (the ECO
# netlist), whose own equivalence with the A1 RTL make a1-equiv proves. Against the resynthesized A1 RTL,
# whose multipliers synthesis restructures, 36 registers of the combiner were left undecided.
[files]
synth = "build/a1/eco/cwe_eco.v"
def = "build/a1/pnr/final.def"
gds = "build/a1/pnr/final.gds"

# metal-only respin of the A0 routed layout
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1"]
reason = "A1 changes Metal1 to Metal5 and their vias only, and the power grid on TopMetal1 stays as in A0"

# The carried saturation bit (result_sat, on spare_83_sdfrbp) is loaded with the result register and read by
# the SAT flag (spare_25_sdfrbp) and the STATUS read only at the rise of the synchronized request. The spares
# are those that flow/eco_a1.tcl takes, as its record lists them, and make a1-crossing-spares checks
# these names against the routed netlist.
[[crossing]]
scheme = "qualified"
from = ["spare_83_sdfrbp"]
to = ["spare_25_sdfrbp", "ahb_hrdata"]
reason = "the carried saturation bit is held with the result register from the request until the acknowledge and read under the synchronized request"
