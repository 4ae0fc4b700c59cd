include = "signoff/brassica_car.limits.toml"
design = "designs/brassica_car.json"
patience = 4

[files]
synth = "build/brassica_car/synth.v"
def = "build/brassica_car/final.def"
gds = "build/brassica_car/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/brassica_car.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/brassica_car.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brassica_car.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/brassica_car.capture.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "layer_engine"
lef = "build/layer_engine/layer_engine.lef"
gds = "build/layer_engine/final.gds"
lib = { slow = "build/layer_engine/layer_engine_ss_100C_1v60.lib", typical = "build/layer_engine/layer_engine_tt_025C_1v80.lib", fast = "build/layer_engine/layer_engine_ff_n40C_1v95.lib" }
report = "build/signoff/layer_engine/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"
