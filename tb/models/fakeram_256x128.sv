// ============================================================================
// fakeram_256x128.sv : behavioural 256x128 single-port RAM
// ============================================================================
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // Cell read as stuck at 1 in every macro of u_sector<S> under +bank_fault=S
  localparam logic [7:0] FAULT_ADDRESS = 8'hA5;
  localparam int         FAULT_BIT     = 77;

  logic [127:0] mem [256];
  logic [127:0] fault_mask;

  // The instance name is matched as text, so that it holds in a netlist too
  initial begin
    int sector;
    string path;
    string pattern;
    fault_mask = '0;
    if ($value$plusargs("bank_fault=%d", sector)) begin
      path = $sformatf("%m");
      pattern = $sformatf("u_sector%0d.", sector);
      for (int i = 0; i + pattern.len() <= path.len(); i++) begin
        if (path.substr(i, i + pattern.len() - 1) == pattern) begin
          fault_mask[FAULT_BIT] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in] | ((addr_in == FAULT_ADDRESS) ? fault_mask : '0);
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
