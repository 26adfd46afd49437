// ============================================================================
// pce_window_walk.sv : window address generator and query slots
// ============================================================================
module pce_window_walk
  import pce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   gates_open,
  input  logic                   scan_en,

  // Queue head
  input  logic                   head_valid,
  input  logic [112:0]           head_packet,
  output logic                   start,

  // Walk control
  input  logic                   start_allowed,
  input  logic                   hold,

  // Slot group of this cycle
  output logic                   group_active,
  output logic                   group_first,
  output logic                   group_last,
  output logic                   group_slot,
  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0][2:0]  lane_bank,
  output logic [LANES-1:0][7:0]  lane_word,
  output logic [LANES-1:0]       lane_half,
  output logic [LANES-1:0][11:0] lane_index,

  // Query slots
  output logic [1:0][47:0]       slot_point,
  output logic [1:0][29:0]       slot_normal,
  output logic [1:0][15:0]       slot_scale,
  output logic [1:0][5:0]        slot_tag
);

  localparam int CYCLE_BITS = $clog2(WALK_CYCLES + 1);

  logic                  walk_valid;
  logic [CYCLE_BITS-1:0] walk_cycle;
  logic [4:0]            walk_ring;
  logic                  next_slot;
  logic                  walk_end;
  logic                  walk_free;
  logic                  advance;

  // Window position of each lane in the current cycle
  logic [LANES-1:0][1:0] ring_offset;
  logic [LANES-1:0][6:0] ring;
  logic [LANES-1:0][8:0] column;
  logic [LANES-1:0][1:0] next_offset;
  logic [LANES-1:0][6:0] next_ring;
  logic [LANES-1:0][8:0] next_column;

  // Walk sequencing
  assign group_active = walk_valid && !hold;
  assign walk_end     = group_active && (walk_cycle == CYCLE_BITS'(WALK_CYCLES - 1));
  assign walk_free    = !walk_valid || walk_end;
  assign start        = walk_free && head_valid && start_allowed;
  assign advance      = group_active && !walk_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
      walk_cycle <= '0;
      group_slot <= 1'b0;
      next_slot  <= 1'b0;
    end else if (start) begin
      walk_valid <= 1'b1;
      walk_cycle <= '0;
      group_slot <= next_slot;
      next_slot  <= !next_slot;
    end else if (walk_end) begin
      walk_valid <= 1'b0;
      walk_cycle <= '0;
    end else if (advance) begin
      walk_cycle <= walk_cycle + 1'b1;
    end
  end

  assign group_first = (walk_cycle == '0);
  assign group_last  = (walk_cycle == CYCLE_BITS'(WALK_CYCLES - 1));

  // Slot k = cycle * LANES + lane is ring offset k mod 3 and column step k / 3.
  // Each lane steps k by LANES a cycle, so its position is kept in registers
  // and the clipping below starts from flops.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (start) begin
        next_offset[lane] = 2'(lane % 3);
        next_column[lane] = {head_packet[85], head_packet[85:78]} + 9'(lane / 3);
        next_ring[lane]   = {2'b00, head_packet[90:86]} + 7'(lane % 3) - 7'd1;
      end else begin
        next_offset[lane] = 2'((32'(ring_offset[lane]) + LANES) % 3);
        next_column[lane] = column[lane] + 9'((32'(ring_offset[lane]) + LANES) / 3);
        next_ring[lane]   = {2'b00, walk_ring} + 7'(next_offset[lane]) - 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      walk_ring <= head_packet[90:86];
    end
    if (start || advance) begin
      ring_offset <= next_offset;
      ring        <= next_ring;
      column      <= next_column;
    end
  end

  // Ring and column clipping, bank and word of each slot
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic ring_inside;
    logic column_inside;

    assign ring_inside   = (ring[lane][6:5] == 2'b00);
    assign column_inside = (column[lane][8:7] == 2'b00);

    assign lane_valid[lane] = group_active && ring_inside && column_inside;
    assign lane_bank[lane]  = {ring[lane][1:0], column[lane][1]};
    assign lane_word[lane]  = {ring[lane][4:2], column[lane][6:2]};
    assign lane_half[lane]  = column[lane][0];
    assign lane_index[lane] = {ring[lane][4:0], column[lane][6:0]};
  end

  // Query slots, alternating between two queries
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic        slot_clk;
    logic        slot_load;
    logic [99:0] query;

    assign slot_load = start && (next_slot == 1'(slot));

    pce_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load),
      .force_open  (gates_open),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (slot_load) begin
        query <= {head_packet[112:91], head_packet[77:0]};
      end
    end

    assign slot_scale[slot]  = query[99:84];
    assign slot_tag[slot]    = query[83:78];
    assign slot_point[slot]  = query[77:30];
    assign slot_normal[slot] = query[29:0];
  end

endmodule
