include = ["signoff/cwe_b0.limits.toml", "signoff/cwe_block.toml"]
name = "cwe_b0"
design = "b0/cwe_b0.json"

[files]
synth = "build/b0/synth/cwe_synth.v"
def = "build/b0/pnr/final.def"
gds = "build/b0/pnr/final.gds"

# B0 times clk at 6.25 ns in func mode; shift is as in A0
[[mode]]
name = "func"
sdc = ["constraints/b0/cwe_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/b0/cwe_b0_shift.sdc"]

# The saturation bit of the result is loaded with the result register and read by the SAT flag and the
# STATUS read only at the rise of the synchronized request.
[[crossing]]
scheme = "qualified"
from = ["u_cdc.result_sat"]
to = ["u_ahb_regs.sat_status"]
reason = "the carried saturation bit is held with the result register from the request until the acknowledge and read under the synchronized request"
