// ============================================================================
// gates_arbiter.sv : bank arbiter with its data gate forced open
// ============================================================================
module gates_arbiter
  import pce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  gates_open,
  input  logic                  scan_en,
  input  logic [LANES-1:0]      read_valid,
  input  logic [LANES-1:0][2:0] read_bank,
  input  logic [LANES-1:0][7:0] read_word,
  input  logic                  write_valid,
  input  logic [2:0]            write_bank,
  input  logic [7:0]            write_word,
  input  logic [127:0]          write_data,
  input  logic                  test_active,
  input  logic                  test_write,
  input  logic [7:0]            test_address,
  input  logic                  test_data
);

  logic [7:0]      closed_enable;
  logic [7:0]      closed_write;
  logic [7:0][7:0] closed_address;
  logic [127:0]    closed_data;
  logic [7:0]      open_enable;
  logic [7:0]      open_write;
  logic [7:0][7:0] open_address;
  logic [127:0]    open_data;

  `UNIT u_closed (
    .*,
    .gates_open      (1'b0),
    .bank_enable     (closed_enable),
    .bank_write      (closed_write),
    .bank_address    (closed_address),
    .bank_write_data (closed_data)
  );

  `UNIT u_open (
    .*,
    .bank_enable     (open_enable),
    .bank_write      (open_write),
    .bank_address    (open_address),
    .bank_write_data (open_data)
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
      assume (u_open.bank_enable == u_closed.bank_enable);
      assume (u_open.bank_write == u_closed.bank_write);
      assume (u_open.bank_address == u_closed.bank_address);
      assume (u_open.bank_write_data == u_closed.bank_write_data);
    end
  end

  // Outputs
  // A macro takes its write data only in a cycle with enable and write
  // high, so the shared data is compared only when some bank writes.
  always_comb begin
    assert (open_enable == closed_enable);
    assert (open_write == closed_write);
    assert (open_address == closed_address);
    if (|(closed_enable & closed_write)) begin
      assert (open_data == closed_data);
    end
  end

endmodule
