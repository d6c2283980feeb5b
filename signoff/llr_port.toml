include = "signoff/llr_port.limits.toml"
design = "designs/llr_port.json"
# Every tool gets three times its default time-out, for a level of this size
patience = 3

[files]
synth = "build/llr_port/synth.v"
odb = "build/llr_port/final.odb"
gds = "build/llr_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llr_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llr_port.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

# The bench runs the partition inside the top, whose store banks need their model
[[macro]]
name = "fakeram7_256x256"
model = ["sim/macros/fakeram7_256x256.sv"]

# Partition budgets, derived in the timing budgets document from the top floorplan
[[timing.port]]
name = "sw_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 12.0

[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 12.0

[[timing.port]]
name = "pcs_ctl_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 12.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan ports: a tester at the chip's pins in shift, quiet in func
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops at the floorplan and the chains are stitched after global placement; scan_out, tied low in the RTL, is rewired to each chain's last flop"

# Clock-domain crossings of the two PCS crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ctl_in_crossing.rd_gray", "u_ctl_in_crossing.rd_state", "u_ctl_in_crossing.u_wr_gray_sync.d", "u_ctl_in_crossing.u_wr_state_sync.d", "u_ctl_out_crossing.rd_gray", "u_ctl_out_crossing.rd_state", "u_ctl_out_crossing.u_wr_gray_sync.d", "u_ctl_out_crossing.u_wr_state_sync.d"]
reason = "Gray-coded FIFO pointers and the two-bit Gray states of the reset handshake, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["pcs_rst_n"]
to = ["u_ctl_in_crossing.u_wr_pin_rd.meta", "u_ctl_in_crossing.u_wr_pin_wr.meta"]
reason = "the PCS reset pin into its two-flop reset synchronizers, one in each clock of the crossing"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.meta", "u_ctl_in_crossing.u_rd_pin_wr.meta"]
reason = "the core reset pin into its two-flop reset synchronizers, one in each clock"

[[crossing]]
scheme = "qualified"
from = ["u_ctl_out_crossing.memory", "u_ctl_in_crossing.memory"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written"

# The partition's registers take the low half of the configuration write data
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the partition's writable fields are at most 16 bits wide and take cfg_wdata[15:0], and a write to a counter clears it whatever the data; the bus is 32 bits wide for the top's scratch register"
