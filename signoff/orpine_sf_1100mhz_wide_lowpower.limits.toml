# Orpine-SF snoop filter slice, low-power respin of the 3:1 derivative: limits
# from the specification, those of the 1.1 GHz grade with the derivative's
# outline, the low-power build's power ceiling, and the drop and setup margin
# that the respin restores

kind = "block"
kit = "asap7"

# the size check allows 1.5 times this setting, which keeps the synthesized
# netlist under 96,000 cells, twice the first planned size of about 48,000
cells = 64000

[limits]
# 3% of the supply at 1.25 times peak power is 2.4% at the peak workload,
# since static drop scales with current; the respin keeps each rail of the
# one-row grid within 2.2% at 1.25 times peak, 2.2 / 1.25 = 1.76% at the peak
ir_drop_pct = 1.76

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

# a 3:1 outline, long edge north, at 54% utilization of the derivative's own
# netlist, about 215 x 72 um, within the area of release 1.0's outline; under
# 75 um high, so one row of bumps lies on the die
[[goal]]
figure = "die_area_um2"
max = 15842

# power at the peak workload, macros at their estimate included: the
# low-power build's ceiling, under release 1.5's 34.67 mW
[[goal]]
figure = "power_mw"
max = 33.0

# release 1.5 kept +16.3 ps of setup, about 29 ps of it lost to clock skew on
# the range compare; the respin keeps at least 25 ps at the slow corner on
# sign-off's parasitics, beyond OCV and uncertainty
[[goal]]
figure = "setup_slack_ns"
min = 0.025

# a top level reads hold inside the block 4 to 6 ps worse than the block alone
[[goal]]
figure = "hold_slack_ns"
min = 0.006
