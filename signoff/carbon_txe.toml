include = "signoff/carbon_txe.limits.toml"
design = "designs/carbon_txe.json"
patience = 4

[files]
synth = "build/carbon_txe/1_synth.v"
odb = "build/carbon_txe/7_final.odb"
gds = "build/carbon_txe/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/carbon_txe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carbon_txe.shift.sdc"]

[[macro]]
name = "txe_port"
lef = "build/txe_port/txe_port.lef"
gds = "build/txe_port/7_final.gds"
lib = { slow = "build/txe_port/txe_port_SS.lib", typical = "build/txe_port/txe_port_TT.lib", fast = "build/txe_port/txe_port_FF.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Shift mode keeps the functional port budgets, since the ports still toggle while the chains shift.
[[timing.port]]
name = "lnk_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dsc_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mac*"
modes = ["shift"]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rng_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The top's chains (bits 16 to 20) are stitched after detailed placement, and bits 0 to 15 run
# through the partitions' own chains.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after detailed placement, in place of the RTL's tied scan outputs"
