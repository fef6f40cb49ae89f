# Orpine-SF snoop filter slice, low-power build of the 1.1 GHz grade in the
# grade's outline: limits from the specification, those of the grade with a
# ceiling on power at the peak workload and the slack that recovery must keep

kind = "block"
kit = "asap7"

# the size check allows 1.5 times this setting, which keeps the synthesized
# netlist under 96,000 cells, twice the first planned size of about 48,000
cells = 64000

[limits]
# 3% of the supply at 1.25 times peak power; static drop scales with
# current, so the bar at the peak workload itself is 3 / 1.25 = 2.4%
ir_drop_pct = 2.4

[routing]
# signals on M1 to M7, M8 and M9 carry power only
top_layer = "M7"

[power]
# snoop cache macro, estimated at 2 mW at 1.0 GHz and scaled with the clock;
# it has no power model
macro_mw.fakeregfile_128x64 = 2.2

# mesh clock, a quarter of the DDR5-8800 DRAM clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# scan shift, the tester's clock on the same pin
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# The agent's launch, driver and wires don't shrink with the period, so the
# port budgets keep their 1.0 GHz values in ns.

# snoop channels in, credits out
[[timing.port]]
name = ["snp*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# snoop responses
[[timing.port]]
name = ["rsp*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.4]

# fills from the agent
[[timing.port]]
name = ["fill_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.5]

# forwarded snoops out, ready in; the tag port lies beyond the agent
[[timing.port]]
name = ["fwd_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# configuration responses
[[timing.port]]
name = ["cfg_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.45]

# four snoops accepted every cycle in the peak workload
[[goal]]
figure = "bench_snoops_per_cycle"
min = 4.0

# one forward every cycle in the peak workload
[[goal]]
figure = "bench_forwards_per_cycle"
min = 1.0

# cycles from a snoop's sampling edge to its response, worst over all runs
[[goal]]
figure = "bench_response_latency"
max = 6

# the outline of release 1.0, 178 x 89 um, so that the grade drops into the
# same place
[[goal]]
figure = "die_area_um2"
max = 15842

# power at the peak workload, macros at their estimate included, at least 5%
# under release 1.4's 34.76 mW; the macros' 18.6 mW can't move, so the logic
# and the clock tree give about 1.8 mW of their 16 mW
[[goal]]
figure = "power_mw"
max = 33.0

# power recovery spends slack; keep 10 ps of setup at the slow corner and 6 ps
# of hold at the fast one on sign-off's parasitics, beyond OCV and uncertainty,
# since a top level reads hold inside the block 4 to 6 ps worse than the block
# alone
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.006
