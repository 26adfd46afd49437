// ============================================================================
// first_step.v : high in the first solver step only
// ============================================================================
module first_step (
  output first
);

  (* gclk *) reg formal_clock;

  reg started = 1'b0;

  always @(posedge formal_clock) begin
    started <= 1'b1;
  end

  assign first = !started;

endmodule
