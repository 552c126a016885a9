include = "signoff/cdu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/cdu.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdu_shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
