include = ["signoff/ipp_group.limits.toml", "signoff/ipp_group.power.toml"]
design = "designs/ipp_group.json"
# The partition holds about 100,000 cells and the group four of them, so
# every tool gets a longer time-out.
patience = 4

[files]
synth = "build/ipp_group/synth.v"
odb = "build/ipp_group/final.odb"
gds = "build/ipp_group/final.gds"

# MACRO POWER
# The kit's SRAM views carry no power, so each gets the figure of the specification, section Power grid.
[power]
macro_mw.fakeram7_64x256 = 3

[[mode]]
name = "func"
sdc = ["constraints/ipp_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipp_group.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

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

[[macro]]
name = "ipp_port"
lef = "build/ipp_port/views/ipp_port.lef"
gds = "build/ipp_port/final.gds"
lib = { slow = "build/ipp_port/views/ipp_port_SS.lib", typical = "build/ipp_port/views/ipp_port_TT.lib", fast = "build/ipp_port/views/ipp_port_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
