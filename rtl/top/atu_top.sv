// ATU top level: request port, arbiter, crossbars, load return, ring station
// and the eight slices. All top logic sits in the spine between the two slice
// rows, and both resets are registered here once before they fan out.
module atu_top
  import atu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [7:0]   req_valid,
  output logic [7:0]   req_ready,
  input  logic [255:0] req_data,
  input  logic [127:0] req_addr,
  input  logic [23:0]  req_op,
  input  logic [39:0]  req_lane,
  input  logic [47:0]  req_age,

  output logic         ret_valid,
  output logic [255:0] ret_data,

  input  logic         ring_in_valid,
  input  logic [43:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [43:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic rst_q;
  logic ring_rst_q;

  // Request port and arbiter
  logic [1:0][LANE_SLOTS-1:0]                 pending;
  logic [1:0]                                 held_next;
  logic [1:0][LANE_SLOTS-1:0]                 sent;
  logic [1:0]                                 beat_done;
  logic [SLICES-1:0][1:0][LANE_SLOTS-1:0]     grant;
  logic [1:0][LANE_SLOTS-1:0][1:0]            entry_op;
  logic [1:0][LANE_SLOTS-1:0][2:0]            entry_bank;
  logic [1:0][LANE_SLOTS-1:0][WORD_BITS-1:0]  entry_word;
  logic [1:0][LANE_SLOTS-1:0][31:0]           entry_data;
  logic [1:0][LANE_SLOTS-1:0][1:0]            entry_leaf;
  logic [1:0][LANE_SLOTS-1:0]                 entry_last;
  logic [1:0][2:0]                            beat_collector;
  logic                                       credits_full;

  // Collector
  logic [2:0]                                 collector_tail;
  logic                                       collector_room_one;
  logic                                       collector_room_two;
  logic                                       alloc;
  logic [LANE_SLOTS-1:0]                      alloc_loads;
  logic                                       collector_empty;

  // Slice buses
  logic [SLICES-1:0]                          sreq_valid;
  logic [SLICES-1:0][1:0]                     sreq_op;
  logic [SLICES-1:0][WORD_BITS-1:0]           sreq_word;
  logic [SLICES-1:0][31:0]                    sreq_data;
  logic [SLICES-1:0][TAG_BITS-1:0]            sreq_tag;
  logic [SLICES-1:0][1:0]                     sreq_leaf;
  logic [SLICES-1:0]                          sreq_last;
  logic [SLICES-1:0]                          sret_valid;
  logic [SLICES-1:0][31:0]                    sret_data;
  logic [SLICES-1:0][TAG_BITS-1:0]            sret_tag;
  logic [SLICES-1:0][2:0]                     sret_credit;
  logic [SLICES-1:0]                          return_valid;
  logic [SLICES-1:0][31:0]                    return_data;
  logic [SLICES-1:0][TAG_BITS-1:0]            return_tag;
  logic [SLICES-1:0][2:0]                     return_credit;

  // Ring counters and events
  logic [31:0]                                load_count;
  logic [31:0]                                store_count;
  logic [31:0]                                add_count;
  logic                                       illegal_event;
  logic                                       age_event;
  logic                                       port_empty;
  logic                                       idle;

  // Scan is stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]                                 scan_in_unused;
  logic [SLICES-1:0][3:0]                     slice_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = scan_in;
  assign scan_out       = '0;

  // Reset registers
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_q <= ring_rst_n;
  end

  // Request side
  atu_req_port u_req_port (
    .clk                (clk),
    .rst_n              (rst_n),
    .rst_q              (rst_q),
    .scan_en            (scan_en),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_data           (req_data),
    .req_addr           (req_addr),
    .req_op             (req_op),
    .req_lane           (req_lane),
    .req_age            (req_age),
    .sent               (sent),
    .beat_done          (beat_done),
    .pending            (pending),
    .held_next          (held_next),
    .entry_op           (entry_op),
    .entry_bank         (entry_bank),
    .entry_word         (entry_word),
    .entry_data         (entry_data),
    .entry_leaf         (entry_leaf),
    .entry_last         (entry_last),
    .beat_collector     (beat_collector),
    .collector_tail     (collector_tail),
    .collector_room_one (collector_room_one),
    .collector_room_two (collector_room_two),
    .alloc              (alloc),
    .alloc_loads        (alloc_loads),
    .load_count         (load_count),
    .store_count        (store_count),
    .add_count          (add_count),
    .illegal_event      (illegal_event),
    .age_event          (age_event),
    .empty              (port_empty)
  );

  atu_arbiter u_arbiter (
    .clk           (clk),
    .rst_q         (rst_q),
    .rst_n         (rst_n),
    .pending       (pending),
    .held_next     (held_next),
    .entry_bank    (entry_bank),
    .grant         (grant),
    .sent          (sent),
    .beat_done     (beat_done),
    .return_credit (return_credit),
    .credits_full  (credits_full)
  );

  atu_req_xbar u_req_xbar (
    .clk            (clk),
    .rst_q          (rst_q),
    .grant          (grant),
    .entry_op       (entry_op),
    .entry_word     (entry_word),
    .entry_data     (entry_data),
    .entry_leaf     (entry_leaf),
    .entry_last     (entry_last),
    .beat_collector (beat_collector),
    .sreq_valid     (sreq_valid),
    .sreq_op        (sreq_op),
    .sreq_word      (sreq_word),
    .sreq_data      (sreq_data),
    .sreq_tag       (sreq_tag),
    .sreq_leaf      (sreq_leaf),
    .sreq_last      (sreq_last)
  );

  // Return side
  atu_ret_xbar u_ret_xbar (
    .clk           (clk),
    .rst_q         (rst_q),
    .sret_valid    (sret_valid),
    .sret_data     (sret_data),
    .sret_tag      (sret_tag),
    .sret_credit   (sret_credit),
    .return_valid  (return_valid),
    .return_data   (return_data),
    .return_tag    (return_tag),
    .return_credit (return_credit)
  );

  atu_ret_collect u_ret_collect (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_q        (rst_q),
    .scan_en      (scan_en),
    .alloc        (alloc),
    .alloc_loads  (alloc_loads),
    .tail         (collector_tail),
    .room_one     (collector_room_one),
    .room_two     (collector_room_two),
    .return_valid (return_valid),
    .return_data  (return_data),
    .return_tag   (return_tag),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data),
    .empty        (collector_empty)
  );

  // Ring station
  assign idle = port_empty & collector_empty & credits_full;

  atu_ring u_ring (
    .clk            (clk),
    .rst_q          (rst_q),
    .scan_en        (scan_en),
    .load_count     (load_count),
    .store_count    (store_count),
    .add_count      (add_count),
    .idle           (idle),
    .illegal_event  (illegal_event),
    .age_event      (age_event),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_rst_q     (ring_rst_q),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Slices, north row 0 to 3 and south row 4 to 7
  atu_slice u_slice0 (
    .clk         (clk),
    .rst_n       (rst_q),
    .sreq_valid  (sreq_valid[0]),
    .sreq_op     (sreq_op[0]),
    .sreq_word   (sreq_word[0]),
    .sreq_data   (sreq_data[0]),
    .sreq_tag    (sreq_tag[0]),
    .sreq_leaf   (sreq_leaf[0]),
    .sreq_last   (sreq_last[0]),
    .sret_valid  (sret_valid[0]),
    .sret_data   (sret_data[0]),
    .sret_tag    (sret_tag[0]),
    .sret_credit (sret_credit[0]),
    .scan_en     (scan_en),
    .scan_in     (4'b0000),
    .scan_out    (slice_scan_out[0])
  );

  atu_slice u_slice1 (
    .clk         (clk),
    .rst_n       (rst_q),
    .sreq_valid  (sreq_valid[1]),
    .sreq_op     (sreq_op[1]),
    .sreq_word   (sreq_word[1]),
    .sreq_data   (sreq_data[1]),
    .sreq_tag    (sreq_tag[1]),
    .sreq_leaf   (sreq_leaf[1]),
    .sreq_last   (sreq_last[1]),
    .sret_valid  (sret_valid[1]),
    .sret_data   (sret_data[1]),
    .sret_tag    (sret_tag[1]),
    .sret_credit (sret_credit[1]),
    .scan_en     (scan_en),
    .scan_in     (4'b0000),
    .scan_out    (slice_scan_out[1])
  );

  atu_slice u_slice2 (
    .clk         (clk),
    .rst_n       (rst_q),
    .sreq_valid  (sreq_valid[2]),
    .sreq_op     (sreq_op[2]),
    .sreq_word   (sreq_word[2]),
    .sreq_data   (sreq_data[2]),
    .sreq_tag    (sreq_tag[2]),
    .sreq_leaf   (sreq_leaf[2]),
    .sreq_last   (sreq_last[2]),
    .sret_valid  (sret_valid[2]),
    .sret_data   (sret_data[2]),
    .sret_tag    (sret_tag[2]),
    .sret_credit (sret_credit[2]),
    .scan_en     (scan_en),
    .scan_in     (4'b0000),
    .scan_out    (slice_scan_out[2])
  );

  atu_slice u_slice3 (
    .clk         (clk),
    .rst_n       (rst_q),
    .sreq_valid  (sreq_valid[3]),
    .sreq_op     (sreq_op[3]),
    .sreq_word   (sreq_word[3]),
    .sreq_data   (sreq_data[3]),
    .sreq_tag    (sreq_tag[3]),
    .sreq_leaf   (sreq_leaf[3]),
    .sreq_last   (sreq_last[3]),
    .sret_valid  (sret_valid[3]),
    .sret_data   (sret_data[3]),
    .sret_tag    (sret_tag[3]),
    .sret_credit (sret_credit[3]),
    .scan_en     (scan_en),
    .scan_in     (4'b0000),
    .scan_out    (slice_scan_out[3])
  );

  atu_slice u_slice4 (
    .clk         (clk),
    .rst_n       (rst_q),
    .sreq_valid  (sreq_valid[4]),
    .sreq_op     (sreq_op[4]),
    .sreq_word   (sreq_word[4]),
    .sreq_data   (sreq_data[4]),
    .sreq_tag    (sreq_tag[4]),
    .sreq_leaf   (sreq_leaf[4]),
    .sreq_last   (sreq_last[4]),
    .sret_valid  (sret_valid[4]),
    .sret_data   (sret_data[4]),
    .sret_tag    (sret_tag[4]),
    .sret_credit (sret_credit[4]),
    .scan_en     (scan_en),
    .scan_in     (4'b0000),
    .scan_out    (slice_scan_out[4])
  );

  atu_slice u_slice5 (
    .clk         (clk),
    .rst_n       (rst_q),
    .sreq_valid  (sreq_valid[5]),
    .sreq_op     (sreq_op[5]),
    .sreq_word   (sreq_word[5]),
    .sreq_data   (sreq_data[5]),
    .sreq_tag    (sreq_tag[5]),
    .sreq_leaf   (sreq_leaf[5]),
    .sreq_last   (sreq_last[5]),
    .sret_valid  (sret_valid[5]),
    .sret_data   (sret_data[5]),
    .sret_tag    (sret_tag[5]),
    .sret_credit (sret_credit[5]),
    .scan_en     (scan_en),
    .scan_in     (4'b0000),
    .scan_out    (slice_scan_out[5])
  );

  atu_slice u_slice6 (
    .clk         (clk),
    .rst_n       (rst_q),
    .sreq_valid  (sreq_valid[6]),
    .sreq_op     (sreq_op[6]),
    .sreq_word   (sreq_word[6]),
    .sreq_data   (sreq_data[6]),
    .sreq_tag    (sreq_tag[6]),
    .sreq_leaf   (sreq_leaf[6]),
    .sreq_last   (sreq_last[6]),
    .sret_valid  (sret_valid[6]),
    .sret_data   (sret_data[6]),
    .sret_tag    (sret_tag[6]),
    .sret_credit (sret_credit[6]),
    .scan_en     (scan_en),
    .scan_in     (4'b0000),
    .scan_out    (slice_scan_out[6])
  );

  atu_slice u_slice7 (
    .clk         (clk),
    .rst_n       (rst_q),
    .sreq_valid  (sreq_valid[7]),
    .sreq_op     (sreq_op[7]),
    .sreq_word   (sreq_word[7]),
    .sreq_data   (sreq_data[7]),
    .sreq_tag    (sreq_tag[7]),
    .sreq_leaf   (sreq_leaf[7]),
    .sreq_last   (sreq_last[7]),
    .sret_valid  (sret_valid[7]),
    .sret_data   (sret_data[7]),
    .sret_tag    (sret_tag[7]),
    .sret_credit (sret_credit[7]),
    .scan_en     (scan_en),
    .scan_in     (4'b0000),
    .scan_out    (slice_scan_out[7])
  );

endmodule
