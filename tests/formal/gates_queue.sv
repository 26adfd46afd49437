// ============================================================================
// gates_queue.sv : query queue with its clock gates forced open
// ============================================================================
module gates_queue
  import pce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        gates_open,
  input  logic        scan_en,
  input  logic        push,
  input  logic [112:0] push_packet,
  input  logic        pop
);

  logic        closed_head_valid;
  logic [112:0] closed_head_packet;
  logic        closed_credit;
  logic        open_head_valid;
  logic [112:0] open_head_packet;
  logic        open_credit;

  `UNIT u_closed (
    .*,
    .gates_open  (1'b0),
    .head_valid  (closed_head_valid),
    .head_packet (closed_head_packet),
    .sq_credit   (closed_credit)
  );

  `UNIT u_open (
    .*,
    .head_valid  (open_head_valid),
    .head_packet (open_head_packet),
    .sq_credit   (open_credit)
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
      assume (u_open.write_index == u_closed.write_index);
      assume (u_open.read_index == u_closed.read_index);
      assume (u_open.fill == u_closed.fill);
      assume (u_open.sq_credit == u_closed.sq_credit);
    end
`ifndef PORTS_ONLY
    assert (u_open.write_index == u_closed.write_index);
    assert (u_open.read_index == u_closed.read_index);
    assert (u_open.fill == u_closed.fill);
`endif
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    always_comb begin
      if (first) begin
        assume (u_open.g_entry[i].packet == u_closed.g_entry[i].packet);
      end
`ifndef PORTS_ONLY
      assert (u_open.g_entry[i].packet == u_closed.g_entry[i].packet);
`endif
    end
  end

  // Outputs
  always_comb begin
    assert (open_head_valid == closed_head_valid);
    assert (open_head_packet == closed_head_packet);
    assert (open_credit == closed_credit);
  end

endmodule
