// ============================================================================
// pce_model_pkg.sv : bit-exact reference model of the engine
// ============================================================================
package pce_model_pkg;

  // ==========================================================================
  // Types
  // ==========================================================================

  // Active pose and gate set; rot[3*i+j] is r[i][j]
  typedef struct packed {
    logic [8:0][15:0] rot;
    logic [2:0][15:0] trans;
    logic [31:0]      dist_thr;
    logic [15:0]      norm_thr;
    logic [15:0]      elev_base;
    logic [15:0]      elev_scale;
  } pose_t;

  // Projection of one query
  typedef struct packed {
    logic             empty;
    logic             origin;
    logic [4:0]       ring;
    logic [9:0]       column;
    logic [2:0][15:0] point;
    logic [2:0][9:0]  normal;
  } projection_t;

  // Dispatch of one query
  typedef struct packed {
    logic [2:0]        sector;
    logic signed [7:0] first;
    logic              straddle;
    logic [2:0]        next_sector;
    logic signed [7:0] next_first;
  } dispatch_t;

  // Four best of one partition half, entries {local index, key}
  typedef struct packed {
    logic [2:0]       count;
    logic [3:0][27:0] entry;
  } half_t;

  localparam int RINGS = 32;
  localparam int COLUMNS = 1024;
  localparam int PIXELS = RINGS * COLUMNS;
  localparam int LOAD_TRANSFERS = 16384;
  localparam logic [31:0] IDCODE = 32'h30CE8001;

  // ==========================================================================
  // Reference image
  // ==========================================================================

  // Pixel of global index ring * 1024 + column
  logic [63:0] image [PIXELS];

  function automatic int global_index(int ring, int column);
    return ring * COLUMNS + column;
  endfunction

  function automatic void clear_image();
    for (int i = 0; i < PIXELS; i++) begin
      image[i] = 64'd0;
    end
  endfunction

  // Load transfer n to its sector, ring and pair
  function automatic void load_target(int n, output int sector, output int ring, output int pair);
    sector = (n >> 11) & 7;
    ring = (n >> 6) & 31;
    pair = n & 63;
  endfunction

  // Pixel pair carried by load transfer n
  function automatic logic [127:0] load_word(int n);
    int sector;
    int ring;
    int pair;
    int column;
    load_target(n, sector, ring, pair);
    column = sector * 128 + 2 * pair;
    return {image[global_index(ring, column + 1)], image[global_index(ring, column)]};
  endfunction

  // Bank and word of a pixel inside its sector
  function automatic logic [2:0] bank_of(int ring, int local_column);
    logic [4:0] r;
    logic [5:0] pair;
    r = 5'(ring);
    pair = 6'(local_column >> 1);
    return {r[1:0], pair[0]};
  endfunction

  function automatic logic [7:0] word_of(int ring, int local_column);
    logic [4:0] r;
    logic [5:0] pair;
    r = 5'(ring);
    pair = 6'(local_column >> 1);
    return {r[4:2], pair[5:1]};
  endfunction

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic longint saturate(int width, longint value);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  // Two's-complement wrap to a 20-bit register
  function automatic longint wrap20(longint value);
    logic [19:0] bits;
    bits = value[19:0];
    return longint'($signed(bits));
  endfunction

  function automatic longint field16(logic [15:0] value);
    return longint'($signed(value));
  endfunction

  // ==========================================================================
  // Octahedral normal
  // ==========================================================================

  function automatic void decode_normal(logic [15:0] code, output longint n[3]);
    /*verilator no_inline_task*/
    longint u;
    longint v;
    longint a;
    longint b;
    longint w;
    u = longint'($signed(code[15:8]));
    v = longint'($signed(code[7:0]));
    a = (u < 0) ? -u : u;
    b = (v < 0) ? -v : v;
    w = 127 - a - b;
    if (w >= 0) begin
      n[0] = u;
      n[1] = v;
      n[2] = w;
    end else begin
      n[0] = (u < 0) ? -(127 - b) : (127 - b);
      n[1] = (v < 0) ? -(127 - a) : (127 - a);
      n[2] = w;
    end
  endfunction

  // ==========================================================================
  // Pose transform
  // ==========================================================================

  function automatic void transform(pose_t pose, logic [2:0][15:0] point, logic [15:0] code,
                                    output logic [2:0][15:0] moved, output logic [2:0][9:0] turned);
    /*verilator no_inline_task*/
    longint n[3];
    longint sum_p;
    longint sum_n;
    decode_normal(code, n);
    for (int i = 0; i < 3; i++) begin
      sum_p = 0;
      sum_n = 0;
      for (int j = 0; j < 3; j++) begin
        sum_p += field16(pose.rot[3 * i + j]) * field16(point[j]);
        sum_n += field16(pose.rot[3 * i + j]) * n[j];
      end
      moved[i] = 16'(saturate(16, (sum_p >>> 14) + field16(pose.trans[i])));
      turned[i] = 10'(saturate(10, sum_n >>> 14));
    end
  endfunction

  // ==========================================================================
  // Projection
  // ==========================================================================

  function automatic longint angle_step(int i);
    case (i)
      0:       return 8192;
      1:       return 4836;
      2:       return 2555;
      3:       return 1297;
      4:       return 651;
      5:       return 326;
      6:       return 163;
      7:       return 81;
      8:       return 41;
      9:       return 20;
      10:      return 10;
      default: return 5;
    endcase
  endfunction

  // Vectoring CORDIC, 12 iterations on 20-bit values
  function automatic void cordic(inout longint x, inout longint y, inout longint angle);
    /*verilator no_inline_task*/
    longint next_x;
    longint next_y;
    for (int i = 0; i < 12; i++) begin
      if (y >= 0) begin
        next_x = wrap20(x + (y >>> i));
        next_y = wrap20(y - (x >>> i));
        angle = angle + angle_step(i);
      end else begin
        next_x = wrap20(x - (y >>> i));
        next_y = wrap20(y + (x >>> i));
        angle = angle - angle_step(i);
      end
      x = next_x;
      y = next_y;
    end
  endfunction

  function automatic void azimuth(logic [15:0] px, logic [15:0] py, output logic [9:0] column,
                                  output longint range);
    /*verilator no_inline_task*/
    longint x;
    longint y;
    longint angle;
    logic [15:0] turn;
    x = field16(px);
    y = field16(py);
    angle = 0;
    if (x < 0) begin
      x = wrap20(-x);
      y = wrap20(-y);
      angle = 32768;
    end
    cordic(x, y, angle);
    turn = angle[15:0];
    column = turn[15:6];
    range = x;
  endfunction

  function automatic longint elevation(longint range, logic [15:0] pz);
    /*verilator no_inline_task*/
    longint z;
    longint x;
    longint y;
    longint angle;
    z = field16(pz);
    y = wrap20(z + (z >>> 1) + (z >>> 3) + (z >>> 6) + (z >>> 8) + (z >>> 9));
    x = range;
    angle = 0;
    cordic(x, y, angle);
    return angle;
  endfunction

  function automatic projection_t project(pose_t pose, logic [95:0] query);
    /*verilator no_inline_task*/
    projection_t result;
    longint range;
    longint e;
    longint q;
    logic [2:0][15:0] point;
    point = {query[31:16], query[47:32], query[63:48]};
    transform(pose, point, query[15:0], result.point, result.normal);
    result.empty = 1'b0;
    result.origin = 1'b0;
    result.ring = '0;
    result.column = '0;
    if (result.point[0] == 16'd0 && result.point[1] == 16'd0) begin
      result.empty = 1'b1;
      result.origin = 1'b1;
      return result;
    end
    azimuth(result.point[0], result.point[1], result.column, range);
    e = elevation(range, result.point[2]) - field16(pose.elev_base);
    if (e < 0) begin
      result.empty = 1'b1;
      return result;
    end
    q = (e * longint'(pose.elev_scale)) >> 16;
    if (q > 31) begin
      result.empty = 1'b1;
      return result;
    end
    result.ring = 5'(q);
    return result;
  endfunction

  // ==========================================================================
  // Window and dispatch
  // ==========================================================================

  function automatic dispatch_t dispatch(logic [9:0] column);
    dispatch_t result;
    logic [9:0] first;
    first = column - 10'd4;
    result.sector = first[9:7];
    result.first = 8'(int'(first[6:0]));
    result.straddle = (first[6:0] >= 7'd121);
    result.next_sector = first[9:7] + 3'd1;
    result.next_first = 8'(int'(first[6:0]) - 128);
    return result;
  endfunction

  // ==========================================================================
  // Gating
  // ==========================================================================

  function automatic longint floor_sqrt(longint value);
    longint root;
    root = longint'($sqrt(real'(value)));
    while (root * root > value) begin
      root--;
    end
    while ((root + 1) * (root + 1) <= value) begin
      root++;
    end
    return root;
  endfunction

  // len(x) = 16 sqrt(x) from the table T[j] = floor(sqrt(65536 j)), j = 16
  // to 64, with x scaled by 4^s into 4,096 to 16,383
  function automatic longint table_length(longint x);
    longint y;
    longint j;
    longint low;
    longint high;
    longint length;
    int s;
    if (x <= 0) begin
      return 0;
    end
    y = x;
    s = 0;
    while (y < 4096) begin
      y = y << 2;
      s++;
    end
    while (y >= 16384) begin
      y = y >> 2;
      s--;
    end
    j = y >> 8;
    low = floor_sqrt(65536 * j);
    high = floor_sqrt(65536 * (j + 1));
    length = low + (((high - low) * (y & 255)) >> 8);
    return (s >= 0) ? (length >> s) : (length << -s);
  endfunction

  // Normal gate threshold of a query, {all, k} with k = 16 c |m|, as the
  // top sends it in the query packet
  function automatic logic [15:0] normal_threshold(logic [2:0][9:0] normal, logic [15:0] norm_thr);
    longint c;
    longint mm;
    longint k;
    c = field16(norm_thr);
    if (c > 16384) begin
      c = 16384;
    end
    if (c < -16384) begin
      c = -16384;
    end
    mm = 0;
    for (int i = 0; i < 3; i++) begin
      mm += longint'($signed(normal[i])) * longint'($signed(normal[i]));
    end
    k = (c * table_length(mm)) >>> 14;
    return {c == -16384, 15'(k)};
  endfunction

  function automatic void gate(logic [2:0][15:0] point, logic [2:0][9:0] normal, logic [63:0] pixel,
                               logic [31:0] dist_thr, logic [15:0] norm_thr,
                               output logic pass, output logic [15:0] key);
    /*verilator no_inline_task*/
    longint a[3];
    longint d;
    longint d2;
    longint dot;
    longint aa;
    longint k;
    logic [15:0] threshold;
    logic angle;
    logic [15:0] vertex [3];
    vertex[0] = pixel[63:48];
    vertex[1] = pixel[47:32];
    vertex[2] = pixel[31:16];
    decode_normal(pixel[15:0], a);
    d2 = 0;
    dot = 0;
    aa = 0;
    for (int i = 0; i < 3; i++) begin
      d = field16(point[i]) - field16(vertex[i]);
      d2 += d * d;
      dot += longint'($signed(normal[i])) * a[i];
      aa += a[i] * a[i];
    end

    // Cosine test against the query's threshold
    threshold = normal_threshold(normal, norm_thr);
    k = longint'($signed(threshold[14:0]));
    angle = threshold[15] || (256 * dot >= k * table_length(aa));

    pass = (d2 <= longint'(dist_thr)) && angle;
    key = ((d2 >> 4) > 65535) ? 16'hFFFF : 16'((d2 >> 4));
  endfunction

  // ==========================================================================
  // Four best
  // ==========================================================================

  // Insert {index, key} into a list kept by key, then index, lower first
  function automatic void insert_best(inout logic [3:0][31:0] best, inout int count,
                                      input logic [15:0] index, input logic [15:0] key);
    /*verilator no_inline_task*/
    int place;
    place = count;
    for (int k = count - 1; k >= 0; k--) begin
      if (key < best[k][15:0] || (key == best[k][15:0] && index < best[k][31:16])) begin
        place = k;
      end
    end
    if (place >= 4) begin
      return;
    end
    for (int k = 3; k > place; k--) begin
      best[k] = best[k - 1];
    end
    best[place] = {index, key};
    if (count < 4) begin
      count++;
    end
  endfunction

  // Pixels of the 24 window slots of one partition, zero where clipped
  function automatic logic [23:0][63:0] window_pixels(projection_t proj, int sector, int first);
    logic [23:0][63:0] pixels;
    int ring;
    int column;
    for (int slot = 0; slot < 24; slot++) begin
      column = first + slot / 3;
      ring = int'(proj.ring) - 1 + slot % 3;
      if (ring >= 0 && ring <= 31 && column >= 0 && column <= 127) begin
        pixels[slot] = image[global_index(ring, sector * 128 + column)];
      end else begin
        pixels[slot] = 64'd0;
      end
    end
    return pixels;
  endfunction

  // One partition's part of the window
  function automatic half_t sector_half_of(pose_t pose, projection_t proj, int first,
                                           logic [23:0][63:0] pixels);
    /*verilator no_inline_task*/
    half_t result;
    logic [3:0][31:0] best;
    int count;
    int ring;
    int column;
    logic pass;
    logic [15:0] key;
    logic [15:0] local_index;
    best = '1;
    count = 0;
    for (int slot = 0; slot < 24; slot++) begin
      column = first + slot / 3;
      ring = int'(proj.ring) - 1 + slot % 3;
      if (ring >= 0 && ring <= 31 && column >= 0 && column <= 127) begin
        gate(proj.point, proj.normal, pixels[slot], pose.dist_thr, pose.norm_thr, pass, key);
        local_index = 16'(ring * 128 + column);
        if (pass) begin
          insert_best(best, count, local_index, key);
        end
      end
    end
    result.count = 3'(count);
    for (int k = 0; k < 4; k++) begin
      result.entry[k] = (k < count) ? {best[k][27:16], best[k][15:0]} : 28'hFFFFFFF;
    end
    return result;
  endfunction

  function automatic half_t sector_half(pose_t pose, projection_t proj, int sector, int first);
    return sector_half_of(pose, proj, first, window_pixels(proj, sector, first));
  endfunction

  function automatic logic [15:0] global_of_local(int sector, logic [11:0] local_index);
    return 16'(int'(local_index[11:7]) * 1024 + sector * 128 + int'(local_index[6:0]));
  endfunction

  // Merge of the halves, entries {global index, key}
  function automatic logic [127:0] merge(int sector, half_t first_half, logic straddle,
                                         int next_sector, half_t second_half);
    /*verilator no_inline_task*/
    logic [3:0][31:0] best;
    int count;
    best = '1;
    count = 0;
    for (int k = 0; k < int'(first_half.count); k++) begin
      insert_best(best, count, global_of_local(sector, first_half.entry[k][27:16]),
                  first_half.entry[k][15:0]);
    end
    if (straddle) begin
      for (int k = 0; k < int'(second_half.count); k++) begin
        insert_best(best, count, global_of_local(next_sector, second_half.entry[k][27:16]),
                    second_half.entry[k][15:0]);
      end
    end
    return best;
  endfunction

  // ==========================================================================
  // Whole query
  // ==========================================================================

  function automatic logic [159:0] query_result(pose_t pose, logic [95:0] query);
    /*verilator no_inline_task*/
    projection_t proj;
    dispatch_t route;
    half_t first_half;
    half_t second_half;
    logic [127:0] entries;
    proj = project(pose, query);
    if (proj.empty) begin
      return {query[95:64], 128'hFFFFFFFF_FFFFFFFF_FFFFFFFF_FFFFFFFF};
    end
    route = dispatch(proj.column);
    first_half = sector_half(pose, proj, int'(route.sector), int'($signed(route.first)));
    second_half = '1;
    second_half.count = 3'd0;
    if (route.straddle) begin
      second_half = sector_half(pose, proj, int'(route.next_sector),
                                int'($signed(route.next_first)));
    end
    entries = merge(int'(route.sector), first_half, route.straddle, int'(route.next_sector),
                    second_half);
    return {query[95:64], entries};
  endfunction

  function automatic int result_count(logic [159:0] result);
    int count;
    count = 0;
    for (int k = 0; k < 4; k++) begin
      if (result[32 * k + 16 +: 16] != 16'hFFFF) begin
        count++;
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Spine packets
  // ==========================================================================

  function automatic logic [127:0] query_packet(logic [5:0] tag, projection_t proj,
                                                logic signed [7:0] first, logic [15:0] norm_thr);
    logic [127:0] packet;
    packet = '0;
    packet[112:97] = normal_threshold(proj.normal, norm_thr);
    packet[96:91] = tag;
    packet[90:86] = proj.ring;
    packet[85:78] = first;
    packet[77:62] = proj.point[0];
    packet[61:46] = proj.point[1];
    packet[45:30] = proj.point[2];
    packet[29:20] = proj.normal[0];
    packet[19:10] = proj.normal[1];
    packet[9:0] = proj.normal[2];
    return packet;
  endfunction

  function automatic logic [127:0] config_packet(pose_t pose, logic gates_open, logic load_start);
    logic [127:0] packet;
    packet = '0;
    packet[31:0] = pose.dist_thr;
    packet[48] = gates_open;
    packet[49] = load_start;
    return packet;
  endfunction

  function automatic logic [127:0] result_packet(logic [5:0] tag, half_t half);
    logic [127:0] packet;
    packet = '0;
    packet[120:115] = tag;
    packet[114:112] = half.count;
    packet[111:0] = half.entry;
    return packet;
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================

  function automatic pose_t reset_pose();
    pose_t pose;
    for (int i = 0; i < 9; i++) begin
      pose.rot[i] = (i % 4 == 0) ? 16'h4000 : 16'h0000;
    end
    pose.trans = '0;
    pose.dist_thr = 32'h0001_0000;
    pose.norm_thr = 16'h8000;
    pose.elev_base = 16'hEE39;
    pose.elev_scale = 16'd288;
    return pose;
  endfunction

  // Shadow register address of each pose field, in the order of pose_fields
  function automatic logic [11:0] pose_address(int field);
    return 12'(16 + 4 * field);
  endfunction

  // Field 0 to 8 rotation, 9 to 11 translation, 12 DIST_THR, 13 NORM_THR,
  // 14 ELEV_BASE, 15 ELEV_SCALE
  function automatic logic [31:0] pose_field(pose_t pose, int field);
    if (field < 9) begin
      return {16'd0, pose.rot[field]};
    end
    if (field < 12) begin
      return {16'd0, pose.trans[field - 9]};
    end
    case (field)
      12:      return pose.dist_thr;
      13:      return {16'd0, pose.norm_thr};
      14:      return {16'd0, pose.elev_base};
      default: return {16'd0, pose.elev_scale};
    endcase
  endfunction

  function automatic void set_pose_field(inout pose_t pose, input int field, input logic [31:0] value);
    if (field < 9) begin
      pose.rot[field] = value[15:0];
    end else if (field < 12) begin
      pose.trans[field - 9] = value[15:0];
    end else begin
      case (field)
        12:      pose.dist_thr = value;
        13:      pose.norm_thr = value[15:0];
        14:      pose.elev_base = value[15:0];
        default: pose.elev_scale = value[15:0];
      endcase
    end
  endfunction

  // Width of each field in bits
  function automatic logic [31:0] pose_mask(int field);
    return (field == 12) ? 32'hFFFF_FFFF : 32'h0000_FFFF;
  endfunction

endpackage
