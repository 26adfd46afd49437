// ============================================================================
// crossbar_reset.sv : crossbar valid reset, original against mutant
// ============================================================================
module crossbar_reset
  import pce_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              gates_open,
  input  logic              scan_en,
  input  logic              head_valid,
  input  logic [112:0]      head_packet,
  input  logic              start_allowed,
  input  logic              hold,
  input  logic [7:0][127:0] bank_read_data
);

  // One walk feeds both crossbars
  logic                   walk_start;
  logic                   group_active;
  logic                   group_first;
  logic                   group_last;
  logic                   group_slot;
  logic [LANES-1:0]       walk_valid;
  logic [LANES-1:0][2:0]  walk_bank;
  logic [LANES-1:0][7:0]  walk_word;
  logic [LANES-1:0]       walk_half;
  logic [LANES-1:0][11:0] walk_index;
  logic [1:0][47:0]       slot_point;
  logic [1:0][29:0]       slot_normal;
  logic [1:0][15:0]       slot_scale;
  logic [1:0][5:0]        slot_tag;

  pce_window_walk u_window_walk (
    .clk           (clk),
    .rst_n         (rst_n),
    .gates_open    (gates_open),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_packet   (head_packet),
    .start         (walk_start),
    .start_allowed (start_allowed),
    .hold          (hold),
    .group_active  (group_active),
    .group_first   (group_first),
    .group_last    (group_last),
    .group_slot    (group_slot),
    .lane_valid    (walk_valid),
    .lane_bank     (walk_bank),
    .lane_word     (walk_word),
    .lane_half     (walk_half),
    .lane_index    (walk_index),
    .slot_point    (slot_point),
    .slot_normal   (slot_normal),
    .slot_scale    (slot_scale),
    .slot_tag      (slot_tag)
  );

  logic [LANES-1:0]       original_valid;
  logic [LANES-1:0][63:0] original_pixel;
  logic [LANES-1:0][11:0] original_index;
  logic [LANES-1:0]       mutant_valid;
  logic [LANES-1:0][63:0] mutant_pixel;
  logic [LANES-1:0][11:0] mutant_index;

  pce_crossbar u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .gates_open     (gates_open),
    .scan_en        (scan_en),
    .group_active   (group_active),
    .walk_valid     (walk_valid),
    .walk_bank      (walk_bank),
    .walk_half      (walk_half),
    .walk_index     (walk_index),
    .bank_read_data (bank_read_data),
    .lane_valid     (original_valid),
    .lane_pixel     (original_pixel),
    .lane_index     (original_index)
  );

  pce_crossbar_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .gates_open     (gates_open),
    .scan_en        (scan_en),
    .group_active   (group_active),
    .walk_valid     (walk_valid),
    .walk_bank      (walk_bank),
    .walk_half      (walk_half),
    .walk_index     (walk_index),
    .bank_read_data (bank_read_data),
    .lane_valid     (mutant_valid),
    .lane_pixel     (mutant_pixel),
    .lane_index     (mutant_index)
  );

  // Clock and input timing
  // Inputs are free in every solver step. Registers and the clock gates'
  // latches take the value of the step before a rising edge, as in the
  // partition. The clock is kept from stopping, which the induction needs.
  clock_toggle u_clock_toggle (
    .clk (clk)
  );

  // Reset
  // Specification, section 10.3 (Resets): rst_n is held for at least 8 clk
  // cycles, and the check starts in reset. The partition's register on the
  // pin delays the reset but keeps its length.
`ifndef RESET_CYCLES
  `define RESET_CYCLES 8
`endif
  localparam logic [3:0] RESET_CYCLES = 4'(`RESET_CYCLES);

  logic [3:0] reset_cycles = 4'd0;
  logic       reset_seen   = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      if (reset_cycles != RESET_CYCLES) begin
        reset_cycles <= reset_cycles + 4'd1;
      end
    end else begin
      reset_cycles <= 4'd0;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
    if (rst_n && reset_cycles != 4'd0) begin
      assume (reset_cycles == RESET_CYCLES);
    end
  end

  // Idle walk from the second reset cycle on
  always_comb begin
    if (!rst_n && reset_cycles != 4'd0) begin
      assert (walk_valid == '0);
    end
  end

  // Lane outputs of both copies
  // Pixel and index are compared only with their valid bit, since the
  // unreset selects of the two copies power up apart.
  always_comb begin
    if (reset_seen && rst_n) begin
      assert (mutant_valid == original_valid);
      for (int lane = 0; lane < LANES; lane++) begin
        if (original_valid[lane]) begin
          assert (mutant_pixel[lane] == original_pixel[lane]);
          assert (mutant_index[lane] == original_index[lane]);
        end
      end
    end
  end

endmodule
