// ============================================================================
// gates_crossbar.sv : crossbar with its clock gates forced open
// ============================================================================
module gates_crossbar
  import pce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   gates_open,
  input  logic                   scan_en,
  input  logic                   group_active,
  input  logic [LANES-1:0]       walk_valid,
  input  logic [LANES-1:0][2:0]  walk_bank,
  input  logic [LANES-1:0]       walk_half,
  input  logic [LANES-1:0][11:0] walk_index,
  input  logic [7:0][127:0]      bank_read_data
);

  logic [LANES-1:0]       closed_valid;
  logic [LANES-1:0][63:0] closed_pixel;
  logic [LANES-1:0][11:0] closed_index;
  logic [LANES-1:0]       open_valid;
  logic [LANES-1:0][63:0] open_pixel;
  logic [LANES-1:0][11:0] open_index;

  `UNIT u_closed (
    .*,
    .gates_open (1'b0),
    .lane_valid (closed_valid),
    .lane_pixel (closed_pixel),
    .lane_index (closed_index)
  );

  `UNIT u_open (
    .*,
    .lane_valid (open_valid),
    .lane_pixel (open_pixel),
    .lane_index (open_index)
  );

  // Clock and start state
  logic first;

  clock_toggle u_clock_toggle (
    .clk (clk)
  );

  first_step u_first_step (
    .first (first)
  );

  // Walk lane valid only in an active group
  // The walk forms each lane's valid bit from group_active, and the
  // crossbar's address gate relies on it.
  always_comb begin
    assume (!(|walk_valid) || group_active);
  end

  // Registers of both copies
  // The address and select registers are loaded on every edge of a forced
  // gate, so they are equal only where a valid bit marks them as used.
  always_comb begin
    if (first) begin
      assume (u_open.address_valid == u_closed.address_valid);
      assume (u_open.lane_valid == u_closed.lane_valid);
      assume (u_open.address_source == u_closed.address_source);
      assume (u_open.address_index == u_closed.address_index);
      assume (u_open.select == u_closed.select);
      assume (u_open.lane_index == u_closed.lane_index);
    end
`ifndef PORTS_ONLY
    assert (u_open.address_valid == u_closed.address_valid);
    for (int lane = 0; lane < LANES; lane++) begin
      if (u_closed.address_valid[lane]) begin
        assert (u_open.address_source[lane] == u_closed.address_source[lane]);
        assert (u_open.address_index[lane] == u_closed.address_index[lane]);
      end
    end
`endif
  end

  // Outputs
  // Pixel and index are taken by the lanes only with their valid bit.
  always_comb begin
    assert (open_valid == closed_valid);
    for (int lane = 0; lane < LANES; lane++) begin
      if (closed_valid[lane]) begin
        assert (open_pixel[lane] == closed_pixel[lane]);
        assert (open_index[lane] == closed_index[lane]);
      end
    end
  end

endmodule
