include = "signoff/ipp_port.limits.toml"
design = "designs/ipp_port.json"

[files]
synth = "build/ipp_port/synth.v"
odb = "build/ipp_port/final.odb"
gds = "build/ipp_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ipp_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipp_port.shift.sdc"]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
