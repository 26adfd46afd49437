// ============================================================================
// reset_xcheck_tb.sv : control outputs known after each minimum-length reset
// ============================================================================
`timescale 1ps/1ps

module reset_xcheck_tb;

  localparam int CLK_HALF  = 370;
  localparam int PCLK_HALF = 2500;
  localparam int TCK_HALF  = 10000;

  // Minimum reset lengths of the specification, in cycles of each clock.
  // The plusargs rst_cycles, preset_cycles and trst_cycles shorten them for
  // the failing case only.
  int rst_cycles    = 8;
  int preset_cycles = 4;
  int trst_cycles   = 2;

  localparam int IDLE_CLK_CYCLES = 400;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         tck;
  logic         trst_n;
  logic         qry_valid;
  logic         qry_ready;
  logic [95:0]  qry_data;
  logic         res_valid;
  logic         res_ready;
  logic [159:0] res_data;
  logic         ref_valid;
  logic         ref_ready;
  logic [127:0] ref_data;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         scan_mode;
  logic         scan_en;
  logic [pce_pkg::SCAN_CHAINS-1:0] scan_in;
  logic [pce_pkg::SCAN_CHAINS-1:0] scan_out;

  pce_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .tck       (tck),
    .trst_n    (trst_n),
    .qry_valid (qry_valid),
    .qry_ready (qry_ready),
    .qry_data  (qry_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .ref_valid (ref_valid),
    .ref_ready (ref_ready),
    .ref_data  (ref_data),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #123;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  initial begin
    tck = 1'b0;
    #457;
    forever #(TCK_HALF) tck = ~tck;
  end

  // Control outputs by the reset that clears them. The partitions' outputs
  // are folded into one bit that is X when any of them is.
  logic        sector_outputs_known;
  logic [11:0] clk_outputs;
  logic [1:0]  apb_outputs;
  logic        tap_output;

  assign clk_outputs = {qry_ready, res_valid, ref_ready,
                        dut.u_sector0.sq_credit, dut.u_sector0.sr_valid,
                        dut.u_sector0.mbist_done, dut.u_sector0.mbist_fail,
                        dut.u_sector7.sq_credit, dut.u_sector7.sr_valid,
                        dut.u_sector7.mbist_done, dut.u_sector7.mbist_fail,
                        sector_outputs_known};
  assign apb_outputs = {pready, pslverr};
  assign tap_output  = tdo;

  assign sector_outputs_known = ^{dut.u_sector0.sq_credit, dut.u_sector0.sr_valid, dut.u_sector0.mbist_done, dut.u_sector0.mbist_fail,
                                  dut.u_sector1.sq_credit, dut.u_sector1.sr_valid, dut.u_sector1.mbist_done, dut.u_sector1.mbist_fail,
                                  dut.u_sector2.sq_credit, dut.u_sector2.sr_valid, dut.u_sector2.mbist_done, dut.u_sector2.mbist_fail,
                                  dut.u_sector3.sq_credit, dut.u_sector3.sr_valid, dut.u_sector3.mbist_done, dut.u_sector3.mbist_fail,
                                  dut.u_sector4.sq_credit, dut.u_sector4.sr_valid, dut.u_sector4.mbist_done, dut.u_sector4.mbist_fail,
                                  dut.u_sector5.sq_credit, dut.u_sector5.sr_valid, dut.u_sector5.mbist_done, dut.u_sector5.mbist_fail,
                                  dut.u_sector6.sq_credit, dut.u_sector6.sr_valid, dut.u_sector6.mbist_done, dut.u_sector6.mbist_fail,
                                  dut.u_sector7.sq_credit, dut.u_sector7.sr_valid, dut.u_sector7.mbist_done, dut.u_sector7.mbist_fail};

  // Checks
  // A group is checked at every falling clk edge once its reset has been
  // held for its minimum length, and from then on to the end.
  bit check_clk;
  bit check_apb;
  bit check_tap;
  int unknowns;
  int samples;
  bit start_unknown;

  always @(negedge clk) begin
    if (check_clk) begin
      samples++;
      if ($isunknown(clk_outputs)) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("X at %0t ps: qry_ready %b res_valid %b ref_ready %b partitions %b",
                   $time, qry_ready, res_valid, ref_ready, sector_outputs_known);
        end
      end
    end
    if (check_apb && $isunknown(apb_outputs)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("X at %0t ps: pready %b pslverr %b", $time, pready, pslverr);
      end
    end
    if (check_tap && $isunknown(tap_output)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("X at %0t ps: tdo %b", $time, tdo);
      end
    end
  end

  // Each reset held for its minimum length with its clock running
  task automatic reset_clk();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (rst_cycles) @(posedge clk);
    #1;
    check_clk = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic reset_apb();
    @(negedge pclk);
    presetn = 1'b0;
    repeat (preset_cycles) @(posedge pclk);
    #1;
    check_apb = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic reset_tap();
    @(negedge tck);
    trst_n = 1'b0;
    repeat (trst_cycles) @(posedge tck);
    #1;
    check_tap = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
  endtask

  // Sequence
  // The registers start at X. The three resets go in together first, each
  // released after its own minimum length, and then once more each alone.
  initial begin
    rst_n     = 1'b1;
    presetn   = 1'b1;
    trst_n    = 1'b1;
    qry_valid = 1'b0;
    qry_data  = '0;
    res_ready = 1'b1;
    ref_valid = 1'b0;
    ref_data  = '0;
    paddr     = '0;
    psel      = 1'b0;
    penable   = 1'b0;
    pwrite    = 1'b0;
    pwdata    = '0;
    tms       = 1'b1;
    tdi       = 1'b0;
    scan_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    check_clk = 1'b0;
    check_apb = 1'b0;
    check_tap = 1'b0;
    unknowns  = 0;
    samples   = 0;

    void'($value$plusargs("rst_cycles=%d", rst_cycles));
    void'($value$plusargs("preset_cycles=%d", preset_cycles));
    void'($value$plusargs("trst_cycles=%d", trst_cycles));

    // The start must be unknown, or the run shows nothing.
    repeat (4) @(posedge clk);
    #1;
    start_unknown = $isunknown({clk_outputs, apb_outputs, tap_output});
    $display("FIGURE reset_xcheck_start_unknown %0d", start_unknown);
    if (!start_unknown) begin
      $display("RESULT reset_xcheck FAIL the control outputs are known before any reset");
      $error("no unknown start state");
      $finish;
    end

    fork
      reset_clk();
      reset_apb();
      reset_tap();
    join
    repeat (IDLE_CLK_CYCLES) @(posedge clk);

    reset_clk();
    repeat (IDLE_CLK_CYCLES) @(posedge clk);
    reset_apb();
    repeat (IDLE_CLK_CYCLES) @(posedge clk);
    reset_tap();
    repeat (IDLE_CLK_CYCLES) @(posedge clk);

    $display("FIGURE reset_xcheck_unknown_samples %0d of %0d clk cycles checked", unknowns, samples);
    if (unknowns != 0) begin
      $display("RESULT reset_xcheck FAIL %0d unknown control outputs", unknowns);
      $error("unknown control outputs after reset");
      $finish;
    end else begin
      $display("RESULT reset_xcheck PASS");
      $finish;
    end
  end

endmodule
