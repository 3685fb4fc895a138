include = "signoff/tile_router.limits.toml"
name = "tile_router-fence"
design = "build/eco/src/design.json"

# RELEASE 1.3
# The fence change of eco/, made in metal on the release 1.2 layout with spare
# gates (doc/plan.rst, Fence change). make signoff-fence builds the 1.2 layout
# from this commit, applies the patches and the change, and runs this file.
[files]
synth = "build/eco/synth/tile_router.v"
def = "build/flow/results/asap7/tile_router/fence/8_fence.def"
gds = "build/flow/results/asap7/tile_router/fence/8_fence.gds"

# FROZEN
# The change may alter M1 to M4 and V1 to V3 only, M1 where the new V1 vias
# land on cell pins. Every other layer, the cells and fill in their places,
# the pins, the outline and the clock tree stay as the 1.2 layout has them.
[frozen]
start = "build/flow/results/asap7/tile_router/base/7_eco.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the fence change is made with the spare gates of release 1.2 and wires on M2 to M4, the fewest layers that carry the drain term from the die queues to the input stage, with V1 vias onto the M1 pins of the cells it connects"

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

# RELEASE 1.3 TARGETS
# The margins of release 1.2 hold on the changed layout.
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


# HAND-OFF VIEWS OF RELEASE 1.3
# The small views are committed under handoff/1.3 (make handoff-fence-update)
# and must equal those that make handoff-fence-views writes from the 1.3
# layout. The manifest holds the checksums of the GDS, netlist and SPEF. The
# pin report must also equal release 1.2's below its first line, which make
# fence-pins holds.

[[rebuilt]]
committed = "handoff/1.3/tile_router.lef"
built = "build/handoff_fence/tile_router.lef"

[[rebuilt]]
committed = "handoff/1.3/tile_router_pins.rpt"
built = "build/handoff_fence/tile_router_pins.rpt"

[[rebuilt]]
committed = "handoff/1.3/tile_router_func.sdc"
built = "build/handoff_fence/tile_router_func.sdc"

[[rebuilt]]
committed = "handoff/1.3/tile_router_shift.sdc"
built = "build/handoff_fence/tile_router_shift.sdc"

[[rebuilt]]
committed = "handoff/1.3/tile_router_slow.lib"
built = "build/handoff_fence/tile_router_slow.lib"

[[rebuilt]]
committed = "handoff/1.3/tile_router_fast.lib"
built = "build/handoff_fence/tile_router_fast.lib"

[[rebuilt]]
committed = "handoff/1.3/tile_router_shift_slow.lib"
built = "build/handoff_fence/tile_router_shift_slow.lib"

[[rebuilt]]
committed = "handoff/1.3/tile_router_shift_fast.lib"
built = "build/handoff_fence/tile_router_shift_fast.lib"

[[rebuilt]]
committed = "handoff/1.3/tile_router_clock_layers.rpt"
built = "build/handoff_fence/tile_router_clock_layers.rpt"

[[rebuilt]]
committed = "handoff/1.3/tile_router_manifest.txt"
built = "build/handoff_fence/tile_router_manifest.txt"
