// ============================================================================
// bank_read_walk.sv : walk lanes on one bank read one word
// ============================================================================
module bank_read_walk
  import pce_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gates_open,
  input  logic         scan_en,
  input  logic         head_valid,
  input  logic [112:0] head_packet,
  input  logic         start_allowed,
  input  logic         hold
);

  logic                   walk_start;
  logic                   group_active;
  logic                   group_first;
  logic                   group_last;
  logic                   group_slot;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][2:0]  lane_bank;
  logic [LANES-1:0][7:0]  lane_word;
  logic [LANES-1:0]       lane_half;
  logic [LANES-1:0][11:0] lane_index;
  logic [1:0][47:0]       slot_point;
  logic [1:0][29:0]       slot_normal;
  logic [1:0][15:0]       slot_scale;
  logic [1:0][5:0]        slot_tag;

  `WALK u_walk (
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
    .lane_valid    (lane_valid),
    .lane_bank     (lane_bank),
    .lane_word     (lane_word),
    .lane_half     (lane_half),
    .lane_index    (lane_index),
    .slot_point    (slot_point),
    .slot_normal   (slot_normal),
    .slot_scale    (slot_scale),
    .slot_tag      (slot_tag)
  );

  // Clock and input timing
  // Inputs are free in every solver step, head_packet and hold included.
  // The clock is kept from stopping, which the induction needs.
  clock_toggle u_clock_toggle (
    .clk (clk)
  );

  // Reset
  // Specification, section 10.3 (Resets): the check starts in reset. One
  // clk edge with rst_n low clears the walk, so the reset's length is not
  // needed, and rst_n is free after that edge. The property does not hold
  // before it, since the walk powers up in an arbitrary state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // Lane positions during a walk
  // Lane l holds slot k + l, where k is the slot of lane 0, so its ring
  // offset, ring and column follow from those of lane 0. The positions have
  // no reset, so the induction needs this relation asserted.
  always_comb begin
    if (reset_seen && u_walk.walk_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (u_walk.ring_offset[lane] < 2'd3);
        assert (u_walk.ring_offset[lane] == 2'((32'(u_walk.ring_offset[0]) + lane) % 3));
        assert (u_walk.column[lane] == u_walk.column[0] + 9'((32'(u_walk.ring_offset[0]) + lane) / 3));
        assert (u_walk.ring[lane] == {2'b00, u_walk.walk_ring} + 7'(u_walk.ring_offset[lane]) - 7'd1);
      end
    end
  end

  // One word for each bank
  always_comb begin
    if (reset_seen) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int other = lane + 1; other < LANES; other++) begin
          if (lane_valid[lane] && lane_valid[other] && (lane_bank[lane] == lane_bank[other])) begin
            assert (lane_word[lane] == lane_word[other]);
          end
        end
      end
    end
  end

endmodule
