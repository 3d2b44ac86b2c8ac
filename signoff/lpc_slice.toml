include = "signoff/lpc_slice.limits.toml"
design = "designs/lpc_slice.json"

[files]
synth = "build/lpc_slice/synth.v"
odb = "build/lpc_slice/final.odb"
gds = "build/lpc_slice/final.gds"

[[mode]]
name = "func"
sdc = ["flow/lpc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lpc_slice_shift.sdc"]

# PORT BUDGETS
# Every slice port is a flop inside the slice and a flop plus a clamp at the top, and the top keeps 40% of
# the period for its side. Inputs are driven and outputs loaded as the SDC states.
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the power grid, their SE and the clock gates' SE join scan_en, and the chains are stitched after placement"

# NETLIST STRUCTURE
[[allow]]
what = "constant_output"
names = ["rd_slot[2]", "rd_slot[3]"]
reason = "rd_slot is RD_SLOT_W = 4 bits wide for up to ten pending entries, and with PENDING_ENTRIES = 4 the two upper bits are always 0"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no test-mode logic of its own; the port exists for the top's clamps and clock gates, and the chains shift on scan_en alone"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# The slice's bench is the top's, which holds the regfiles.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[extra_bench]]
top = "lpc_slice_tb"
files = ["tb/lpc_tb_pkg.sv", "tb/lpc_slice_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# DIE OUTLINE
# The freeze's area (53% starting utilization, 175.392 x 126.360 um) in the shape that lets the top stack
# four slices within twelve bump rows (flow/lpc_slice/settings.tcl gives the derivation).
[[goal]]
figure = "die_width_um"
max = 178.47

[[goal]]
figure = "die_height_um"
max = 124.2
