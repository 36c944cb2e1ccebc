include = ["signoff/vct.limits.toml", "signoff/vct.sources.toml"]
name = "vct-$variant"
design = "$design"
patience = 3

[vars]
variant = "c1"
design = "eco/c1.design.json"
c0 = "build/c0"
c1 = "build/c1"

[files]
synth = "$c1/synth/vct.v"
def = "$c1/final/vct.def"
gds = "$c1/final/vct.gds"

# A full-layer respin of C0 in its footprint: only the boundary stays
[frozen]
start = "$c0/final/vct.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "C1 keeps C0's outline, pin shapes and pin order, which are A0's, so the top needs no change"

# Power on the workload run at TT
[[goal]]
figure = "power_mw"
max = 140

# Port registers within 30 ps of the mean clock arrival (Tracker specification, Floorplan)
[[goal]]
figure = "port_skew_ns"
max = 0.030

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

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.request_toggle"]
gated_by = ["u_status_registers.reset_hold_count"]
reason = "request toggle of the register handshake, taken to clk by a two-flop synchronizer; the count holds that end in reset for 7 clk cycles after the core reset, so that a toggle the APB end has not yet cleared is never taken for a request"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_registers.acknowledge_toggle"]
reason = "acknowledge toggle of the register handshake, taken to pclk by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_synchronizer.stage[2]", "u_apb_reset_synchronizer.stage[2]"]
reason = "each synchronized reset enters the other domain through a two-flop synchronizer and resets that end of the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.request_kind", "u_apb_registers.request_data"]
to = ["u_status_registers.request_kind_held", "u_status_registers.request_data_held"]
reason = "request kind and data are loaded on pclk one cycle before the request toggle changes and held until the acknowledge returns; clk loads them only when the synchronized toggle differs from the last one seen"

[[crossing]]
scheme = "qualified"
from = ["u_status_registers.acknowledge_data"]
to = ["u_apb_registers.apb_prdata"]
reason = "read data is loaded on clk at the edge that changes the acknowledge toggle and held until the next request; pclk captures it through the read-data clock gate only once the synchronized acknowledge has arrived"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "reserved bits: no field of CONFIG (width [7:0], FREEZE_OFF [8], height [26:16]) or STATUS ([2:0]) lies in bits 12 to 15 or 27 to 31"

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
