// ============================================================================
// gates_lane.sv : gating lane stages read only after a load
// ============================================================================
module gates_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gates_open,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_pixel,
  input  logic [11:0] in_index,
  input  logic [47:0] point,
  input  logic [29:0] normal,
  input  logic [15:0] scale,
  input  logic [31:0] dist_threshold
);

  logic        out_valid;
  logic [27:0] out_candidate;

  `UNIT u_lane (
    .*
  );

  // Clock and start state
  logic first;

  clock_toggle u_clock_toggle (
    .clk (clk)
  );

  first_step u_first_step (
    .first (first)
  );

  // Stale stages
  // A stage turns stale on every clk edge without its load, since a forced
  // gate then clocks in a value that a closed gate would not. It is fresh
  // again after an edge with its load. This marks more than a forced gate
  // changes, which only makes the check stricter.
  logic [3:0] stale;

  always_ff @(posedge clk) begin
    stale <= ~u_lane.stage_load;
  end

  always_comb begin
    if (first) begin
      assume (stale == 4'd0);
    end
  end

  // Stage k is read by stage k + 1, and stage 3 by the gate test, only
  // while valid[k] is high.
  always_comb begin
    for (int stage = 0; stage < 4; stage++) begin
      if (u_lane.valid[stage]) begin
        assert (!stale[stage]);
      end
    end
  end

endmodule
