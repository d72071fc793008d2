// Simulation model of the kit's 128x64 two-port register file macro.
// A read and a write of one row at the same edge return the old contents, and
// the read port holds its last data while ren_in is low.

// Port use of all macros, which a testbench enables and reads
package fakeregfile_ports_pkg;

  bit      active = 1'b0;
  int      placed = 0;
  int      violations = 0;
  longint  reads = 0;
  realtime last_time [string];
  string   last_macro [string];

endpackage

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Port check
  // A bank issues at most one operation per cycle, so at most one of its eight
  // macros reads, and at most one writes, at each edge. A read enable that is
  // high with no read to serve shows up as a second macro of the bank reading
  // at the edge of a real read. The bank is this instance's path up to the
  // macro generate loop, and the check runs only while a testbench sets active.
  string path;
  string bank;

  initial begin
    path = $sformatf("%m");
    bank = "";
    for (int index = 0; index + 7 <= path.len(); index++) begin
      if (path.substr(index, index + 6) == "g_macro") begin
        bank = path.substr(0, index - 1);
        break;
      end
    end
    if (bank != "") begin
      fakeregfile_ports_pkg::placed++;
    end
  end

  function automatic void port_used(string port);
    string key;
    key = {bank, " ", port};
    if (bank == "") begin
      return;
    end
    if (fakeregfile_ports_pkg::last_time.exists(key)
        && fakeregfile_ports_pkg::last_time[key] == $realtime
        && fakeregfile_ports_pkg::last_macro[key] != path) begin
      fakeregfile_ports_pkg::violations++;
      if (fakeregfile_ports_pkg::violations <= 5) begin
        $display("%0t BENCH FAIL: %s and %s both %s at one edge", $realtime,
                 fakeregfile_ports_pkg::last_macro[key], path, port);
      end
    end
    fakeregfile_ports_pkg::last_time[key] = $realtime;
    fakeregfile_ports_pkg::last_macro[key] = path;
  endfunction

  always @(posedge rclk) begin
    if (fakeregfile_ports_pkg::active && ren_in === 1'b1) begin
      fakeregfile_ports_pkg::reads++;
      port_used("read");
    end
  end

  always @(posedge wclk) begin
    if (fakeregfile_ports_pkg::active && wen_in === 1'b1) begin
      port_used("write");
    end
  end

endmodule
