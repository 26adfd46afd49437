// ============================================================================
// bank_read_arbiter.sv : bank arbiter read OR, original against mutant
// ============================================================================
module bank_read_arbiter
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

  logic [7:0]      original_enable;
  logic [7:0]      original_write;
  logic [7:0][7:0] original_address;
  logic [127:0]    original_data;
  logic [7:0]      mutant_enable;
  logic [7:0]      mutant_write;
  logic [7:0][7:0] mutant_address;
  logic [127:0]    mutant_data;

  pce_bank_arbiter u_original (
    .*,
    .bank_enable     (original_enable),
    .bank_write      (original_write),
    .bank_address    (original_address),
    .bank_write_data (original_data)
  );

  pce_bank_arbiter_mutant u_mutant (
    .*,
    .bank_enable     (mutant_enable),
    .bank_write      (mutant_write),
    .bank_address    (mutant_address),
    .bank_write_data (mutant_data)
  );

  // Clock and start state
  // Both copies power up in the same state, which is arbitrary, so no reset
  // is needed. Every input is free, rst_n included.
  logic first;

  clock_toggle u_clock_toggle (
    .clk (clk)
  );

  first_step u_first_step (
    .first (first)
  );

  always_comb begin
    if (first) begin
      assume (u_mutant.bank_enable == u_original.bank_enable);
      assume (u_mutant.bank_write == u_original.bank_write);
      assume (u_mutant.bank_address == u_original.bank_address);
      assume (u_mutant.bank_write_data == u_original.bank_write_data);
      assume (u_mutant.u_data_gate.u_icg.enable_latch == u_original.u_data_gate.u_icg.enable_latch);
    end
  end

  // One word for each bank
  // Specification, sections 4.5 (Bank arbiter, banks and read cycle) and 5
  // (Bank map): lanes that read one bank in one cycle read one word. The
  // partition drives these inputs straight from the walk's lane outputs,
  // and the walk task of bank_read.sby proves the rule there from the first
  // reset edge on. Before that edge the walk's valid bits are arbitrary, so
  // the copies' addresses can differ for one cycle after it, while the reset
  // holds every bank enable low.
`ifndef READS_FREE
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = lane + 1; other < LANES; other++) begin
        if (read_valid[lane] && read_valid[other] && (read_bank[lane] == read_bank[other])) begin
          assume (read_word[lane] == read_word[other]);
        end
      end
    end
  end
`endif

  // Outputs of both copies
  always_comb begin
    assert (mutant_enable == original_enable);
    assert (mutant_write == original_write);
    assert (mutant_address == original_address);
    assert (mutant_data == original_data);
  end

endmodule
