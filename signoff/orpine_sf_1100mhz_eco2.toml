# Orpine-SF sign-off configuration, metal-only ECO 2 on the spare base of the 1.1 GHz grade

include = "signoff/orpine_sf_1100mhz_eco2.limits.toml"
design = "designs/orpine_sf_eco2.json"

# the patched RTL's synthesis with the grade's script and constraints, which equivalence proves the layout against
# (it is not laid out), and the layout that the change made from release 1.3's
[files]
synth = "build/eco2/synth/orpine_sf.synth.v"
def = "build/eco2/flow/results/asap7/orpine_sf/base/6_final.def"
gds = "build/eco2/flow/results/asap7/orpine_sf/base/6_final.gds"

# release 1.3's final layout is the start: the same cells in the same places, fill too, and every layer that the
# change leaves alone. The layers not named are V1 to V5 and M2 to M6, which the change reroutes, and M1: the change
# draws no M1, but each new V1 via lands on a cell pin and the comparison counts a via on both of its metals. The
# mask comparison of the hand-off shows M1 unchanged.
[frozen]
start = "build/spares/flow/results/asap7/orpine_sf/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M7", "V6", "V7", "M8", "V8", "M9", "V9", "Pad"]

# the change's own targets: spares and metal alone
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# functional mode first
[[mode]]
name = "func"
sdc = ["grade_1100mhz/orpine_sf.sdc"]

[[mode]]
name = "shift"
sdc = ["grade_1100mhz/orpine_sf.sdc"]

[[mode]]
name = "capture"
sdc = ["grade_1100mhz/orpine_sf.sdc"]

# port drivers and loads, as the constraints set them
[[timing.port]]
name = ["clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# functional ports in shift mode keep their budgets
[[timing.port]]
name = ["snp*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["rsp*"]
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["fill_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["fwd_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
output_ns = [0.0, 0.45]

# scan ports, 40% of the period on each side
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# snoop cache macro, own model
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]
# the kit's view without its placeholder energies, written by make views; the specification counts 2 mW a macro
lib = { slow = "build/views/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64.lib", fast = "build/views/fakeregfile_128x64.lib" }

# scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the eight chains stitched by location after global placement"

# reset synchroniser
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and enters through a two-stage synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchroniser, and the tester drives rst_n on its own clock"

# bumps as the only feed points
[power]
mode = "func"
sources.VDD = [
  ["M9", 25.0, 18.0], ["M9", 25.0, 25.0], ["M9", 25.0, 32.0],
  ["M9", 25.0, 68.0], ["M9", 25.0, 75.0], ["M9", 25.0, 82.0],
  ["M9", 125.0, 18.0], ["M9", 125.0, 25.0], ["M9", 125.0, 32.0],
  ["M9", 125.0, 68.0], ["M9", 125.0, 75.0], ["M9", 125.0, 82.0],
]
sources.VSS = [
  ["M9", 75.0, 18.0], ["M9", 75.0, 25.0], ["M9", 75.0, 32.0],
  ["M9", 75.0, 68.0], ["M9", 75.0, 75.0], ["M9", 75.0, 82.0],
  ["M9", 175.0, 18.0], ["M9", 175.0, 25.0], ["M9", 175.0, 32.0],
  ["M9", 175.0, 68.0], ["M9", 175.0, 75.0], ["M9", 175.0, 82.0],
]


# hand-off text views, built again from the ECO layout by make eco2-handoff-text; the abstract, constraints and pin
# order equal release 1.3's, and the lists of used and free spares and the masks that change are the ECO's own
[[rebuilt]]
committed = "handoff/1100mhz_eco2/orpine_sf.lef"
built = "build/eco2/handoff/orpine_sf.lef"

[[rebuilt]]
committed = "handoff/1100mhz_eco2/orpine_sf_*.sdc"
built = "build/eco2/handoff/orpine_sf_*.sdc"

[[rebuilt]]
committed = "handoff/1100mhz_eco2/orpine_sf_pins.csv"
built = "build/eco2/handoff/orpine_sf_pins.csv"

[[rebuilt]]
committed = "handoff/1100mhz_eco2/orpine_sf_spares_used.csv"
built = "build/eco2/handoff/orpine_sf_spares_used.csv"

[[rebuilt]]
committed = "handoff/1100mhz_eco2/orpine_sf_spares_free.csv"
built = "build/eco2/handoff/orpine_sf_spares_free.csv"

[[rebuilt]]
committed = "handoff/1100mhz_eco2/orpine_sf_masks.csv"
built = "build/eco2/handoff/orpine_sf_masks.csv"
