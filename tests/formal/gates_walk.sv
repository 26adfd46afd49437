// ============================================================================
// gates_walk.sv : window walk with its slot gates forced open
// ============================================================================
module gates_walk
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

  logic                   closed_start;
  logic                   closed_active;
  logic                   closed_first;
  logic                   closed_last;
  logic                   closed_slot;
  logic [LANES-1:0]       closed_valid;
  logic [LANES-1:0][2:0]  closed_bank;
  logic [LANES-1:0][7:0]  closed_word;
  logic [LANES-1:0]       closed_half;
  logic [LANES-1:0][11:0] closed_index;
  logic [1:0][47:0]       closed_point;
  logic [1:0][29:0]       closed_normal;
  logic [1:0][15:0]       closed_scale;
  logic [1:0][5:0]        closed_tag;
  logic                   open_start;
  logic                   open_active;
  logic                   open_first;
  logic                   open_last;
  logic                   open_slot;
  logic [LANES-1:0]       open_valid;
  logic [LANES-1:0][2:0]  open_bank;
  logic [LANES-1:0][7:0]  open_word;
  logic [LANES-1:0]       open_half;
  logic [LANES-1:0][11:0] open_index;
  logic [1:0][47:0]       open_point;
  logic [1:0][29:0]       open_normal;
  logic [1:0][15:0]       open_scale;
  logic [1:0][5:0]        open_tag;

  `UNIT u_closed (
    .*,
    .gates_open   (1'b0),
    .start        (closed_start),
    .group_active (closed_active),
    .group_first  (closed_first),
    .group_last   (closed_last),
    .group_slot   (closed_slot),
    .lane_valid   (closed_valid),
    .lane_bank    (closed_bank),
    .lane_word    (closed_word),
    .lane_half    (closed_half),
    .lane_index   (closed_index),
    .slot_point   (closed_point),
    .slot_normal  (closed_normal),
    .slot_scale   (closed_scale),
    .slot_tag     (closed_tag)
  );

  `UNIT u_open (
    .*,
    .start        (open_start),
    .group_active (open_active),
    .group_first  (open_first),
    .group_last   (open_last),
    .group_slot   (open_slot),
    .lane_valid   (open_valid),
    .lane_bank    (open_bank),
    .lane_word    (open_word),
    .lane_half    (open_half),
    .lane_index   (open_index),
    .slot_point   (open_point),
    .slot_normal  (open_normal),
    .slot_scale   (open_scale),
    .slot_tag     (open_tag)
  );

  // Clock and start state
  logic first;

  clock_toggle u_clock_toggle (
    .clk (clk)
  );

  first_step u_first_step (
    .first (first)
  );

  // Registers of both copies
  always_comb begin
    if (first) begin
      assume (u_open.walk_valid == u_closed.walk_valid);
      assume (u_open.walk_cycle == u_closed.walk_cycle);
      assume (u_open.group_slot == u_closed.group_slot);
      assume (u_open.next_slot == u_closed.next_slot);
      assume (u_open.walk_ring == u_closed.walk_ring);
      assume (u_open.ring_offset == u_closed.ring_offset);
      assume (u_open.ring == u_closed.ring);
      assume (u_open.column == u_closed.column);
      assume (u_open.g_slot[0].query == u_closed.g_slot[0].query);
      assume (u_open.g_slot[1].query == u_closed.g_slot[1].query);
    end
`ifndef PORTS_ONLY
    assert (u_open.walk_valid == u_closed.walk_valid);
    assert (u_open.walk_cycle == u_closed.walk_cycle);
    assert (u_open.next_slot == u_closed.next_slot);
    assert (u_open.walk_ring == u_closed.walk_ring);
    assert (u_open.ring_offset == u_closed.ring_offset);
    assert (u_open.ring == u_closed.ring);
    assert (u_open.column == u_closed.column);
    assert (u_open.g_slot[0].query == u_closed.g_slot[0].query);
    assert (u_open.g_slot[1].query == u_closed.g_slot[1].query);
`endif
  end

  // Outputs
  always_comb begin
    assert (open_start == closed_start);
    assert (open_active == closed_active);
    assert (open_first == closed_first);
    assert (open_last == closed_last);
    assert (open_slot == closed_slot);
    assert (open_valid == closed_valid);
    assert (open_bank == closed_bank);
    assert (open_word == closed_word);
    assert (open_half == closed_half);
    assert (open_index == closed_index);
    assert (open_point == closed_point);
    assert (open_normal == closed_normal);
    assert (open_scale == closed_scale);
    assert (open_tag == closed_tag);
  end

  // Lane valid only in an active group, which the crossbar's proof assumes
  always_comb begin
    assert (!(|closed_valid) || closed_active);
  end

endmodule
