// Register file port check, bound into every macro of every bank

package atu_macro_ports_pkg;

  realtime last_time [string];
  string   last_macro [string];
  bit      active = 1'b0;
  int      violations = 0;
  int      placed = 0;
  longint  reads = 0;

endpackage

// A bank issues at most one operation per cycle, so at most one of its eight
// macros reads, and at most one writes, at each edge. A read enable that is
// high without a read to serve shows up as a second macro reading beside the
// one that the bank's read selects.
module atu_macro_port_check (
  input logic rclk,
  input logic ren_in,
  input logic wclk,
  input logic wen_in
);

  import atu_macro_ports_pkg::*;

  string path;
  string bank;

  // The bank is the path up to the macro generate loop
  initial begin
    path = $sformatf("%m");
    bank = "";
    for (int index = 0; index + 7 <= path.len(); index++)
      if (path.substr(index, index + 6) == "g_macro") begin
        bank = path.substr(0, index - 1);
        break;
      end
    if (bank == "")
      $display("BENCH FAIL: no bank found in the path of macro %s", path);
    else
      placed++;
  end

  function automatic void port_used(string port);
    string key;
    key = {bank, " ", port};
    if (last_time.exists(key) && last_time[key] == $realtime && last_macro[key] != path) begin
      violations++;
      if (violations <= 5)
        $display("%0t BENCH FAIL: %s and %s both %s at one edge", $realtime, last_macro[key],
                 path, port);
    end
    last_time[key] = $realtime;
    last_macro[key] = path;
  endfunction

  // Judged from the bench's first reset on, since the state before it is random
  always @(posedge rclk)
    if (active && ren_in === 1'b1) begin
      reads++;
      port_used("read");
    end

  always @(posedge wclk)
    if (active && wen_in === 1'b1)
      port_used("write");

endmodule

bind fakeregfile_128x64 atu_macro_port_check u_port_check (
  .rclk   (rclk),
  .ren_in (ren_in),
  .wclk   (wclk),
  .wen_in (wen_in)
);
