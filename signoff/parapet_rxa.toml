include = ["signoff/parapet_rxa.limits.toml", "signoff/feed_points.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/parapet_rxa/base/1_2_yosys.v"
def = "build/flow/results/asap7/parapet_rxa/base/6_final.def"
gds = "build/flow/results/asap7/parapet_rxa/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the 16 chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ts_rst_n"]
modes = ["func"]
reason = "raw resets, each sampled by two-flop reset synchronizers in both clock domains"
