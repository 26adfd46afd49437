// ============================================================================
// pce_projection.sv : azimuth and elevation CORDICs and ring scaling
// ============================================================================
module pce_projection (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic             force_open,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [31:0]      in_id,
  input  logic [2:0][15:0] in_point,
  input  logic [2:0][9:0]  in_normal,

  input  logic [15:0]      elev_base,
  input  logic [15:0]      elev_scale,
  input  logic [15:0]      norm_thr,

  output logic             out_valid,
  output logic [109:0]     out_payload,
  output logic [15:0]      out_scale,
  output logic [4:0]       out_ring,
  output logic [9:0]       out_first_col,
  output logic             out_outside
);

  // Stage 0 folds the point into the right half-plane, stages 1 to 12 run
  // the azimuth iterations, stages 13 to 24 the elevation iterations, and
  // stages 25 to 27 turn the elevation into a ring. One iteration a stage.
  localparam int ITERATIONS = 12;
  localparam int STAGE_AZIMUTH = 1;
  localparam int STAGE_ELEVATION = STAGE_AZIMUTH + ITERATIONS;
  localparam int STAGE_OFFSET = STAGE_ELEVATION + ITERATIONS;
  localparam int STAGE_PRODUCT = STAGE_OFFSET + 1;
  localparam int STAGE_RING = STAGE_PRODUCT + 1;
  localparam int STAGES = STAGE_RING + 1;

  // atan(2^-i) in units of 2^-16 turn
  function automatic logic [15:0] angle(input int i);
    case (i)
      0:       return 16'd8192;
      1:       return 16'd4836;
      2:       return 16'd2555;
      3:       return 16'd1297;
      4:       return 16'd651;
      5:       return 16'd326;
      6:       return 16'd163;
      7:       return 16'd81;
      8:       return 16'd41;
      9:       return 16'd20;
      10:      return 16'd10;
      default: return 16'd5;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Stage valids and clock gates
  // --------------------------------------------------------------------------
  // Each stage's registers also load only on the stage enable, so a gate
  // forced open changes no register.
  logic [STAGES-1:0] valid_q;
  logic [STAGES-1:0] stage_enable;
  logic [STAGES-1:0] stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (advance) begin
      valid_q <= {valid_q[STAGES-2:0], in_valid};
    end
  end

  assign stage_enable = {STAGES{advance}} & {valid_q[STAGES-2:0], in_valid};

  for (genvar k = 0; k < STAGES; k++) begin : g_gate
    pce_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[k]),
      .force_open  (force_open),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  // --------------------------------------------------------------------------
  // Payload carried to dispatch
  // --------------------------------------------------------------------------
  logic [109:0] payload [STAGES+1];

  assign payload[0] = {in_id, in_point[0], in_point[1], in_point[2],
                       in_normal[0], in_normal[1], in_normal[2]};

  for (genvar k = 0; k < STAGES; k++) begin : g_payload
    logic [109:0] payload_q;

    always_ff @(posedge stage_clk[k]) begin
      if (stage_enable[k]) begin
        payload_q <= payload[k];
      end
    end

    assign payload[k+1] = payload_q;
  end

  // --------------------------------------------------------------------------
  // Stage 0: half-plane fold and elevation prescale
  // --------------------------------------------------------------------------
  logic signed [19:0] point_x;
  logic signed [19:0] point_y;
  logic signed [19:0] point_z;
  logic signed [19:0] scaled_z_high;
  logic signed [19:0] scaled_z_low;

  assign point_x = 20'($signed(in_point[0]));
  assign point_y = 20'($signed(in_point[1]));
  assign point_z = 20'($signed(in_point[2]));

  // z times about 1.6465, the gain of the azimuth iterations, as two partial
  // sums here and their total in the first azimuth stage
  assign scaled_z_high = point_z + (point_z >>> 1) + (point_z >>> 3);
  assign scaled_z_low  = (point_z >>> 6) + (point_z >>> 8) + (point_z >>> 9);

  // Each iteration turns by the sign of its Y, which also comes from three
  // separate copies, one for each of X, Y and the angle, registered with Y.
  // That keeps the fan-out of the sign off the adders.
  logic signed [19:0] az_x      [ITERATIONS+1];
  logic signed [19:0] az_y      [ITERATIONS+1];
  logic        [2:0]  az_turn   [ITERATIONS+1];
  logic        [15:0] az_a      [ITERATIONS+1];
  logic signed [19:0] az_z      [ITERATIONS+1];
  logic               az_origin [ITERATIONS+1];

  logic signed [19:0] fold_x_q;
  logic signed [19:0] fold_y_q;
  logic        [2:0]  fold_turn_q;
  logic        [15:0] fold_a_q;
  logic signed [19:0] fold_z_high_q;
  logic signed [19:0] fold_z_low_q;
  logic               fold_origin_q;
  logic signed [19:0] fold_y;

  assign fold_y = point_x < 0 ? -point_y : point_y;

  always_ff @(posedge stage_clk[0]) begin
    if (stage_enable[0]) begin
      if (point_x < 0) begin
        fold_x_q <= -point_x;
        fold_a_q <= 16'h8000;
      end else begin
        fold_x_q <= point_x;
        fold_a_q <= 16'h0000;
      end
      fold_y_q      <= fold_y;
      fold_turn_q   <= {3{fold_y[19]}};
      fold_z_high_q <= scaled_z_high;
      fold_z_low_q  <= scaled_z_low;
      fold_origin_q <= in_point[0] == 16'd0 && in_point[1] == 16'd0;
    end
  end

  assign az_x[0]      = fold_x_q;
  assign az_y[0]      = fold_y_q;
  assign az_turn[0]   = fold_turn_q;
  assign az_a[0]      = fold_a_q;
  assign az_z[0]      = fold_z_high_q + fold_z_low_q;
  assign az_origin[0] = fold_origin_q;

  // --------------------------------------------------------------------------
  // Stages 1 to 12: azimuth iterations
  // --------------------------------------------------------------------------
  for (genvar k = 0; k < ITERATIONS; k++) begin : g_azimuth
    logic signed [19:0] x_next;
    logic signed [19:0] y_next;
    logic        [15:0] a_next;
    logic signed [19:0] x_q;
    logic signed [19:0] y_q;
    logic        [2:0]  turn_q;
    logic        [15:0] a_q;
    logic signed [19:0] z_q;
    logic               origin_q;

    logic signed [19:0] x_step;
    logic signed [19:0] y_step;

    assign x_step = az_turn[k][0] ? ~(az_y[k] >>> k) : az_y[k] >>> k;
    assign y_step = az_turn[k][1] ? az_x[k] >>> k : ~(az_x[k] >>> k);

    pce_prefix_adder #(
      .WIDTH (20)
    ) u_x_adder (
      .a        (az_x[k]),
      .b        (x_step),
      .carry_in (az_turn[k][0]),
      .sum      (x_next)
    );

    pce_prefix_adder #(
      .WIDTH (20)
    ) u_y_adder (
      .a        (az_y[k]),
      .b        (y_step),
      .carry_in (!az_turn[k][1]),
      .sum      (y_next)
    );

    assign a_next = az_turn[k][2] ? az_a[k] - angle(k) : az_a[k] + angle(k);

    always_ff @(posedge stage_clk[STAGE_AZIMUTH+k]) begin
      if (stage_enable[STAGE_AZIMUTH+k]) begin
        x_q      <= x_next;
        y_q      <= y_next;
        turn_q   <= {3{y_next[19]}};
        a_q      <= a_next;
        z_q      <= az_z[k];
        origin_q <= az_origin[k];
      end
    end

    assign az_x[k+1]      = x_q;
    assign az_y[k+1]      = y_q;
    assign az_turn[k+1]   = turn_q;
    assign az_a[k+1]      = a_q;
    assign az_z[k+1]      = z_q;
    assign az_origin[k+1] = origin_q;
  end

  // Turn copies for the first elevation iteration, from the sign of Z
  logic [2:0] z_turn_q;

  always_ff @(posedge stage_clk[STAGE_ELEVATION-1]) begin
    if (stage_enable[STAGE_ELEVATION-1]) begin
      z_turn_q <= {3{az_z[ITERATIONS-1][19]}};
    end
  end

  // --------------------------------------------------------------------------
  // Stages 13 to 24: elevation iterations
  // --------------------------------------------------------------------------
  logic signed [19:0] el_x      [ITERATIONS+1];
  logic signed [19:0] el_y      [ITERATIONS+1];
  logic        [2:0]  el_turn   [ITERATIONS+1];
  logic signed [15:0] el_e      [ITERATIONS+1];
  logic        [9:0]  el_column [ITERATIONS+1];
  logic               el_origin [ITERATIONS+1];
  logic        [5:0]  unused_angle_bits;
  logic        [2:0]  unused_turn;

  assign el_x[0]      = az_x[ITERATIONS];
  assign el_y[0]      = az_z[ITERATIONS];
  assign el_turn[0]   = z_turn_q;
  assign el_e[0]      = 16'sd0;
  assign el_column[0] = az_a[ITERATIONS][15:6];
  assign el_origin[0] = az_origin[ITERATIONS];
  assign unused_turn  = az_turn[ITERATIONS];

  // Below the column resolution
  assign unused_angle_bits = az_a[ITERATIONS][5:0];

  for (genvar k = 0; k < ITERATIONS; k++) begin : g_elevation
    logic signed [19:0] x_next;
    logic signed [19:0] y_next;
    logic signed [15:0] e_next;
    logic signed [19:0] x_q;
    logic signed [19:0] y_q;
    logic        [2:0]  turn_q;
    logic signed [15:0] e_q;
    logic        [9:0]  column_q;
    logic               origin_q;

    logic signed [19:0] x_step;
    logic signed [19:0] y_step;

    assign x_step = el_turn[k][0] ? ~(el_y[k] >>> k) : el_y[k] >>> k;
    assign y_step = el_turn[k][1] ? el_x[k] >>> k : ~(el_x[k] >>> k);

    pce_prefix_adder #(
      .WIDTH (20)
    ) u_x_adder (
      .a        (el_x[k]),
      .b        (x_step),
      .carry_in (el_turn[k][0]),
      .sum      (x_next)
    );

    pce_prefix_adder #(
      .WIDTH (20)
    ) u_y_adder (
      .a        (el_y[k]),
      .b        (y_step),
      .carry_in (!el_turn[k][1]),
      .sum      (y_next)
    );

    assign e_next = el_turn[k][2] ? el_e[k] - $signed(angle(k)) : el_e[k] + $signed(angle(k));

    always_ff @(posedge stage_clk[STAGE_ELEVATION+k]) begin
      if (stage_enable[STAGE_ELEVATION+k]) begin
        x_q      <= x_next;
        y_q      <= y_next;
        turn_q   <= {3{y_next[19]}};
        e_q      <= e_next;
        column_q <= el_column[k];
        origin_q <= el_origin[k];
      end
    end

    assign el_x[k+1]      = x_q;
    assign el_y[k+1]      = y_q;
    assign el_turn[k+1]   = turn_q;
    assign el_e[k+1]      = e_q;
    assign el_column[k+1] = column_q;
    assign el_origin[k+1] = origin_q;
  end

  // The last iteration's X and Y are not needed
  logic [42:0] unused_elevation_vector;

  assign unused_elevation_vector = {el_x[ITERATIONS], el_y[ITERATIONS], el_turn[ITERATIONS]};

  // --------------------------------------------------------------------------
  // Stage 25: offset from the lowest ring
  // --------------------------------------------------------------------------
  logic signed [17:0] offset_q;
  logic        [9:0]  offset_column_q;
  logic               offset_origin_q;

  always_ff @(posedge stage_clk[STAGE_OFFSET]) begin
    if (stage_enable[STAGE_OFFSET]) begin
      offset_q        <= 18'(el_e[ITERATIONS]) - 18'($signed(elev_base));
      offset_column_q <= el_column[ITERATIONS];
      offset_origin_q <= el_origin[ITERATIONS];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 26: ring scale products and window first column
  // --------------------------------------------------------------------------
  // A non-negative offset is below 2^16, so two 8 x 16 products cover it.
  logic [23:0] product_low_q;
  logic [23:0] product_high_q;
  logic        product_negative_q;
  logic        product_origin_q;
  logic [9:0]  product_first_col_q;
  logic        unused_offset_bit;

  assign unused_offset_bit = offset_q[16];

  always_ff @(posedge stage_clk[STAGE_PRODUCT]) begin
    if (stage_enable[STAGE_PRODUCT]) begin
      product_low_q       <= 24'(offset_q[7:0]) * 24'(elev_scale);
      product_high_q      <= 24'(offset_q[15:8]) * 24'(elev_scale);
      product_negative_q  <= offset_q[17];
      product_origin_q    <= offset_origin_q;
      product_first_col_q <= offset_column_q - 10'd4;
    end
  end

  // --------------------------------------------------------------------------
  // Normal gate threshold, in the last four stages
  // --------------------------------------------------------------------------
  pce_angle_scale u_angle_scale (
    .stage_clk    (stage_clk[STAGES-4 +: 4]),
    .stage_enable (stage_enable[STAGES-4 +: 4]),
    .normal       (payload[STAGES-4][29:0]),
    .norm_thr     (norm_thr),
    .scale        (out_scale)
  );

  // --------------------------------------------------------------------------
  // Stage 27: ring and range test
  // --------------------------------------------------------------------------
  logic [31:0] ring_product;
  logic [4:0]  ring_q;
  logic [9:0]  first_col_q;
  logic        outside_q;
  logic [15:0] unused_ring_fraction;

  assign ring_product         = {product_high_q, 8'd0} + 32'(product_low_q);
  assign unused_ring_fraction = ring_product[15:0];

  always_ff @(posedge stage_clk[STAGE_RING]) begin
    if (stage_enable[STAGE_RING]) begin
      ring_q      <= ring_product[20:16];
      first_col_q <= product_first_col_q;
      outside_q   <= product_negative_q || product_origin_q || ring_product[31:21] != 11'd0;
    end
  end

  assign out_valid     = valid_q[STAGES-1];
  assign out_payload   = payload[STAGES];
  assign out_ring      = ring_q;
  assign out_first_col = first_col_q;
  assign out_outside   = outside_q;

endmodule
