// ============================================================================
// pce_angle_scale.sv : normal gate threshold k = c |m| of each query
// ============================================================================
module pce_angle_scale
  import pce_pkg::*;
(
  // The last four stages of the projection, with their gated clocks
  input  logic [3:0]       stage_clk,
  input  logic [3:0]       stage_enable,

  input  logic [2:0][9:0]  normal,
  input  logic [15:0]      norm_thr,

  // {all, k}: k with an LSB of 1/16, all for a threshold of -1.0
  output logic [15:0]      scale
);

  // Stage 1: squares of m and the clamped threshold
  logic [18:0]        square_1 [3];
  logic signed [15:0] threshold_1;
  logic               all_1;

  // Stage 2: mm in the range of root_mantissa, with its even shift
  logic [13:0]        mantissa_2;
  logic signed [3:0]  exponent_2;
  logic signed [15:0] threshold_2;
  logic               all_2;

  // Stage 3: 16 |m|
  logic [13:0]        length_3;
  logic signed [15:0] threshold_3;
  logic               all_3;

  // ==========================================================================
  // Stage 1
  // ==========================================================================
  logic signed [16:0] threshold;
  logic signed [15:0] clamped;

  assign threshold = 17'(signed'(norm_thr));

  always_comb begin
    if (threshold >= 17'sd16384) begin
      clamped = 16'sd16384;
    end else if (threshold <= -17'sd16384) begin
      clamped = -16'sd16384;
    end else begin
      clamped = 16'(threshold);
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    if (stage_enable[0]) begin
      for (int i = 0; i < 3; i++) begin
        square_1[i] <= 19'(signed'(normal[i]) * signed'(normal[i]));
      end
      threshold_1 <= clamped;
      all_1       <= clamped == -16'sd16384;
    end
  end

  // ==========================================================================
  // Stage 2
  // ==========================================================================
  // mm times 4^s lands in 4,096 to 16,383 for one s from -3 to 6.
  logic [19:0] mm;

  assign mm = 20'(square_1[0]) + 20'(square_1[1]) + 20'(square_1[2]);

  always_ff @(posedge stage_clk[1]) begin
    if (stage_enable[1]) begin
      if (mm >= 20'h40000) begin
        mantissa_2 <= 14'(mm >> 6);
        exponent_2 <= 4'sd3;
      end else if (mm >= 20'h10000) begin
        mantissa_2 <= 14'(mm >> 4);
        exponent_2 <= 4'sd2;
      end else if (mm >= 20'h04000) begin
        mantissa_2 <= 14'(mm >> 2);
        exponent_2 <= 4'sd1;
      end else if (mm >= 20'h01000) begin
        mantissa_2 <= 14'(mm);
        exponent_2 <= 4'sd0;
      end else if (mm >= 20'h00400) begin
        mantissa_2 <= 14'(mm << 2);
        exponent_2 <= -4'sd1;
      end else if (mm >= 20'h00100) begin
        mantissa_2 <= 14'(mm << 4);
        exponent_2 <= -4'sd2;
      end else if (mm >= 20'h00040) begin
        mantissa_2 <= 14'(mm << 6);
        exponent_2 <= -4'sd3;
      end else if (mm >= 20'h00010) begin
        mantissa_2 <= 14'(mm << 8);
        exponent_2 <= -4'sd4;
      end else if (mm >= 20'h00004) begin
        mantissa_2 <= 14'(mm << 10);
        exponent_2 <= -4'sd5;
      end else begin
        mantissa_2 <= 14'(mm << 12);
        exponent_2 <= -4'sd6;
      end
      threshold_2 <= threshold_1;
      all_2       <= all_1;
    end
  end

  // ==========================================================================
  // Stage 3
  // ==========================================================================
  // A zero mm gives a zero mantissa, whose table entry is 0.
  logic [10:0] root;

  assign root = root_mantissa(mantissa_2);

  always_ff @(posedge stage_clk[2]) begin
    if (stage_enable[2]) begin
      if (exponent_2 >= 0) begin
        length_3 <= 14'(root) << exponent_2;
      end else begin
        length_3 <= 14'(root >> (-exponent_2));
      end
      threshold_3 <= threshold_2;
      all_3       <= all_2;
    end
  end

  // ==========================================================================
  // Stage 4
  // ==========================================================================
  logic signed [29:0] product;

  assign product = threshold_3 * signed'({1'b0, length_3});

  always_ff @(posedge stage_clk[3]) begin
    if (stage_enable[3]) begin
      scale <= {all_3, 15'(product >>> 14)};
    end
  end

endmodule
