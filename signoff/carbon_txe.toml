include = "signoff/carbon_txe.limits.toml"
design = "designs/carbon_txe.json"
patience = 4

# An earlier stage's database can be judged with -D stage=5_cts, for example.
[vars]
stage = "7_final"

[files]
synth = "build/carbon_txe/1_synth.v"
odb = "build/carbon_txe/$stage.odb"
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

# Scan pins carry data only in shift mode, and take 100 ps outside in functional mode.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The top's chains (bits 16 to 20) are stitched after detailed placement, and bits 0 to 15 run
# through the partitions' own chains.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after detailed placement, in place of the RTL's tied scan outputs"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["lnk_rd_addr[0]", "lnk_rd_addr[1]", "lnk_rd_addr[2]", "lnk_rd_addr[3]", "lnk_rd_addr[4]", "lnk_rd_addr[5]"]
reason = "line reads are 64-byte aligned, so address bits 5:0 are always 0 (Carbon-TXE interface, line read port)"

[[allow]]
what = "unread_input"
names = ["dsc_data[0]", "dsc_data[1]", "dsc_data[2]", "dsc_data[3]", "dsc_data[4]", "dsc_data[5]", "dsc_data[46]", "dsc_data[47]", "dsc_data[48]", "dsc_data[49]", "dsc_data[50]", "dsc_data[51]", "dsc_data[52]", "dsc_data[53]", "dsc_data[54]", "dsc_data[55]", "dsc_data[56]", "dsc_data[57]", "dsc_data[58]", "dsc_data[59]", "dsc_data[60]", "dsc_data[61]", "dsc_data[62]", "dsc_data[63]", "dsc_data[64]", "dsc_data[65]", "dsc_data[66]", "dsc_data[67]", "dsc_data[68]", "dsc_data[69]", "dsc_data[70]", "dsc_data[71]", "dsc_data[72]", "dsc_data[73]", "dsc_data[74]", "dsc_data[75]", "dsc_data[76]", "dsc_data[77]", "dsc_data[78]", "dsc_data[79]", "dsc_data[80]", "dsc_data[81]", "dsc_data[82]", "dsc_data[83]", "dsc_data[84]", "dsc_data[85]", "dsc_data[86]", "dsc_data[87]", "dsc_data[88]", "dsc_data[89]", "dsc_data[90]", "dsc_data[91]", "dsc_data[92]", "dsc_data[93]", "dsc_data[94]", "dsc_data[95]", "dsc_data[96]", "dsc_data[97]", "dsc_data[98]", "dsc_data[99]", "dsc_data[100]", "dsc_data[101]", "dsc_data[102]", "dsc_data[103]", "dsc_data[104]", "dsc_data[105]", "dsc_data[106]", "dsc_data[107]", "dsc_data[108]", "dsc_data[109]", "dsc_data[110]", "dsc_data[111]"]
reason = "record bits 111:46 are reserved and bits 5:0 of the buffer address are ignored, since buffers are 64-byte aligned (Carbon-TXE interface, descriptor records)"

[[allow]]
what = "unread_input"
names = ["lnk_snp_addr[0]", "lnk_snp_addr[1]", "lnk_snp_addr[2]", "lnk_snp_addr[3]", "lnk_snp_addr[4]", "lnk_snp_addr[5]"]
reason = "a snoop invalidates a 64-byte line, so address bits 5:0 are ignored (Carbon-TXE interface, snoop port)"

# CLOCK CROSSINGS
# Crossings inside the partitions are judged in the partition's own run.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.clear_seen_reg", "u_ring.clear_toggle_reg", "u_ring.snapshot_request_reg", "u_ring.snapshot_seen_reg"]
reason = "toggle handshakes between ring_clk and core_clk for the counter clear and the counter snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot_held[*]_reg"]
to = ["u_ring.snapshot[*]_reg"]
reason = "snapshot counters are held in core_clk until the ring side has seen the snapshot toggle through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1_reg", "u_ring_reset_sync.stage2_reg"]
modes = ["func"]
reason = "raw ring reset, asserted at once and released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_reg", "u_core_reset_sync.stage2_reg"]
modes = ["func"]
reason = "raw core reset, asserted at once and released through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "port_rst_n*"]
to = ["u_port*.core_rst_n", "u_port*.port_rst_n"]
modes = ["func"]
reason = "raw resets go to each partition, which synchronizes them into both of its clock domains; the partition's own run judges those synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2_reg"]
modes = ["func"]
reason = "the ring node sees the core domain's reset through its own two-flop synchronizer, so that it stops the handshakes while the core side is in reset"

# POWER SOURCES BEGIN
# Generated by scripts/power_sources.py from build/carbon_txe/3_pdn.odb: supply bumps on a 40 um grid,
# VDD and VSS alternating, each on a 10 um pad over the M7 straps of its net.
[power]
sources.VDD = [["M7", 25.32, 35.92], ["M7", 100.92, 35.92], ["M7", 187.32, 35.92], ["M7", 262.92, 35.92], ["M7", 68.52, 75.92], ["M7", 144.12, 75.92], ["M7", 230.52, 75.92], ["M7", 306.12, 75.92], ["M7", 25.32, 115.92], ["M7", 100.92, 115.92], ["M7", 187.32, 115.92], ["M7", 262.92, 115.92], ["M7", 68.52, 155.92], ["M7", 144.12, 155.92], ["M7", 230.52, 155.92], ["M7", 306.12, 155.92], ["M7", 25.32, 195.92], ["M7", 100.92, 195.92], ["M7", 187.32, 195.92], ["M7", 262.92, 195.92], ["M7", 68.52, 235.92], ["M7", 144.12, 235.92], ["M7", 230.52, 235.92], ["M7", 306.12, 235.92], ["M7", 25.32, 275.92], ["M7", 100.92, 275.92], ["M7", 187.32, 275.92], ["M7", 262.92, 275.92], ["M7", 68.52, 315.92], ["M7", 144.12, 315.92], ["M7", 230.52, 315.92], ["M7", 306.12, 315.92], ["M7", 25.32, 355.92], ["M7", 100.92, 355.92], ["M7", 187.32, 355.92], ["M7", 262.92, 355.92], ["M7", 68.52, 395.92], ["M7", 144.12, 395.92], ["M7", 230.52, 395.92], ["M7", 306.12, 395.92], ["M7", 25.32, 435.92], ["M7", 100.92, 435.92], ["M7", 187.32, 435.92], ["M7", 262.92, 435.92], ["M7", 68.52, 475.92], ["M7", 144.12, 475.92], ["M7", 230.52, 475.92], ["M7", 306.12, 475.92], ["M7", 25.32, 515.92], ["M7", 100.92, 515.92], ["M7", 187.32, 515.92], ["M7", 262.92, 515.92], ["M7", 68.52, 555.92], ["M7", 144.12, 555.92], ["M7", 230.52, 555.92], ["M7", 306.12, 555.92]]
sources.VSS = [["M7", 67.88, 35.92], ["M7", 143.48, 35.92], ["M7", 229.88, 35.92], ["M7", 305.48, 35.92], ["M7", 24.68, 75.92], ["M7", 100.28, 75.92], ["M7", 186.68, 75.92], ["M7", 262.28, 75.92], ["M7", 67.88, 115.92], ["M7", 143.48, 115.92], ["M7", 229.88, 115.92], ["M7", 305.48, 115.92], ["M7", 24.68, 155.92], ["M7", 100.28, 155.92], ["M7", 186.68, 155.92], ["M7", 262.28, 155.92], ["M7", 67.88, 195.92], ["M7", 143.48, 195.92], ["M7", 229.88, 195.92], ["M7", 305.48, 195.92], ["M7", 24.68, 235.92], ["M7", 100.28, 235.92], ["M7", 186.68, 235.92], ["M7", 262.28, 235.92], ["M7", 67.88, 275.92], ["M7", 143.48, 275.92], ["M7", 229.88, 275.92], ["M7", 305.48, 275.92], ["M7", 24.68, 315.92], ["M7", 100.28, 315.92], ["M7", 186.68, 315.92], ["M7", 262.28, 315.92], ["M7", 67.88, 355.92], ["M7", 143.48, 355.92], ["M7", 229.88, 355.92], ["M7", 305.48, 355.92], ["M7", 24.68, 395.92], ["M7", 100.28, 395.92], ["M7", 186.68, 395.92], ["M7", 262.28, 395.92], ["M7", 67.88, 435.92], ["M7", 143.48, 435.92], ["M7", 229.88, 435.92], ["M7", 305.48, 435.92], ["M7", 24.68, 475.92], ["M7", 100.28, 475.92], ["M7", 186.68, 475.92], ["M7", 262.28, 475.92], ["M7", 67.88, 515.92], ["M7", 143.48, 515.92], ["M7", 229.88, 515.92], ["M7", 305.48, 515.92], ["M7", 24.68, 555.92], ["M7", 100.28, 555.92], ["M7", 186.68, 555.92], ["M7", 262.28, 555.92]]
# POWER SOURCES END
