include = "signoff/txe_port.limits.toml"
design = "designs/txe_port.json"
patience = 2

[files]
synth = "build/txe_port/1_synth.v"
odb = "build/txe_port/7_final.odb"
gds = "build/txe_port/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txe_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txe_port.shift.sdc"]

# Partition budgets: every west-edge bus is registered on both sides, so each side keeps 35% of the period.
[[timing.port]]
name = "mac_*"
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Chains are stitched after detailed placement. scan_in feeds each chain's first SI and scan_out
# takes its last flop in place of the RTL's tie.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after detailed placement, in place of the RTL's tied scan outputs"
