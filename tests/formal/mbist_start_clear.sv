// ============================================================================
// mbist_start_clear.sv : MBIST start clear, original against mutant
// ============================================================================
module mbist_start_clear (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              gates_open,
  input  logic              scan_en,
  input  logic              mbist_en,
  input  logic              mbist_start,
  input  logic [7:0][127:0] bank_read_data
);

  logic             original_done;
  logic             original_fail;
  logic             original_active;
  logic             original_write;
  logic [7:0]       original_address;
  logic             original_data;
  logic             mutant_done;
  logic             mutant_fail;
  logic             mutant_active;
  logic             mutant_write;
  logic [7:0]       mutant_address;
  logic             mutant_data;

  pce_mbist u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .gates_open     (gates_open),
    .scan_en        (scan_en),
    .mbist_en       (mbist_en),
    .mbist_start    (mbist_start),
    .mbist_done     (original_done),
    .mbist_fail     (original_fail),
    .test_active    (original_active),
    .test_write     (original_write),
    .test_address   (original_address),
    .test_data      (original_data),
    .bank_read_data (bank_read_data)
  );

  pce_mbist_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .gates_open     (gates_open),
    .scan_en        (scan_en),
    .mbist_en       (mbist_en),
    .mbist_start    (mbist_start),
    .mbist_done     (mutant_done),
    .mbist_fail     (mutant_fail),
    .test_active    (mutant_active),
    .test_write     (mutant_write),
    .test_address   (mutant_address),
    .test_data      (mutant_data),
    .bank_read_data (bank_read_data)
  );

  // Input timing
  // Inputs are free in every solver step. Registers and the clock gates'
  // latches take the value of the step before a rising edge, so no
  // assumption on the timing of inputs is needed.

  // Reset
  // Specification, section 10.3 (Resets): rst_n is held for at least 8 clk
  // cycles, and the check starts in reset. port_rst_n is left free, which
  // covers the partition's pin and the register behind it.
  logic [3:0] reset_cycles = 4'd0;
  logic       reset_seen   = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      if (reset_cycles != 4'd8) begin
        reset_cycles <= reset_cycles + 4'd1;
      end
    end else begin
      reset_cycles <= 4'd0;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
    if (rst_n && reset_cycles != 4'd0) begin
      assume (reset_cycles == 4'd8);
    end
  end

  // MBIST handshake
  // Interface, section 8 (MBIST and scan pins): mbist_en rises before the
  // one-cycle start and stays high until done. Specification, section 9.5
  // (One operation at a time): a run requested during a run follows it, and
  // the top ends a run only on every partition's done, so a start comes
  // either before any run since reset or while done is high.
  logic start_seen;
  logic en_before;
  logic run_open;
  logic run_begun;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_open  <= 1'b0;
      run_begun <= 1'b0;
    end else begin
      if (mbist_start && mbist_en) begin
        run_open  <= 1'b1;
        run_begun <= 1'b1;
      end else if (original_done) begin
        run_open <= 1'b0;
      end
    end
    en_before <= mbist_en;
  end

  assign start_seen = reset_seen && rst_n && mbist_start;

  always_comb begin
    if (start_seen) begin
      assume (mbist_en && en_before);
    end
    if (reset_seen && rst_n && run_open && !original_done) begin
      assume (mbist_en);
    end
`ifndef RESTART_ALLOWED
    if (start_seen) begin
      assume (!run_begun || original_done);
    end
`endif
  end

  // Empty pipeline at every start
  logic original_idle;

  assign original_idle = !u_original.running && u_original.read_pending == '0
                         && u_original.end_pending == '0 && !u_original.compare_valid;

`ifndef PORTS_ONLY
  always_comb begin
    if (start_seen) begin
      assert (original_idle);
    end
  end
`endif

  // Ports of both copies
  always_comb begin
    if (reset_seen) begin
      assert (mutant_done == original_done);
      assert (mutant_fail == original_fail);
      assert (mutant_active == original_active);
      assert (mutant_write == original_write);
      assert (mutant_address == original_address);
      assert (mutant_data == original_data);
    end
  end

endmodule
