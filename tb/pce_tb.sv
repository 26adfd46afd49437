// ============================================================================
// pce_tb.sv : self-checking top-level testbench
// ============================================================================
module pce_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pce_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [11:0] A_INFO       = 12'h000;
  localparam logic [11:0] A_CTRL       = 12'h004;
  localparam logic [11:0] A_CMD        = 12'h008;
  localparam logic [11:0] A_STATUS     = 12'h00C;
  localparam logic [11:0] A_TX         = 12'h034;
  localparam logic [11:0] A_TY         = 12'h038;
  localparam logic [11:0] A_DIST_THR   = 12'h040;
  localparam logic [11:0] A_NORM_THR   = 12'h044;
  localparam logic [11:0] A_ACTIVE     = 12'h100;

  localparam int F_TX = 9;
  localparam int F_TY = 10;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;

  // Edges after ref_valid rises in which a query may still be taken; the
  // first cycle with ref_valid high may transfer a query, the next may not
  localparam int READY_DROP_EDGES = 1;

  // Edges after rst_n falls before the ports must be idle
  localparam int RESET_EDGES = 4;

  // March C- touches every word ten times
  localparam int MBIST_MIN_CYCLES = 2560;

  localparam real PI = 3.14159265358979;

  // Query generators
  localparam int GEN_WORKLOAD = 0;
  localparam int GEN_RANDOM = 1;
  localparam int GEN_DIRECTED = 2;
  localparam int GEN_LANES = 3;
  localparam int GEN_VIRUS = 4;

  // Power virus: range of the surface and the query points, vertex offset
  // in each coordinate, window phase, settling time and window length in
  // cycles, and the walk share that a busy partition must reach in permille
  localparam real         VIRUS_RANGE         = 384.0;
  localparam int          VIRUS_OFFSET_MIN    = 400;
  localparam int          VIRUS_OFFSET_SPAN   = 161;
  localparam int          VIRUS_PHASE         = 0;
  localparam int          VIRUS_SETTLE        = 600;
  localparam int          VIRUS_CYCLES        = 20000;
  localparam int          VIRUS_WALK_PERMILLE = 980;

  // Every key below saturation; the normal gate fails about one pixel in
  // twenty, since dot products lie between 4,300 and 7,400 in magnitude
  localparam logic [31:0] VIRUS_DIST_THR      = 32'h000F_FFFF;
  localparam logic [31:0] VIRUS_NORM_THR      = 32'h0000_E9BC;

  // Scan shift: bits compared once a chain's delay is found, and the longest
  // chain searched for in a stitched netlist
  localparam int SCAN_CONFIRM = 64;
  localparam int SCAN_LIMIT = 12000;

  // Coverage bins
  localparam int C_ORIGIN = 0;
  localparam int C_OUTSIDE = 1;
  localparam int C_STRADDLE = 2;
  localparam int C_WRAP = 3;
  localparam int C_RING0 = 4;
  localparam int C_RING31 = 5;
  localparam int C_TIE_ACROSS = 6;
  localparam int C_TIE_INDEX = 7;
  localparam int C_COUNT0 = 8;
  localparam int C_COUNT1 = 9;
  localparam int C_COUNT2 = 10;
  localparam int C_COUNT3 = 11;
  localparam int C_COUNT4 = 12;
  localparam int C_NO_PASS = 13;
  localparam int C_AMBIGUOUS = 14;
  localparam int C_BINS = 15;

  // ==========================================================================
  // Ports
  // ==========================================================================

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
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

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

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string        test_name;
  int           errors;
  longint       edge_count;
  real          clk_period;
  bit           checks_on;
  longint       watchdog_ns;

  // Random streams, one for the clk process and one for the test sequence
  logic [31:0]  gen_seed;
  logic [31:0] test_seed;

  // Register view
  pose_t        shadow_pose;
  pose_t        active_pose;
  pose_t        pending_pose;
  bit           commit_window;
  bit           bench_loaded;

  // Query stream
  bit           stream_on;
  int           stream_gap_pct;
  int           gen_kind;
  logic [95:0]  directed_queue [$];
  logic [95:0]  one_half_queries [$];
  int           one_half_winners [$];
  int           group_sector [8];
  int           group_place;
  longint       query_counter;
  longint       accepted_count;
  longint       result_total;
  longint       accept_window_start;
  longint       accept_window_count;
  bit           accept_window_on;

  // Power virus stream and its window
  typedef struct packed {
    logic       straddle;
    logic [2:0] sector;
    logic [3:0] groups;
    logic [2:0] next_sector;
    logic [3:0] next_groups;
  } virus_route_t;

  int           virus_straddle_pct;
  int           virus_sectors;
  int           virus_sector;
  int           virus_round;
  int           virus_share;
  int           virus_pending;
  int           virus_step_straddles;
  virus_route_t virus_route [bit [31:0]];
  longint       virus_accept_edge [bit [31:0]];
  longint       virus_start_edge;
  longint       virus_end_edge;
  longint       virus_first_hold;
  int           virus_halves [8];
  int           virus_groups [8];
  int           virus_half_counts [5];
  int           virus_empty_halves;
  int           virus_aim_misses;
  int           virus_aim_attempts;
  int           virus_normal_retries;
  longint       virus_pixels;
  longint       virus_passes;
  longint       virus_coordinates;
  longint       virus_side_matches;

  // Result stream
  int           res_ready_pct;
  bit           res_hold_low;
  bit           res_stall;
  logic [159:0] res_stall_data;

  // Scoreboard, by query ID
  logic [159:0] sb_expect [bit [31:0]];
  logic [159:0] sb_alternate [bit [31:0]];
  logic [95:0]  sb_query [bit [31:0]];
  int           sb_ambiguous [bit [31:0]];
  int           ambiguous_count;
  bit [1:0]     ambiguous_match [int];
  int           coverage [C_BINS];
  int           sector_hits [8];

  // Reference load
  logic [63:0]  staged [2][PIXELS];
  bit           load_go;
  int           load_buffer_next;
  int           load_buffer;
  bit           load_active;
  int           load_index;
  int           load_count;
  longint       load_request_edge;
  longint       load_first_edge;
  longint       load_last_edge;
  realtime      load_first_time;
  realtime      load_last_time;
  longint       load_ready_edge;
  bit           load_wait_ready;
  bit           mbist_after_load;
  int           ref_gaps;
  int           ref_gap_pct;
  bit           ref_taken;

  // Branches finished at each fork. Verilator can lose the join of a fork
  // when it splits a long process, so every fork ends with join_none and
  // a wait on its count.
  int           join_count [24];

  // Marks for wait conditions, which must name module variables only
  int           load_count_mark;
  int           index_mark;
  longint       accepted_mark;
  realtime      time_mark;

  // Reset tracking
  int           rst_low_edges;
  realtime      rst_event_time;

  // APB and TAP
  realtime      apb_start_time;
  realtime      apb_end_time;
  int           apb_pclk_waits;
  int           tap_state;
  bit           trst_recent;
  realtime      tap_update_time;

  // Partitions whose macros hold a fault, from +bank_faults
  string        fault_list;
  logic [7:0]   fault_mask;
  bit           fault_list_valid;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk_period = 0.7407;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    #0.211;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #1.293;
    forever begin
      #2.5;
      pclk = ~pclk;
    end
  end

  initial begin
    tck = 1'b0;
    #3.571;
    forever begin
      #10.0;
      tck = ~tck;
    end
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int test_random(int limit);
    logic [31:0] value;
    value = next_random(test_seed);
    return int'(value % 32'(limit));
  endfunction

  function automatic int gen_random(int limit);
    logic [31:0] value;
    value = next_random(gen_seed);
    return int'(value % 32'(limit));
  endfunction

  function automatic real gen_uniform();
    logic [31:0] value;
    value = next_random(gen_seed);
    return real'(value[23:0]) / 16777216.0;
  endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) begin
      $display("ERROR %0t edge %0d: %s", $realtime, edge_count, message);
    end
  endfunction

  function automatic string describe_query(logic [95:0] query, pose_t pose);
    projection_t proj;
    dispatch_t route;
    proj = project(pose, query);
    route = dispatch(proj.column);
    if (proj.empty) begin
      return $sformatf("query %h (empty: origin %0d)", query, proj.origin);
    end
    return $sformatf("query %h ring %0d column %0d sector %0d first %0d straddle %0d p' %h m %h",
                     query, proj.ring, proj.column, route.sector, $signed(route.first),
                     route.straddle, proj.point, proj.normal);
  endfunction

  // ==========================================================================
  // Geometry for images and queries
  // ==========================================================================

  function automatic int round_real(real value);
    /*verilator no_inline_task*/
    return (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
  endfunction

  function automatic real absolute(real value);
    /*verilator no_inline_task*/
    return (value < 0.0) ? -value : value;
  endfunction

  function automatic logic [15:0] clamp16(int value);
    /*verilator no_inline_task*/
    if (value > 32767) begin
      return 16'h7FFF;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  // Unit vector towards ring and column positions (pixel centres at +0.5)
  function automatic void direction(real ring_position, real column_position,
                                    output real dx, output real dy, output real dz);
    /*verilator no_inline_task*/
    real azimuth_rad;
    real elevation_rad;
    azimuth_rad = 2.0 * PI * column_position / 1024.0;
    elevation_rad = (-25.0 + 1.25 * ring_position) * PI / 180.0;
    dx = $cos(elevation_rad) * $cos(azimuth_rad);
    dy = $cos(elevation_rad) * $sin(azimuth_rad);
    dz = $sin(elevation_rad);
  endfunction

  function automatic logic [47:0] surface_point(real ring_position, real column_position, real range);
    /*verilator no_inline_task*/
    real dx;
    real dy;
    real dz;
    direction(ring_position, column_position, dx, dy, dz);
    return {clamp16(round_real(range * dx)), clamp16(round_real(range * dy)),
            clamp16(round_real(range * dz))};
  endfunction

  // Octahedral code of a direction
  function automatic logic [15:0] encode_normal(real nx, real ny, real nz);
    /*verilator no_inline_task*/
    real total;
    real u;
    real v;
    int iu;
    int iv;
    total = absolute(nx) + absolute(ny) + absolute(nz);
    if (total < 1.0e-9) begin
      return 16'h0000;
    end
    nx = nx / total;
    ny = ny / total;
    nz = nz / total;
    if (nz >= 0.0) begin
      u = nx;
      v = ny;
    end else begin
      u = (nx >= 0.0) ? (1.0 - absolute(ny)) : -(1.0 - absolute(ny));
      v = (ny >= 0.0) ? (1.0 - absolute(nx)) : -(1.0 - absolute(nx));
    end
    iu = round_real(u * 127.0);
    iv = round_real(v * 127.0);
    return {8'(iu), 8'(iv)};
  endfunction

  // Normal facing the sensor, tilted by up to tilt
  function automatic logic [15:0] facing_normal(real ring_position, real column_position, real tilt,
                                                bit flip);
    real dx;
    real dy;
    real dz;
    direction(ring_position, column_position, dx, dy, dz);
    dx = -dx + tilt * (gen_uniform() - 0.5);
    dy = -dy + tilt * (gen_uniform() - 0.5);
    dz = -dz + tilt * (gen_uniform() - 0.5);
    if (flip) begin
      return encode_normal(-dx, -dy, -dz);
    end
    return encode_normal(dx, dy, dz);
  endfunction

  // Sensor-frame point whose transform lands on a keyframe point
  function automatic logic [47:0] undo_pose(pose_t pose, logic [47:0] keyframe);
    /*verilator no_inline_task*/
    real target [3];
    real result [3];
    target[0] = real'($signed(keyframe[47:32])) - real'($signed(pose.trans[0]));
    target[1] = real'($signed(keyframe[31:16])) - real'($signed(pose.trans[1]));
    target[2] = real'($signed(keyframe[15:0])) - real'($signed(pose.trans[2]));
    for (int j = 0; j < 3; j++) begin
      result[j] = 0.0;
      for (int i = 0; i < 3; i++) begin
        result[j] += real'($signed(pose.rot[3 * i + j])) / 16384.0 * target[i];
      end
    end
    return {clamp16(round_real(result[0])), clamp16(round_real(result[1])),
            clamp16(round_real(result[2]))};
  endfunction

  // ==========================================================================
  // Images
  // ==========================================================================

  // Surface near 8 m with noise in every coordinate; style 1 adds far and
  // back-facing pixels, sparse bands and tie regions at the sector edges
  function automatic void build_image(int buffer, int style, int variant);
    real range;
    logic [47:0] vertex;
    int noise;
    int roll;
    logic [15:0] normal;
    logic [47:0] centre;
    int column;
    if (style == 2) begin
      build_spread_image(buffer);
      return;
    end
    noise = (style == 0) ? 12 : 6;
    for (int ring = 0; ring < RINGS; ring++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        range = (style == 0) ? 2048.0 + 40.0 * $sin(0.031 * c + 0.7 * variant + 0.2 * ring) : 2048.0;
        roll = gen_random(100);
        if (style == 1 && ((c >= 300 && c < 360) || (c >= 700 && c < 760))) begin
          roll = (roll < 8) ? 99 : 0;
        end else if (style == 1) begin
          roll = (roll < 22) ? 0 : 99;
        end else begin
          roll = 99;
        end
        if (roll == 0) begin
          range = range + 1400.0;
        end
        vertex = surface_point(ring + 0.5, c + 0.5, range);
        vertex[47:32] = vertex[47:32] + 16'(gen_random(2 * noise + 1) - noise);
        vertex[31:16] = vertex[31:16] + 16'(gen_random(2 * noise + 1) - noise);
        vertex[15:0] = vertex[15:0] + 16'(gen_random(2 * noise + 1) - noise);
        normal = facing_normal(ring + 0.5, c + 0.5, 0.5, (style == 1) && gen_random(100) < 8);
        staged[buffer][global_index(ring, c)] = {vertex, normal};
      end
    end
    if (style != 1) begin
      return;
    end
    for (int boundary = 0; boundary < 8; boundary++) begin
      for (int band = 0; band < 3; band++) begin
        int centre_ring;
        centre_ring = (band == 0) ? 0 : ((band == 1) ? 16 : 31);
        centre = surface_point(centre_ring + 0.5, boundary * 128 + 0.5, 2048.0);
        for (int ring = centre_ring - 1; ring <= centre_ring + 1; ring++) begin
          if (ring < 0 || ring > 31) begin
            continue;
          end
          for (int k = -8; k < 8; k++) begin
            column = (boundary * 128 + k + 1024) % 1024;
            vertex = centre;
            vertex[47:32] = vertex[47:32] + 16'((gen_random(4) == 0) ? 4 + gen_random(4) : gen_random(4));
            vertex[31:16] = vertex[31:16] + 16'(gen_random(4));
            vertex[15:0] = vertex[15:0] + 16'(gen_random(4));
            normal = facing_normal(centre_ring + 0.5, boundary * 128 + 0.5, 0.0, 1'b0);
            staged[buffer][global_index(ring, column)] = {vertex, normal};
          end
        end
      end
    end
  endfunction

  // Straddling windows at every sector edge whose four best pixels lie in
  // one half, while every other pixel passes with a larger key. Each edge
  // gets one case for each half, because only the half that reaches the
  // merge first is held in a merge slot, and that order is not visible.
  function automatic void place_one_half_cases(int buffer, pose_t pose);
    logic [95:0] query;
    projection_t proj;
    logic [15:0] code;
    logic [2:0][15:0] offset;
    real dx;
    real dy;
    real dz;
    real ring_position;
    real column_position;
    int ring;
    int target;
    int rank;
    int column;
    bit found;
    one_half_queries.delete();
    one_half_winners.delete();
    for (int boundary = 0; boundary < 8; boundary++) begin
      for (int side = 0; side < 2; side++) begin
        ring = (side == 0) ? 8 : 24;
        target = boundary * 128;

        // Point that projects to the sector's first column
        found = 1'b0;
        for (int attempt = 0; attempt < 15 && !found; attempt++) begin
          ring_position = ring + 0.3 + 0.2 * (attempt % 3);
          column_position = target + 0.1 + 0.2 * (attempt / 3);
          direction(ring_position, column_position, dx, dy, dz);
          code = encode_normal(-dx, -dy, -dz);
          query = {32'd0, undo_pose(pose, surface_point(ring_position, column_position, 2048.0)), code};
          proj = project(pose, query);
          found = !proj.empty && int'(proj.ring) == ring && int'(proj.column) == target;
        end
        if (!found) begin
          fail($sformatf("no query projects to ring %0d column %0d", ring, target));
          continue;
        end
        query[95:64] = next_id();

        // Columns -4 to -1 form the lower half, 0 to 3 the upper
        for (int n = 0; n < 24; n++) begin
          column = (target + n / 3 - 4 + 1024) % 1024;
          if ((n >= 12) == (side == 1)) begin
            rank = ((n % 12) * 7 + boundary) % 12;
            case (rank)
              0:       offset = {16'd0, 16'd0, 16'd8};
              1:       offset = {16'd0, -16'd12, 16'd0};
              2:       offset = {16'd30, 16'd0, 16'd0};
              3:       offset = {16'd0, -16'd6, 16'd55};
              default: offset = {-16'(56 + 2 * rank), 16'd0, 16'd0};
            endcase
          end else begin
            offset = {16'd2, 16'd0, -16'(57 + n % 12)};
          end
          staged[buffer][global_index(ring - 1 + n % 3, column)] =
            {proj.point[0] - offset[0], proj.point[1] - offset[1], proj.point[2] - offset[2], code};
        end
        one_half_queries.push_back(query);
        one_half_winners.push_back((side == 0) ? (boundary + 7) % 8 : boundary);
      end
    end
  endfunction

  // Normal codes that favour the fold and the edges of the code space
  function automatic logic [15:0] odd_normal();
    logic [7:0] u;
    logic [7:0] v;
    int magnitude;
    u = 8'(gen_random(256));
    v = 8'(gen_random(256));
    case (gen_random(10))
      0: u = 8'h80;
      1: v = 8'h80;
      2: u = 8'h00;
      3: v = 8'h00;
      4: begin
        u = 8'h80;
        v = 8'h80;
      end
      5: begin
        magnitude = gen_random(128);
        u = 8'((gen_random(2) == 0) ? magnitude : -magnitude);
        magnitude = 126 - magnitude + gen_random(4);
        v = 8'((gen_random(2) == 0) ? magnitude : -magnitude);
      end
      default: ;
    endcase
    return {u, v};
  endfunction

  // Offset of one coordinate: noise, 1 to 4 m or 12 to 30 m, either sign
  function automatic logic [15:0] spread_offset(int kind);
    int magnitude;
    case (kind)
      0:       magnitude = gen_random(13);
      1:       magnitude = 200 + gen_random(800);
      default: magnitude = 3000 + gen_random(4700);
    endcase
    return 16'((gen_random(2) == 0) ? magnitude : -magnitude);
  endfunction

  // Near 8 m, with some coordinates moved by metres so that the high bytes
  // of the differences vary, and normals from the whole code space
  function automatic void build_spread_image(int buffer);
    logic [47:0] vertex;
    bit near;
    for (int ring = 0; ring < RINGS; ring++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        vertex = surface_point(ring + 0.5, c + 0.5, 2048.0);
        near = (gen_random(100) < 45);

        // Sector ends far off in the middle rings, so that only one half of
        // a straddling query passes
        if (c % 128 >= 122 && ring >= 8 && ring < 24) begin
          vertex = surface_point(ring + 0.5, c + 0.5, 3448.0);
          near = 1'b1;
        end
        vertex[47:32] = vertex[47:32] + spread_offset(near ? 0 : gen_random(3));
        vertex[31:16] = vertex[31:16] + spread_offset(near ? 0 : gen_random(3));
        vertex[15:0] = vertex[15:0] + spread_offset(near ? 0 : gen_random(3));
        staged[buffer][global_index(ring, c)] = {vertex, odd_normal()};
      end
    end
  endfunction

  // Side of the surface of pixel (ring, column), +1 or -1. Slot k of a window
  // whose phase 3 f + ring - 1 is VIRUS_PHASE modulo 8 has 3 column + ring -
  // VIRUS_PHASE = k modulo 8, so a lane, which steps LANES = 4 slots a group,
  // finds the side changing in every group and from slots 20 to 23 of one
  // query to slots 0 to 3 of the next.
  function automatic int virus_side(int ring, int column);
    return ((((3 * column + ring - VIRUS_PHASE) % 8) + 8) % 8 < 4) ? 1 : -1;
  endfunction

  // Vertices 400 to 560 LSB off a surface 1.5 m out, on the pixel's side in
  // every coordinate, so that p' - v changes sign while d2 stays below
  // 2^20. The offset exceeds every coordinate of the surface, so the vertex
  // coordinates change sign too. Normals face out or in with the side.
  function automatic void build_virus_image(int buffer);
    logic [47:0] surface;
    logic [47:0] vertex;
    int side;
    real nx;
    real ny;
    real nz;
    for (int ring = 0; ring < RINGS; ring++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        side = virus_side(ring, c);
        surface = surface_point(ring + 0.5, c + 0.5, VIRUS_RANGE);
        for (int i = 0; i < 3; i++) begin
          vertex[32 - 16 * i +: 16] = surface[32 - 16 * i +: 16] -
                                      16'(side * (VIRUS_OFFSET_MIN + gen_random(VIRUS_OFFSET_SPAN)));
        end
        nx = 0.3 + 0.7 * gen_uniform();
        ny = 0.3 + 0.7 * gen_uniform();
        nz = 0.3 + 0.7 * gen_uniform();
        staged[buffer][global_index(ring, c)] = {vertex, encode_normal(side * nx, side * ny, side * nz)};
      end
    end
  endfunction

  // ==========================================================================
  // Query generation
  // ==========================================================================

  function automatic logic [31:0] next_id();
    query_counter++;
    return 32'(query_counter) * 32'h9E3779B1;
  endfunction

  // Point near the surface at a chosen ring and column
  function automatic logic [95:0] surface_query(int ring, int column, real range, pose_t pose);
    real ring_position;
    real column_position;
    logic [47:0] keyframe;
    ring_position = ring + 0.15 + 0.7 * gen_uniform();
    column_position = column + 0.15 + 0.7 * gen_uniform();
    keyframe = surface_point(ring_position, column_position, range);
    return {next_id(), undo_pose(pose, keyframe), facing_normal(ring_position, column_position, 0.4,
                                                                1'b0)};
  endfunction

  function automatic logic [95:0] sector_query(int sector, pose_t pose);
    logic [95:0] query;
    projection_t proj;
    for (int attempt = 0; attempt < 8; attempt++) begin
      query = surface_query(gen_random(32), sector * 128 + gen_random(128),
                            2048.0 + real'(gen_random(97) - 48), pose);
      proj = project(pose, query);
      if (!proj.empty && int'(proj.column[9:7]) == sector) begin
        return query;
      end
    end
    return surface_query(16, sector * 128 + 64, 2048.0, pose);
  endfunction

  // Directed mix: edges, ties, clipping, empty and short results
  function automatic logic [95:0] directed_query(pose_t pose);
    int pick;
    int boundary;
    int ring;
    logic [47:0] point;
    pick = gen_random(100);
    boundary = gen_random(8);
    ring = (gen_random(3) == 0) ? 0 : ((gen_random(2) == 0) ? 16 : 31);
    if (pick < 18) begin
      point = surface_point(ring + 0.5, boundary * 128 + 0.5, 2048.0);
      point[47:32] = point[47:32] + 16'(gen_random(2));
      point[31:16] = point[31:16] + 16'(gen_random(2));
      return {next_id(), undo_pose(pose, point), facing_normal(ring + 0.5, boundary * 128 + 0.5, 0.0,
                                                                1'b0)};
    end
    if (pick < 34) begin
      return surface_query(ring, (boundary * 128 + gen_random(7) - 3 + 1024) % 1024,
                           2048.0 + real'(gen_random(9) - 4), pose);
    end
    if (pick < 44) begin
      return surface_query((gen_random(2) == 0) ? 0 : 31, gen_random(1024),
                           2048.0 + real'(gen_random(65) - 32), pose);
    end
    if (pick < 56) begin
      return surface_query(gen_random(32), (gen_random(2) == 0) ? 300 + gen_random(60) :
                           700 + gen_random(60), 2048.0 + real'(gen_random(33) - 16), pose);
    end
    if (pick < 60) begin
      return {next_id(), 16'd0, 16'd0, 16'(gen_random(4000) - 2000), 16'(gen_random(65536))};
    end
    if (pick < 64) begin
      point = (gen_random(2) == 0) ? surface_point(40.0, gen_random(1024) + 0.5, 2048.0) :
                                     surface_point(-6.0, gen_random(1024) + 0.5, 2048.0);
      return {next_id(), undo_pose(pose, point), 16'(gen_random(65536))};
    end
    if (pick < 68) begin
      return surface_query(gen_random(32), gen_random(1024), 5200.0, pose);
    end
    if (pick < 72) begin
      return {next_id(), 48'(gen_random(65536)) << 32 | 48'(gen_random(65536)) << 16 |
              48'(gen_random(65536)), 16'(gen_random(65536))};
    end
    return surface_query(gen_random(32), gen_random(1024), 2048.0 + real'(gen_random(97) - 48),
                         pose);
  endfunction

  // Lane mix: odd normals, distances of metres, far points on sector edges
  function automatic logic [95:0] lanes_query(pose_t pose);
    int column;
    int pick;
    real range;
    real ring_position;
    real column_position;
    if (gen_random(100) < 35) begin
      column = (gen_random(8) * 128 + gen_random(9) - 4 + 1024) % 1024;
    end else begin
      column = gen_random(1024);
    end
    pick = gen_random(10);
    if (pick < 5) begin
      range = 2048.0 + real'(gen_random(97) - 48);
    end else if (pick < 8) begin
      range = 2048.0 + real'(int'(spread_offset(1)));
    end else begin
      range = 5000.0 + real'(gen_random(4000));
    end
    ring_position = gen_random(32) + 0.15 + 0.7 * gen_uniform();
    column_position = column + 0.15 + 0.7 * gen_uniform();
    return {next_id(), undo_pose(pose, surface_point(ring_position, column_position, range)),
            odd_normal()};
  endfunction

  // Walk cycles with at least one unclipped slot, for a relative first column
  function automatic int reading_groups(int ring, int first);
    int groups;
    bit read;
    int slot;
    int slot_ring;
    int slot_column;
    groups = 0;
    for (int g = 0; g < pce_pkg::WALK_CYCLES; g++) begin
      read = 1'b0;
      for (int l = 0; l < pce_pkg::LANES; l++) begin
        slot = g * pce_pkg::LANES + l;
        slot_ring = ring - 1 + slot % 3;
        slot_column = first + slot / 3;
        if (slot < 24 && slot_ring >= 0 && slot_ring <= 31 && slot_column >= 0 && slot_column <= 127) begin
          read = 1'b1;
        end
      end
      groups += int'(read);
    end
    return groups;
  endfunction

  // Passing pixels and operand signs of one half, for the run's statistics
  function automatic void virus_statistics(projection_t proj, int sector, int first);
    int ring;
    int column;
    logic [63:0] pixel;
    logic pass;
    logic [15:0] key;
    int d;
    for (int slot = 0; slot < 24; slot++) begin
      ring = int'(proj.ring) - 1 + slot % 3;
      column = first + slot / 3;
      if (ring < 0 || ring > 31 || column < 0 || column > 127) begin
        continue;
      end
      pixel = image[global_index(ring, sector * 128 + column)];
      gate(proj.point, proj.normal, pixel, active_pose.dist_thr, active_pose.norm_thr, pass, key);
      virus_pixels++;
      virus_passes += longint'(pass);
      for (int i = 0; i < 3; i++) begin
        d = int'($signed(proj.point[i])) - int'($signed(pixel[48 - 16 * i +: 16]));
        virus_coordinates++;
        if ((d > 0) == (virus_side(ring, sector * 128 + column) > 0)) begin
          virus_side_matches++;
        end
      end
    end
  endfunction

  // Query whose window starts at absolute column first, on a ring that puts
  // the window in phase, above the horizon for sign +1 and below for -1, with
  // its normal facing the same way. The normal is drawn again until every
  // half has a passing pixel.
  function automatic logic [95:0] virus_aimed_query(int first, int sign, bit whole, pose_t pose);
    logic [95:0] query;
    projection_t proj;
    dispatch_t route;
    half_t first_half;
    half_t second_half;
    virus_route_t entry;
    logic [15:0] code;
    int column;
    int residue;
    int rings [$];
    int ring;
    int pick;
    real spread;
    bit found;
    bit passing;

    // Point aimed at the ring and column. At 1.5 m a column is about 2.3 LSB
    // wide, so a rounded point can miss it. Another ring of the same phase
    // is then tried, and for a window inside a sector another first column.
    found = 1'b0;
    for (int draw = 0; draw < (whole ? 8 : 1) && !found; draw++) begin
      if (draw > 0) begin
        first = (first & ~127) + gen_random(121);
      end
      column = (first + 4) % 1024;
      residue = (((VIRUS_PHASE + 1 - 3 * first) % 8) + 8) % 8;
      rings.delete();
      for (int r = (sign > 0) ? 20 : 1; r <= ((sign > 0) ? 30 : 19); r++) begin
        if (r % 8 == residue) begin
          rings.push_back(r);
        end
      end
      pick = gen_random(rings.size());
      for (int choice = 0; choice < rings.size() && !found; choice++) begin
        ring = rings[(pick + choice) % rings.size()];
        for (int attempt = 0; attempt < 24 && !found; attempt++) begin
          spread = (attempt < 12) ? 0.4 : 0.96;
          query = {32'd0, undo_pose(pose, surface_point(ring + 0.5 + spread * (gen_uniform() - 0.5),
                                                        column + 0.5 + spread * (gen_uniform() - 0.5),
                                                        VIRUS_RANGE + real'(gen_random(25) - 12))), 16'd0};
          proj = project(pose, query);
          found = !proj.empty && int'(proj.ring) == ring && int'(proj.column) == column;
          virus_aim_attempts++;
        end
      end
    end
    if (!found) begin
      virus_aim_misses++;
    end

    // Normal facing the query's side
    passing = 1'b0;
    for (int attempt = 0; attempt < 16 && !passing; attempt++) begin
      code = encode_normal(sign * (0.3 + 0.7 * gen_uniform()), sign * (0.3 + 0.7 * gen_uniform()),
                           sign * (0.3 + 0.7 * gen_uniform()));
      query[15:0] = code;
      proj = project(pose, query);
      route = dispatch(proj.column);
      first_half = sector_half(pose, proj, int'(route.sector), int'($signed(route.first)));
      passing = !proj.empty && first_half.count > 0;
      if (route.straddle) begin
        second_half = sector_half(pose, proj, int'(route.next_sector), int'($signed(route.next_first)));
        passing = passing && second_half.count > 0;
      end
      if (!passing) begin
        virus_normal_retries++;
      end
    end
    if (!passing) begin
      virus_empty_halves++;
    end

    // Route and statistics
    query[95:64] = next_id();
    entry = '0;
    if (!proj.empty) begin
      entry.sector = route.sector;
      entry.groups = 4'(reading_groups(int'(proj.ring), int'($signed(route.first))));
      virus_half_counts[first_half.count]++;
      virus_statistics(proj, int'(route.sector), int'($signed(route.first)));
      if (route.straddle) begin
        entry.straddle = 1'b1;
        entry.next_sector = route.next_sector;
        entry.next_groups = 4'(reading_groups(int'(proj.ring), int'($signed(route.next_first))));
        virus_half_counts[second_half.count]++;
        virus_statistics(proj, int'(route.next_sector), int'($signed(route.next_first)));
      end
    end
    virus_route[query[95:64]] = entry;
    return query;
  endfunction

  function automatic void virus_next_sector();
    virus_sector = (virus_sector + 1) % virus_sectors;
    if (virus_sector == 0) begin
      virus_round++;
    end
  endfunction

  // Power virus mix: for each sector in turn one window inside it, then the
  // straddling windows due at its upper edge, with o = 121 and 127 taking
  // turns. The sign of the point's z and of its normal alternates between the
  // window inside and the straddles, and from one round to the next, so that
  // each partition sees it change from one query to the next. Only partition
  // 0, which takes the straddle at edge 7-0 after its own window, sees two
  // equal signs in a row.
  function automatic logic [95:0] virus_query(pose_t pose);
    logic [95:0] query;
    int sign;
    if (virus_pending > 0) begin
      sign = (virus_round % 2 == 0) ? 1 : -1;
      query = virus_aimed_query(virus_sector * 128 +
                                (((virus_round + virus_step_straddles) % 2 == 0) ? 121 : 127), sign,
                                1'b0, pose);
      virus_pending--;
      virus_step_straddles++;
      if (virus_pending == 0) begin
        virus_next_sector();
      end
      return query;
    end
    sign = (virus_round % 2 == 0) ? -1 : 1;
    query = virus_aimed_query(virus_sector * 128 + gen_random(121), sign, 1'b1, pose);
    virus_share += virus_straddle_pct;
    while (virus_share >= 100 - virus_straddle_pct) begin
      virus_pending++;
      virus_share -= 100 - virus_straddle_pct;
    end
    virus_step_straddles = 0;
    if (virus_pending == 0) begin
      virus_next_sector();
    end
    return query;
  endfunction

  function automatic logic [95:0] generate_query();
    int place;
    int swap;
    if (gen_kind == GEN_VIRUS) begin
      return virus_query(active_pose);
    end
    if (gen_kind == GEN_DIRECTED) begin
      return directed_query(active_pose);
    end
    if (gen_kind == GEN_LANES) begin
      return lanes_query(active_pose);
    end
    if (gen_kind == GEN_RANDOM) begin
      return sector_query(gen_random(8), active_pose);
    end
    if (group_place == 0) begin
      for (int s = 0; s < 8; s++) begin
        group_sector[s] = s;
      end
      for (int s = 7; s > 0; s--) begin
        place = gen_random(s + 1);
        swap = group_sector[s];
        group_sector[s] = group_sector[place];
        group_sector[place] = swap;
      end
    end
    place = group_sector[group_place];
    group_place = (group_place + 1) % 8;
    return sector_query(place, active_pose);
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  function automatic void note_coverage(logic [95:0] query, pose_t pose, logic [159:0] expected);
    projection_t proj;
    dispatch_t route;
    half_t first_half;
    half_t second_half;
    int count;
    proj = project(pose, query);
    count = result_count(expected);
    coverage[C_COUNT0 + count]++;
    if (proj.empty) begin
      coverage[proj.origin ? C_ORIGIN : C_OUTSIDE]++;
      return;
    end
    route = dispatch(proj.column);
    sector_hits[proj.column[9:7]]++;
    if (count == 0) begin
      coverage[C_NO_PASS]++;
    end
    if (proj.ring == 5'd0) begin
      coverage[C_RING0]++;
    end
    if (proj.ring == 5'd31) begin
      coverage[C_RING31]++;
    end
    for (int k = 1; k < count; k++) begin
      if (expected[32 * k +: 16] == expected[32 * (k - 1) +: 16]) begin
        coverage[C_TIE_INDEX]++;
        break;
      end
    end
    if (!route.straddle) begin
      return;
    end
    coverage[C_STRADDLE]++;
    if (route.sector == 3'd7) begin
      coverage[C_WRAP]++;
    end
    first_half = sector_half(pose, proj, int'(route.sector), int'($signed(route.first)));
    second_half = sector_half(pose, proj, int'(route.next_sector), int'($signed(route.next_first)));
    for (int i = 0; i < int'(first_half.count); i++) begin
      for (int j = 0; j < int'(second_half.count); j++) begin
        if (first_half.entry[i][15:0] == second_half.entry[j][15:0]) begin
          coverage[C_TIE_ACROSS]++;
          return;
        end
      end
    end
  endfunction

  function automatic void accept_query(logic [95:0] query);
    bit [31:0] id;
    logic [159:0] expected;
    id = query[95:64];
    if (sb_expect.exists(id)) begin
      fail($sformatf("query ID %h taken while a query with that ID is outstanding", id));
      return;
    end
    expected = query_result(active_pose, query);
    sb_expect[id] = expected;
    sb_query[id] = query;
    if (commit_window) begin
      sb_alternate[id] = query_result(pending_pose, query);
      sb_ambiguous[id] = ambiguous_count;
      ambiguous_match[ambiguous_count] = 2'b00;
      ambiguous_count++;
      coverage[C_AMBIGUOUS]++;
    end
    note_coverage(query, active_pose, expected);
    accepted_count++;
    if (virus_route.exists(id)) begin
      virus_accept_edge[id] = edge_count;
    end
  endfunction

  // Halves accepted inside the virus window whose result leaves inside it.
  // Their walks lie wholly inside the window and never overlap in one
  // partition, so they give a lower bound on its walk and bank-read cycles.
  function automatic void note_virus_result(bit [31:0] id);
    virus_route_t route;
    if (!virus_accept_edge.exists(id)) begin
      return;
    end
    route = virus_route[id];
    if (virus_accept_edge[id] >= virus_start_edge && edge_count <= virus_end_edge) begin
      virus_halves[route.sector]++;
      virus_groups[route.sector] += int'(route.groups);
      if (route.straddle) begin
        virus_halves[route.next_sector]++;
        virus_groups[route.next_sector] += int'(route.next_groups);
      end
    end
    virus_accept_edge.delete(id);
    virus_route.delete(id);
  endfunction

  function automatic void take_result(logic [159:0] data);
    bit [31:0] id;
    bit match_old;
    bit match_new;
    id = data[159:128];
    result_total++;
    note_virus_result(id);
    if (!sb_expect.exists(id)) begin
      fail($sformatf("result %h has no outstanding query (lost reset, repeat or bad ID)", data));
      return;
    end
    if (sb_ambiguous.exists(id)) begin
      match_old = (data === sb_expect[id]);
      match_new = (data === sb_alternate[id]);
      ambiguous_match[sb_ambiguous[id]] = {match_new, match_old};
      if (!match_old && !match_new) begin
        fail($sformatf("%s\n  expected (old pose) %h\n  expected (new pose) %h\n  actual              %h",
                       describe_query(sb_query[id], active_pose), sb_expect[id], sb_alternate[id],
                       data));
      end
      sb_ambiguous.delete(id);
      sb_alternate.delete(id);
    end else if (data !== sb_expect[id]) begin
      fail($sformatf("%s\n  expected %h\n  actual   %h", describe_query(sb_query[id], active_pose),
                     sb_expect[id], data));
    end
    sb_expect.delete(id);
    sb_query.delete(id);
  endfunction

  // Queries taken during a commit request must use the old pose up to some
  // point and the new one after it
  function automatic void check_ambiguous();
    int last_not_new;
    int first_not_old;
    last_not_new = -1;
    first_not_old = ambiguous_count;
    for (int i = ambiguous_count - 1; i >= 0; i--) begin
      if (!ambiguous_match[i][0]) begin
        first_not_old = i;
      end
    end
    for (int i = 0; i < ambiguous_count; i++) begin
      if (!ambiguous_match[i][1]) begin
        last_not_new = i;
      end
    end
    if (last_not_new + 1 > first_not_old) begin
      fail($sformatf("queries around a commit mix the poses (old up to %0d, new from %0d)",
                     first_not_old, last_not_new + 1));
    end
    ambiguous_match.delete();
    ambiguous_count = 0;
  endfunction

  function automatic void flush_outstanding();
    sb_expect.delete();
    sb_alternate.delete();
    sb_query.delete();
    sb_ambiguous.delete();
    ambiguous_match.delete();
    ambiguous_count = 0;
  endfunction

  // ==========================================================================
  // clk process: stream drivers, monitors and port checks
  // ==========================================================================

  always @(posedge clk) begin
    edge_count++;

    // Reset tracking
    if (rst_n === 1'b0) begin
      rst_low_edges++;
    end else begin
      rst_low_edges = 0;
    end

    if (checks_on) begin
      if ($isunknown({qry_ready, res_valid, ref_ready}) && rst_low_edges == 0) begin
        fail("control output unknown");
      end
      if (rst_low_edges >= RESET_EDGES && (qry_ready !== 1'b0 || ref_ready !== 1'b0 ||
                                           res_valid !== 1'b0)) begin
        fail($sformatf("port active while clk is in reset (qry_ready %b ref_ready %b res_valid %b)",
                       qry_ready, ref_ready, res_valid));
      end
      if (scan_mode === 1'b0 && scan_out !== 36'd0) begin
        fail($sformatf("scan_out %h with scan_mode low", scan_out));
      end
      if (!bench_loaded && qry_ready === 1'b1 && rst_low_edges == 0 && !load_wait_ready) begin
        fail("qry_ready high while the engine is not loaded");
      end
      if (load_active && edge_count > load_request_edge + READY_DROP_EDGES && qry_ready === 1'b1) begin
        fail("qry_ready high while a load is requested or running");
      end
    end

    // Result stream
    // Outputs mean nothing until the power-on reset has acted
    if (res_stall && rst_low_edges == 0 && checks_on) begin
      if (res_valid !== 1'b1) begin
        fail("res_valid dropped before res_ready");
      end else if (res_data !== res_stall_data) begin
        fail("res_data changed while waiting for res_ready");
      end
    end
    if (res_valid === 1'b1 && res_ready === 1'b1 && checks_on) begin
      take_result(res_data);
    end
    res_stall = (res_valid === 1'b1 && res_ready !== 1'b1);
    res_stall_data = res_data;
    if (res_hold_low) begin
      res_ready <= 1'b0;
    end else begin
      res_ready <= (gen_random(100) < res_ready_pct);
    end

    // Query stream
    if (qry_valid === 1'b1 && qry_ready === 1'b1) begin
      if (rst_low_edges >= RESET_EDGES) begin
        fail("query taken in reset");
      end
      if (load_active && edge_count > load_request_edge + READY_DROP_EDGES) begin
        fail($sformatf("query taken %0d edges after ref_valid rose", edge_count - load_request_edge));
      end
      accept_query(qry_data);
      if (accept_window_on) begin
        accept_window_count++;
      end
    end
    if (qry_valid === 1'b1 && qry_ready !== 1'b1 && gen_kind == GEN_VIRUS && virus_first_hold < 0) begin
      virus_first_hold = edge_count;
    end
    if (qry_valid !== 1'b1 || qry_ready === 1'b1) begin
      if (directed_queue.size() > 0) begin
        qry_valid <= 1'b1;
        qry_data <= directed_queue.pop_front();
      end else if (stream_on && gen_random(100) >= stream_gap_pct) begin
        qry_valid <= 1'b1;
        qry_data <= generate_query();
      end else begin
        qry_valid <= 1'b0;
        qry_data <= {32'd0, 48'(gen_random(65536)), 16'(gen_random(65536))};
      end
    end

    // Reference load
    if (checks_on && rst_low_edges == 0) begin
      if (ref_ready === 1'b1 && !(load_active && (ref_valid === 1'b1 || load_index > 0))) begin
        fail("ref_ready high outside a load's transfers");
      end
      if (load_active && load_index > 0 && ref_ready !== 1'b1) begin
        fail($sformatf("ref_ready fell after transfer %0d of a load", load_index));
      end
      if (edge_count == load_last_edge + 1 && ref_ready !== 1'b0) begin
        fail("ref_ready still high after the last transfer of a load");
      end
    end
    ref_taken = 1'b0;
    if (ref_valid === 1'b1 && ref_ready === 1'b1) begin
      ref_taken = 1'b1;
      if (!load_active) begin
        fail("reference transfer outside a load");
      end
      if (load_index == 0) begin
        load_first_edge = edge_count;
        load_first_time = $realtime;
      end
      load_index++;
      if (load_index == LOAD_TRANSFERS) begin
        load_last_edge = edge_count;
        load_last_time = $realtime;
        for (int i = 0; i < PIXELS; i++) begin
          image[i] = staged[load_buffer][i];
        end
        bench_loaded = !mbist_after_load;
        mbist_after_load = 1'b0;
        load_active = 1'b0;
        load_count++;
        load_wait_ready = 1'b1;
      end
    end
    if (load_wait_ready && qry_ready === 1'b1) begin
      load_ready_edge = edge_count;
      load_wait_ready = 1'b0;
    end
    if (rst_low_edges == 1 && load_active) begin
      load_active = 1'b0;
      bench_loaded = 1'b0;
    end
    if (!load_active && load_go) begin
      load_go = 1'b0;
      load_active = 1'b1;
      load_buffer = load_buffer_next;
      load_index = 0;
      load_request_edge = edge_count;
      ref_gaps = 0;
      ref_taken = 1'b1;
    end

    // Valid may rest only between transfers, never while waiting
    if (!load_active) begin
      ref_valid <= 1'b0;
    end else if (ref_taken || ref_valid !== 1'b1) begin
      if (load_index > 0 && gen_random(100) < ref_gap_pct) begin
        ref_valid <= 1'b0;
        ref_gaps++;
      end else begin
        ref_valid <= 1'b1;
        ref_data <= {staged[load_buffer][load_pixel(load_index, 1)],
                     staged[load_buffer][load_pixel(load_index, 0)]};
      end
    end
  end

  // Global pixel index of one half of load transfer n
  function automatic int load_pixel(int n, int odd);
    int sector;
    int ring;
    int pair;
    load_target(n % LOAD_TRANSFERS, sector, ring, pair);
    return global_index(ring, sector * 128 + 2 * pair + odd);
  endfunction

  // ==========================================================================
  // TAP state follower and tdo check
  // ==========================================================================

  localparam int TLR = 0;
  localparam int RTI = 1;
  localparam int SEL_DR = 2;
  localparam int CAP_DR = 3;
  localparam int SHIFT_DR = 4;
  localparam int EXIT1_DR = 5;
  localparam int PAUSE_DR = 6;
  localparam int EXIT2_DR = 7;
  localparam int UPDATE_DR = 8;
  localparam int SEL_IR = 9;
  localparam int CAP_IR = 10;
  localparam int SHIFT_IR = 11;
  localparam int EXIT1_IR = 12;
  localparam int PAUSE_IR = 13;
  localparam int EXIT2_IR = 14;
  localparam int UPDATE_IR = 15;

  function automatic int tap_next(int state, logic mode);
    /*verilator no_inline_task*/
    case (state)
      TLR:       return mode ? TLR : RTI;
      RTI:       return mode ? SEL_DR : RTI;
      SEL_DR:    return mode ? SEL_IR : CAP_DR;
      CAP_DR:    return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:  return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:  return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:  return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:  return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SEL_DR : RTI;
      SEL_IR:    return mode ? TLR : CAP_IR;
      CAP_IR:    return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:  return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:  return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:  return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:  return mode ? UPDATE_IR : SHIFT_IR;
      default:   return mode ? SEL_DR : RTI;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (trst_n !== 1'b1) begin
      tap_state <= TLR;
      trst_recent <= 1'b1;
    end else begin
      if (checks_on && !trst_recent && tap_state != SHIFT_DR && tap_state != SHIFT_IR &&
          tdo !== 1'b0) begin
        fail($sformatf("tdo %b outside the shift states (state %0d)", tdo, tap_state));
      end
      trst_recent <= 1'b0;
      tap_state <= tap_next(tap_state, tms);
    end
  end

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_clk(int cycles);
    repeat (cycles) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) begin
      @(posedge pclk);
    end
  endtask

  task automatic wait_outstanding(int limit);
    int waited;
    waited = 0;
    while (sb_expect.num() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (sb_expect.num() > 0) begin
      fail($sformatf("%0d results still missing after %0d cycles", sb_expect.num(), limit));
    end
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit aborted);
    int waits;
    aborted = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    @(posedge pclk);
    while (presetn !== 1'b1) begin
      @(posedge pclk);
    end
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= wdata;
    apb_start_time = $realtime;
    @(posedge pclk);
    if (presetn !== 1'b1) begin
      aborted = 1'b1;
    end else begin
      penable <= 1'b1;
      waits = 0;
      forever begin
        @(posedge pclk);
        if (presetn !== 1'b1) begin
          aborted = 1'b1;
          break;
        end
        if (pready === 1'b1) begin
          break;
        end
        if ($isunknown(pready)) begin
          fail("pready unknown");
        end
        waits++;
        if (waits > 20000) begin
          fail($sformatf("APB access to %h never completed", address));
          aborted = 1'b1;
          break;
        end
      end
      apb_pclk_waits = waits;
      rdata = prdata;
      slverr = pslverr;

      // Reads and plain writes never wait beyond 8 cycles without a clk reset
      if (!aborted && waits > 6 && rst_n === 1'b1 && rst_event_time < apb_start_time - 30.0 &&
          !(write && (address == A_CMD || pose_field_of(address) >= 0))) begin
        fail($sformatf("APB access to %h (write %0d, started %0t) took %0d wait states, reset edge %0t", address, write,
                       apb_start_time, waits, rst_event_time));
      end
    end
    apb_end_time = $realtime;
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    paddr <= 12'(test_random(4096));
    pwdata <= 32'(test_random(65536));
  endtask

  function automatic int pose_field_of(logic [11:0] address);
    if (address >= 12'h010 && address <= 12'h04C && address[1:0] == 2'b00) begin
      return (int'(address) - 16) / 4;
    end
    return -1;
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    bit commit;
    int field;
    commit = (address == A_CMD && data[1:0] == 2'b01);
    if (commit) begin
      pending_pose = shadow_pose;
      commit_window = 1'b1;
    end
    apb_access(1'b1, address, data, rdata, slverr, aborted);
    if (aborted) begin
      commit_window = 1'b0;
      return;
    end
    if (slverr !== expect_error) begin
      fail($sformatf("write %h to %h: pslverr %b, expected %b", data, address, slverr, expect_error));
    end
    if (slverr) begin
      commit_window = 1'b0;
      return;
    end
    field = pose_field_of(address);
    if (field >= 0) begin
      set_pose_field(shadow_pose, field, data);
    end
    if (commit) begin
      active_pose = pending_pose;
      commit_window = 1'b0;
    end
    if (address == A_CMD && data[1:0] == 2'b10) begin
      mbist_requested();
    end
  endtask

  // The image is gone once MBIST runs, which is after a load in progress
  function automatic void mbist_requested();
    bench_loaded = 1'b0;
    if (load_active) begin
      mbist_after_load = 1'b1;
    end
  endfunction

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit slverr;
    bit aborted;
    apb_access(1'b0, address, 32'd0, data, slverr, aborted);
    if (!aborted && slverr !== expect_error) begin
      fail($sformatf("read of %h: pslverr %b, expected %b", address, slverr, expect_error));
    end
    if (!aborted && $isunknown(data)) begin
      fail($sformatf("read of %h returned %h", address, data));
    end
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  task automatic commit_pose();
    reg_write(A_CMD, 32'd1);
  endtask

  task automatic wait_status_clear(logic [31:0] mask, int limit_reads);
    logic [31:0] data;
    for (int i = 0; i < limit_reads; i++) begin
      reg_read(A_STATUS, data);
      if ((data & mask) == 0) begin
        return;
      end
    end
    fail($sformatf("STATUS bits %h still set", mask));
  endtask

  task automatic wait_status_set(logic [31:0] mask, int limit_reads);
    logic [31:0] data;
    for (int i = 0; i < limit_reads; i++) begin
      reg_read(A_STATUS, data);
      if ((data & mask) == mask) begin
        return;
      end
    end
    fail($sformatf("STATUS bits %h never set", mask));
  endtask

  // Every shadow register and its active copy against the bench's view
  task automatic check_pose_registers();
    for (int field = 0; field < 16; field++) begin
      reg_expect(pose_address(field), pose_field(shadow_pose, field), 32'hFFFF_FFFF);
      reg_expect(pose_address(field) + A_ACTIVE, pose_field(active_pose, field), 32'hFFFF_FFFF);
    end
  endtask

  // ==========================================================================
  // TAP master
  // ==========================================================================

  task automatic tap_clock(input bit mode, input bit data_in, output bit data_out);
    @(negedge tck);
    tms <= mode;
    tdi <= data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_idle(int cycles);
    bit unused;
    repeat (cycles) begin
      tap_clock(1'b0, 1'b0, unused);
    end
  endtask

  task automatic tap_reset_tms();
    bit unused;
    repeat (5) begin
      tap_clock(1'b1, 1'b0, unused);
    end
    tap_clock(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle or Test-Logic-Reset, back to Run-Test/Idle
  task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    bit value;
    tap_clock(1'b0, 1'b0, value);
    tap_clock(1'b1, 1'b0, value);
    tap_clock(1'b1, 1'b0, value);
    tap_clock(1'b0, 1'b0, value);
    tap_clock(1'b0, 1'b0, value);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, code[i], value);
      captured[i] = value;
    end
    tap_clock(1'b1, 1'b0, value);
    tap_clock(1'b0, 1'b0, value);
  endtask

  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit value;
    data_out = '0;
    tap_clock(1'b1, 1'b0, value);
    tap_clock(1'b0, 1'b0, value);
    tap_clock(1'b0, 1'b0, value);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], value);
      data_out[i] = value;
    end
    tap_clock(1'b1, 1'b0, value);
    tap_update_time = $realtime;
    tap_clock(1'b0, 1'b0, value);
  endtask

  // Shifts through Pause and Exit2 on the way, from Run-Test/Idle
  task automatic tap_shift_paused(input bit instruction, input int length, input int pause_after,
                                  input logic [63:0] data_in, output logic [63:0] data_out);
    bit value;
    int k;
    data_out = '0;
    tap_clock(1'b1, 1'b0, value);
    if (instruction) begin
      tap_clock(1'b1, 1'b0, value);
    end
    tap_clock(1'b0, 1'b0, value);
    tap_clock(1'b0, 1'b0, value);
    for (k = 0; k < length; k++) begin
      tap_clock(k == pause_after - 1 || k == length - 1, data_in[k], value);
      data_out[k] = value;
      if (k == pause_after - 1) begin
        tap_clock(1'b0, 1'b0, value);
        tap_clock(1'b0, 1'b0, value);
        tap_clock(1'b1, 1'b0, value);
        tap_clock(1'b0, 1'b0, value);
      end
    end
    tap_clock(1'b1, 1'b0, value);
    tap_clock(1'b0, 1'b0, value);
  endtask

  task automatic tap_check_idcode();
    logic [3:0] captured;
    logic [63:0] data;
    tap_shift_ir(IR_IDCODE, captured);
    if (captured !== 4'b0101) begin
      fail($sformatf("IR captured %b", captured));
    end
    tap_shift_dr(32, 64'(test_random(65536)), data);
    if (data[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE %h", data[31:0]));
    end
  endtask

  task automatic tap_mbist_request();
    logic [3:0] captured;
    logic [63:0] data;
    tap_shift_ir(IR_MBIST_CTRL, captured);
    tap_shift_dr(1, 64'd1, data);
    mbist_requested();
  endtask

  task automatic tap_mbist_status(output logic [10:0] status);
    logic [3:0] captured;
    logic [63:0] data;
    tap_shift_ir(IR_MBIST_STATUS, captured);
    tap_shift_dr(11, 64'd0, data);
    status = data[10:0];
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void set_rst_n(logic value);
    rst_n = value;
    rst_event_time = $realtime;
  endfunction

  // Clears the bench's view of the clk domain
  function automatic void clk_domain_reset();
    shadow_pose = reset_pose();
    active_pose = reset_pose();
    bench_loaded = 1'b0;
    commit_window = 1'b0;
    flush_outstanding();
  endfunction

  // Held for exactly the given number of edges, from a random phase
  task automatic pulse_rst_n(int cycles);
    #(clk_period * gen_uniform());
    set_rst_n(1'b0);
    bench_loaded = 1'b0;
    repeat (cycles) begin
      @(posedge clk);
    end
    #(clk_period * 0.45 * gen_uniform());
    clk_domain_reset();
    set_rst_n(1'b1);
  endtask

  task automatic pulse_presetn(int cycles);
    #(5.0 * gen_uniform());
    presetn = 1'b0;
    psel <= 1'b0;
    penable <= 1'b0;
    repeat (cycles) begin
      @(posedge pclk);
    end
    #(2.2 * gen_uniform());
    presetn = 1'b1;
  endtask

  task automatic pulse_trst_n(int cycles);
    #(20.0 * gen_uniform());
    trst_n = 1'b0;
    repeat (cycles) begin
      @(posedge tck);
    end
    #(9.0 * gen_uniform());
    trst_n = 1'b1;
  endtask

  task automatic power_on_reset();
    set_rst_n(1'b0);
    presetn = 1'b0;
    trst_n = 1'b0;
    #60.0;
    join_count[0] = 0;
    fork
      begin
        pulse_rst_n(RESET_EDGES + 8);
        join_count[0]++;
      end
      begin
        pulse_presetn(4);
        join_count[0]++;
      end
      begin
        pulse_trst_n(2);
        join_count[0]++;
      end
    join_none
    wait (join_count[0] == 3);
    wait_clk(4);
    checks_on = 1'b1;
  endtask

  // ==========================================================================
  // Loads
  // ==========================================================================

  task automatic start_load(int buffer);
    load_buffer_next = buffer;
    load_go = 1'b1;
  endtask

  // Whole load from the request to qry_ready, with its lengths checked
  task automatic load_and_wait(int buffer, int drain_limit, string label);
    longint request;
    longint transfer_cycles;
    longint total_cycles;
    int start_count;
    start_count = load_count;
    start_load(buffer);
    load_count_mark = start_count;
    wait (load_count != load_count_mark || (rst_n === 1'b0));
    if (rst_n === 1'b0) begin
      return;
    end
    while (load_wait_ready) begin
      @(posedge clk);
      if (edge_count > load_last_edge + 400) begin
        fail("qry_ready did not rise after the load");
        break;
      end
    end
    request = load_request_edge;
    transfer_cycles = load_last_edge - load_first_edge + 1;
    total_cycles = load_ready_edge - request;
    $display("FIGURE %s %0d", label, total_cycles);
    $display("load: %0d cycles to first transfer, %0d cycles of transfers, %0d gaps",
             load_first_edge - request, transfer_cycles, ref_gaps);
    if (transfer_cycles != LOAD_TRANSFERS + ref_gaps) begin
      fail($sformatf("load transfers took %0d cycles with %0d gaps", transfer_cycles, ref_gaps));
    end
    if (total_cycles > LOAD_TRANSFERS + drain_limit) begin
      fail($sformatf("load took %0d cycles, limit %0d", total_cycles, LOAD_TRANSFERS + drain_limit));
    end
  endtask

  // ==========================================================================
  // Traffic helpers
  // ==========================================================================

  // Queries must keep flowing while the engine is loaded and idle
  task automatic stream(int kind, int cycles, int gap_pct, int ready_pct);
    longint taken_before;
    taken_before = accepted_count;
    gen_kind = kind;
    stream_gap_pct = gap_pct;
    res_ready_pct = ready_pct;
    stream_on = 1'b1;
    wait_clk(cycles);
    if (bench_loaded && !load_active && accepted_count < taken_before + cycles / 20) begin
      fail($sformatf("only %0d queries taken in %0d cycles", accepted_count - taken_before, cycles));
    end
  endtask

  task automatic stop_and_drain(int limit);
    stream_on = 1'b0;
    res_hold_low = 1'b0;
    res_ready_pct = 100;
    wait (qry_valid === 1'b0 || !bench_loaded);
    wait_outstanding(limit);
  endtask

  // Long res_ready low stretches inside a stream
  task automatic stream_with_stalls(int kind, int rounds);
    for (int i = 0; i < rounds; i++) begin
      stream(kind, 300 + test_random(600), test_random(30), 40 + test_random(60));
      res_hold_low = 1'b1;
      wait_clk(400 + test_random(1200));
      res_hold_low = 1'b0;
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Power virus and throughput
  task automatic test_workload();
    build_image(0, 0, 0);
    load_and_wait(0, 64, "load_cycles");
    reg_write(A_CTRL, 32'd1);
    commit_pose();
    wait_status_clear(32'h4, 20);
    check_pose_registers();
    reg_expect(A_CTRL, 32'd1, 32'hFFFF_FFFF);

    gen_kind = GEN_WORKLOAD;
    group_place = 0;
    stream_gap_pct = 0;
    res_ready_pct = 100;
    stream_on = 1'b1;
    wait (accepted_count > 0);
    accept_window_count = 0;
    accept_window_start = edge_count;
    accept_window_on = 1'b1;
    wait_clk(20000);
    accept_window_on = 1'b0;
    $display("FIGURE queries_per_kcycle %0d",
             accept_window_count * 1000 / (edge_count - accept_window_start));
    $display("workload: %0d queries in %0d cycles", accept_window_count,
             edge_count - accept_window_start);
    for (int s = 0; s < 8; s++) begin
      if (sector_hits[s] < 2000) begin
        fail($sformatf("sector %0d got only %0d queries", s, sector_hits[s]));
      end
    end
    stop_and_drain(4000);
  endtask

  // Power virus: partitions walking in every cycle of the window, the lanes'
  // operands changing sign in every group, every clock gate open. At
  // LANES = 4 the partitions could walk 8 / 6 query halves a cycle, but the
  // top takes one query a cycle and its merge arbiter one result (one half)
  // a cycle, so at most six partitions can walk without a break. A
  // straddling query also holds one of the 8 merge slots until its second
  // half is merged, and reads the banks in only 7 of its 12 walk cycles.
  // The run therefore sends windows inside sectors 0 to 5 in turn, one
  // query a cycle, and partitions 6 and 7 stay idle. Partition 0, whose
  // activity the partition's own power analysis takes, is among the six.
  task automatic test_virus();
    longint first_edge;
    longint cycles;
    realtime start_time;
    realtime end_time;
    int whole_groups;
    int straddle_groups;
    int whole_share;
    int walk_permille;
    int read_permille;
    int read_ceiling;
    int read_limit;

    if (!$value$plusargs("virus_sectors=%d", virus_sectors)) begin
      virus_sectors = 6;
    end
    if (!$value$plusargs("virus_straddle_pct=%d", virus_straddle_pct)) begin
      virus_straddle_pct = 0;
    end
    if (virus_sectors < 1 || virus_sectors > 8 || virus_straddle_pct < 0 || virus_straddle_pct > 90 ||
        (virus_straddle_pct > 0 && virus_sectors < 8)) begin
      fail($sformatf("virus mix of %0d sectors with %0d%% straddling not supported", virus_sectors,
                     virus_straddle_pct));
      return;
    end
    build_virus_image(0);
    load_and_wait(0, 64, "virus_load_cycles");
    reg_write(A_CTRL, 32'd1);
    reg_write(A_DIST_THR, VIRUS_DIST_THR);
    reg_write(A_NORM_THR, VIRUS_NORM_THR);
    commit_pose();
    wait_status_clear(32'h4, 20);
    check_pose_registers();
    reg_expect(A_CTRL, 32'd1, 32'hFFFF_FFFF);

    // Stream with no gaps, window after the queues have filled
    virus_sector = 0;
    virus_round = 0;
    virus_share = 0;
    virus_pending = 0;
    virus_first_hold = -1;
    virus_start_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    virus_end_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    gen_kind = GEN_VIRUS;
    stream_gap_pct = 0;
    res_ready_pct = 100;
    stream_on = 1'b1;
    wait (accepted_count > 0);
    first_edge = edge_count;
    wait_clk(VIRUS_SETTLE);
    virus_start_edge = edge_count;
    start_time = $realtime;
    accept_window_count = 0;
    accept_window_start = edge_count;
    accept_window_on = 1'b1;
    wait_clk(VIRUS_CYCLES);
    virus_end_edge = edge_count;
    end_time = $realtime;
    accept_window_on = 1'b0;
    wait_clk(50);
    stop_and_drain(4000);

    cycles = virus_end_edge - virus_start_edge;
    $display("FIGURE virus_from_ns %0d", longint'($ceil(start_time)));
    $display("FIGURE virus_to_ns %0d", longint'($floor(end_time)));
    $display("virus: window of %0d cycles from edge %0d, %0d cycles after the first query", cycles,
             virus_start_edge, virus_start_edge - first_edge);
    if (virus_first_hold >= 0) begin
      $display("virus: input first held back %0d cycles after the first query", virus_first_hold - first_edge);
    end
    $display("virus: %0d queries in the window, %0d per 1,000 cycles, sectors 0 to %0d, %0d%% straddling",
             accept_window_count, accept_window_count * 1000 / cycles, virus_sectors - 1,
             virus_straddle_pct);

    // Bank-read ceiling of the mix. At LANES = 4 a window inside a sector
    // reads in all 6 of its walk cycles, so the ceiling is 1000 permille
    // without straddles. A straddle at o = 121 holds 7 columns in the lower
    // sector (slots 0 to 20, 6 groups) and 1 in the upper (slots 21 to 23,
    // 1 group), and at o = 127 the reverse, so it reads in 7 of its 12 walk
    // cycles. With a straddling share x the ceiling is (6 + x) / (6 (1 + x)),
    // 13 of 18 walk cycles or 722 permille at x = 1/2. The limit is 98% of
    // the ceiling. A straddling half always walks groups whose slots are all
    // clipped, so no mix with straddles reads the banks in every cycle.
    whole_groups = reading_groups(16, 0);
    straddle_groups = reading_groups(16, 121) + reading_groups(16, -7) + reading_groups(16, 127) +
                      reading_groups(16, -1);
    whole_share = 100 - virus_straddle_pct;
    read_ceiling = 1000 * (2 * whole_share * whole_groups + virus_straddle_pct * straddle_groups) /
                   (2 * pce_pkg::WALK_CYCLES * (whole_share + 2 * virus_straddle_pct));
    read_limit = 98 * 1000 * (2 * whole_share * whole_groups + virus_straddle_pct * straddle_groups) /
                 (100 * 2 * pce_pkg::WALK_CYCLES * (whole_share + 2 * virus_straddle_pct));
    $display("virus: bank-read ceiling of the mix %0d permille, limit %0d", read_ceiling, read_limit);

    // Walk and bank-read share of each partition
    for (int k = 0; k < 8; k++) begin
      walk_permille = int'(longint'(pce_pkg::WALK_CYCLES * virus_halves[k]) * 1000 / cycles);
      read_permille = int'(longint'(virus_groups[k]) * 1000 / cycles);
      $display("FIGURE virus_walk_permille_s%0d %0d", k, walk_permille);
      $display("FIGURE virus_bank_read_permille_s%0d %0d", k, read_permille);
      $display("virus: partition %0d walked %0d halves reading in %0d cycles", k, virus_halves[k],
               virus_groups[k]);
      if (k >= virus_sectors) begin
        continue;
      end
      if (walk_permille < VIRUS_WALK_PERMILLE) begin
        fail($sformatf("virus: partition %0d not saturated, walking %0d permille, limit %0d", k,
                       walk_permille, VIRUS_WALK_PERMILLE));
      end
      if (read_permille < read_limit) begin
        fail($sformatf("virus: partition %0d not saturated, reading banks %0d permille, limit %0d", k,
                       read_permille, read_limit));
      end
    end

    // Operands and candidates
    $display("virus: pixels passing %0d of %0d (%0d permille), d sign on the pixel's side in %0d of %0d coordinates",
             virus_passes, virus_pixels, (virus_pixels > 0) ? virus_passes * 1000 / virus_pixels : 0, virus_side_matches,
             virus_coordinates);
    $display("virus: halves with 0 to 4 candidates %0d %0d %0d %0d %0d, normal draws repeated %0d, aiming attempts %0d, misses %0d",
             virus_half_counts[0], virus_half_counts[1], virus_half_counts[2], virus_half_counts[3],
             virus_half_counts[4], virus_normal_retries, virus_aim_attempts, virus_aim_misses);
    if (virus_empty_halves > 0) begin
      fail($sformatf("virus: %0d queries with a half that has no passing pixel", virus_empty_halves));
    end
    if (virus_aim_misses > 0) begin
      fail($sformatf("virus: %0d queries missed their ring and column", virus_aim_misses));
    end
  endtask

  // Straddle, wrap, ties, clipping, empty and short results, stalls
  task automatic test_directed();
    build_image(0, 1, 0);
    place_one_half_cases(0, reset_pose());
    load_and_wait(0, 64, "load_cycles");
    stream_with_stalls(GEN_DIRECTED, 4);
    stream(GEN_DIRECTED, 2000, 0, 100);

    // Tighter gates
    reg_write(A_DIST_THR, 32'd700);
    reg_write(A_NORM_THR, 32'd3000);
    commit_pose();
    stream_with_stalls(GEN_DIRECTED, 2);
    stream(GEN_DIRECTED, 1500, 10, 90);

    // Large rotation and translation, so that p' and m saturate
    for (int field = 0; field < 9; field++) begin
      reg_write(pose_address(field), (test_random(2) == 0) ? 32'h7F00 : 32'h8100);
    end
    reg_write(A_TX, 32'h6000);
    reg_write(A_TY, 32'hA000);
    commit_pose();
    stream(GEN_DIRECTED, 600, 0, 100);
    for (int field = 0; field < 12; field++) begin
      reg_write(pose_address(field), pose_field(reset_pose(), field));
    end
    commit_pose();

    // Distance gate closed but for exact hits, then wide open
    reg_write(A_DIST_THR, 32'd0);
    reg_write(A_NORM_THR, 32'h8000);
    commit_pose();
    stream(GEN_DIRECTED, 600, 0, 100);
    reg_write(A_DIST_THR, 32'hFFFF_FFFF);
    reg_write(A_NORM_THR, 32'h7FFF);
    commit_pose();
    stream(GEN_DIRECTED, 600, 0, 100);
    reg_write(A_DIST_THR, 32'h0001_0000);
    reg_write(A_NORM_THR, 32'h8000);
    commit_pose();
    stream(GEN_DIRECTED, 1500, 0, 70);
    stop_and_drain(6000);

    // Four best from one half, one query at a time on the idle engine
    foreach (one_half_queries[i]) begin
      check_one_half(one_half_queries[i], one_half_winners[i]);
      accepted_mark = accepted_count;
      directed_queue.push_back(one_half_queries[i]);
      wait (accepted_count != accepted_mark);
      wait_outstanding(400);
    end
    check_ambiguous();
    check_pose_registers();

    for (int bin = C_ORIGIN; bin <= C_NO_PASS; bin++) begin
      if (coverage[bin] == 0) begin
        fail($sformatf("directed run missed case %0d", bin));
      end
    end
  endtask

  // The expected result must have all four entries in the winning sector and
  // bit 6 of the fourth key clear
  function automatic void check_one_half(logic [95:0] query, int winner);
    logic [159:0] expected;
    bit reached;
    expected = query_result(active_pose, query);
    reached = result_count(expected) == 4 && expected[96 + 6] == 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (int'(expected[32 * k + 23 +: 3]) != winner) begin
        reached = 1'b0;
      end
    end
    if (!reached) begin
      fail($sformatf("one-half case not reached: %s\n  expected %h",
                     describe_query(query, active_pose), expected));
    end
  endfunction

  // Gating lanes: the normal gate decides between candidates, keys order
  // distances of metres, and far straddling queries fall back on the index
  // order, which shows a pixel from outside the sector. CTRL bit 0 changes
  // with every commit, with res_ready stalls in each phase.
  task automatic test_lanes();
    logic [31:0] dist_threshold;
    logic [31:0] norm_threshold;
    build_image(0, 2, 0);
    load_and_wait(0, 64, "load_cycles");
    for (int phase = 0; phase < 5; phase++) begin
      case (phase)
        0, 3: begin
          dist_threshold = 32'h000F_FFFF;
          norm_threshold = 32'(16'(test_random(5001) - 2500));
        end
        1: begin
          dist_threshold = 32'hFFFF_FFFF;
          norm_threshold = 32'h8000;
        end
        2: begin
          dist_threshold = 32'h0040_0000 << test_random(6);
          norm_threshold = 32'(16'(test_random(12001) - 6000));
        end
        default: begin
          dist_threshold = 32'h0002_0000 + 32'(test_random(32'h000E_0000));
          norm_threshold = 32'(16'(test_random(2001) - 1000));
        end
      endcase
      reg_write(A_CTRL, 32'(phase % 2 == 0));
      reg_write(A_DIST_THR, dist_threshold);
      reg_write(A_NORM_THR, norm_threshold);
      commit_pose();
      stream_with_stalls(GEN_LANES, 1);
      stream(GEN_LANES, 1600, 0, 100);
    end
    stop_and_drain(6000);
    check_ambiguous();
    check_pose_registers();
    reg_expect(A_CTRL, 32'd1, 32'hFFFF_FFFF);
  endtask

  // Scan ports before the power-on reset, with the resets still low from time
  // zero: gated to 0 while scan_mode is low, and each chain passes its input
  // to its output while shifting. In the RTL a chain is empty, so its delay is
  // 0. In a stitched netlist the delay is the chain length, found by matching
  // a window of the shifted bits.
  task automatic test_scan();
    logic [35:0] shifted [$];
    logic [35:0] pattern;
    logic [47:0] sent [36];
    logic [47:0] seen [36];
    int sent_at [36][logic [47:0]];
    int delay [36];
    int confirmed [36];
    int done_count;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    repeat (16) begin
      @(negedge clk);
      scan_in = {4'(test_random(16)), next_random(test_seed)};
      #(clk_period / 4.0);
      if (scan_out !== 36'd0) begin
        fail($sformatf("scan_out %h with scan_mode low and scan_in %h", scan_out, scan_in));
      end
    end
    scan_mode = 1'b1;
    scan_en = 1'b1;
    for (int c = 0; c < 36; c++) begin
      delay[c] = -1;
      confirmed[c] = 0;
      sent[c] = '0;
      seen[c] = '0;
    end
    done_count = 0;
    for (int t = 0; t < SCAN_LIMIT && done_count < 36; t++) begin
      @(negedge clk);
      pattern = {4'(test_random(16)), next_random(test_seed)};
      if (t < 4) begin
        pattern = (t % 2 == 0) ? 36'hF_FFFF_FFFF : 36'd0;
      end
      scan_in = pattern;
      shifted.push_back(pattern);
      @(posedge clk);
      for (int c = 0; c < 36; c++) begin
        if (delay[c] >= 0) begin
          if (scan_out[c] !== shifted[t - delay[c]][c]) begin
            fail($sformatf("scan chain %0d: bit %0d out differs from bit %0d in", c, t,
                           t - delay[c]));
            delay[c] = -2;
            done_count++;
          end else begin
            confirmed[c]++;
            if (confirmed[c] == SCAN_CONFIRM) begin
              done_count++;
            end
          end
          continue;
        end
        if (delay[c] == -2) begin
          continue;
        end
        sent[c] = {sent[c][46:0], pattern[c]};
        seen[c] = {seen[c][46:0], scan_out[c]};
        if (t >= 47) begin
          sent_at[c][sent[c]] = t;
          if (!$isunknown(seen[c]) && sent_at[c].exists(seen[c])) begin
            delay[c] = t - sent_at[c][seen[c]];
          end
        end
      end
    end
    for (int c = 0; c < 36; c++) begin
      if (delay[c] == -1 || (delay[c] >= 0 && confirmed[c] < SCAN_CONFIRM)) begin
        fail($sformatf("scan chain %0d: input never seen at its output", c));
      end
    end
    $display("scan: chain delays %0d %0d %0d %0d (chains 0 to 3), %0d (chain 35)", delay[0],
             delay[1], delay[2], delay[3], delay[35]);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    @(negedge clk);
    if (scan_out !== 36'd0) begin
      fail($sformatf("scan_out %h after scan_mode fell", scan_out));
    end
  endtask

  // Load started during full-rate traffic
  task automatic test_load_traffic();
    build_image(0, 0, 1);
    load_and_wait(0, 64, "load_cycles");
    stream(GEN_RANDOM, 3000, 0, 100);
    build_image(1, 0, 2);
    load_and_wait(1, 400, "load_cycles_busy");
    stream(GEN_RANDOM, 2000, 0, 100);

    // A second load while results are held back
    res_hold_low = 1'b1;
    build_image(0, 0, 3);
    start_load(0);
    wait_clk(300);
    res_hold_low = 1'b0;
    res_ready_pct = 60;
    wait (load_count == 3);
    stream(GEN_RANDOM, 2000, 20, 60);
    stop_and_drain(4000);
  endtask

  // Pose and threshold commits in the stream and around loads
  task automatic test_commit();
    pose_t committed;
    logic [31:0] data;
    realtime load_end;
    realtime write_end;
    real angle;

    build_image(0, 0, 4);
    load_and_wait(0, 64, "load_cycles");
    stream(GEN_RANDOM, 800, 0, 100);

    // New pose in the shadows while queries run on the old one
    angle = 20.0 * PI / 180.0;
    reg_write(12'h010, 32'(round_real(16384.0 * $cos(angle))));
    reg_write(12'h014, 32'(-round_real(16384.0 * $sin(angle))) & 32'hFFFF);
    reg_write(12'h01C, 32'(round_real(16384.0 * $sin(angle))));
    reg_write(12'h020, 32'(round_real(16384.0 * $cos(angle))));
    reg_write(A_TX, 32'd100);
    reg_write(A_TY, 32'hFFCE);
    reg_write(12'h03C, 32'd30);
    reg_write(A_DIST_THR, 32'd3000);
    reg_write(A_NORM_THR, 32'd2000);
    stream(GEN_RANDOM, 500, 0, 100);

    // Commit with results held back, then a shadow write that must wait
    committed = shadow_pose;
    res_hold_low = 1'b1;
    commit_pose();
    join_count[1] = 0;
    fork
      begin
        reg_write(A_TX, 32'h0123);
        $display("commit: shadow write after the commit waited %0d pclk cycles", apb_pclk_waits);
        reg_read(A_STATUS, data);
        if (data[2] !== 1'b0) begin
          fail("shadow write completed while its commit was pending");
        end
        join_count[1]++;
      end
      begin
        wait_clk(200);
        res_hold_low = 1'b0;
        res_ready_pct = 80;
        join_count[1]++;
      end
    join_none
    wait (join_count[1] == 2);
    stream(GEN_RANDOM, 1500, 0, 80);
    if (active_pose !== committed) begin
      fail("bench pose tracking lost the commit");
    end
    check_pose_registers();

    // Commit requested during a load waits for its end
    build_image(1, 0, 5);
    start_load(1);
    wait (load_active && load_index > 2000);
    committed = shadow_pose;
    commit_pose();
    reg_read(A_STATUS, data);
    if (data[2] !== 1'b1 || data[1] !== 1'b1) begin
      fail($sformatf("STATUS %h during a load with a commit pending", data));
    end
    reg_write(A_TY, 32'h0042);
    write_end = apb_end_time;
    wait (!load_active);
    load_end = load_last_time;
    if (write_end < load_end) begin
      fail("shadow write completed while its commit waited for the load");
    end
    stream(GEN_RANDOM, 1500, 0, 100);
    check_pose_registers();

    // Commit and load waiting together: the commit goes first
    res_hold_low = 1'b1;
    stream_on = 1'b1;
    wait_clk(300);
    reg_write(A_NORM_THR, 32'd1000);
    commit_pose();
    build_image(0, 0, 6);
    start_load(0);
    for (int i = 0; i < 30; i++) begin
      realtime started;
      started = $realtime;
      reg_read(A_STATUS, data);
      if (data[2] === 1'b1 && load_index > 0 && load_first_time < started) begin
        fail("load ran while a commit was pending");
      end
      if (i == 10) begin
        res_hold_low = 1'b0;
        res_ready_pct = 50;
      end
    end
    wait (load_count == 3);
    stream(GEN_RANDOM, 1500, 0, 100);
    stop_and_drain(4000);
    check_ambiguous();
    check_pose_registers();
  endtask

  // MBIST in mid-traffic, during a load, and over the TAP
  // Cycles from an APB request to the end of the run, with a second request
  // once the run is seen busy
  task automatic mbist_run(input bit again, output longint cycles);
    logic [31:0] data;
    longint start;
    int quiet;
    start = edge_count;
    reg_write(A_CMD, 32'd2);
    if (again) begin
      wait_status_set(32'h8, 200);
      reg_write(A_CMD, 32'd2);
    end
    quiet = 0;
    for (int i = 0; i < 1000 && quiet < 2; i++) begin
      reg_read(A_STATUS, data);
      quiet = (data[4] === 1'b1 && data[3] === 1'b0) ? quiet + 1 : 0;
    end
    if (quiet < 2) begin
      fail("MBIST run did not end");
    end
    cycles = edge_count - start;
  endtask

  task automatic test_mbist();
    logic [31:0] data;
    logic [10:0] tap_status;
    longint gap;
    longint single;
    longint double;

    build_image(0, 0, 7);
    load_and_wait(0, 64, "load_cycles");
    stream(GEN_RANDOM, 1500, 0, 80);

    // Request over APB while queries run, with results held back for a while;
    // earlier queries finish on the old image
    res_hold_low = 1'b1;
    join_count[2] = 0;
    fork
      begin
        reg_write(A_CMD, 32'd2);
        join_count[2]++;
      end
      begin
        wait_clk(300);
        res_hold_low = 1'b0;
        res_ready_pct = 80;
        join_count[2]++;
      end
    join_none
    wait (join_count[2] == 2);
    wait_outstanding(3000);
    for (int i = 0; i < 400; i++) begin
      reg_read(A_STATUS, data);
      if (data[4] === 1'b1 && data[3] === 1'b0) begin
        break;
      end
    end
    if (data[7:0] !== 8'h10 || data[15:8] !== 8'h00) begin
      fail($sformatf("STATUS %h after MBIST", data));
    end
    tap_mbist_status(tap_status);
    if (tap_status !== 11'h002) begin
      fail($sformatf("MBIST_STATUS %h after MBIST", tap_status));
    end

    // One run from idle, then a second request during a run, which adds a run
    mbist_run(1'b0, single);
    mbist_run(1'b1, double);
    $display("mbist: one run %0d cycles, a request during a run %0d cycles", single, double);
    if (single < MBIST_MIN_CYCLES || double < single * 3 / 2) begin
      fail("a request during a run did not add a run");
    end
    reg_expect(A_STATUS, 32'h10, 32'hFFFF_FFFF);
    wait_clk(600);

    // A clk reset clears done and fail
    pulse_rst_n(8);
    wait_clk(4);
    reg_expect(A_STATUS, 32'd0, 32'hFFFF_FFFF);
    tap_mbist_status(tap_status);
    if (tap_status !== 11'h000) begin
      fail($sformatf("MBIST_STATUS %h after a clk reset", tap_status));
    end

    // Reload and run again
    build_image(1, 0, 8);
    load_and_wait(1, 64, "load_cycles");
    stream(GEN_RANDOM, 1500, 0, 80);
    stop_and_drain(3000);

    // A commit and MBIST over the TAP and APB during a load, with a second
    // load waiting behind them; the two MBIST requests join one run
    build_image(0, 0, 9);
    start_load(0);
    wait (load_active && load_index > 3000);
    join_count[3] = 0;
    fork
      begin
        tap_mbist_request();
        join_count[3]++;
      end
      begin
        wait_clk(test_random(400));
        reg_write(A_CMD, 32'd2);
        join_count[3]++;
      end
    join_none
    wait (join_count[3] == 2);
    reg_write(A_NORM_THR, 32'd2500);
    commit_pose();
    reg_read(A_STATUS, data);
    if (data[2:1] !== 2'b11) begin
      fail($sformatf("STATUS %h during a load with a commit waiting", data));
    end
    wait (!load_active);
    build_image(1, 0, 10);
    start_load(1);
    stream_on = 1'b1;
    gen_kind = GEN_RANDOM;
    wait (load_active && load_index > 0);
    gap = load_first_edge - load_last_edge;
    $display("mbist: %0d cycles between the loads", gap);
    if (gap < MBIST_MIN_CYCLES || gap > single * 3 / 2) begin
      fail($sformatf("second load began %0d cycles after the first, one MBIST run takes %0d", gap,
                     single));
    end
    wait (!load_active);
    reg_read(A_STATUS, data);
    if (data[0] !== 1'b1 || data[4] !== 1'b1 || data[5] !== 1'b0) begin
      fail($sformatf("STATUS %h after MBIST and reload", data));
    end
    stream(GEN_RANDOM, 1500, 0, 90);
    stop_and_drain(3000);
  endtask

  // Partitions named in a list such as 0:stuck1,6.2:address, where a bank
  // after the dot narrows the fault to one macro. The kinds are left to the
  // SRAM model, which stops on an unknown one.
  function automatic bit parse_faults(string list, output logic [7:0] mask);
    int sector;
    int bank;
    int field;

    // Field 0 is the partition, 1 the bank and 2 the kind
    mask = '0;
    sector = -1;
    bank = -1;
    field = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        if (field < 2 || sector < 0 || sector > 7 || bank > 7 || mask[sector] === 1'b1) begin
          return 1'b0;
        end
        mask[sector] = 1'b1;
        sector = -1;
        bank = -1;
        field = 0;
      end else if (field == 0 && list.getc(i) == "." && sector >= 0) begin
        field = 1;
      end else if (field < 2 && list.getc(i) == ":") begin
        if (sector < 0 || (field == 1 && bank < 0)) begin
          return 1'b0;
        end
        field = 2;
      end else if (field == 0) begin
        if (list.getc(i) < "0" || list.getc(i) > "9") begin
          return 1'b0;
        end
        sector = (sector < 0 ? 0 : sector * 10) + int'(list.getc(i) - "0");
      end else if (field == 1) begin
        if (list.getc(i) < "0" || list.getc(i) > "9") begin
          return 1'b0;
        end
        bank = (bank < 0 ? 0 : bank * 10) + int'(list.getc(i) - "0");
      end
    end
    return 1'b1;
  endfunction

  // STATUS after a run that found the faulty partitions, without loaded
  function automatic logic [31:0] fault_status();
    return 32'h30 | (32'(fault_mask) << 8);
  endfunction

  task automatic check_fault_status(bit loaded, string where);
    logic [31:0] data;
    logic [10:0] tap_status;
    logic [10:0] tap_expect;
    reg_read(A_STATUS, data);
    if (data !== (fault_status() | 32'(loaded))) begin
      fail($sformatf("STATUS %h %s, expected %h", data, where, fault_status() | 32'(loaded)));
    end
    tap_expect = 11'h006 | (11'(fault_mask) << 3);
    tap_mbist_status(tap_status);
    if (tap_status !== tap_expect) begin
      fail($sformatf("MBIST_STATUS %h %s, expected %h", tap_status, where, tap_expect));
    end
  endtask

  // One MBIST run from APB or the TAP, polled over APB until it has ended.
  // Done must fall once the run starts, and no fault-free partition may fail.
  task automatic fault_run(input bit from_tap, output longint cycles);
    logic [31:0] data;
    longint start;
    int quiet;
    bit started;
    start = edge_count;
    if (from_tap) begin
      tap_mbist_request();
    end else begin
      reg_write(A_CMD, 32'd2);
    end
    quiet = 0;
    started = 1'b0;
    for (int i = 0; i < 1000 && quiet < 2; i++) begin
      reg_read(A_STATUS, data);
      if ((data[15:8] & ~fault_mask) !== 8'd0) begin
        fail($sformatf("STATUS %h during MBIST: fail of a fault-free partition", data));
      end
      if (data[3] === 1'b1 && data[4] === 1'b0) begin
        started = 1'b1;
      end
      quiet = (started && data[4] === 1'b1 && data[3] === 1'b0) ? quiet + 1 : 0;
    end
    if (!started) begin
      fail($sformatf("MBIST run from %s never cleared done (STATUS %h)", from_tap ? "the TAP" : "APB",
                     data));
    end else if (quiet < 2) begin
      fail("MBIST run did not end");
    end
    cycles = edge_count - start;
    if (cycles < MBIST_MIN_CYCLES) begin
      fail($sformatf("MBIST run ended after %0d cycles", cycles));
    end
  endtask

  // MBIST with a fault in some partitions' macros: every run fails in those
  // partitions alone, and the result holds until a new run or a clk reset
  task automatic test_mbist_fault();
    logic [31:0] data;
    logic [10:0] tap_status;
    longint cycles;
    longint start;

    if (!fault_list_valid || fault_mask == 8'h00 || fault_mask == 8'hFF) begin
      fail({"mbist_fault needs +bank_faults=S:KIND or S.B:KIND,.. naming some of partitions 0 to 7, ",
            "each once"});
      return;
    end
    reg_expect(A_STATUS, 32'd0, 32'hFFFF_FFFF);

    // Run from APB on an idle engine
    fault_run(1'b0, cycles);
    $display("mbist_fault: faults %s, partitions %b faulty, run from APB %0d cycles", fault_list,
             fault_mask, cycles);
    check_fault_status(1'b0, "after a run from APB");

    // Held while no run starts
    start = edge_count;
    while (edge_count < start + 1500) begin
      reg_read(A_STATUS, data);
      if (data !== fault_status()) begin
        fail($sformatf("STATUS %h while idle after a failed run", data));
        break;
      end
    end

    // Second run from the TAP
    fault_run(1'b1, cycles);
    $display("mbist_fault: run from the TAP %0d cycles", cycles);
    check_fault_status(1'b0, "after a run from the TAP");

    // Held through a load, then a run clears loaded
    build_image(0, 0, 13);
    load_and_wait(0, 64, "load_cycles");
    check_fault_status(1'b1, "after a load");
    fault_run(1'b0, cycles);
    check_fault_status(1'b0, "after a run that followed a load");

    // A clk reset clears done and fail
    pulse_rst_n(8);
    wait_clk(4);
    reg_expect(A_STATUS, 32'd0, 32'hFFFF_FFFF);
    tap_mbist_status(tap_status);
    if (tap_status !== 11'h000) begin
      fail($sformatf("MBIST_STATUS %h after a clk reset", tap_status));
    end
  endtask

  // rst_n alone in mid-traffic, and APB waiting for the clk domain
  task automatic test_reset_clk();
    logic [31:0] data;
    bit slverr;
    bit aborted;
    realtime release_time;

    build_image(0, 0, 11);
    load_and_wait(0, 64, "load_cycles");
    reg_write(A_TX, 32'd77);
    reg_write(A_NORM_THR, 32'hFC00);
    commit_pose();
    reg_write(A_CTRL, 32'd1);
    stream(GEN_RANDOM, 1500, 10, 70);

    // Reset in mid-traffic; a load request and a register read right after.
    // The load is requested once the clk domain is surely in reset, since a
    // transfer before that may be taken and then lost.
    join_count[4] = 0;
    fork
      begin
        pulse_rst_n(8 + test_random(20));
        join_count[4]++;
      end
      begin
        wait (rst_n === 1'b0);
        wait_clk(RESET_EDGES);
        start_load(0);
        join_count[4]++;
      end
    join_none
    wait (join_count[4] == 2);
    reg_expect(A_TX + A_ACTIVE, 32'd0, 32'hFFFF_FFFF);

    // Reset while a shadow write waits for a commit that waits for the load
    wait (load_active && load_index > 2000);
    reg_write(A_TX, 32'h0999);
    commit_pose();
    join_count[6] = 0;
    fork
      begin
        reg_write(A_TY, 32'h0444);
        join_count[6]++;
      end
      begin
        wait_clk(100);
        join_count[5] = 0;
        fork
          begin
            pulse_rst_n(8 + test_random(8));
            join_count[5]++;
          end
          begin
            wait (rst_n === 1'b0);
            wait_clk(RESET_EDGES);
            start_load(0);
            join_count[5]++;
          end
        join_none
        wait (join_count[5] == 2);
        join_count[6]++;
      end
    join_none
    wait (join_count[6] == 2);
    wait (load_count == 2);
    check_pose_registers();
    stream(GEN_RANDOM, 1500, 10, 80);
    check_pose_registers();
    reg_expect(A_CTRL, 32'd0, 32'hFFFF_FFFF);
    reg_expect(A_STATUS, 32'd1, 32'hFFFF_FFFF);

    // APB accesses made while clk is in reset wait for its end
    reg_write(A_TY, 32'h1111);
    stream_on = 1'b0;
    release_time = 1.0e15;
    #(clk_period * gen_uniform());
    set_rst_n(1'b0);
    bench_loaded = 1'b0;
    wait_clk(12);
    join_count[7] = 0;
    fork
      begin
        apb_access(1'b1, A_TY, 32'h2222, data, slverr, aborted);
        if (apb_end_time < release_time) begin
          fail("APB write completed while clk was in reset");
        end
        apb_access(1'b0, A_TY, 32'd0, data, slverr, aborted);
        if (data[15:0] !== 16'h2222) begin
          fail($sformatf("write made during clk reset reads back %h", data));
        end
        join_count[7]++;
      end
      begin
        wait_clk(150);
        #(clk_period * 0.3);
        clk_domain_reset();
        set_rst_n(1'b1);
        release_time = $realtime;
        join_count[7]++;
      end
    join_none
    wait (join_count[7] == 2);
    set_pose_field(shadow_pose, F_TY, 32'h2222);
    reg_write(A_TX, 32'h3333);
    release_time = 1.0e15;
    join_count[8] = 0;
    fork
      begin
        wait (rst_n === 1'b0);
        wait_clk(6);
        reg_read(A_TX, data);
        if (apb_end_time < release_time) begin
          fail("APB read completed while clk was in reset");
        end
        if (data[15:0] !== 16'h0000) begin
          fail($sformatf("read made during clk reset returned %h", data));
        end
        join_count[8]++;
      end
      begin
        #(clk_period * gen_uniform());
        set_rst_n(1'b0);
        wait_clk(90);
        clk_domain_reset();
        set_rst_n(1'b1);
        release_time = $realtime;
        join_count[8]++;
      end
    join_none
    wait (join_count[8] == 2);
    check_pose_registers();
    stream_on = 1'b0;
    wait_outstanding(100);
  endtask

  // presetn and trst_n alone in mid-traffic, and the TAP registers
  task automatic test_reset_pclk_tck();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [63:0] scan;
    logic [3:0] captured;
    logic [10:0] tap_status;
    bit slverr;
    bit aborted;
    bit unused;

    build_image(0, 0, 12);
    load_and_wait(0, 64, "load_cycles");
    gen_kind = GEN_RANDOM;
    stream_gap_pct = 10;
    res_ready_pct = 80;
    stream_on = 1'b1;

    // TAP registers
    tap_reset_tms();
    tap_check_idcode();
    tap_shift_ir(IR_BYPASS, captured);
    tap_shift_dr(16, 64'hA5C3, scan);
    if (scan[15:0] !== 16'h4B86) begin
      fail($sformatf("BYPASS shifted %h", scan[15:0]));
    end
    tap_shift_ir(4'b0110, captured);
    tap_shift_dr(8, 64'h81, scan);
    if (scan[7:0] !== 8'h02) begin
      fail($sformatf("unknown instruction did not select BYPASS (%h)", scan[7:0]));
    end
    tap_mbist_status(tap_status);
    if (tap_status !== 11'h000) begin
      fail($sformatf("MBIST_STATUS %h before any MBIST", tap_status));
    end

    // Capture-IR straight to Update-IR loads the captured 0101, an unlisted
    // code, so the 11-bit MBIST_STATUS gives way to BYPASS
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_shift_dr(8, 64'h5B, scan);
    if (scan[7:0] !== 8'hB6) begin
      fail($sformatf("IR updated from Capture-IR did not select BYPASS (%h)", scan[7:0]));
    end

    // Shifts broken by Pause states, and an update of MBIST_CTRL straight
    // from Capture-DR, which captures 0 and requests nothing
    tap_shift_paused(1'b1, 4, 2, 64'(IR_IDCODE), scan);
    if (scan[3:0] !== 4'b0101) begin
      fail($sformatf("IR captured %b across a pause", scan[3:0]));
    end
    tap_shift_paused(1'b0, 32, 13, 64'd0, scan);
    if (scan[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE %h across a pause", scan[31:0]));
    end
    tap_shift_ir(IR_MBIST_CTRL, captured);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    expect_no_mbist(1'b0, "(MBIST_CTRL updated from Capture-DR)");
    tap_shift_ir(IR_IDCODE, captured);

    // presetn in the middle of accesses; the access right after must work
    for (int i = 0; i < 6; i++) begin
      old_value = 32'(test_random(65536));
      new_value = 32'(test_random(65536));
      reg_write(A_TX, old_value);
      join_count[9] = 0;
      fork
        begin
          apb_access(1'b1, A_TX, new_value, data, slverr, aborted);
          join_count[9]++;
        end
        begin
          wait_pclk(1 + test_random(8));
          pulse_presetn(4 + test_random(4));
          join_count[9]++;
        end
      join_none
      wait (join_count[9] == 2);
      reg_read(A_TX, data);
      if (data[15:0] !== old_value[15:0] && data[15:0] !== new_value[15:0]) begin
        fail($sformatf("TX %h after a write cut by presetn (old %h new %h)", data, old_value,
                       new_value));
      end
      set_pose_field(shadow_pose, F_TX, data);
    end

    // trst_n in the middle of shifts; the access right after must work
    for (int i = 0; i < 4; i++) begin
      fork
        tap_shift_dr(32, 64'd0, scan);
      join_none
      wait_clk(30 + test_random(400));
      pulse_trst_n(2 + test_random(3));
      disable fork;
      tap_clock(1'b0, 1'b0, unused);
      tap_shift_dr(32, 64'd0, scan);
      if (scan[31:0] !== IDCODE) begin
        fail($sformatf("IDCODE %h in the first access after trst_n", scan[31:0]));
      end
      tap_shift_ir(IR_BYPASS, captured);
    end
    check_pose_registers();
    stream(GEN_RANDOM, 500, 10, 80);
    stop_and_drain(3000);
  endtask

  // STATUS over about 400 cycles: no MBIST run, done as expected
  task automatic expect_no_mbist(bit done, string where = "");
    logic [31:0] data;
    longint start;
    start = edge_count;
    while (edge_count < start + 400) begin
      reg_read(A_STATUS, data);
      if (data[3] !== 1'b0 || data[4] !== done) begin
        fail($sformatf("STATUS %h: MBIST run without a request after a reset %s", data, where));
        break;
      end
    end
  endtask

  // MBIST_CTRL updated during a clk reset, then again from Pause-DR a given
  // number of tck cycles after the reset ends (before it if negative).
  // Reports whether a run followed, then cuts that run with rst_n.
  task automatic tap_update_around_reset(input int pause_cycles, output bit ran);
    logic [31:0] data;
    logic [63:0] scan;
    logic [3:0] captured;
    longint start;
    bit unused;
    tap_shift_ir(IR_MBIST_CTRL, captured);
    #(clk_period * gen_uniform());
    set_rst_n(1'b0);
    bench_loaded = 1'b0;
    wait_clk(RESET_EDGES + 4);
    tap_shift_dr(1, 64'd1, scan);

    // Second update shifted in and parked in Pause-DR
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b1, 1'b1, unused);
    tap_clock(1'b0, 1'b0, unused);
    if (pause_cycles >= 0) begin
      clk_domain_reset();
      set_rst_n(1'b1);
      tap_idle(pause_cycles);
    end
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    if (pause_cycles < 0) begin
      clk_domain_reset();
      set_rst_n(1'b1);
    end

    ran = 1'b0;
    start = edge_count;
    while (edge_count < start + 800 && !ran) begin
      reg_read(A_STATUS, data);
      ran = (data[3] === 1'b1 || data[4] === 1'b1);
    end
    if (ran) begin
      pulse_rst_n(8);
    end
  endtask

  // Minimum-length resets from a random state and across the crossings
  task automatic test_reset_min();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [63:0] scan;
    logic [3:0] captured;
    bit slverr;
    bit aborted;
    realtime start_time;
    int transfer_cycles;
    int offset;
    bit update_ran [7];

    // Random state: part of a load, traffic on every port
    build_image(0, 0, 13);
    start_load(0);
    index_mark = 500 + test_random(3000);
    wait (load_active && load_index > index_mark);
    fork
      reg_write(A_TX, 32'(test_random(65536)));
      tap_check_idcode();
    join_none
    wait_clk(test_random(60));
    join_count[10] = 0;
    fork
      begin
        pulse_rst_n(8);
        join_count[10]++;
      end
      begin
        pulse_presetn(4);
        join_count[10]++;
      end
      begin
        pulse_trst_n(2);
        join_count[10]++;
      end
    join_none
    wait (join_count[10] == 3);
    disable fork;
    psel <= 1'b0;
    penable <= 1'b0;
    tap_reset_tms();
    tap_check_idcode();
    reg_read(A_TX, data);
    set_pose_field(shadow_pose, F_TX, data);

    // Length of a clean write in clk cycles
    start_time = $realtime;
    reg_write(A_TX, 32'h0055);
    transfer_cycles = int'((apb_end_time - start_time) / clk_period) + 2;
    $display("reset_min: an APB write spans %0d clk cycles", transfer_cycles);

    // Each reset, and both, in every cycle of an APB write
    for (int variant = 0; variant < 3; variant++) begin
      for (offset = 0; offset <= transfer_cycles; offset++) begin
        old_value = 32'(1 + test_random(30000));
        new_value = 32'(1 + test_random(30000));
        reg_write(A_TX, old_value);
        join_count[12] = 0;
        fork
          begin
            apb_access(1'b1, A_TX, new_value, data, slverr, aborted);
            join_count[12]++;
          end
          begin
            @(posedge pclk);
            wait_clk(offset);
            join_count[11] = 0;
            fork
              begin
                if (variant != 1) begin
                  pulse_rst_n(8);
                end
                join_count[11]++;
              end
              begin
                if (variant != 0) begin
                  pulse_presetn(4);
                end
                join_count[11]++;
              end
            join_none
            wait (join_count[11] == 2);
            join_count[12]++;
          end
        join_none
        wait (join_count[12] == 2);
        wait_clk(4);
        reg_read(A_TX, data);
        if (variant == 1 ? (data[15:0] !== old_value[15:0] && data[15:0] !== new_value[15:0]) :
                           (data[15:0] !== 16'h0000 && data[15:0] !== new_value[15:0])) begin
          fail($sformatf("TX %h after reset variant %0d at cycle %0d (old %h new %h)", data, variant,
                         offset, old_value, new_value));
        end
        set_pose_field(shadow_pose, F_TX, data);
        reg_write(A_TX, new_value ^ 32'h00FF);
        reg_expect(A_TX, new_value ^ 32'h00FF, 32'hFFFF_FFFF);
      end
    end

    time_mark = tap_update_time;

    // Each reset, and both, across the TAP's MBIST request. A request still
    // crossing when clk is reset is acknowledged but never performed.
    for (int variant = 0; variant < 3; variant++) begin
      for (int step = 0; step < 11; step++) begin
        tap_shift_ir(IR_MBIST_CTRL, captured);
        join_count[14] = 0;
        fork
          begin
            tap_shift_dr(1, 64'd1, scan);
            join_count[14]++;
          end
          begin
            wait (tap_update_time > time_mark);
            #10.0;
            if (step < 6) begin
              wait_clk(step);
            end else begin
              repeat (step - 5) begin
                @(posedge tck);
              end
            end
            join_count[13] = 0;
            fork
              begin
                if (variant != 1) begin
                  pulse_rst_n(8);
                end
                join_count[13]++;
              end
              begin
                if (variant != 0) begin
                  pulse_trst_n(2);
                end
                join_count[13]++;
              end
            join_none
            wait (join_count[13] == 2);
            join_count[14]++;
          end
        join_none
        wait (join_count[14] == 2);
        time_mark = tap_update_time;
        if (variant != 1) begin
          expect_no_mbist(1'b0, $sformatf("(variant %0d, step %0d)", variant, step));
        end else begin
          wait_clk(300);
          pulse_rst_n(8);
          expect_no_mbist(1'b0, $sformatf("(variant %0d, step %0d, cut)", variant, step));
        end

        // A clean request still works; the run is then cut by rst_n once the
        // handshake has settled
        tap_reset_tms();
        tap_mbist_request();
        time_mark = tap_update_time;
        wait_status_set(32'h8, 40);
        wait_clk(300);
        pulse_rst_n(8);
        expect_no_mbist(1'b0, $sformatf("(variant %0d, step %0d, clean request cut)", variant, step));
      end
    end

    // A reset of one domain must not start a run of its own, whichever
    // parity the request handshake was left in
    for (int round = 0; round < 2; round++) begin
      tap_mbist_request();
      wait_status_set(32'h10, 400);
      pulse_trst_n(2);
      expect_no_mbist(1'b1);
      tap_reset_tms();
      pulse_presetn(4);
      expect_no_mbist(1'b1);
      pulse_rst_n(8);
      expect_no_mbist(1'b0);
    end

    // The first update is never performed, being made in a clk reset. The
    // second joins it until the TAP sees the acknowledge, and is kept as a
    // new request from then on, including while the handshake closes.
    for (int pause = -1; pause < 6; pause++) begin
      tap_update_around_reset(pause, update_ran[pause + 1]);
    end
    $display("reset_min: runs after a second update at tck offsets -1 to 5: %b %b %b %b %b %b %b",
             update_ran[0], update_ran[1], update_ran[2], update_ran[3], update_ran[4],
             update_ran[5], update_ran[6]);
    if (update_ran[0]) begin
      fail("MBIST ran for updates made during a clk reset");
    end
    if (!update_ran[6]) begin
      fail("an update after the acknowledge requested no run");
    end
    for (int k = 1; k < 7; k++) begin
      if (update_ran[k - 1] && !update_ran[k]) begin
        fail($sformatf("an update at tck offset %0d ran but a later one at %0d did not", k - 2, k - 1));
      end
    end

    // All three at their minimum, then an access on every port at once
    stream_on = 1'b1;
    gen_kind = GEN_RANDOM;
    join_count[15] = 0;
    fork
      begin
        pulse_rst_n(8);
        join_count[15]++;
      end
      begin
        pulse_presetn(4);
        join_count[15]++;
      end
      begin
        pulse_trst_n(2);
        join_count[15]++;
      end
    join_none
    wait (join_count[15] == 3);
    join_count[16] = 0;
    fork
      begin
        load_and_wait(0, 64, "load_cycles");
        join_count[16]++;
      end
      begin
        reg_expect(A_TX, 32'd0, 32'hFFFF_FFFF);
        join_count[16]++;
      end
      begin
        tap_idle(1);
        tap_shift_dr(32, 64'd0, scan);
        if (scan[31:0] !== IDCODE) begin
          fail($sformatf("IDCODE %h after the resets", scan[31:0]));
        end
        join_count[16]++;
      end
    join_none
    wait (join_count[16] == 3);
    stream(GEN_RANDOM, 1500, 10, 80);
    stop_and_drain(3000);
  endtask

  // Register file: reset values, access, errors
  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] value;
    int field;
    pose_t written;

    reg_expect(A_INFO, {16'd1, 8'd8, 8'(pce_pkg::LANES)}, 32'hFFFF_FFFF);
    reg_expect(A_CTRL, 32'd0, 32'hFFFF_FFFF);
    reg_expect(A_CMD, 32'd0, 32'hFFFF_FFFF);
    reg_expect(A_STATUS, 32'd0, 32'hFFFF_FFFF);
    check_pose_registers();

    // Shadows take writes; the active set waits for a commit
    written = shadow_pose;
    for (field = 0; field < 16; field++) begin
      value = {16'(test_random(65536)), 16'(test_random(65536))};
      reg_write(pose_address(field), value);
      set_pose_field(written, field, value);
    end
    check_pose_registers();
    commit_pose();
    wait_status_clear(32'h4, 20);
    check_pose_registers();

    // Errors change nothing
    reg_write(12'h050, 32'd1, 1'b1);
    reg_read(12'h050, data, 1'b1);
    reg_read(12'h0FC, data, 1'b1);
    reg_read(12'h200, data, 1'b1);
    reg_read(12'hFFC, data, 1'b1);
    reg_read(12'h100, data, 1'b1);
    reg_read(12'h150, data, 1'b1);
    reg_write(A_INFO, 32'd0, 1'b1);
    reg_write(A_STATUS, 32'hFFFF, 1'b1);
    reg_write(A_TX + A_ACTIVE, 32'd5, 1'b1);
    reg_write(A_CMD, 32'd3, 1'b1);
    reg_expect(A_STATUS, 32'd0, 32'hFFFF_FFFF);
    reg_write(A_CMD, 32'd0);
    reg_expect(A_STATUS, 32'd0, 32'hFFFF_FFFF);
    check_pose_registers();
    reg_write(A_CTRL, 32'hFFFF_FFFF);
    reg_expect(A_CTRL, 32'd1, 32'hFFFF_FFFF);
    reg_write(A_CTRL, 32'd0);
    reg_expect(A_CTRL, 32'd0, 32'hFFFF_FFFF);

    // Commit of a second set, with shadow writes queued right behind it
    for (field = 0; field < 16; field++) begin
      reg_write(pose_address(field), {16'(test_random(65536)), 16'(test_random(65536))});
    end
    written = shadow_pose;
    commit_pose();
    reg_write(A_TX, 32'h0777);
    if (active_pose !== written) begin
      fail("bench pose tracking lost the commit");
    end
    check_pose_registers();

    // MBIST with no image, over APB, then the TAP
    reg_write(A_CMD, 32'd2);
    wait_status_set(32'h10, 400);
    reg_expect(A_STATUS, 32'h10, 32'hFFFF_FFFF);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    errors = 0;
    edge_count = 0;
    checks_on = 1'b0;
    gen_seed = 32'h1F2E3D4C;
    test_seed = 32'h5A6B7C8D;
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        gen_seed = gen_seed ^ 32'(seed * 7919);
        test_seed = test_seed ^ 32'(seed * 104729);
      end
    end
    fault_mask = '0;
    fault_list_valid = 1'b0;
    if ($value$plusargs("bank_faults=%s", fault_list)) begin
      fault_list_valid = parse_faults(fault_list, fault_mask);
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    qry_valid = 1'b0;
    qry_data = '0;
    res_ready = 1'b0;
    ref_valid = 1'b0;
    ref_data = '0;
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Every reset is driven low at time zero, before the scan check, because a
    // gate-level run starts from a random state and the design's assertions
    // are disabled only while rst_n is low.
    set_rst_n(1'b0);
    presetn = 1'b0;
    trst_n = 1'b0;

    stream_on = 1'b0;
    stream_gap_pct = 0;
    gen_kind = GEN_RANDOM;
    group_place = 0;
    query_counter = 0;
    accepted_count = 0;
    result_total = 0;
    accept_window_on = 1'b0;
    res_ready_pct = 100;
    res_hold_low = 1'b0;
    res_stall = 1'b0;
    ambiguous_count = 0;
    load_go = 1'b0;
    load_active = 1'b0;
    load_count = 0;
    load_wait_ready = 1'b0;
    mbist_after_load = 1'b0;
    ref_gap_pct = 0;
    load_last_edge = -10;
    load_index = 0;
    rst_low_edges = 0;
    tap_state = TLR;
    trst_recent = 1'b1;
    tap_update_time = 0.0;
    for (int bin = 0; bin < C_BINS; bin++) begin
      coverage[bin] = 0;
    end
    for (int s = 0; s < 8; s++) begin
      sector_hits[s] = 0;
      virus_halves[s] = 0;
      virus_groups[s] = 0;
    end
    for (int count = 0; count < 5; count++) begin
      virus_half_counts[count] = 0;
    end
    virus_empty_halves = 0;
    virus_aim_misses = 0;
    virus_aim_attempts = 0;
    virus_normal_retries = 0;
    virus_pixels = 0;
    virus_passes = 0;
    virus_coordinates = 0;
    virus_side_matches = 0;
    virus_first_hold = -1;
    virus_start_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    virus_end_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    clear_image();
    clk_domain_reset();

    case (test_name)
      "workload":    watchdog_ns = 60000;
      "virus":       watchdog_ns = 60000;
      "reset_min":   watchdog_ns = 200000;
      default:       watchdog_ns = 120000;
    endcase
    $display("test %s", test_name);

    if (test_name == "apb") begin
      test_scan();
    end
    power_on_reset();
    case (test_name)
      "workload":       test_workload();
      "virus":          test_virus();
      "directed":       test_directed();
      "lanes":          test_lanes();
      "load_traffic":   test_load_traffic();
      "commit":         test_commit();
      "mbist":          test_mbist();
      "mbist_fault":    test_mbist_fault();
      "reset_clk":      test_reset_clk();
      "reset_pclk_tck": test_reset_pclk_tck();
      "reset_min":      test_reset_min();
      "apb":            test_apb();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    stream_on = 1'b0;
    if (sb_expect.num() > 0) begin
      fail($sformatf("%0d queries without a result", sb_expect.num()));
    end
    $display("queries %0d, results %0d, loads %0d", accepted_count, result_total, load_count);
    $display("cases: origin %0d outside %0d straddle %0d wrap %0d ring0 %0d ring31 %0d",
             coverage[C_ORIGIN], coverage[C_OUTSIDE], coverage[C_STRADDLE], coverage[C_WRAP],
             coverage[C_RING0], coverage[C_RING31]);
    $display("cases: ties across halves %0d ties %0d counts %0d %0d %0d %0d %0d no pass %0d around commits %0d",
             coverage[C_TIE_ACROSS], coverage[C_TIE_INDEX], coverage[C_COUNT0], coverage[C_COUNT1],
             coverage[C_COUNT2], coverage[C_COUNT3], coverage[C_COUNT4], coverage[C_NO_PASS],
             coverage[C_AMBIGUOUS]);
    if (errors > 0) begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #1.0;
    #(watchdog_ns * 1.0);
    fail("watchdog");
    $display("BENCH FAIL");
    $error("watchdog expired in test %s", test_name);
    $finish;
  end

endmodule
