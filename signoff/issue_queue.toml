include = "signoff/issue_queue.limits.toml"
design = "design.json"

[files]
synth = "build/synth/issue_queue.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/issue_queue.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/issue_queue.sdc"]

# Payload memories

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

# Scan is stitched in the layout

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"
