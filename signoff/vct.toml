include = "signoff/vct.limits.toml"
name = "vct-$variant"
design = "design.json"
patience = 3

[vars]
variant = "a0"

[files]
synth = "build/vct/synth/vct.v"
def = "build/vct/final/vct.def"
gds = "build/vct/final/vct.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched in the layout flow; the RTL has the ports with outputs tied low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside resets, synchronized in assertion and release by three flip-flops on their own clock"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.13]
output_ns = [0.0, 0.13]

[[timing.port]]
name = "candidate_*"
modes = ["shift"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.435]

[[timing.port]]
name = "track_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "vector_*"
modes = ["shift"]
input_ns = [0.0, 0.265]
output_ns = [0.0, 0.265]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
