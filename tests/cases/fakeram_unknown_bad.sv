// ============================================================================
// fakeram_unknown_bad.sv : SRAM model whose reads are unknown
// ============================================================================
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= 'x;
    end
  end

endmodule
