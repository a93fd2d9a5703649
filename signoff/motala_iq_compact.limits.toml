# Motala-IQ integer issue queue, compact derivative: the specification's limits
# the function, clock and port budgets of the 800 MHz grade on a smaller outline of the same shape

kind = "block"
kit = "asap7"

# standard cells: twice the 48,000 estimated, since synthesis settings alone move the count by half
cells = 96000

# setup and hold at SS (0.63 V, 100 C), hold also at FF
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3.0

# M8 and M9 carry power only
[routing]
top_layer = "M7"

# full-load power of each payload macro
[power]
macro_mw.fakeregfile_32x46 = 1.5

# clk, 800 MHz in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# clk, scan shift at 100 MHz on the same root
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# dispatch in and credits out, north, rename abuts
[[timing.port]]
name = ["dp*", "cr_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# synchronous reset from the core's reset tree, beside rename
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.5]

# issue ports, south
[[timing.port]]
name = ["is*"]
modes = ["func"]
output_ns = [0.0, 0.56]

# mispredict, west
[[timing.port]]
name = ["mp_*"]
modes = ["func"]
input_ns = [0.0, 0.625]

# load results, west, two blocks away
[[timing.port]]
name = ["ld*"]
modes = ["func"]
input_ns = [0.0, 0.69]

# register port, east
[[timing.port]]
name = ["rp_*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

# scan ports carry no functional data
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads in both modes
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained workload with a ready entry in every bank
[[goal]]
figure = "bench_issue_per_cycle"
min = 4.0

[[goal]]
figure = "bench_dispatch_per_cycle"
min = 4.0

# outline: 90% of the 16,727 um2 die of the 800 MHz grade
[[goal]]
figure = "die_area_um2"
max = 15054.3

# 1.5 to 1, wider than tall, on the manufacturing grid
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.499
max = 1.501
