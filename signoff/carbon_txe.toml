include = "signoff/carbon_txe.limits.toml"
design = "designs/carbon_txe.json"
patience = 4

[files]
synth = "build/carbon_txe/1_synth.v"
odb = "build/carbon_txe/4_place.odb"

[[mode]]
name = "func"
sdc = ["constraints/carbon_txe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carbon_txe.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
