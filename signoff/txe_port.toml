include = "signoff/txe_port.limits.toml"
design = "designs/txe_port.json"
patience = 2

[files]
synth = "build/txe_port/1_synth.v"
odb = "build/txe_port/4_place.odb"

[[mode]]
name = "func"
sdc = ["constraints/txe_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txe_port.shift.sdc"]
