// Register ring station and its crossings from the core.
// Every 32 core cycles the core side loads a snapshot of the counters, the idle
// bit and the errors seen since the last snapshot, and flips a toggle. The ring
// side copies the held snapshot when the synchronized toggle changes while the
// synchronized arm flag is high. The arm flag falls at the first core edge of
// a core reset of any length and rises 16 core cycles after its release, so
// the ring side sees every core reset through it, zeroes its copies, and
// copies no snapshot from before the reset. Packets pass the station through
// one ring_clk register, and the one that arrives with hop count zero reads or
// writes a register here.
module atu_ring (
  // Core side
  input  logic        clk,
  input  logic        rst_q,
  input  logic        scan_en,
  input  logic [31:0] load_count,
  input  logic [31:0] store_count,
  input  logic [31:0] add_count,
  input  logic        idle,
  input  logic        illegal_event,
  input  logic        age_event,

  // Ring side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_rst_q,
  input  logic        ring_in_valid,
  input  logic [43:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [43:0] ring_out_data
);

  localparam logic [31:0] IDENTITY = 32'h4154_5530;

  localparam logic [3:0] REG_IDENTITY    = 4'd0;
  localparam logic [3:0] REG_STATUS      = 4'd1;
  localparam logic [3:0] REG_ERROR_CLEAR = 4'd2;
  localparam logic [3:0] REG_LOAD_COUNT  = 4'd3;
  localparam logic [3:0] REG_STORE_COUNT = 4'd4;
  localparam logic [3:0] REG_ADD_COUNT   = 4'd5;

  // Core side
  logic [4:0]  publish_timer;
  logic        publish;
  logic        publish_clk;
  logic        toggle;
  logic        armed;
  logic        armed_q;
  logic        illegal_seen;
  logic        age_seen;
  logic [31:0] snap_load;
  logic [31:0] snap_store;
  logic [31:0] snap_add;
  logic        snap_idle;
  logic        snap_illegal;
  logic        snap_age;

  // Ring side
  logic        toggle_sync;
  logic        toggle_seen;
  logic        armed_sync;
  logic        core_running;
  logic        copy;
  logic [31:0] copy_load;
  logic [31:0] copy_store;
  logic [31:0] copy_add;
  logic        copy_idle;
  logic        sticky_illegal;
  logic        sticky_age;

  logic        live;
  logic        packet_write;
  logic [6:0]  packet_hop;
  logic [3:0]  packet_register;
  logic [31:0] packet_data;
  logic        take;
  logic        error_clear;
  logic [31:0] read_value;

  // Publish timer
  assign publish = publish_timer == 5'd31;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      publish_timer <= '0;
      illegal_seen  <= 1'b0;
      age_seen      <= 1'b0;
    end else begin
      publish_timer <= publish_timer + 5'd1;
      illegal_seen  <= ~publish & (illegal_seen | illegal_event);
      age_seen      <= ~publish & (age_seen | age_event);
    end
  end

  // Arm flag
  // armed falls at the first edge at which rst_q is low, however short the
  // reset, and rises when the timer reaches 15 after the release, 16 core
  // cycles before the first snapshot after it. It stays low for at least 16
  // core cycles (16.8 ns at the faster grade), more than three ring cycles,
  // so the ring side always samples it low. armed_q trails it by one edge.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      armed <= 1'b0;
    end else if (publish_timer == 5'd15) begin
      armed <= 1'b1;
    end
    armed_q <= armed;
  end

  // Toggle
  // The toggle flips at every publish edge. A core reset clears it only from
  // the third edge at which rst_q is low, two core cycles after armed fell,
  // so a change that the clear makes reaches the ring side after the low arm
  // flag and is never copied. A reset of one or two edges leaves the toggle
  // as it was. The clear is there for power-up, where the toggle starts
  // unknown.
  always_ff @(posedge clk) begin
    if (!rst_q && !armed_q) begin
      toggle <= 1'b0;
    end else begin
      toggle <= toggle ^ publish;
    end
  end

  // Snapshot
  // These flops change only together with the toggle, which is what lets the
  // ring side copy them without a synchronizer. They are therefore left out
  // of the core reset, because a reset edge would change them without one.
  atu_clock_gate u_publish_gate (
    .clk       (clk),
    .enable    (publish),
    .scan_en   (scan_en),
    .gated_clk (publish_clk)
  );

  always_ff @(posedge publish_clk) begin
    snap_load    <= load_count;
    snap_store   <= store_count;
    snap_add     <= add_count;
    snap_idle    <= idle;
    snap_illegal <= illegal_seen | illegal_event;
    snap_age     <= age_seen | age_event;
  end

  // Crossings into ring_clk
  // The toggle synchronizer and its edge flop keep running through a ring
  // reset. Resetting them would make a stale toggle look like a new one on
  // release and copy a snapshot that may be changing.
  atu_sync u_toggle_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (toggle),
    .sync_out (toggle_sync)
  );

  atu_sync u_armed_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_q),
    .async_in (armed),
    .sync_out (armed_sync)
  );

  atu_sync u_reset_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_q),
    .async_in (rst_q),
    .sync_out (core_running)
  );

  always_ff @(posedge ring_clk) begin
    toggle_seen <= toggle_sync;
  end

  // A change of the toggle copies the snapshot only while the synchronized arm
  // flag is high. armed falls two core cycles before a core reset can clear
  // the toggle and rises 16 core cycles before the first snapshot after the
  // release, so no snapshot taken before a core reset is copied after it.
  assign copy = (toggle_sync != toggle_seen) & armed_sync;

  // Snapshot copies
  // They read zero from the ring edge after the synchronized arm flag falls
  // until the first snapshot after the release lands.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q || !armed_sync) begin
      copy_load  <= '0;
      copy_store <= '0;
      copy_add   <= '0;
      copy_idle  <= 1'b0;
    end else if (copy) begin
      copy_load  <= snap_load;
      copy_store <= snap_store;
      copy_add   <= snap_add;
      copy_idle  <= snap_idle;
    end
  end

  // Packet fields
  assign live            = ring_rst_n & ring_rst_q;
  assign packet_write    = ring_in_data[43];
  assign packet_hop      = ring_in_data[42:36];
  assign packet_register = ring_in_data[35:32];
  assign packet_data     = ring_in_data[31:0];
  assign take            = live & ring_in_valid & (packet_hop == 7'd0);
  assign error_clear     = take & packet_write & (packet_register == REG_ERROR_CLEAR);

  // Sticky errors
  // A snapshot that reports an error wins over a clear in the same cycle.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q) begin
      sticky_illegal <= 1'b0;
      sticky_age     <= 1'b0;
    end else begin
      if (error_clear && packet_data[2]) begin
        sticky_illegal <= 1'b0;
      end
      if (error_clear && packet_data[3]) begin
        sticky_age <= 1'b0;
      end
      if (copy && snap_illegal) begin
        sticky_illegal <= 1'b1;
      end
      if (copy && snap_age) begin
        sticky_age <= 1'b1;
      end
    end
  end

  // Register read
  // core_in_reset reads ~core_running. The counters and idle read zero while
  // it reads 1, which covers the ring edge at which core_running has fallen
  // and the copies are not yet cleared.
  always_comb begin
    case (packet_register)
      REG_IDENTITY:    read_value = IDENTITY;
      REG_STATUS:      read_value = {28'd0, sticky_age, sticky_illegal, copy_idle & core_running,
                                     ~core_running};
      REG_LOAD_COUNT:  read_value = copy_load & {32{core_running}};
      REG_STORE_COUNT: read_value = copy_store & {32{core_running}};
      REG_ADD_COUNT:   read_value = copy_add & {32{core_running}};
      default:         read_value = '0;
    endcase
  end

  // Forwarding register
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= live & ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data[43]    <= packet_write;
    ring_out_data[42:36] <= packet_hop - 7'd1;
    ring_out_data[35:32] <= packet_register;
    ring_out_data[31:0]  <= (take & ~packet_write) ? read_value : packet_data;
  end

endmodule
