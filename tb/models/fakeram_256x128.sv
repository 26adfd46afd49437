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

  // Faulty cells of every macro of u_sector<S> under +bank_fault=S
  localparam int         FAULT_BIT         = 77;
  localparam logic [7:0] STUCK_ADDRESS     = 8'hA5;
  localparam logic [7:0] AGGRESSOR_ADDRESS = 8'hA5;
  localparam logic [7:0] VICTIM_ADDRESS    = 8'h5A;

  logic [127:0] mem [256];
  logic [127:0] stuck_mask;
  logic [127:0] coupling_mask;

  // The instance name is matched as text, so that it holds in a netlist too
  initial begin
    int sector;
    string kind;
    string path;
    string pattern;
    bit faulty;
    stuck_mask = '0;
    coupling_mask = '0;
    faulty = 1'b0;
    if ($value$plusargs("bank_fault=%d", sector)) begin
      path = $sformatf("%m");
      pattern = $sformatf("u_sector%0d.", sector);
      for (int i = 0; i + pattern.len() <= path.len(); i++) begin
        if (path.substr(i, i + pattern.len() - 1) == pattern) begin
          faulty = 1'b1;
        end
      end
    end
    if (!$value$plusargs("bank_fault_kind=%s", kind)) begin
      kind = "stuck";
    end
    if (kind != "stuck" && kind != "coupling") begin
      $fatal(1, "fakeram_256x128: unknown +bank_fault_kind=%s", kind);
    end
    if (faulty && kind == "stuck") begin
      stuck_mask[FAULT_BIT] = 1'b1;
    end
    if (faulty && kind == "coupling") begin
      coupling_mask[FAULT_BIT] = 1'b1;
    end
  end

  // A rising write of the aggressor bit sets the same bit of the victim word.
  // The victim lies below the aggressor, so March C- finds it only in its
  // first descending element.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in] | ((addr_in == STUCK_ADDRESS) ? stuck_mask : '0);
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (addr_in == AGGRESSOR_ADDRESS && |(wd_in & ~mem[addr_in] & coupling_mask)) begin
          mem[VICTIM_ADDRESS] <= mem[VICTIM_ADDRESS] | coupling_mask;
        end
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
