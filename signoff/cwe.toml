include = ["signoff/cwe.limits.toml", "signoff/cwe_common.toml"]
design = "design.json"

[files]
synth = "build/synth/cwe_synth.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"
