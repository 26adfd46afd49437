// ============================================================================
// gates_presort.sv : presort with its clock gate forced open
// ============================================================================
module gates_presort
  import pce_pkg::*;
(
  input  logic                   clk,
  input  logic                   gates_open,
  input  logic                   scan_en,
  input  logic                   group_active,
  input  logic [LANES-1:0]       candidate_valid,
  input  logic [LANES-1:0][27:0] candidate
);

  logic [LANES-1:0][27:0] closed_sorted;
  logic [2:0]             closed_count;
  logic [LANES-1:0][27:0] open_sorted;
  logic [2:0]             open_count;

  `UNIT u_closed (
    .*,
    .gates_open   (1'b0),
    .sorted       (closed_sorted),
    .sorted_count (closed_count)
  );

  `UNIT u_open (
    .*,
    .sorted       (open_sorted),
    .sorted_count (open_count)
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
      assume (u_open.sorted == u_closed.sorted);
      assume (u_open.sorted_count == u_closed.sorted_count);
    end
  end

  // Outputs
  // The sorter takes them only while its group_active is high, which is
  // this unit's group_active one register later.
  logic read_active;

  always_ff @(posedge clk) begin
    read_active <= group_active;
  end

  always_comb begin
    if (read_active) begin
      assert (open_sorted == closed_sorted);
      assert (open_count == closed_count);
    end
  end

endmodule
