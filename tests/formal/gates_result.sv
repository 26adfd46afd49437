// ============================================================================
// gates_result.sv : result send with its clock gate forced open
// ============================================================================
module gates_result
  import pce_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             gates_open,
  input  logic             scan_en,
  input  logic             result_done,
  input  logic [3:0][27:0] best,
  input  logic [2:0]       best_count,
  input  logic [5:0]       best_tag,
  input  logic             walk_start,
  input  logic             sr_credit
);

  logic         closed_taken;
  logic         closed_allowed;
  logic         closed_valid;
  logic [127:0] closed_data;
  logic         open_taken;
  logic         open_allowed;
  logic         open_valid;
  logic [127:0] open_data;

  `UNIT u_closed (
    .*,
    .gates_open    (1'b0),
    .result_taken  (closed_taken),
    .start_allowed (closed_allowed),
    .sr_valid      (closed_valid),
    .sr_data       (closed_data)
  );

  `UNIT u_open (
    .*,
    .result_taken  (open_taken),
    .start_allowed (open_allowed),
    .sr_valid      (open_valid),
    .sr_data       (open_data)
  );

  // Clock and start state
  logic first;

  clock_toggle u_clock_toggle (
    .clk (clk)
  );

  first_step u_first_step (
    .first (first)
  );

  always_comb begin
    if (first) begin
      assume (u_open.waiting == u_closed.waiting);
      assume (u_open.credits == u_closed.credits);
      assume (u_open.outstanding == u_closed.outstanding);
      assume (u_open.sr_valid == u_closed.sr_valid);
      assume (u_open.result_tag == u_closed.result_tag);
      assume (u_open.result_count == u_closed.result_count);
      assume (u_open.result_entry == u_closed.result_entry);
    end
`ifndef PORTS_ONLY
    assert (u_open.waiting == u_closed.waiting);
    assert (u_open.credits == u_closed.credits);
    assert (u_open.outstanding == u_closed.outstanding);
`endif
  end

  // Outputs
  always_comb begin
    assert (open_taken == closed_taken);
    assert (open_allowed == closed_allowed);
    assert (open_valid == closed_valid);
    assert (open_data == closed_data);
  end

endmodule
