# Sign-off of the top level with its eight hardened slices
include = "signoff/atu_top.limits.toml"
design = "designs/atu_top.json"

[files]
synth = "build/atu_top/synth/atu_top.v"
def = "build/atu_top/6_final.def"
gds = "build/atu_top/6_final.gds"

# Budgets of the ports that the specification leaves to the implementation: the resets,
# timed like the other inputs of their clock, the scan chain ends, and every port in
# shift, where the budgets stay as in func
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.53]

[[timing.port]]
name = "ring_rst_n"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.53]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.53]

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "ret_*"
modes = ["shift"]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# The register file's LEF is the run-time copy whose supply rails stay clear of its pins
[[macro]]
name = "fakeregfile_128x64"
lef = "build/kit/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# The slice's views are written from its routed layout, one corner a session
[[macro]]
name = "atu_slice"
lef = "build/atu_slice/atu_slice.lef"
gds = "build/atu_slice/6_final.gds"
lib = { slow = "build/atu_slice/atu_slice_slow.lib", typical = "build/atu_slice/atu_slice_typical.lib", fast = "build/atu_slice/atu_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/atu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atu_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops after the floorplan and joins each slice's chains with the top's core flops; the RTL has the scan ports, with scan_out tied low"

# The assumed bump array of the specification's power plan: 54 um pitch, VDD and VSS in
# alternate columns, fed on the M9 stripes under them
[power]
sources.VDD = [
  ["M9", 27.0, 36.5],
  ["M9", 27.0, 90.5],
  ["M9", 27.0, 144.5],
  ["M9", 27.0, 198.5],
  ["M9", 135.0, 36.5],
  ["M9", 135.0, 90.5],
  ["M9", 135.0, 144.5],
  ["M9", 135.0, 198.5],
  ["M9", 243.0, 36.5],
  ["M9", 243.0, 90.5],
  ["M9", 243.0, 144.5],
  ["M9", 243.0, 198.5],
  ["M9", 351.0, 36.5],
  ["M9", 351.0, 90.5],
  ["M9", 351.0, 144.5],
  ["M9", 351.0, 198.5],
  ["M9", 459.0, 36.5],
  ["M9", 459.0, 90.5],
  ["M9", 459.0, 144.5],
  ["M9", 459.0, 198.5]
]
sources.VSS = [
  ["M9", 81.0, 36.5],
  ["M9", 81.0, 90.5],
  ["M9", 81.0, 144.5],
  ["M9", 81.0, 198.5],
  ["M9", 189.0, 36.5],
  ["M9", 189.0, 90.5],
  ["M9", 189.0, 144.5],
  ["M9", 189.0, 198.5],
  ["M9", 297.0, 36.5],
  ["M9", 297.0, 90.5],
  ["M9", 297.0, 144.5],
  ["M9", 297.0, 198.5],
  ["M9", 405.0, 36.5],
  ["M9", 405.0, 90.5],
  ["M9", 405.0, 144.5],
  ["M9", 405.0, 198.5],
  ["M9", 513.0, 36.5],
  ["M9", 513.0, 90.5],
  ["M9", 513.0, 144.5],
  ["M9", 513.0, 198.5]
]
