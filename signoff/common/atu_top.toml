# The parts of the top's sign-off that every grade and revision shares: the port budgets
# that the specification leaves to the implementation, the register file, the unread
# address bits, the crossings, the inserted scan and the bump array. Each configuration adds
# its files, slice views, modes and goals.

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

# Each lane's address is a byte address of a 32-bit word, and its two low bits are ignored
# (ATU interface, "Address map")
[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[16]", "req_addr[17]", "req_addr[32]", "req_addr[33]", "req_addr[48]", "req_addr[49]", "req_addr[64]", "req_addr[65]", "req_addr[80]", "req_addr[81]", "req_addr[96]", "req_addr[97]", "req_addr[112]", "req_addr[113]"]
reason = "bits 1:0 of each lane's byte address select a byte within the 32-bit word, and the interface specification has them ignored, since every request acts on a whole word"

# Crossings from clk to ring_clk, all inside the ring block
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.toggle"]
reason = "the snapshot toggle flips once per published snapshot and enters the ring domain through the two-flop synchronizer u_ring.u_toggle_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.armed"]
reason = "the arm flag falls at the first core edge of a core reset and rises 16 core cycles after the release, and enters the ring domain through the two-flop synchronizer u_ring.u_armed_sync, whose output zeroes the ring-side copies and enables the copy of a snapshot"

[[crossing]]
scheme = "reset"
from = ["rst_q"]
reason = "the registered core reset reaches the ring domain only through the two-flop synchronizer u_ring.u_reset_sync, whose output is status bit core_in_reset and masks the counter and idle reads"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snap_load", "u_ring.snap_store", "u_ring.snap_add", "u_ring.snap_idle", "u_ring.snap_illegal", "u_ring.snap_age"]
reason = "the snapshot registers load only at the edge that flips the toggle and hold for 32 core cycles, and the ring side copies them when the synchronized toggle changes while the synchronized arm flag is high"

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops after the floorplan and joins each slice's chains with the top's core flops; the RTL has the scan ports, with scan_out and the slices' scan_in tied low. With scan_en low every slice flop takes its D input, so the slices' scan inputs, which the chains drive in the layout, are unread in this mode and are compared at their RTL value"

# The assumed bump array of the specification's power plan: 54 um pitch, VDD and VSS in
# alternate columns. Each bump lands on the group of three M9 stripes of its net beneath
# it, 3.6 um apart with the middle one on its centre, and feeds all three.
[power]
sources.VDD = [
  ["M9", 23.4, 36.5], ["M9", 27.0, 36.5], ["M9", 30.6, 36.5],
  ["M9", 23.4, 90.5], ["M9", 27.0, 90.5], ["M9", 30.6, 90.5],
  ["M9", 23.4, 144.5], ["M9", 27.0, 144.5], ["M9", 30.6, 144.5],
  ["M9", 23.4, 198.5], ["M9", 27.0, 198.5], ["M9", 30.6, 198.5],
  ["M9", 131.4, 36.5], ["M9", 135.0, 36.5], ["M9", 138.6, 36.5],
  ["M9", 131.4, 90.5], ["M9", 135.0, 90.5], ["M9", 138.6, 90.5],
  ["M9", 131.4, 144.5], ["M9", 135.0, 144.5], ["M9", 138.6, 144.5],
  ["M9", 131.4, 198.5], ["M9", 135.0, 198.5], ["M9", 138.6, 198.5],
  ["M9", 239.4, 36.5], ["M9", 243.0, 36.5], ["M9", 246.6, 36.5],
  ["M9", 239.4, 90.5], ["M9", 243.0, 90.5], ["M9", 246.6, 90.5],
  ["M9", 239.4, 144.5], ["M9", 243.0, 144.5], ["M9", 246.6, 144.5],
  ["M9", 239.4, 198.5], ["M9", 243.0, 198.5], ["M9", 246.6, 198.5],
  ["M9", 347.4, 36.5], ["M9", 351.0, 36.5], ["M9", 354.6, 36.5],
  ["M9", 347.4, 90.5], ["M9", 351.0, 90.5], ["M9", 354.6, 90.5],
  ["M9", 347.4, 144.5], ["M9", 351.0, 144.5], ["M9", 354.6, 144.5],
  ["M9", 347.4, 198.5], ["M9", 351.0, 198.5], ["M9", 354.6, 198.5],
  ["M9", 455.4, 36.5], ["M9", 459.0, 36.5], ["M9", 462.6, 36.5],
  ["M9", 455.4, 90.5], ["M9", 459.0, 90.5], ["M9", 462.6, 90.5],
  ["M9", 455.4, 144.5], ["M9", 459.0, 144.5], ["M9", 462.6, 144.5],
  ["M9", 455.4, 198.5], ["M9", 459.0, 198.5], ["M9", 462.6, 198.5]
]
sources.VSS = [
  ["M9", 77.4, 36.5], ["M9", 81.0, 36.5], ["M9", 84.6, 36.5],
  ["M9", 77.4, 90.5], ["M9", 81.0, 90.5], ["M9", 84.6, 90.5],
  ["M9", 77.4, 144.5], ["M9", 81.0, 144.5], ["M9", 84.6, 144.5],
  ["M9", 77.4, 198.5], ["M9", 81.0, 198.5], ["M9", 84.6, 198.5],
  ["M9", 185.4, 36.5], ["M9", 189.0, 36.5], ["M9", 192.6, 36.5],
  ["M9", 185.4, 90.5], ["M9", 189.0, 90.5], ["M9", 192.6, 90.5],
  ["M9", 185.4, 144.5], ["M9", 189.0, 144.5], ["M9", 192.6, 144.5],
  ["M9", 185.4, 198.5], ["M9", 189.0, 198.5], ["M9", 192.6, 198.5],
  ["M9", 293.4, 36.5], ["M9", 297.0, 36.5], ["M9", 300.6, 36.5],
  ["M9", 293.4, 90.5], ["M9", 297.0, 90.5], ["M9", 300.6, 90.5],
  ["M9", 293.4, 144.5], ["M9", 297.0, 144.5], ["M9", 300.6, 144.5],
  ["M9", 293.4, 198.5], ["M9", 297.0, 198.5], ["M9", 300.6, 198.5],
  ["M9", 401.4, 36.5], ["M9", 405.0, 36.5], ["M9", 408.6, 36.5],
  ["M9", 401.4, 90.5], ["M9", 405.0, 90.5], ["M9", 408.6, 90.5],
  ["M9", 401.4, 144.5], ["M9", 405.0, 144.5], ["M9", 408.6, 144.5],
  ["M9", 401.4, 198.5], ["M9", 405.0, 198.5], ["M9", 408.6, 198.5],
  ["M9", 509.4, 36.5], ["M9", 513.0, 36.5], ["M9", 516.6, 36.5],
  ["M9", 509.4, 90.5], ["M9", 513.0, 90.5], ["M9", 516.6, 90.5],
  ["M9", 509.4, 144.5], ["M9", 513.0, 144.5], ["M9", 516.6, 144.5],
  ["M9", 509.4, 198.5], ["M9", 513.0, 198.5], ["M9", 516.6, 198.5]
]
