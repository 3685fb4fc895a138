include = "signoff/tile_router_1100.limits.toml"
name = "tile_router_1100"
design = "build/g1100/src/design.json"

# RELEASE 1.6, THE 1.1 GHZ GRADE
# The 1.1 GHz grade: the function of the 1.0 GHz layout laid out a second time at 909 ps
# on the same outline and pins (doc/plan.rst, The 1.1 GHz grade). make
# signoff-1100 builds it from this commit and runs this file.
[files]
synth = "build/g1100/synth/tile_router.v"
def = "build/g1100/flow/results/asap7/tile_router/base/7_eco.def"
gds = "build/g1100/flow/results/asap7/tile_router/base/7_eco.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_1100.sdc"]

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

# TARGETS OF THE GRADE
# Setup keeps 10 ps at SS and hold 5 ps at FF in both modes. Standard-cell
# power keeps the 1.0 GHz grade's 4.98 pJ a cycle: 5.48 mW at 909 ps, on the
# workload run at the grade's clock.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 5.48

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


# HAND-OFF VIEWS OF THE GRADE
# The small views are committed under handoff/1.6/1100 (make handoff-1100-update)
# and must equal those that make handoff-1100-views writes from the grade's
# layout. The manifest holds the checksums of the GDS, netlist and SPEF. The
# pin report must also equal release 1.2's below its first line, which make
# pins-1100 holds.
[[rebuilt]]
committed = "handoff/1.6/1100/tile_router.lef"
built = "build/g1100/handoff/tile_router.lef"

[[rebuilt]]
committed = "handoff/1.6/1100/tile_router_pins.rpt"
built = "build/g1100/handoff/tile_router_pins.rpt"

[[rebuilt]]
committed = "handoff/1.6/1100/tile_router_func.sdc"
built = "build/g1100/handoff/tile_router_func.sdc"

[[rebuilt]]
committed = "handoff/1.6/1100/tile_router_shift.sdc"
built = "build/g1100/handoff/tile_router_shift.sdc"

[[rebuilt]]
committed = "handoff/1.6/1100/tile_router_slow.lib"
built = "build/g1100/handoff/tile_router_slow.lib"

[[rebuilt]]
committed = "handoff/1.6/1100/tile_router_fast.lib"
built = "build/g1100/handoff/tile_router_fast.lib"

[[rebuilt]]
committed = "handoff/1.6/1100/tile_router_shift_slow.lib"
built = "build/g1100/handoff/tile_router_shift_slow.lib"

[[rebuilt]]
committed = "handoff/1.6/1100/tile_router_shift_fast.lib"
built = "build/g1100/handoff/tile_router_shift_fast.lib"

[[rebuilt]]
committed = "handoff/1.6/1100/tile_router_clock_layers.rpt"
built = "build/g1100/handoff/tile_router_clock_layers.rpt"

[[rebuilt]]
committed = "handoff/1.6/1100/tile_router_manifest.txt"
built = "build/g1100/handoff/tile_router_manifest.txt"
