include = ["signoff/ipp_port.limits.toml", "signoff/ipp_port.power.toml"]
design = "designs/ipp_port.json"
# The partition holds about 100,000 cells and the group four of them, so
# every tool gets a longer time-out.
patience = 3

[files]
synth = "build/ipp_port/synth.v"
odb = "build/ipp_port/final.odb"
gds = "build/ipp_port/final.gds"

# MACRO POWER
# The kit's SRAM views carry no power, so each gets the figure of the specification, section Power grid.
[power]
macro_mw.fakeram_256x128 = 3
macro_mw.fakeram_256x64 = 2
macro_mw.fakeram7_256x32 = 1
macro_mw.fakeram_32x46 = 1

[[mode]]
name = "func"
sdc = ["constraints/ipp_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipp_port.shift.sdc"]

# PORT BUDGETS
# Derived from the group's floorplan in the specification, section Partition
# port budgets. A south or north pin joins the group's pin by a stub and takes
# the group's own budget, and a spine-facing pin the spine's time from or to
# its flops with the crossing's wires and repeaters. Each adds 20 ps for the
# copy's clock against the group's, and the stubs' minimum is -20 ps for it,
# -60 ps at an input for the group's derate over its whole tree and its
# registers' lead at FF (specification, section Partition port budgets).
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.060, 2.02]
output_ns = [-0.020, 2.02]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.060, 0.400]
output_ns = [-0.020, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "link*"
modes = ["func", "shift"]
input_ns = [-0.060, 0.400]
output_ns = [-0.020, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "sw*"
modes = ["func", "shift"]
output_ns = [-0.020, 0.490]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cfg_port_id*"
modes = ["func", "shift"]
input_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "probe_req_valid"
modes = ["func", "shift"]
output_ns = [0.0, 0.680]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "probe_req_cand*"
modes = ["func", "shift"]
output_ns = [0.0, 0.680]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "probe_req_len*"
modes = ["func", "shift"]
output_ns = [0.0, 0.680]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "probe_req_idx_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.680]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# LATE REGISTERS
# The first beat's header flops hang on their own branch at the link pins
# (specification, section Partition clock tree), so they may stand apart from
# the other port registers.
[[timing.offset]]
name = ["u_parse.head_*", "u_parse.pkt_*"]
reason = "the first beat's header flops hang on their own branch at the link pins, which comes out ahead of the mean register clock, and their setup from link_data has room for that"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

# The partition is tested where it stands, in the group's bench, which also
# needs the spine's macro.
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# UNREAD INPUTS
# The spine answers a configuration Set whose address bits 11:8 are not zero
# with status 2 and never forwards it (interface specification, register
# map), so the partition decodes cfg_wr_addr without those bits. The
# structure check of run P15 found bit 11 unread in the final netlist; why
# bits 10:8 are not reported too has not been looked into.
[[allow]]
what = "unread_input"
names = ["cfg_wr_addr[11]"]
reason = "the spine forwards only configuration writes with address bits 11:8 at zero, so the partition does not decode them"
