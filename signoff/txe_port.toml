include = "signoff/txe_port.limits.toml"
design = "designs/txe_port.json"
patience = 2

# An earlier stage's database can be judged with -D stage=5_cts, for example.
[vars]
stage = "7_final"

[files]
synth = "build/txe_port/1_synth.v"
odb = "build/txe_port/$stage.odb"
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

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_binary[4]_reg", "u_fifo.read_gray[*]_reg", "u_fifo.write_binary[4]_reg", "u_fifo.write_gray[*]_reg"]
reason = "Gray pointers of the line FIFO; synthesis merges each pointer's top Gray bit with its top binary bit"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_word[*].word[*]_reg"]
reason = "FIFO words are written in core_clk and read in port_clk only after the write pointer that covers them has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1_reg", "u_core_reset_port.stage1_reg"]
modes = ["func"]
reason = "raw core reset, asserted and released through a two-flop synchronizer in each clock domain, so that every flop of the domain sees it at one edge"

[[crossing]]
scheme = "reset"
from = ["port_rst_n"]
to = ["u_port_reset.stage1_reg", "u_port_reset_core.stage1_reg"]
modes = ["func"]
reason = "raw port reset, asserted and released through a two-flop synchronizer in each clock domain, so that every flop of the domain sees it at one edge"
