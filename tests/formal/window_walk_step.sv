// ============================================================================
// window_walk_step.sv : window position step, original against mutant
// ============================================================================
module window_walk_step
  import pce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gates_open,
  input  logic        scan_en,
  input  logic        head_valid,
  input  logic [112:0] head_packet,
  input  logic        start_allowed,
  input  logic        hold
);

  logic                   original_start;
  logic                   original_active;
  logic                   original_first;
  logic                   original_last;
  logic                   original_slot;
  logic [LANES-1:0]       original_valid;
  logic [LANES-1:0][2:0]  original_bank;
  logic [LANES-1:0][7:0]  original_word;
  logic [LANES-1:0]       original_half;
  logic [LANES-1:0][11:0] original_index;
  logic [1:0][47:0]       original_point;
  logic [1:0][29:0]       original_normal;
  logic [1:0][15:0]       original_scale;
  logic [1:0][5:0]        original_tag;

  logic                   mutant_start;
  logic                   mutant_active;
  logic                   mutant_first;
  logic                   mutant_last;
  logic                   mutant_slot;
  logic [LANES-1:0]       mutant_valid;
  logic [LANES-1:0][2:0]  mutant_bank;
  logic [LANES-1:0][7:0]  mutant_word;
  logic [LANES-1:0]       mutant_half;
  logic [LANES-1:0][11:0] mutant_index;
  logic [1:0][47:0]       mutant_point;
  logic [1:0][29:0]       mutant_normal;
  logic [1:0][15:0]       mutant_scale;
  logic [1:0][5:0]        mutant_tag;

  pce_window_walk u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .gates_open    (gates_open),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_packet   (head_packet),
    .start         (original_start),
    .start_allowed (start_allowed),
    .hold          (hold),
    .group_active  (original_active),
    .group_first   (original_first),
    .group_last    (original_last),
    .group_slot    (original_slot),
    .lane_valid    (original_valid),
    .lane_bank     (original_bank),
    .lane_word     (original_word),
    .lane_half     (original_half),
    .lane_index    (original_index),
    .slot_point    (original_point),
    .slot_normal   (original_normal),
    .slot_scale    (original_scale),
    .slot_tag      (original_tag)
  );

  `MUTANT u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .gates_open    (gates_open),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_packet   (head_packet),
    .start         (mutant_start),
    .start_allowed (start_allowed),
    .hold          (hold),
    .group_active  (mutant_active),
    .group_first   (mutant_first),
    .group_last    (mutant_last),
    .group_slot    (mutant_slot),
    .lane_valid    (mutant_valid),
    .lane_bank     (mutant_bank),
    .lane_word     (mutant_word),
    .lane_half     (mutant_half),
    .lane_index    (mutant_index),
    .slot_point    (mutant_point),
    .slot_normal   (mutant_normal),
    .slot_scale    (mutant_scale),
    .slot_tag      (mutant_tag)
  );

  // Clock and start state
  // Both copies power up in the same state, which is arbitrary, so no reset
  // is needed. Every input is free, rst_n included.
  logic first;

  clock_toggle u_clock_toggle (
    .clk (clk)
  );

  first_step u_first_step (
    .first (first)
  );

  always_comb begin
    if (first) begin
      assume (u_mutant.walk_valid == u_original.walk_valid);
      assume (u_mutant.walk_cycle == u_original.walk_cycle);
      assume (u_mutant.group_slot == u_original.group_slot);
      assume (u_mutant.next_slot == u_original.next_slot);
      assume (u_mutant.walk_ring == u_original.walk_ring);
      assume (u_mutant.ring_offset == u_original.ring_offset);
      assume (u_mutant.ring == u_original.ring);
      assume (u_mutant.column == u_original.column);
      assume (u_mutant.g_slot[0].query == u_original.g_slot[0].query);
      assume (u_mutant.g_slot[1].query == u_original.g_slot[1].query);
      assume (u_mutant.g_slot[0].u_gate.u_icg.enable_latch == u_original.g_slot[0].u_gate.u_icg.enable_latch);
      assume (u_mutant.g_slot[1].u_gate.u_icg.enable_latch == u_original.g_slot[1].u_gate.u_icg.enable_latch);
    end
  end

  // Hold only while no walk runs
  // Interface, section 7 (Spine buses), and specification, section 7.2
  // (Credits): reference writes reach a partition only while it is idle.
  // Specification, sections 9.1 (Drain) and 9.4 (MBIST): a run begins only
  // once every partition has sent its last result, which is taken here to
  // cover mbist_en as well. A walk in progress belongs to a query whose
  // result has not been sent, so hold is low throughout a walk.
`ifdef HOLD_IDLE
  always_comb begin
    assume (!hold || !u_original.walk_valid);
  end
`endif

  // Walk state of both copies
  // The positions are equal in every cycle of a walk, and may differ only
  // between walks, where the next start reloads them whole.
  always_comb begin
    assert (mutant_start == original_start);
    assert (mutant_active == original_active);
    assert (mutant_first == original_first);
    assert (mutant_last == original_last);
    assert (mutant_slot == original_slot);
    assert (mutant_valid == original_valid);
    assert (mutant_point == original_point);
    assert (mutant_normal == original_normal);
    assert (mutant_scale == original_scale);
    assert (mutant_tag == original_tag);
`ifndef PORTS_ONLY
    assert (u_mutant.walk_valid == u_original.walk_valid);
    assert (u_mutant.walk_cycle == u_original.walk_cycle);
    assert (u_mutant.next_slot == u_original.next_slot);
    assert (u_mutant.walk_ring == u_original.walk_ring);
    if (u_original.walk_valid) begin
      assert (u_mutant.ring_offset == u_original.ring_offset);
      assert (u_mutant.ring == u_original.ring);
      assert (u_mutant.column == u_original.column);
    end
`endif
  end

  // Read addresses while a group is active
  // Bank, word, half and index are taken only with a lane's valid bit, which
  // needs group_active, so they are compared only then.
  always_comb begin
    if (original_active) begin
      assert (mutant_bank == original_bank);
      assert (mutant_word == original_word);
      assert (mutant_half == original_half);
      assert (mutant_index == original_index);
    end
  end

endmodule
