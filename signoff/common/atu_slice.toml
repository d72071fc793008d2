# The parts of the slice's sign-off that every grade and revision shares: the port budgets,
# the register file and the inserted scan. Each configuration adds its files, modes and goals.

# Port budgets: the top's share of each boundary path, as "Constraints" derives them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "sreq_*"
input_ns = [0.0, 0.35]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.59]

[[timing.port]]
name = "sret_*"
output_ns = [0.0, 0.35]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.35]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.35]

# The register file's LEF is the run-time copy whose supply rails stay clear of its pins
[[macro]]
name = "fakeregfile_128x64"
lef = "build/kit/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops after the floorplan and stitches four chains by place; the RTL has the scan ports, with scan_out tied low"

# No [power] sources: as the specification's power plan states, the slice's grid is fed at
# its M6 supply pins, where the top's grid drops onto it.
