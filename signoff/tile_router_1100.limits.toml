# Tile-interleave raster router, 1.1 GHz speed grade: limits of the specification.
kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the corrected estimate of 25,000 at the 64-tile window

[limits]
ir_drop_pct = 2.5                  # static drop per rail
clock_slew_ps = 50                 # clock nets, long-life grade

[timing]
max_slew_ns = 0.080                # data nets, long-life grade

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909                  # 1.1 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS
# The same picoseconds as the 1.0 GHz grade: they are mostly wire across the die.
[[timing.port]]
name = "setup_*"                   # west: primitive setup
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "die*"                      # east: die-to-die adapters
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[power]
macro_mw.fakeregfile_128x64 = 3.3  # per queue macro at full load: 3.0 mW at 1.0 GHz, scaled with the clock

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_max_first_flit_cycles"   # worst over the bench runs
max = 13

[[goal]]
figure = "bench_max_prim_interval_cycles"
max = 3.0

# OUTLINE
# The 1.0 GHz grade's outline, so that the grade fits the same place in the chip floorplan.
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.592
max = 1.608

[[goal]]
figure = "die_area_um2"
min = 12600
max = 12900
