// ============================================================================
// pce_angle_scale.sv : squared threshold times query normal length
// ============================================================================
module pce_angle_scale (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             gates_open,
  input  logic             scan_en,

  // Walk start, and the slot that it loaded from the next cycle on
  input  logic             load,
  input  logic             loaded_slot,
  input  logic [1:0][29:0] slot_normal,
  input  logic [15:0]      norm_threshold,

  // Per slot: {threshold negative, q}
  output logic [1:0][20:0] slot_scale
);

  // Threshold: magnitude, partial squares, then cc
  logic [14:0] magnitude;
  logic        magnitude_negative;
  logic [12:0] magnitude_high_square;
  logic [14:0] magnitude_cross;
  logic [15:0] magnitude_low_square;
  logic        square_negative;
  logic [16:0] cc;
  logic        cc_negative;

  // Query steps: normal squares, mm, partial products of cc and mm
  logic [3:0]  step;
  logic [2:0]  step_slot;
  logic [3:0]  step_clk;
  logic [18:0] normal_square_1 [3];
  logic [19:0] mm_2;
  logic [15:0] product_3 [2][3];
  logic        negative_3;

  // ==========================================================================
  // Threshold
  // ==========================================================================
  // These registers follow norm_threshold in every cycle. A configuration
  // packet is two cycles ahead of the earliest walk start after it, so cc
  // has settled when that walk's step 3 reads it.
  logic signed [16:0] threshold;
  logic signed [16:0] clamped;

  assign threshold = 17'(signed'(norm_threshold));

  always_comb begin
    if (threshold > 17'sd16384) begin
      clamped = 17'sd16384;
    end else if (threshold < -17'sd16384) begin
      clamped = -17'sd16384;
    end else begin
      clamped = threshold;
    end
  end

  always_ff @(posedge clk) begin
    magnitude          <= clamped[16] ? 15'(-clamped) : clamped[14:0];
    magnitude_negative <= clamped[16];
  end

  always_ff @(posedge clk) begin
    magnitude_high_square <= magnitude[14:8] * magnitude[14:8];
    magnitude_cross       <= magnitude[14:8] * magnitude[7:0];
    magnitude_low_square  <= magnitude[7:0] * magnitude[7:0];
    square_negative       <= magnitude_negative;
  end

  // c^2 >> 12, from (256 h + l)^2 = 65536 h^2 + 512 h l + l^2
  logic [28:0] magnitude_square;

  assign magnitude_square = {magnitude_high_square, 16'h0000}
                          + {5'b0, magnitude_cross, 9'b0}
                          + {13'b0, magnitude_low_square};

  always_ff @(posedge clk) begin
    cc          <= magnitude_square[28:12];
    cc_negative <= square_negative;
  end

  // ==========================================================================
  // Step pipeline and clock gates
  // ==========================================================================
  // The slot is written at the edge that takes load, so step 1 reads it in
  // the next cycle. The slot index travels with the data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[2:0], load};
    end
  end

  always_ff @(posedge clk) begin
    step_slot <= {step_slot[1:0], loaded_slot};
  end

  for (genvar stage = 0; stage < 3; stage++) begin : g_stage_gate
    pce_clock_gate u_gate (
      .clk         (clk),
      .enable      (step[stage]),
      .force_open  (gates_open),
      .test_enable (scan_en),
      .gated_clk   (step_clk[stage])
    );
  end

  // ==========================================================================
  // Step 1: normal squares
  // ==========================================================================
  logic [29:0] normal;

  assign normal = slot_normal[loaded_slot];

  always_ff @(posedge step_clk[0]) begin
    for (int i = 0; i < 3; i++) begin
      normal_square_1[i] <= 19'(signed'(normal[20 - 10 * i +: 10]) * signed'(normal[20 - 10 * i +: 10]));
    end
  end

  // ==========================================================================
  // Step 2: mm
  // ==========================================================================
  always_ff @(posedge step_clk[1]) begin
    mm_2 <= 20'(normal_square_1[0]) + 20'(normal_square_1[1]) + 20'(normal_square_1[2]);
  end

  // ==========================================================================
  // Step 3: partial products of cc and mm
  // ==========================================================================
  // cc in chunks of 8 and 9 bits, mm in chunks of 7, 7 and 6 bits
  logic [8:0] cc_chunk [2];
  logic [6:0] mm_chunk [3];

  assign cc_chunk[0] = {1'b0, cc[7:0]};
  assign cc_chunk[1] = cc[16:8];
  assign mm_chunk[0] = mm_2[6:0];
  assign mm_chunk[1] = mm_2[13:7];
  assign mm_chunk[2] = {1'b0, mm_2[19:14]};

  always_ff @(posedge step_clk[2]) begin
    for (int j = 0; j < 2; j++) begin
      for (int k = 0; k < 3; k++) begin
        product_3[j][k] <= cc_chunk[j] * mm_chunk[k];
      end
    end
    negative_3 <= cc_negative;
  end

  // ==========================================================================
  // Step 4: q = (cc * mm) >> 16 into the slot
  // ==========================================================================
  logic [36:0] scaled;

  always_comb begin
    scaled = '0;
    for (int j = 0; j < 2; j++) begin
      for (int k = 0; k < 3; k++) begin
        scaled = scaled + (37'(product_3[j][k]) << (8 * j + 7 * k));
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic        slot_clk;
    logic        slot_load;
    logic [20:0] scale;

    assign slot_load = step[3] && (step_slot[2] == 1'(slot));

    pce_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load),
      .force_open  (gates_open),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (slot_load) begin
        scale <= {negative_3, scaled[35:16]};
      end
    end

    assign slot_scale[slot] = scale;
  end

endmodule
