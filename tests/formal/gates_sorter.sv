// ============================================================================
// gates_sorter.sv : four-best sorter with its clock gate forced open
// ============================================================================
module gates_sorter
  import pce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   gates_open,
  input  logic                   scan_en,
  input  logic                   group_active,
  input  logic                   group_first,
  input  logic                   group_last,
  input  logic [LANES-1:0][27:0] sorted,
  input  logic [2:0]             sorted_count,
  input  logic [LANES-1:0][27:0] open_sorted,
  input  logic [2:0]             open_sorted_count,
  input  logic [5:0]             group_tag,
  input  logic                   result_taken
);

  logic             closed_done;
  logic [3:0][27:0] closed_best;
  logic [2:0]       closed_count;
  logic [5:0]       closed_tag;
  logic             open_done;
  logic [3:0][27:0] open_best;
  logic [2:0]       open_count;
  logic [5:0]       open_tag;

  `UNIT u_closed (
    .*,
    .gates_open  (1'b0),
    .result_done (closed_done),
    .best        (closed_best),
    .best_count  (closed_count),
    .best_tag    (closed_tag)
  );

  `UNIT u_open (
    .*,
    .sorted       (open_sorted),
    .sorted_count (open_sorted_count),
    .result_done  (open_done),
    .best         (open_best),
    .best_count   (open_count),
    .best_tag     (open_tag)
  );

  // Clock and start state
  logic first;

  clock_toggle u_clock_toggle (
    .clk (clk)
  );

  first_step u_first_step (
    .first (first)
  );

  // Presort outputs
  // The presort's proof gives them equal only while group_active is high.
  always_comb begin
    if (group_active) begin
      assume (open_sorted == sorted);
      assume (open_sorted_count == sorted_count);
    end
  end

  always_comb begin
    if (first) begin
      assume (u_open.best == u_closed.best);
      assume (u_open.best_count == u_closed.best_count);
      assume (u_open.best_tag == u_closed.best_tag);
      assume (u_open.result_done == u_closed.result_done);
    end
  end

  // Outputs
  always_comb begin
    assert (open_done == closed_done);
    assert (open_best == closed_best);
    assert (open_count == closed_count);
    assert (open_tag == closed_tag);
  end

endmodule
