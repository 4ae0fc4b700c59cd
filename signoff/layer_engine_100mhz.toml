include = "signoff/layer_engine_100mhz.limits.toml"
design = "designs/layer_engine_100mhz.json"

[files]
synth = "build/100mhz/layer_engine/synth.v"
def = "build/100mhz/layer_engine/final.def"
gds = "build/100mhz/layer_engine/final.gds"

# PARTITION BUDGETS
# Half the period less the setup uncertainty on each side of the boundary,
# rounded down (the specification, section Derived sizes and margins).
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 12.0]

# MODES
# Each mode gives the constraints the grade's pixel period, and the Makefile reads it from
# here for synthesis, the layout and the own checks.
[[mode]]
name = "func"
sdc = ["constraints/layer_engine.func.sdc"]
vars = { PIX_PERIOD_NS = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/layer_engine.shift.sdc"]
vars = { PIX_PERIOD_NS = "10.0" }

[[mode]]
name = "capture"
sdc = ["constraints/layer_engine.capture.sdc"]
vars = { PIX_PERIOD_NS = "10.0" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["edge_record[11]", "edge_record[12]", "edge_record[13]", "edge_record[14]", "edge_record[15]", "edge_record[16]", "edge_record[17]", "edge_record[18]", "edge_record[19]", "edge_record[31]", "test_mode"]
reason = "the loader sends each record in the line before its start line, so the engine never reads the start line; the fill ignores polarity; test_mode has no load inside the partition"
