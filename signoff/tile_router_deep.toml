include = "signoff/tile_router_deep.limits.toml"
name = "tile_router_deep"
design = "build/deep/src/design.json"

# RELEASE 1.6, THE DERIVATIVE
# The derivative with 256-entry die queues in sixteen macros, on an outline and
# pins of its own at 1.0 GHz (doc/plan.rst, The 256-entry derivative). make
# signoff-deep builds it from this commit and runs this file.
[files]
synth = "build/deep/synth/tile_router.v"
def = "build/deep/flow/results/asap7/tile_router/base/7_eco.def"
gds = "build/deep/flow/results/asap7/tile_router/base/7_eco.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# QUEUE MACRO
# The kit's simulation model of this macro has other pins, so our own model stands in. The
# derivative's copy also watches the bank clocks at the macro's pins and reports to the bench's
# package macro_clock_watch, which comes first so that every build of the model has it.
[[macro]]
name = "fakeregfile_128x64"
model = ["build/deep/src/tb/macro_clock_watch.sv", "build/deep/src/tb/fakeregfile_128x64.sv"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["die*_data[113]", "die*_data[114]", "die*_data[115]", "die*_data[116]", "die*_data[117]", "die*_data[118]", "die*_data[119]", "die*_data[120]", "die*_data[121]", "die*_data[122]", "die*_data[123]", "die*_data[124]", "die*_data[125]"]
reason = "record bits 125:113 are 0 in every record type of the interface, so the router ties them low"

[[allow]]
what = "unread_input"
names = ["setup_data[252]", "setup_data[253]"]
reason = "reserved bits of the primitive and configuration packets, ignored by the interface"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after the floorplan and stitched after global placement"

[power]
workload = "test=workload"

# TARGETS OF THE DERIVATIVE
# Setup keeps 10 ps at SS and hold 5 ps at FF in both modes. Standard-cell
# power is the 128-entry function's 4.92 mW with the terms that the larger die, the
# second bank's write data pins and the read selects add (doc/plan.rst,
# The 256-entry derivative, Power).
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 5.7

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

# PORTS
# The specification gives budgets for the setup and die ports in functional mode only. The rest
# are ours: reset and scan budgets, the same port budgets against the shift clock, and the driver
# and load that the chip's port buffers present.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.000]
output_ns = [0.0, 4.000]

[[timing.port]]
name = "setup_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "die*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# HAND-OFF VIEWS OF THE DERIVATIVE
# The small views are committed under handoff/1.6/deep (make handoff-deep-update)
# and must equal those that make handoff-deep-views writes from the
# derivative's layout. The manifest holds the checksums of the GDS, netlist and
# SPEF.
[[rebuilt]]
committed = "handoff/1.6/deep/tile_router.lef"
built = "build/deep/handoff/tile_router.lef"

[[rebuilt]]
committed = "handoff/1.6/deep/tile_router_pins.rpt"
built = "build/deep/handoff/tile_router_pins.rpt"

[[rebuilt]]
committed = "handoff/1.6/deep/tile_router_func.sdc"
built = "build/deep/handoff/tile_router_func.sdc"

[[rebuilt]]
committed = "handoff/1.6/deep/tile_router_shift.sdc"
built = "build/deep/handoff/tile_router_shift.sdc"

[[rebuilt]]
committed = "handoff/1.6/deep/tile_router_slow.lib"
built = "build/deep/handoff/tile_router_slow.lib"

[[rebuilt]]
committed = "handoff/1.6/deep/tile_router_fast.lib"
built = "build/deep/handoff/tile_router_fast.lib"

[[rebuilt]]
committed = "handoff/1.6/deep/tile_router_shift_slow.lib"
built = "build/deep/handoff/tile_router_shift_slow.lib"

[[rebuilt]]
committed = "handoff/1.6/deep/tile_router_shift_fast.lib"
built = "build/deep/handoff/tile_router_shift_fast.lib"

[[rebuilt]]
committed = "handoff/1.6/deep/tile_router_clock_layers.rpt"
built = "build/deep/handoff/tile_router_clock_layers.rpt"

[[rebuilt]]
committed = "handoff/1.6/deep/tile_router_manifest.txt"
built = "build/deep/handoff/tile_router_manifest.txt"
