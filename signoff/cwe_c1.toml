include = ["signoff/cwe_c0.limits.toml", "signoff/cwe_block.toml", "signoff/cwe_c0_outline.toml", "signoff/cwe_a1_function.toml"]
name = "cwe_c1"
design = "c1/cwe_c1.json"

# The equivalence of the layout is taken against C0's synthesized netlist with the same change (the ECO
# netlist), whose own equivalence with the C1 RTL make c1-equiv proves.
[files]
synth = "build/c1/eco/cwe_eco.v"
def = "build/c1/pnr/final.def"
gds = "build/c1/pnr/final.gds"

# C1 runs at A0's clocks and reads A0's mode constraints, as C0 does
[[mode]]
name = "func"
sdc = ["constraints/cwe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cwe_shift.sdc"]

# metal-only respin of C0's routed layout
[frozen]
start = "build/c0/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1"]
reason = "C1 changes Metal1 to Metal5 and their vias only, and the power grid on TopMetal1 stays as in C0"
