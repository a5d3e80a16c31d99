include = "signoff/dm_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/dm_top.synth.v"
odb = "build/flow/final/dm_top.odb"
gds = "build/flow/final/dm_top.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL holds the scan ports with scan_out tied low"
