// ============================================================================
// gates_mbist.sv : MBIST control with its clock gate forced open
// ============================================================================
module gates_mbist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              gates_open,
  input  logic              scan_en,
  input  logic              mbist_en,
  input  logic              mbist_start,
  input  logic [7:0][127:0] bank_read_data
);

  logic       closed_done;
  logic       closed_fail;
  logic       closed_active;
  logic       closed_write;
  logic [7:0] closed_address;
  logic       closed_data;
  logic       open_done;
  logic       open_fail;
  logic       open_active;
  logic       open_write;
  logic [7:0] open_address;
  logic       open_data;

  `UNIT u_closed (
    .*,
    .gates_open   (1'b0),
    .mbist_done   (closed_done),
    .mbist_fail   (closed_fail),
    .test_active  (closed_active),
    .test_write   (closed_write),
    .test_address (closed_address),
    .test_data    (closed_data)
  );

  `UNIT u_open (
    .*,
    .mbist_done   (open_done),
    .mbist_fail   (open_fail),
    .test_active  (open_active),
    .test_write   (open_write),
    .test_address (open_address),
    .test_data    (open_data)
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
  // The expected-value shift and the mismatch bits move on every edge of a
  // forced gate, and are compared only where a pending read or a compare
  // uses them.
  always_comb begin
    if (first) begin
      assume (u_open.running == u_closed.running);
      assume (u_open.element == u_closed.element);
      assume (u_open.address == u_closed.address);
      assume (u_open.second_op == u_closed.second_op);
      assume (u_open.read_pending == u_closed.read_pending);
      assume (u_open.read_expect == u_closed.read_expect);
      assume (u_open.end_pending == u_closed.end_pending);
      assume (u_open.compare_valid == u_closed.compare_valid);
      assume (u_open.mismatch == u_closed.mismatch);
      assume (u_open.mbist_done == u_closed.mbist_done);
      assume (u_open.mbist_fail == u_closed.mbist_fail);
    end
`ifndef PORTS_ONLY
    assert (u_open.running == u_closed.running);
    assert (u_open.element == u_closed.element);
    assert (u_open.address == u_closed.address);
    assert (u_open.second_op == u_closed.second_op);
    assert (u_open.read_pending == u_closed.read_pending);
    assert (u_open.end_pending == u_closed.end_pending);
    assert (u_open.compare_valid == u_closed.compare_valid);
    if (u_closed.read_pending[0]) begin
      assert (u_open.read_expect[0] == u_closed.read_expect[0]);
    end
    if (u_closed.read_pending[1]) begin
      assert (u_open.read_expect[1] == u_closed.read_expect[1]);
    end
    if (u_closed.compare_valid) begin
      assert (u_open.mismatch == u_closed.mismatch);
    end
`endif
  end

  // Outputs
  always_comb begin
    assert (open_done == closed_done);
    assert (open_fail == closed_fail);
    assert (open_active == closed_active);
    assert (open_write == closed_write);
    assert (open_address == closed_address);
    assert (open_data == closed_data);
  end

endmodule
