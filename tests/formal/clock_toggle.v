// ============================================================================
// clock_toggle.v : clk toggles in every solver step
// ============================================================================
module clock_toggle (
  input clk
);

  (* gclk *) reg formal_clock;

  reg past_valid = 1'b0;
  reg clk_past;

  always @(posedge formal_clock) begin
    past_valid <= 1'b1;
    clk_past   <= clk;
  end

  always @* begin
    if (past_valid) begin
      assume (clk == !clk_past);
    end
  end

endmodule
