# Orpine-SF snoop filter slice, ECO 1 on release 1.0: limits from the specification,
# unchanged from release 1.0; the ECO's own targets stand in its configuration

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
# snoop cache macro, estimated; it has no power model
macro_mw.fakeregfile_128x64 = 2.0

# mesh clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift, the tester's clock on the same pin
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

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

# outline at RTL freeze: 178 x 89 um, 2:1 with the long edge north, from 54%
# utilization of the core and the bump columns at x = 25 to 175 um
[[goal]]
figure = "die_area_um2"
max = 15842
