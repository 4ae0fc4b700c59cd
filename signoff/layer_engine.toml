include = "signoff/layer_engine.limits.toml"
design = "designs/layer_engine.json"

[files]
synth = "build/layer_engine/synth/netlist.v"
def = "build/layer_engine/final/final.def"
gds = "build/layer_engine/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/layer_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/layer_engine.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/layer_engine.capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"
