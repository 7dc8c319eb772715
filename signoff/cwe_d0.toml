include = ["signoff/cwe_d0.limits.toml", "signoff/cwe_block.toml", "signoff/cwe_c0_outline.toml", "signoff/cwe_a1_function.toml"]
name = "cwe_d0"
design = "d0/cwe_d0.json"

[files]
synth = "build/d0/synth/cwe_synth.v"
def = "build/d0/pnr/final.def"
gds = "build/d0/pnr/final.gds"

# D0 runs at A0's clocks and reads A0's mode constraints, as C0 does
[[mode]]
name = "func"
sdc = ["constraints/cwe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cwe_shift.sdc"]
