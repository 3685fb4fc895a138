include = "signoff/tile_router.limits.toml"
name = "tile_router_1000"
design = "build/eco/src/design.json"

# RELEASE 1.6, THE 1.0 GHZ LAYOUT
# The function of release 1.3 with the reset mend of setup_ready, laid out at
# 1.0 GHz on the outline and pins of release 1.2 (doc/plan.rst, Release 1.6).
# make signoff-1000 builds it from this commit and runs this file.
[files]
synth = "build/eco/synth/tile_router.v"
def = "build/g1000/flow/results/asap7/tile_router/base/7_eco.def"
gds = "build/g1000/flow/results/asap7/tile_router/base/7_eco.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# QUEUE MACRO
# The kit's simulation model of this macro has other pins, so our own model stands in.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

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

# TARGETS OF THE 1.0 GHZ LAYOUT
# The area, power and margins of release 1.2 hold on the new layout.
[[goal]]
figure = "cell_area_um2"
max = 4345

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 4.98

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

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


# HAND-OFF VIEWS OF THE 1.0 GHZ LAYOUT
# The small views are committed under handoff/1.6/1000 (make handoff-1000-update)
# and must equal those that make handoff-1000-views writes from the layout. The
# manifest holds the checksums of the GDS, netlist and SPEF. The pin report must
# also equal release 1.2's below its first line, which make pins-1000 holds.
[[rebuilt]]
committed = "handoff/1.6/1000/tile_router.lef"
built = "build/g1000/handoff/tile_router.lef"

[[rebuilt]]
committed = "handoff/1.6/1000/tile_router_pins.rpt"
built = "build/g1000/handoff/tile_router_pins.rpt"

[[rebuilt]]
committed = "handoff/1.6/1000/tile_router_func.sdc"
built = "build/g1000/handoff/tile_router_func.sdc"

[[rebuilt]]
committed = "handoff/1.6/1000/tile_router_shift.sdc"
built = "build/g1000/handoff/tile_router_shift.sdc"

[[rebuilt]]
committed = "handoff/1.6/1000/tile_router_slow.lib"
built = "build/g1000/handoff/tile_router_slow.lib"

[[rebuilt]]
committed = "handoff/1.6/1000/tile_router_fast.lib"
built = "build/g1000/handoff/tile_router_fast.lib"

[[rebuilt]]
committed = "handoff/1.6/1000/tile_router_shift_slow.lib"
built = "build/g1000/handoff/tile_router_shift_slow.lib"

[[rebuilt]]
committed = "handoff/1.6/1000/tile_router_shift_fast.lib"
built = "build/g1000/handoff/tile_router_shift_fast.lib"

[[rebuilt]]
committed = "handoff/1.6/1000/tile_router_clock_layers.rpt"
built = "build/g1000/handoff/tile_router_clock_layers.rpt"

[[rebuilt]]
committed = "handoff/1.6/1000/tile_router_manifest.txt"
built = "build/g1000/handoff/tile_router_manifest.txt"
