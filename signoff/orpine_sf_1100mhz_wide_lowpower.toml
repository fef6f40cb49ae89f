# Orpine-SF sign-off configuration, low-power build in the 3:1 outline

include = "signoff/orpine_sf_1100mhz_wide_lowpower.limits.toml"
design = "designs/orpine_sf_lowpower.json"

# the clock-gated RTL's own synthesis at this build's power weight, and the build's own layout, spares included
[files]
synth = "build/wide_lowpower/synth/orpine_sf.synth.v"
def = "build/wide_lowpower/flow/results/asap7/orpine_sf/base/6_final.def"
gds = "build/wide_lowpower/flow/results/asap7/orpine_sf/base/6_final.gds"

# release 1.5's footprint, so that the build drops into its slot; placement, grid straps and clock tree are new
[frozen]
start = "build/wide/flow/results/asap7/orpine_sf/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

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

# bumps as the only feed points: the die is under 75 um high, so only the row at y = 25 um lies on it, and each
# bump is given as three points along the middle M9 strap under its pad
[power]
mode = "func"
sources.VDD = [
  ["M9", 25.0, 18.0], ["M9", 25.0, 25.0], ["M9", 25.0, 32.0],
  ["M9", 125.0, 18.0], ["M9", 125.0, 25.0], ["M9", 125.0, 32.0],
]
sources.VSS = [
  ["M9", 75.0, 18.0], ["M9", 75.0, 25.0], ["M9", 75.0, 32.0],
  ["M9", 175.0, 18.0], ["M9", 175.0, 25.0], ["M9", 175.0, 32.0],
]

# hand-off text views of the build, made again from its layout by make wide-lowpower-handoff-text
[[rebuilt]]
committed = "handoff/1100mhz_wide_lowpower/orpine_sf.lef"
built = "build/wide_lowpower/handoff/orpine_sf.lef"

[[rebuilt]]
committed = "handoff/1100mhz_wide_lowpower/orpine_sf_*.sdc"
built = "build/wide_lowpower/handoff/orpine_sf_*.sdc"

[[rebuilt]]
committed = "handoff/1100mhz_wide_lowpower/orpine_sf_pins.csv"
built = "build/wide_lowpower/handoff/orpine_sf_pins.csv"

[[rebuilt]]
committed = "handoff/1100mhz_wide_lowpower/orpine_sf_spares.csv"
built = "build/wide_lowpower/handoff/orpine_sf_spares.csv"
