// ============================================================================
// pce_gating_lane.sv : distance and normal gate for one pixel a cycle
// ============================================================================
module pce_gating_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gates_open,
  input  logic        scan_en,

  // Read cycle
  input  logic        in_valid,
  input  logic [63:0] in_pixel,
  input  logic [11:0] in_index,

  // Query operands, taken into stages 0 and 1, and read in stage 4
  input  logic [47:0] point,
  input  logic [29:0] normal,
  input  logic [15:0] scale,

  input  logic [31:0] dist_threshold,

  // Candidate {key, index}, all ones unless it passed
  output logic        out_valid,
  output logic [27:0] out_candidate
);

  logic [3:0] valid;
  logic [3:0] stage_clk;
  logic [3:0] stage_load;

  // Stage 0: lane input register
  logic [63:0]        pixel_0;
  logic [47:0]        point_0;
  logic [11:0]        index_0;

  // Stage 1: distance magnitudes and decoded normal
  logic [15:0]        magnitude_1 [3];
  logic signed [8:0]  decoded_1 [3];
  logic [29:0]        normal_1;
  logic [11:0]        index_1;

  // Stage 2: partial squares, normal products and aa
  logic [15:0]        high_square_2 [3];
  logic [15:0]        cross_2 [3];
  logic [15:0]        low_square_2 [3];
  logic signed [18:0] product_2 [3];
  logic [14:0]        aa_2;
  logic [11:0]        index_2;

  // Stage 3: squared distance, dot product and 16 |a|
  logic [33:0]        distance_3;
  logic signed [17:0] dot_3;
  logic [11:0]        length_3;
  logic [11:0]        index_3;

  // ==========================================================================
  // Valid pipeline and clock gates
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], in_valid};
    end
  end

  assign stage_load = {valid[2:0], in_valid};

  for (genvar stage = 0; stage < 4; stage++) begin : g_stage_gate
    pce_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .force_open  (gates_open),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // ==========================================================================
  // Stage 0
  // ==========================================================================
  always_ff @(posedge stage_clk[0]) begin
    pixel_0 <= in_pixel;
    point_0 <= point;
    index_0 <= in_index;
  end

  // ==========================================================================
  // Stage 1
  // ==========================================================================
  // |p - v| from both differences, so no negate follows the subtract
  logic [15:0] point_coordinate [3];
  logic [15:0] vertex_coordinate [3];
  logic [15:0] magnitude [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      point_coordinate[i]  = point_0[32 - 16 * i +: 16];
      vertex_coordinate[i] = pixel_0[48 - 16 * i +: 16];
      if (signed'(point_coordinate[i]) >= signed'(vertex_coordinate[i])) begin
        magnitude[i] = point_coordinate[i] - vertex_coordinate[i];
      end else begin
        magnitude[i] = vertex_coordinate[i] - point_coordinate[i];
      end
    end
  end

  // Octahedral decode
  logic [7:0]        u;
  logic [7:0]        v;
  logic [7:0]        u_magnitude;
  logic [7:0]        v_magnitude;
  logic signed [9:0] weight;
  logic              folded;
  logic signed [8:0] fold_u;
  logic signed [8:0] fold_v;

  assign u           = pixel_0[15:8];
  assign v           = pixel_0[7:0];
  assign u_magnitude = u[7] ? (8'd0 - u) : u;
  assign v_magnitude = v[7] ? (8'd0 - v) : v;
  assign weight      = 10'sd127 - signed'({2'b00, u_magnitude}) - signed'({2'b00, v_magnitude});
  assign folded      = weight[9];
  assign fold_u      = u[7] ? (signed'({1'b0, v_magnitude}) - 9'sd127)
                            : (9'sd127 - signed'({1'b0, v_magnitude}));
  assign fold_v      = v[7] ? (signed'({1'b0, u_magnitude}) - 9'sd127)
                            : (9'sd127 - signed'({1'b0, u_magnitude}));

  always_ff @(posedge stage_clk[1]) begin
    for (int i = 0; i < 3; i++) begin
      magnitude_1[i] <= magnitude[i];
    end
    decoded_1[0] <= folded ? fold_u : signed'({u[7], u});
    decoded_1[1] <= folded ? fold_v : signed'({v[7], v});
    decoded_1[2] <= weight[8:0];
    normal_1     <= normal;
    index_1      <= index_0;
  end

  // ==========================================================================
  // Stage 2
  // ==========================================================================
  // Each square as three 8-bit products of its halves:
  // (256 h + l)^2 = 65536 h^2 + 512 h l + l^2
  logic signed [9:0] rotated_normal [3];

  assign rotated_normal[0] = normal_1[29:20];
  assign rotated_normal[1] = normal_1[19:10];
  assign rotated_normal[2] = normal_1[9:0];

  // aa = |a|^2 of the decoded normal
  logic [14:0] normal_square [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      normal_square[i] = 15'(decoded_1[i] * decoded_1[i]);
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    for (int i = 0; i < 3; i++) begin
      high_square_2[i] <= magnitude_1[i][15:8] * magnitude_1[i][15:8];
      cross_2[i]       <= magnitude_1[i][15:8] * magnitude_1[i][7:0];
      low_square_2[i]  <= magnitude_1[i][7:0] * magnitude_1[i][7:0];
      product_2[i]     <= rotated_normal[i] * decoded_1[i];
    end
    aa_2    <= normal_square[0] + normal_square[1] + normal_square[2];
    index_2 <= index_1;
  end

  // ==========================================================================
  // Stage 3
  // ==========================================================================
  logic [33:0] distance;

  always_comb begin
    distance = '0;
    for (int i = 0; i < 3; i++) begin
      distance = distance
               + {2'b00, high_square_2[i], 16'h0000}
               + {9'b0, cross_2[i], 9'b0}
               + {18'b0, low_square_2[i]};
    end
  end

  // 16 |a| from aa, which lies between 5,377 and 17,161 for every code
  logic [11:0] length;

  assign length = aa_2[14] ? {pce_pkg::root_mantissa({1'b0, aa_2[14:2]}), 1'b0}
                           : {1'b0, pce_pkg::root_mantissa(aa_2[13:0])};

  always_ff @(posedge stage_clk[3]) begin
    distance_3 <= distance;
    dot_3      <= 18'(product_2[0] + product_2[1] + product_2[2]);
    length_3   <= length;
    index_3    <= index_2;
  end

  // ==========================================================================
  // Stage 4: compares, key and candidate
  // ==========================================================================
  // The angle test is 256 dot >= k * 16 |a|, with k = 16 c |m| from the
  // query. The key saturates from 2^20 up. The output register runs on clk,
  // so an idle lane holds all ones.
  logic signed [26:0] threshold_product;
  logic               angle_pass;
  logic               pass;
  logic [15:0]        key;

  assign threshold_product = signed'(scale[14:0]) * signed'({1'b0, length_3});
  assign angle_pass        = scale[15] || (27'(signed'({dot_3, 8'h00})) >= threshold_product);

  assign pass = valid[3]
             && (distance_3 <= {2'b00, dist_threshold})
             && angle_pass;
  assign key  = (|distance_3[33:20]) ? 16'hFFFF : distance_3[19:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pass;
    end
  end

  always_ff @(posedge clk) begin
    out_candidate <= pass ? {key, index_3} : '1;
  end

endmodule
