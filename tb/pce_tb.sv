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
  localparam logic [11:0] A_R00        = 12'h010;
  localparam logic [11:0] A_TX         = 12'h034;
  localparam logic [11:0] A_TY         = 12'h038;
  localparam logic [11:0] A_DIST_THR   = 12'h040;
  localparam logic [11:0] A_NORM_THR   = 12'h044;
  localparam logic [11:0] A_COUNTERS   = 12'h050;
  localparam logic [11:0] A_UNUSED     = 12'h060;
  localparam logic [11:0] A_ACTIVE     = 12'h100;

  localparam int F_TX = 9;
  localparam int F_TY = 10;

  // Event counters, in address order
  localparam int E_QUERY_COUNT  = 0;
  localparam int E_RESULT_COUNT = 1;
  localparam int E_QUERY_STALL  = 2;
  localparam int E_RESULT_STALL = 3;
  localparam int EVENTS         = 4;

  // Release 1.3 identification
  localparam logic [15:0] REVISION       = 16'd3;
  localparam logic [31:0] INFO_LANES4    = 32'h0003_0804;
  localparam logic [31:0] IDCODE_RELEASE = 32'h30CE_8001;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;

  // Edges after ref_valid rises in which a query may still be taken; the
  // first cycle with ref_valid high may transfer a query, the next may not
  localparam int READY_DROP_EDGES = 1;

  // Edges after rst_n falls before the ports must be idle, and after it
  // rises before a counter surely counts every event
  localparam int RESET_EDGES = 4;

  // Port event totals kept by edge
  localparam int TRACE_EDGES = 4096;

  // Accesses repeated at one clk phase
  localparam real PHASE_MARGIN    = 0.1;
  localparam real PHASE_TOLERANCE = 0.025;

  localparam real PCLK_PERIOD = 5.0;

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

  // Every key below saturation. The normals of a window's pixels lie within
  // 55 degrees of the query's normal or of its opposite, in equal numbers,
  // so a cosine of -0.25 passes exactly half of them and the pass bit of a
  // lane changes from one group to the next.
  localparam logic [31:0] VIRUS_DIST_THR      = 32'h000F_FFFF;
  localparam logic [31:0] VIRUS_NORM_THR      = 32'h0000_F000;

  // Normal angle cases a, b and c: query normal code and near pixel's
  // normal code. The decoded normals are 0.0, 54.1 and 44.5 degrees apart,
  // with dot products of 5,377, 5,461 and 8,128, so case b has the larger dot
  // product of a and b but the wider angle.
  localparam logic [2:0][15:0] ANGLE_QUERY_CODE = {16'h7F00, 16'h2A2A, 16'h2A2A};
  localparam logic [2:0][15:0] ANGLE_PIXEL_CODE = {16'h403F, 16'h0000, 16'h2A2A};
  localparam int               ANGLE_CASES      = 3;
  localparam int               ANGLE_QUERIES    = 12;
  localparam int               ANGLE_PHASES     = 6;

  // Normal gate boundary: windows, near pixels a window, thresholds (the
  // cosines of 20, 35, 50, 65, 115 and 140 degrees), the code search in
  // steps around the cone and codes either side, and the largest margin
  // allowed, in LSBs of len(aa). Between about 70 and 110 degrees k is
  // small, and some codes near an axis have no query code within the margin.
  localparam int               BOUNDARY_WINDOWS   = 128;
  localparam int               BOUNDARY_NEAR      = 4;
  localparam int               BOUNDARY_PHASES    = 6;
  localparam logic [5:0][15:0] BOUNDARY_THRESHOLD = {16'hCEF9, 16'hE4F4, 16'h1B0C, 16'h2923, 16'h346D,
                                                     16'h3C24};
  localparam int               BOUNDARY_TURNS     = 256;
  localparam int               BOUNDARY_RADIUS    = 1;
  localparam real              BOUNDARY_MARGIN    = 2.0;

  // Sort value bits: windows a sector, probe keys by variant, first columns
  // of the ring 30 windows, and the bits that must turn a compare both ways
  // at every rank (the ring bits of the index and the low byte of the key).
  // Column f + 1 of 63, 95, 111 or 47 sets each column bit but bit 0 in one
  // window or more.
  localparam int               SORT_VARIANTS = 6;
  localparam int               SORT_WINDOWS  = 4 * SORT_VARIANTS;
  localparam logic [5:0][15:0] SORT_KEY      = {16'h01FF, 16'h0100, 16'h02FF, 16'h01FF, 16'h0200,
                                                16'h0100};
  localparam logic [3:0][7:0]  SORT_FIRST    = {8'd46, 8'd110, 8'd94, 8'd62};
  localparam logic [27:0]      SORT_REQUIRED = 28'h00F_FF80;

  // APB accesses across a clk reset: rst_n falls 0 to 16 ns after the pclk
  // edge that samples the setup phase, in steps of 200 ps, and each access
  // must complete within 8 pclk cycles of its setup phase or of the end of
  // the reset hold, whichever is later
  localparam int  RESET_OFFSETS     = 81;
  localparam real RESET_OFFSET_STEP = 0.2;
  localparam int  RESET_SWEEPS      = 6;
  localparam int  RESET_WAIT_PCLK   = 8;

  // Scan shift: bits compared once a chain's delay is found, and the longest
  // chain searched for in a stitched netlist
  localparam int SCAN_CONFIRM = 64;
  localparam int SCAN_LIMIT = 12000;
  localparam int SCAN_CHAINS = pce_pkg::SCAN_CHAINS;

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
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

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
  string        test_names [$];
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

  // Results kept by ID while a run reads them itself
  bit           keep_results;
  logic [159:0] kept_results [bit [31:0]];

  // Rotated normal m and threshold {all, k} of every query normal code, at
  // the active pose and NORM_THR
  logic [2:0][9:0] code_normal [65536];
  logic [15:0]     code_threshold [65536];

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
  realtime      rst_fall_time;
  int           rst_high_edges;
  realtime      clk_release_time;

  // Last pready rise, and whether the clk side's held read data stood still
  // over the three pclk edges up to it
  realtime      pready_rise_time;
  bit           pready_held_steady;
  logic [31:0]  held_history [3];
  realtime      probe_release_time;

  // Outcomes of the accesses across a clk reset
  typedef struct {
    int accesses;
    int completed_before;
    int completed_after;
    int in_reset;
    int in_reset_early;
    int wrong_value;
    int late;
    int held_moved;
  } reset_tally_t;

  reset_tally_t reset_tally;

  // APB and TAP
  realtime      apb_start_time;
  realtime      apb_end_time;
  int           apb_pclk_waits;
  longint       apb_start_edge;
  longint       apb_end_edge;
  realtime      apb_start_phase;
  longint       apb_start_totals [EVENTS];
  longint       apb_end_totals [EVENTS];
  int           tap_state;
  bit           trst_recent;
  realtime      tap_update_time;

  // Port events since time zero, and totals by edge
  longint       event_total [EVENTS];
  longint       event_trace [EVENTS][TRACE_EDGES];
  longint       event_run [EVENTS];

  // Counter model. A counter holds its base plus the port events after a
  // total that lies between early and late, which differ after a reset or a
  // write at an unknown clk edge.
  logic [31:0]  counter_base [EVENTS];
  longint       counter_from_early [EVENTS];
  longint       counter_from_late [EVENTS];
  longint       counter_settle_edge [EVENTS];
  int           counter_lost [EVENTS];

  // clk phase and access latency
  realtime      clk_rise_time;
  realtime      clk_cycle;
  realtime      access_phase;
  int           access_latency;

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
      #(PCLK_PERIOD / 2.0);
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
    if (keep_results) begin
      kept_results[id] = data;
    end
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
    clk_cycle = $realtime - clk_rise_time;
    clk_rise_time = $realtime;

    // Reset tracking. The clk domain leaves reset at the second edge that
    // samples rst_n high, when the top's two synchronizer stages release it.
    if (rst_n === 1'b0) begin
      rst_low_edges++;
    end else begin
      rst_low_edges = 0;
    end
    if (rst_n !== 1'b1) begin
      rst_high_edges = 0;
    end else if (rst_high_edges < 2) begin
      rst_high_edges++;
      if (rst_high_edges == 2) begin
        clk_release_time = $realtime;
      end
    end
    note_events();

    if (checks_on) begin
      if ($isunknown({qry_ready, res_valid, ref_ready}) && rst_low_edges == 0) begin
        fail("control output unknown");
      end
      if (rst_low_edges >= RESET_EDGES && (qry_ready !== 1'b0 || ref_ready !== 1'b0 ||
                                           res_valid !== 1'b0)) begin
        fail($sformatf("port active while clk is in reset (qry_ready %b ref_ready %b res_valid %b)",
                       qry_ready, ref_ready, res_valid));
      end
      if (scan_mode === 1'b0 && scan_out !== '0) begin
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

  // Port events and counter resets
  function automatic void note_events();
    bit seen [EVENTS];
    seen[E_QUERY_COUNT] = (qry_valid === 1'b1 && qry_ready === 1'b1);
    seen[E_RESULT_COUNT] = (res_valid === 1'b1 && res_ready === 1'b1);
    seen[E_QUERY_STALL] = (qry_valid === 1'b1 && qry_ready !== 1'b1);
    seen[E_RESULT_STALL] = (res_valid === 1'b1 && res_ready !== 1'b1);
    for (int i = 0; i < EVENTS; i++) begin
      if (seen[i]) begin
        event_total[i]++;
        event_run[i]++;
      end else begin
        event_run[i] = 0;
      end
      event_trace[i][edge_count % TRACE_EDGES] = event_total[i];

      if (rst_n !== 1'b1) begin
        counter_base[i] = '0;
        counter_from_early[i] = event_total[i];
        counter_from_late[i] = event_total[i];
        counter_settle_edge[i] = edge_count + RESET_EDGES;
      end else if (edge_count <= counter_settle_edge[i]) begin
        counter_from_late[i] = event_total[i];
      end
    end
  endfunction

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
  // pready and the held read data
  // ==========================================================================

  always @(posedge pready) begin
    pready_rise_time = $realtime;
    pready_held_steady = (held_history[0] === held_history[1] && held_history[1] === held_history[2]);
  end

`ifdef PCE_TB_PROBES
  // Runs on the RTL may look inside the design with this define. The bridge
  // loads prdata from the held read data at the edge that raises pready, so
  // the data must have stood still since the acknowledge crossed, that is at
  // that edge and the two before it. The sign-off runs leave the define out,
  // because a netlist has neither name.
  always @(posedge pclk) begin
    held_history[2] = held_history[1];
    held_history[1] = held_history[0];
    held_history[0] = dut.u_regfile.hold_rdata;
  end

  always @(posedge dut.reset_n) begin
    probe_release_time = $realtime;
  end
`endif

`ifdef PCE_TB_PROBES
  // ==========================================================================
  // Bank reads of each partition
  // ==========================================================================

  // The bank arbiter ORs the words of the lanes that read one bank, which is
  // exact only while two lanes of one cycle on one bank read the same word.
  // The walk outputs are sampled at the falling edge of clk, once settled,
  // and not while scan shifts or a reset holds them.
  int bank_read_pairs;

  function automatic void check_bank_reads(int sector, logic reset_n,
                                           logic [pce_pkg::LANES-1:0] valid,
                                           logic [pce_pkg::LANES-1:0][2:0] bank,
                                           logic [pce_pkg::LANES-1:0][7:0] word);
    if (rst_n !== 1'b1 || reset_n !== 1'b1 || scan_mode !== 1'b0) begin
      return;
    end
    for (int a = 0; a < pce_pkg::LANES; a++) begin
      for (int b = a + 1; b < pce_pkg::LANES; b++) begin
        if (valid[a] === 1'b1 && valid[b] === 1'b1 && bank[a] === bank[b]) begin
          bank_read_pairs++;
          bank_read_same_word: assert (word[a] === word[b])
          else begin
            fail($sformatf("bank_read_same_word: partition %0d lanes %0d and %0d read bank %0d at words %h and %h",
                           sector, a, b, bank[a], word[a], word[b]));
          end
        end
      end
    end
  endfunction

  always @(negedge clk) begin
    check_bank_reads(0, dut.u_sector0.u_bank_arbiter.rst_n, dut.u_sector0.u_bank_arbiter.read_valid,
                     dut.u_sector0.u_bank_arbiter.read_bank, dut.u_sector0.u_bank_arbiter.read_word);
    check_bank_reads(1, dut.u_sector1.u_bank_arbiter.rst_n, dut.u_sector1.u_bank_arbiter.read_valid,
                     dut.u_sector1.u_bank_arbiter.read_bank, dut.u_sector1.u_bank_arbiter.read_word);
    check_bank_reads(2, dut.u_sector2.u_bank_arbiter.rst_n, dut.u_sector2.u_bank_arbiter.read_valid,
                     dut.u_sector2.u_bank_arbiter.read_bank, dut.u_sector2.u_bank_arbiter.read_word);
    check_bank_reads(3, dut.u_sector3.u_bank_arbiter.rst_n, dut.u_sector3.u_bank_arbiter.read_valid,
                     dut.u_sector3.u_bank_arbiter.read_bank, dut.u_sector3.u_bank_arbiter.read_word);
    check_bank_reads(4, dut.u_sector4.u_bank_arbiter.rst_n, dut.u_sector4.u_bank_arbiter.read_valid,
                     dut.u_sector4.u_bank_arbiter.read_bank, dut.u_sector4.u_bank_arbiter.read_word);
    check_bank_reads(5, dut.u_sector5.u_bank_arbiter.rst_n, dut.u_sector5.u_bank_arbiter.read_valid,
                     dut.u_sector5.u_bank_arbiter.read_bank, dut.u_sector5.u_bank_arbiter.read_word);
    check_bank_reads(6, dut.u_sector6.u_bank_arbiter.rst_n, dut.u_sector6.u_bank_arbiter.read_valid,
                     dut.u_sector6.u_bank_arbiter.read_bank, dut.u_sector6.u_bank_arbiter.read_word);
    check_bank_reads(7, dut.u_sector7.u_bank_arbiter.rst_n, dut.u_sector7.u_bank_arbiter.read_valid,
                     dut.u_sector7.u_bank_arbiter.read_bank, dut.u_sector7.u_bank_arbiter.read_word);
  end
`endif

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
                            output logic [31:0] rdata, output bit slverr, output bit aborted,
                            input int wait_limit = 20000);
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
    apb_start_edge = edge_count;
    apb_start_phase = clk_phase($realtime);
    apb_start_totals = event_total;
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
        if (waits > wait_limit) begin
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
    apb_end_edge = edge_count;
    apb_end_totals = event_total;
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
    int counter;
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
    counter = counter_of(address);
    if (counter >= 0) begin
      counter_written(counter, data);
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
  // Event counters
  // ==========================================================================

  function automatic logic [11:0] counter_address(int index);
    return A_COUNTERS + 12'(4 * index);
  endfunction

  function automatic int counter_of(logic [11:0] address);
    if (address >= A_COUNTERS && address < A_COUNTERS + 12'(4 * EVENTS) && address[1:0] == 2'b00) begin
      return int'(address - A_COUNTERS) / 4;
    end
    return -1;
  endfunction

  function automatic string counter_name(int index);
    case (index)
      E_QUERY_COUNT:  return "QUERY_COUNT";
      E_RESULT_COUNT: return "RESULT_COUNT";
      E_QUERY_STALL:  return "QUERY_STALL";
      default:        return "RESULT_STALL";
    endcase
  endfunction

  // Port total after a recent edge
  function automatic longint total_at(int index, longint at_edge);
    if (at_edge > edge_count || edge_count - at_edge >= TRACE_EDGES || at_edge < 0) begin
      fail($sformatf("edge %0d lies outside the event trace (now %0d)", at_edge, edge_count));
      return 0;
    end
    return event_trace[index][at_edge % TRACE_EDGES];
  endfunction

  // Write at an unknown edge inside its access
  function automatic void counter_written(int index, logic [31:0] value);
    counter_base[index] = value;
    counter_from_early[index] = apb_start_totals[index];
    counter_from_late[index] = apb_end_totals[index];
    counter_settle_edge[index] = 0;
  endfunction

  function automatic bit counter_exact(int index);
    return counter_from_early[index] == counter_from_late[index] && edge_count > counter_settle_edge[index];
  endfunction

  // Lowest or highest model value
  function automatic logic [31:0] counter_value(int index, longint total, bit highest);
    if (highest) begin
      return counter_base[index] + 32'(total - counter_from_early[index]);
    end
    if (total < counter_from_late[index]) begin
      return counter_base[index];
    end
    return counter_base[index] + 32'(total - counter_from_late[index]);
  endfunction

  // Read against the model
  task automatic counter_read(input int index, output logic [31:0] data, output bit exact,
                              input string where);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(counter_address(index), data);
    low = counter_value(index, apb_start_totals[index], 1'b0);
    high = counter_value(index, apb_end_totals[index], 1'b1);
    exact = (low == high);
    if (32'(data - low) > 32'(high - low)) begin
      fail($sformatf("%s reads %h %s, expected %h to %h", counter_name(index), data, where, low,
                     high));
    end
  endtask

  // Every counter against the model
  task automatic check_counters(string where, bit exact);
    logic [31:0] data;
    bit single;
    for (int i = 0; i < EVENTS; i++) begin
      counter_read(i, data, single, where);
      if (exact && !single) begin
        fail($sformatf("%s %s is not settled: events at the ports or a reset too close", counter_name(i),
                       where));
      end
    end
  endtask

  // Time since the last rising clk edge
  function automatic realtime clk_phase(realtime moment);
    realtime offset;
    offset = moment - clk_rise_time;
    return offset - clk_cycle * $floor(offset / clk_cycle);
  endfunction

  // A request may be launched at the setup edge or one of the next two pclk
  // edges. Each must keep clear of the rising clk edges, or an access
  // repeated at a slightly different phase is performed one clk edge apart.
  function automatic realtime phase_clearance(realtime phase);
    realtime clearance;
    realtime offset;
    clearance = clk_cycle;
    for (int k = 0; k < 3; k++) begin
      offset = phase + k * PCLK_PERIOD;
      offset = offset - clk_cycle * $floor(offset / clk_cycle);
      if (offset < clearance) begin
        clearance = offset;
      end
      if (clk_cycle - offset < clearance) begin
        clearance = clk_cycle - offset;
      end
    end
    return clearance;
  endfunction

  function automatic bit phase_near(realtime phase, realtime target);
    realtime distance;
    distance = absolute(phase - target);
    if (clk_cycle - distance < distance) begin
      distance = clk_cycle - distance;
    end
    return distance <= PHASE_TOLERANCE;
  endfunction

  // Value with its low k nibbles all ones and nibble k not, so that the next
  // event carries into nibble k
  function automatic logic [31:0] carry_value(int k);
    logic [31:0] value;
    value = {16'(test_random(65536)), 16'(test_random(65536))} | ((32'd1 << (4 * k)) - 32'd1);
    if (value[4 * k +: 4] == 4'hF) begin
      value[4 * k +: 4] = 4'h7;
    end
    return value;
  endfunction

  // Next access set up at a clk phase, or for a negative target at one clear
  // of the clk edges. Where the clocks' periods give no such phase, the
  // phases repeat exactly, and the clearest one serves.
  task automatic wait_access_phase(realtime target);
    realtime phase;
    realtime best;
    best = 0.0;
    for (int i = 0; i < 400; i++) begin
      @(posedge pclk);
      phase = clk_phase($realtime + PCLK_PERIOD);
      if (target >= 0.0 && phase_near(phase, target)) begin
        return;
      end
      if (target < 0.0 && phase_clearance(phase) >= PHASE_MARGIN * clk_cycle) begin
        return;
      end
      if (target < 0.0 && i >= 40 && phase_clearance(phase) >= best) begin
        return;
      end
      if (phase_clearance(phase) > best) begin
        best = phase_clearance(phase);
      end
    end
    fail($sformatf("no pclk edge at clk phase %0.3f ns", target));
  endtask

  // The clk edge of a read is found from a counter whose event is seen in
  // every cycle around it. Its distance from the setup edge then holds for
  // every access set up at the same clk phase.
  task automatic find_access_latency(int index);
    logic [31:0] data;
    longint access;
    int hits;
    wait_access_phase(-1.0);
    reg_read(counter_address(index), data);
    access_phase = apb_start_phase;
    access_latency = -1;
    if (!counter_exact(index)) begin
      fail($sformatf("%s has no exact model for the calibration read", counter_name(index)));
      return;
    end
    if (apb_end_totals[index] - total_at(index, apb_start_edge - 2) !=
        apb_end_edge - apb_start_edge + 2) begin
      fail($sformatf("%s events stopped during the calibration read", counter_name(index)));
      return;
    end

    hits = 0;
    for (longint candidate = apb_start_edge + 1; candidate <= apb_end_edge; candidate++) begin
      if (counter_base[index] + 32'(total_at(index, candidate - 2) - counter_from_early[index]) == data) begin
        hits++;
        access = candidate;
      end
    end
    if (hits != 1) begin
      fail($sformatf("%s reads %h, a value of no clk edge inside the access", counter_name(index), data));
      return;
    end
    access_latency = int'(access - apb_start_edge);
    $display("counters: an access set up at clk phase %0.3f ns is performed %0d clk edges later",
             access_phase, access_latency);
  endtask

  // Write at the calibrated phase
  task automatic counter_write_at_phase(int index, logic [31:0] value);
    longint access;
    if (access_latency < 0) begin
      fail("counter write at a phase with no calibration");
      return;
    end
    wait_access_phase(access_phase);
    reg_write(counter_address(index), value);
    access = apb_start_edge + access_latency;
    counter_base[index] = value;
    counter_from_early[index] = total_at(index, access - 1);
    counter_from_late[index] = counter_from_early[index];
    if (total_at(index, access - 1) != total_at(index, access - 2)) begin
      counter_lost[index]++;
    end
  endtask

  // Read at the calibrated phase
  task automatic counter_read_at_phase(int index, string where);
    logic [31:0] data;
    logic [31:0] expected;
    longint access;
    if (access_latency < 0) begin
      fail("counter read at a phase with no calibration");
      return;
    end
    wait_access_phase(access_phase);
    reg_read(counter_address(index), data);
    access = apb_start_edge + access_latency;
    expected = counter_base[index] + 32'(total_at(index, access - 2) - counter_from_early[index]);
    if (!counter_exact(index)) begin
      fail($sformatf("%s has no exact model %s", counter_name(index), where));
    end else if (data !== expected) begin
      fail($sformatf("%s reads %h %s, expected %h at clk edge %0d", counter_name(index), data, where,
                     expected, access));
    end
  endtask

  // One query whose result waits a given number of cycles. Control changes
  // on falling clk edges, so the clk process takes it at a known edge.
  task automatic query_with_result_stall(int cycles);
    int waited;
    @(negedge clk);
    res_ready_pct = 100;
    res_hold_low = 1'b1;
    directed_queue.push_back(sector_query(test_random(8), active_pose));
    waited = 0;
    while (res_valid !== 1'b1 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (res_valid !== 1'b1) begin
      fail("no result within 400 cycles of a query on the idle engine");
    end
    repeat (cycles - 1) begin
      @(negedge clk);
    end
    res_hold_low = 1'b0;
    wait_outstanding(100);
    wait_clk(4);
  endtask

  // Queries at full rate while results wait, until the input is full and
  // both stall events are seen in every cycle
  task automatic fill_input();
    int waited;
    @(negedge clk);
    res_ready_pct = 100;
    res_hold_low = 1'b1;
    gen_kind = GEN_RANDOM;
    stream_gap_pct = 0;
    stream_on = 1'b1;
    waited = 0;
    while ((event_run[E_QUERY_STALL] < 64 || event_run[E_RESULT_STALL] < 64) && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 3000) begin
      fail("input never full while results waited");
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
    if (value === 1'b0) begin
      rst_fall_time = $realtime;
    end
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

    // Counters against the port counts
    wait_clk(4);
    check_counters("at the end of the workload", 1'b1);
    reg_expect(counter_address(E_QUERY_COUNT), 32'(accepted_count), 32'hFFFF_FFFF);
    reg_expect(counter_address(E_RESULT_COUNT), 32'(result_total), 32'hFFFF_FFFF);
    $display("workload: %0d query and %0d result transfers, %0d query and %0d result stalls",
             event_total[E_QUERY_COUNT], event_total[E_RESULT_COUNT], event_total[E_QUERY_STALL],
             event_total[E_RESULT_STALL]);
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

    // Tighter gates, with normals beyond 70 degrees failing
    reg_write(A_DIST_THR, 32'd700);
    reg_write(A_NORM_THR, 32'h15E4);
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

    // Distance gate closed but for exact hits, then wide open with the
    // normal gate at its top code, which acts as 1.0 and passes only
    // parallel normals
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
  // order, which shows a pixel from outside the sector. The normals are
  // spread over the sphere, so the median cosine is 0. The open set takes
  // a code from -2.0 to -1.0, which acts as -1.0, and the third set draws
  // from the whole code space, where codes beyond 0x4000 act as 1.0. CTRL
  // bit 0 changes with every commit, with res_ready stalls in each phase.
  task automatic test_lanes();
    logic [31:0] dist_threshold;
    logic [31:0] norm_threshold;
    build_image(0, 2, 0);
    load_and_wait(0, 64, "load_cycles");
    for (int phase = 0; phase < 5; phase++) begin
      case (phase)
        0, 3: begin
          dist_threshold = 32'h000F_FFFF;
          norm_threshold = 32'(16'(test_random(8193) - 4096));
        end
        1: begin
          dist_threshold = 32'hFFFF_FFFF;
          norm_threshold = 32'(16'h8000 + 16'(test_random(32'h4001)));
        end
        2: begin
          dist_threshold = 32'h0040_0000 << test_random(6);
          norm_threshold = 32'(16'(test_random(65536)));
        end
        default: begin
          dist_threshold = 32'h0002_0000 + 32'(test_random(32'h000E_0000));
          norm_threshold = 32'(16'(test_random(3277) - 1638));
        end
      endcase
      $display("lanes: set %0d: DIST_THR %h, NORM_THR %h", phase, dist_threshold, norm_threshold[15:0]);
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

  // Normal gate as a cosine. Each window holds one pixel 0.02 m from the
  // query point, and every other pixel of the image lies 12 m or more
  // away, so the normal gate alone decides between that pixel and an empty
  // result. Every result is checked against the model by the scoreboard and
  // against the table below, which follows from the angles of the cases.
  task automatic test_normal_angle();
    logic [95:0]  query [ANGLE_CASES][ANGLE_QUERIES];
    int           near [ANGLE_CASES][ANGLE_QUERIES];
    logic [15:0]  near_key [ANGLE_CASES][ANGLE_QUERIES];
    logic [15:0]  threshold [ANGLE_PHASES];
    string        angle [ANGLE_PHASES];
    logic [2:0]   passing [ANGLE_PHASES];
    int           passed [ANGLE_CASES];
    int           order [ANGLE_CASES];
    logic [159:0] result;
    logic [159:0] expected;
    projection_t  proj;
    dispatch_t    route;
    bit           straddle;
    bit           hit;
    int           ring;
    int           column;
    int           sector;
    int           lower_columns;
    int           slot;
    int           pixel_ring;
    int           pixel_column;
    int           index;
    longint       d2;
    longint       d;
    int           misses;
    int           broken;

    // Thresholds, round(cos(angle) * 16384), and the cases passing at each
    // (bit 0 a, bit 1 b, bit 2 c)
    threshold = '{16'h8000, 16'h2923, 16'h3107, 16'h2000, 16'h15E4, 16'h4000};
    angle     = '{"-1.0 (reset)", "50 degrees", "40 degrees", "60 degrees", "70 degrees", "1.0"};
    passing   = '{3'b111, 3'b101, 3'b001, 3'b111, 3'b111, 3'b001};

    // Cases by angle, narrowest first
    order = '{0, 2, 1};

    // Pixels 20 m out, 12 m or more behind any query point
    for (int r = 0; r < RINGS; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        staged[0][global_index(r, c)] = {surface_point(r + 0.5, c + 0.5, 5120.0),
                                         ANGLE_PIXEL_CODE[(r + c) % ANGLE_CASES]};
      end
    end

    // Queries 8 m out, one ring band a case. Queries 0 to 7 lie inside
    // sectors 0 to 7, and 8 to 11 straddle edges 0-1, 2-3, 5-6 and 7-0 with
    // the near pixel in the lower half, the upper, the lower and the upper.
    for (int k = 0; k < ANGLE_CASES; k++) begin
      ring = 5 + 10 * k;
      for (int j = 0; j < ANGLE_QUERIES; j++) begin
        straddle = (j >= 8);
        if (straddle) begin
          sector = (j == 8) ? 0 : ((j == 9) ? 2 : ((j == 10) ? 5 : 7));
          column = ((sector + 1) * 128) % COLUMNS;
        end else begin
          sector = j;
          column = sector * 128 + 64;
        end
        query[k][j] = {32'd0, surface_point(ring + 0.5, column + 0.5, 2048.0), ANGLE_QUERY_CODE[k]};
        proj = project(active_pose, query[k][j]);
        route = dispatch(proj.column);
        if (proj.empty || int'(proj.ring) != ring || route.straddle != straddle) begin
          fail($sformatf("normal_angle: case %0d query %0d misses its window: %s", k, j,
                         describe_query(query[k][j], active_pose)));
        end

        // Near pixel in a slot that moves from query to query
        lower_columns = 128 - int'(route.first[6:0]);
        if (!straddle) begin
          slot = (5 * j + 7 * k) % 24;
        end else if (j % 2 == 0) begin
          slot = (5 * j + k) % (3 * lower_columns);
        end else begin
          slot = 3 * lower_columns + (5 * j + k) % (24 - 3 * lower_columns);
        end
        pixel_ring = int'(proj.ring) - 1 + slot % 3;
        pixel_column = (int'(proj.column) - 4 + slot / 3 + COLUMNS) % COLUMNS;
        near[k][j] = global_index(pixel_ring, pixel_column);
        staged[0][near[k][j]] = {proj.point[0] + 16'd5, proj.point[1] - 16'd3, proj.point[2] + 16'd2,
                                 ANGLE_PIXEL_CODE[k]};
      end
    end

    // Every window pixel but the near one lies more than 10 m away
    for (int k = 0; k < ANGLE_CASES; k++) begin
      for (int j = 0; j < ANGLE_QUERIES; j++) begin
        proj = project(active_pose, query[k][j]);
        hit = 1'b0;
        for (int n = 0; n < 24; n++) begin
          pixel_ring = int'(proj.ring) - 1 + n % 3;
          pixel_column = (int'(proj.column) - 4 + n / 3 + COLUMNS) % COLUMNS;
          index = global_index(pixel_ring, pixel_column);
          d2 = 0;
          for (int i = 0; i < 3; i++) begin
            d = longint'($signed(proj.point[i])) - longint'($signed(staged[0][index][48 - 16 * i +: 16]));
            d2 += d * d;
          end
          if (index == near[k][j]) begin
            hit = 1'b1;
            near_key[k][j] = 16'(d2 >> 4);
            if (d2 > 655) begin
              fail($sformatf("normal_angle: near pixel %0d of case %0d lies %0d LSB^2 away", index, k, d2));
            end
          end else if (d2 <= 2560 * 2560) begin
            fail($sformatf("normal_angle: pixel %0d in the window of case %0d query %0d lies within 10 m",
                           index, k, j));
          end
        end
        if (!hit) begin
          fail($sformatf("normal_angle: case %0d query %0d has no near pixel in its window", k, j));
        end
      end
    end
    load_and_wait(0, 64, "load_cycles");

    // One pass over every query at each threshold
    keep_results = 1'b1;
    for (int phase = 0; phase < ANGLE_PHASES; phase++) begin
      if (phase > 0) begin
        reg_write(A_NORM_THR, 32'(threshold[phase]));
        commit_pose();
        wait_status_clear(32'h4, 20);
      end
      kept_results.delete();
      for (int k = 0; k < ANGLE_CASES; k++) begin
        for (int j = 0; j < ANGLE_QUERIES; j++) begin
          query[k][j][95:64] = next_id();
          directed_queue.push_back(query[k][j]);
        end
      end
      accepted_mark = accepted_count + ANGLE_CASES * ANGLE_QUERIES;
      wait (accepted_count >= accepted_mark);
      wait_outstanding(2000);

      // Results against the table
      misses = 0;
      for (int k = 0; k < ANGLE_CASES; k++) begin
        passed[k] = 0;
        for (int j = 0; j < ANGLE_QUERIES; j++) begin
          if (!kept_results.exists(query[k][j][95:64])) begin
            fail($sformatf("normal_angle: no result for case %0d query %0d", k, j));
            misses++;
            continue;
          end
          result = kept_results[query[k][j][95:64]];
          hit = result_count(result) == 1 && int'(result[31:16]) == near[k][j];
          passed[k] += int'(hit);
          expected = {query[k][j][95:64], {4{32'hFFFF_FFFF}}};
          if (passing[phase][k]) begin
            expected[31:0] = {16'(near[k][j]), near_key[k][j]};
          end
          if (result !== expected) begin
            misses++;
            fail($sformatf("normal_angle: NORM_THR %h (%s), case %s: %s\n  expected %s\n  actual   %h",
                           threshold[phase], angle[phase], (k == 0) ? "a" : ((k == 1) ? "b" : "c"),
                           describe_query(query[k][j], active_pose),
                           passing[phase][k] ? $sformatf("pixel %0d", near[k][j]) : "an empty result",
                           result));
          end
        end
      end
      // A narrower angle passes wherever a wider one passes
      broken = 0;
      for (int wide = 1; wide < ANGLE_CASES; wide++) begin
        for (int narrow = 0; narrow < wide; narrow++) begin
          if (passed[order[wide]] > 0 && passed[order[narrow]] < ANGLE_QUERIES) begin
            broken++;
            fail($sformatf("normal_angle: NORM_THR %h passes case %s in %0d queries but case %s, at a narrower angle, in only %0d",
                           threshold[phase], (order[wide] == 1) ? "b" : "c", passed[order[wide]],
                           (order[narrow] == 0) ? "a" : "c", passed[order[narrow]]));
          end
        end
      end
      $display("normal_angle: NORM_THR %h (%s): near pixel returned in a %0d, b %0d, c %0d of %0d, %0d differ from the table, angle order broken %0d times",
               threshold[phase], angle[phase], passed[0], passed[1], passed[2], ANGLE_QUERIES, misses, broken);
    end
    keep_results = 1'b0;
    check_pose_registers();
  endtask

  // Row y[13:8] and chord position y[7:0] of len(aa)
  function automatic void length_row(longint aa, output int row, output int chord);
    longint y;
    y = aa;
    while (y > 0 && y < 4096) begin
      y = y << 2;
    end
    while (y >= 16384) begin
      y = y >> 2;
    end
    row = int'(y >> 8);
    chord = int'(y & 255);
  endfunction

  // Rotated normal and threshold of every query normal code
  function automatic void code_thresholds();
    logic [2:0][15:0] moved;
    for (int c = 0; c < 65536; c++) begin
      transform(active_pose, '0, 16'(c), moved, code_normal[c]);
      code_threshold[c] = normal_threshold(code_normal[c], active_pose.norm_thr);
    end
  endfunction

  // Query normal codes on either side of the normal gate's boundary for one
  // pixel normal, from code_thresholds. The search walks the cone of
  // directions at the threshold's angle around the pixel normal and keeps
  // the codes whose S = 256 dot - k len(aa) lies closest to zero, at or above
  // it and below it. A margin is |S| / |k|, in LSBs of len(aa).
  function automatic void boundary_search(logic [15:0] pixel_code, logic [15:0] norm_thr,
                                          output logic [15:0] pass_code, output real pass_margin,
                                          output logic [15:0] fail_code, output real fail_margin);
    longint a[3];
    longint aa;
    longint length;
    longint dot;
    longint k;
    longint s;
    real unit [3];
    real first [3];
    real second [3];
    real toward [3];
    real norm;
    real cosine;
    real sine;
    real turn;
    real margin;
    logic [15:0] guess;
    logic [15:0] code;
    int u;
    int v;
    int axis;

    decode_normal(pixel_code, a);
    aa = a[0] * a[0] + a[1] * a[1] + a[2] * a[2];
    length = table_length(aa);
    norm = $sqrt(real'(aa));
    for (int i = 0; i < 3; i++) begin
      unit[i] = real'(a[i]) / norm;
    end

    // Two axes across the pixel normal, from the coordinate axis least
    // aligned with it
    axis = 0;
    for (int i = 1; i < 3; i++) begin
      if (absolute(unit[i]) < absolute(unit[axis])) begin
        axis = i;
      end
    end
    for (int i = 0; i < 3; i++) begin
      first[i] = ((i == axis) ? 1.0 : 0.0) - unit[axis] * unit[i];
    end
    norm = $sqrt(first[0] * first[0] + first[1] * first[1] + first[2] * first[2]);
    for (int i = 0; i < 3; i++) begin
      first[i] = first[i] / norm;
    end
    second[0] = unit[1] * first[2] - unit[2] * first[1];
    second[1] = unit[2] * first[0] - unit[0] * first[2];
    second[2] = unit[0] * first[1] - unit[1] * first[0];

    cosine = real'($signed(norm_thr)) / 16384.0;
    cosine = (cosine > 1.0) ? 1.0 : ((cosine < -1.0) ? -1.0 : cosine);
    sine = $sqrt(1.0 - cosine * cosine);
    pass_code = pixel_code;
    fail_code = pixel_code;
    pass_margin = 1.0e9;
    fail_margin = 1.0e9;
    for (int step = 0; step < BOUNDARY_TURNS; step++) begin
      turn = 2.0 * PI * real'(step) / real'(BOUNDARY_TURNS);
      for (int i = 0; i < 3; i++) begin
        toward[i] = cosine * unit[i] + sine * ($cos(turn) * first[i] + $sin(turn) * second[i]);
      end
      guess = encode_normal(toward[0], toward[1], toward[2]);

      // Codes around each point of the cone
      for (int du = -BOUNDARY_RADIUS; du <= BOUNDARY_RADIUS; du++) begin
        for (int dv = -BOUNDARY_RADIUS; dv <= BOUNDARY_RADIUS; dv++) begin
          u = int'($signed(guess[15:8])) + du;
          v = int'($signed(guess[7:0])) + dv;
          if (u < -128 || u > 127 || v < -128 || v > 127) begin
            continue;
          end
          code = {8'(u), 8'(v)};
          k = longint'($signed(code_threshold[code][14:0]));
          if (code_threshold[code][15] || k == 0) begin
            continue;
          end
          dot = 0;
          for (int i = 0; i < 3; i++) begin
            dot += longint'($signed(code_normal[code][i])) * a[i];
          end
          s = 256 * dot - k * length;
          margin = real'((s < 0) ? -s : s) / real'((k < 0) ? -k : k);
          if (s >= 0 && margin < pass_margin) begin
            pass_code = code;
            pass_margin = margin;
          end
          if (s < 0 && margin < fail_margin) begin
            fail_code = code;
            fail_margin = margin;
          end
        end
      end
    end
  endfunction

  // Normal gate at its boundary. Each window holds four pixels within 0.04 m
  // of the query point, spread over the lanes (slot k goes to lane k mod
  // LANES), with one normal code a window, and every other pixel of the image
  // lies 12 m or more away. The codes cover every row of the length table
  // that a normal reaches, from the upper half of each row's chord. At each
  // threshold, two queries a window carry the normal codes found by
  // boundary_search, one that passes the four pixels and one that fails
  // them, each within BOUNDARY_MARGIN LSBs of len(aa) of the boundary. Every
  // result is checked against the model by the scoreboard, and must hold the
  // four pixels or none.
  task automatic test_normal_boundary();
    logic [15:0]  code [BOUNDARY_WINDOWS];
    logic [47:0]  point [BOUNDARY_WINDOWS];
    int           near [BOUNDARY_WINDOWS][BOUNDARY_NEAR];
    logic [95:0]  query [BOUNDARY_WINDOWS][2];
    logic [15:0]  candidates [64][$];
    int           row_windows [64];
    int           row_reach [64];
    int           lane_pixels [4];
    longint       a[3];
    longint       aa;
    longint       d2;
    longint       d;
    int           row;
    int           rows;
    int           chord;
    int           count;
    int           pick;
    int           added;
    int           sector;
    int           ring;
    int           column;
    int           slot;
    int           index;
    bit           used [24];
    bit           hit;
    int           hits;
    projection_t  proj;
    dispatch_t    route;
    logic [15:0]  pass_code;
    logic [15:0]  fail_code;
    real          pass_margin;
    real          fail_margin;
    real          widest;
    int           close;
    int           misses;
    logic         pass;
    logic [15:0]  key;
    logic [159:0] result;

    // Pixel normal codes by row, from the upper half of the chord. Rows 16
    // and 57 to 63 hold no code that reaches 128, so they take the upper
    // half of the positions that their codes reach.
    for (int r = 0; r < 64; r++) begin
      candidates[r].delete();
      row_windows[r] = 0;
      row_reach[r] = 0;
    end
    for (int sweep = 0; sweep < 2; sweep++) begin
      for (int c = 0; c < 65536; c++) begin
        decode_normal(16'(c), a);
        aa = a[0] * a[0] + a[1] * a[1] + a[2] * a[2];
        length_row(aa, row, chord);
        if (sweep == 0) begin
          row_reach[row] = (chord > row_reach[row]) ? chord : row_reach[row];
        end else if (chord >= 128 || (row_reach[row] < 128 && 2 * chord >= row_reach[row])) begin
          candidates[row].push_back(16'(c));
        end
      end
    end
    count = 0;
    added = 1;
    while (count < BOUNDARY_WINDOWS && added > 0) begin
      added = 0;
      for (int r = 16; r < 64 && count < BOUNDARY_WINDOWS; r++) begin
        if (candidates[r].size() == 0) begin
          continue;
        end
        pick = test_random(candidates[r].size());
        code[count] = candidates[r][pick];
        candidates[r].delete(pick);
        row_windows[r]++;
        count++;
        added++;
      end
    end
    if (count < BOUNDARY_WINDOWS) begin
      fail($sformatf("normal_boundary: only %0d pixel normal codes", count));
      return;
    end

    // Pixels 20 m out, 12 m or more behind any query point
    for (int r = 0; r < RINGS; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        staged[0][global_index(r, c)] = {surface_point(r + 0.5, c + 0.5, 5120.0), 16'h0000};
      end
    end

    // Windows 8 m out, 16 a sector, at rings 2 to 30 in steps of 4 and first
    // columns 16 and 80
    for (int l = 0; l < 4; l++) begin
      lane_pixels[l] = 0;
    end
    for (int w = 0; w < BOUNDARY_WINDOWS; w++) begin
      sector = w / 16;
      ring = 2 + 4 * ((w / 2) % 8);
      column = sector * 128 + 20 + 64 * (w % 2);
      point[w] = surface_point(ring + 0.5, column + 0.5, 2048.0);
      proj = project(active_pose, {32'd0, point[w], code[w]});
      route = dispatch(proj.column);
      if (proj.empty || int'(proj.ring) != ring || int'(proj.column) != column || route.straddle) begin
        fail($sformatf("normal_boundary: window %0d misses ring %0d column %0d: %s", w, ring, column,
                       describe_query({32'd0, point[w], code[w]}, active_pose)));
        return;
      end

      // Near pixels, one a lane, in slots that move from window to window
      for (int s = 0; s < 24; s++) begin
        used[s] = 1'b0;
      end
      for (int n = 0; n < BOUNDARY_NEAR; n++) begin
        do begin
          slot = n % pce_pkg::LANES + pce_pkg::LANES * test_random(pce_pkg::WALK_CYCLES);
        end while (slot >= 24 || used[slot]);
        used[slot] = 1'b1;
        lane_pixels[slot % pce_pkg::LANES]++;
        near[w][n] = global_index(ring - 1 + slot % 3, column - 4 + slot / 3);
        staged[0][near[w][n]] = {proj.point[0] + 16'(2 * n + 1), proj.point[1] - 16'(n + 2),
                                 proj.point[2] + 16'd3, code[w]};
      end
    end

    // Every window pixel but the near ones lies more than 10 m away
    for (int w = 0; w < BOUNDARY_WINDOWS; w++) begin
      proj = project(active_pose, {32'd0, point[w], code[w]});
      hits = 0;
      for (int s = 0; s < 24; s++) begin
        index = global_index(int'(proj.ring) - 1 + s % 3, int'(proj.column) - 4 + s / 3);
        d2 = 0;
        for (int i = 0; i < 3; i++) begin
          d = longint'($signed(proj.point[i])) - longint'($signed(staged[0][index][48 - 16 * i +: 16]));
          d2 += d * d;
        end
        hit = 1'b0;
        for (int n = 0; n < BOUNDARY_NEAR; n++) begin
          hit |= (index == near[w][n]);
        end
        if (hit) begin
          hits++;
          if (d2 > longint'(active_pose.dist_thr) / 16) begin
            fail($sformatf("normal_boundary: near pixel %0d of window %0d lies %0d LSB^2 away", index, w, d2));
          end
        end else if (d2 <= 2560 * 2560) begin
          fail($sformatf("normal_boundary: pixel %0d in window %0d lies within 10 m", index, w));
        end
      end
      if (hits != BOUNDARY_NEAR) begin
        fail($sformatf("normal_boundary: window %0d holds %0d near pixels", w, hits));
      end
    end
    rows = 0;
    for (int r = 0; r < 64; r++) begin
      rows += int'(row_windows[r] > 0);
    end
    $display("normal_boundary: %0d codes over %0d rows of the length table, near pixels by lane %0d %0d %0d %0d",
             count, rows, lane_pixels[0], lane_pixels[1], lane_pixels[2], lane_pixels[3]);
    load_and_wait(0, 64, "load_cycles");

    // Two queries a window at each threshold
    keep_results = 1'b1;
    res_ready_pct = 100;
    for (int phase = 0; phase < BOUNDARY_PHASES; phase++) begin
      reg_write(A_NORM_THR, 32'(BOUNDARY_THRESHOLD[phase]));
      commit_pose();
      wait_status_clear(32'h4, 20);
      code_thresholds();
      kept_results.delete();
      widest = 0.0;
      close = 0;
      for (int w = 0; w < BOUNDARY_WINDOWS; w++) begin
        boundary_search(code[w], active_pose.norm_thr, pass_code, pass_margin, fail_code, fail_margin);
        if (pass_margin > BOUNDARY_MARGIN || fail_margin > BOUNDARY_MARGIN) begin
          fail($sformatf("normal_boundary: NORM_THR %h, code %h: margins %.2f and %.2f LSBs",
                         BOUNDARY_THRESHOLD[phase], code[w], pass_margin, fail_margin));
        end
        widest = (pass_margin > widest) ? pass_margin : widest;
        widest = (fail_margin > widest) ? fail_margin : widest;
        close += int'(pass_margin < 1.0) + int'(fail_margin < 1.0);
        query[w][1] = {next_id(), point[w], pass_code};
        query[w][0] = {next_id(), point[w], fail_code};

        // The model's gate must agree with the side of each query
        for (int side = 0; side < 2; side++) begin
          proj = project(active_pose, query[w][side]);
          for (int n = 0; n < BOUNDARY_NEAR; n++) begin
            gate(proj.point, proj.normal, staged[0][near[w][n]], active_pose.dist_thr,
                 active_pose.norm_thr, pass, key);
            if (pass !== 1'(side)) begin
              fail($sformatf("normal_boundary: model gives pass %b for pixel %0d of %s", pass,
                             near[w][n], describe_query(query[w][side], active_pose)));
            end
          end
          directed_queue.push_back(query[w][side]);
        end
      end
      accepted_mark = accepted_count + 2 * BOUNDARY_WINDOWS;
      wait (accepted_count >= accepted_mark);
      wait_outstanding(4000);

      // Four pixels or none
      misses = 0;
      for (int w = 0; w < BOUNDARY_WINDOWS; w++) begin
        for (int side = 0; side < 2; side++) begin
          if (!kept_results.exists(query[w][side][95:64])) begin
            fail($sformatf("normal_boundary: no result for window %0d", w));
            misses++;
            continue;
          end
          result = kept_results[query[w][side][95:64]];
          if (result_count(result) != ((side == 1) ? BOUNDARY_NEAR : 0)) begin
            misses++;
            fail($sformatf("normal_boundary: NORM_THR %h: %s\n  expected %s\n  actual   %h",
                           BOUNDARY_THRESHOLD[phase], describe_query(query[w][side], active_pose),
                           (side == 1) ? "the four near pixels" : "an empty result", result));
          end
        end
      end
      $display("normal_boundary: NORM_THR %h: %0d queries, margins up to %.2f LSBs, %0d under 1 LSB, %0d results differ",
               BOUNDARY_THRESHOLD[phase], 2 * BOUNDARY_WINDOWS, widest, close, misses);
    end
    keep_results = 1'b0;
    check_pose_registers();
  endtask

  // Offset d of a vertex from the query point with d2 >> 4 equal to key
  function automatic void key_offset(int key, output int offset [3]);
    longint low;
    longint high;
    longint rest;
    longint dz;
    low = 16 * longint'(key);
    high = low + 15;
    for (int dx = 0; dx * dx <= high; dx++) begin
      for (int dy = 0; dy <= dx && dx * dx + dy * dy <= high; dy++) begin
        rest = low - dx * dx - dy * dy;
        dz = (rest > 0) ? floor_sqrt(rest) : 0;
        if (dz * dz < rest) begin
          dz++;
        end
        if (dx * dx + dy * dy + dz * dz <= high) begin
          offset = '{dx, dy, int'(dz)};
          return;
        end
      end
    end
    fail($sformatf("sort_bits: no offset for key %0d", key));
    offset = '{0, 0, 0};
  endfunction

  // Compares of one window that a single changed bit of a pre-sorted
  // candidate would turn, with the stored entries and candidates of each
  // group taken from the model's gate. A compare of candidate j with stored
  // entry i counts where i + j <= 3, so that the two trade places inside the
  // four best.
  function automatic void sort_compares(projection_t proj, int sector, int first,
                                        inout logic [1:0][3:0][27:0] turned);
    logic [3:0][27:0] stored;
    logic [3:0][27:0] fresh;
    logic [7:0][27:0] both;
    logic [27:0]      value;
    logic [27:0]      moved;
    logic [27:0]      swap;
    logic             pass;
    logic [15:0]      key;
    int               ring;
    int               column;
    stored = '1;
    for (int g = 0; g < pce_pkg::WALK_CYCLES; g++) begin
      for (int l = 0; l < 4; l++) begin
        ring = int'(proj.ring) - 1 + (4 * g + l) % 3;
        column = first + (4 * g + l) / 3;
        fresh[l] = '1;
        if (ring >= 0 && ring <= 31) begin
          gate(proj.point, proj.normal, staged[0][global_index(ring, sector * 128 + column)],
               active_pose.dist_thr, active_pose.norm_thr, pass, key);
          if (pass) begin
            fresh[l] = {key, 5'(ring), 7'(column)};
          end
        end
      end
      for (int a = 0; a < 4; a++) begin
        for (int b = 3; b > a; b--) begin
          if (fresh[b] < fresh[b - 1]) begin
            swap = fresh[b];
            fresh[b] = fresh[b - 1];
            fresh[b - 1] = swap;
          end
        end
      end
      if (g == 0) begin
        stored = fresh;
        continue;
      end

      // Each bit raised where clear and cleared where set
      for (int j = 0; j < 4; j++) begin
        value = fresh[j];
        if (value == '1) begin
          continue;
        end
        for (int b = 0; b < 28; b++) begin
          moved = value ^ (28'd1 << b);
          for (int i = 0; i + j <= 3; i++) begin
            if ((value < stored[i]) != (moved < stored[i])) begin
              turned[value[b] ? 0 : 1][j][b] = 1'b1;
            end
          end
        end
      end

      // Four best of the stored entries and the group
      both = {fresh, stored};
      for (int a = 0; a < 8; a++) begin
        for (int b = 7; b > a; b--) begin
          if (both[b] < both[b - 1]) begin
            swap = both[b];
            both[b] = both[b - 1];
            both[b - 1] = swap;
          end
        end
      end
      stored = both[3:0];
    end
  endfunction

  // Groups of four candidates whose sort values lie a few LSBs apart, in
  // windows of every partition. Group 0 of each window fills the sorter, and
  // in group 1 the candidate of one rank sits next to the lowest stored entry
  // (partner): one key above it, one below it, or with an equal key and the
  // order set by the index.
  task automatic test_sort_bits();
    logic [95:0]            query [8][SORT_WINDOWS];
    logic [1:0][3:0][27:0]  turned [8];
    int                     offset [3];
    int                     keys [8];
    int                     slots [8];
    int                     others [3];
    int                     variant;
    int                     rank;
    int                     side;
    int                     probe_key;
    int                     partner_slot;
    int                     probe_slot;
    int                     ring;
    int                     first;
    int                     count;
    int                     misses;
    int                     short_results;
    projection_t            proj;
    dispatch_t              route;
    logic [27:0]            missing;
    logic [159:0]           result;

    if (pce_pkg::LANES != 4) begin
      fail($sformatf("sort_bits: written for 4 lanes, not %0d", pce_pkg::LANES));
      return;
    end

    // Pixels 20 m out, 12 m or more behind any query point
    for (int r = 0; r < RINGS; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        staged[0][global_index(r, c)] = {surface_point(r + 0.5, c + 0.5, 5120.0), 16'h0000};
      end
    end

    // Windows by variant and rank: variants 0 to 3 at rings 4 to 22, the
    // ring bit window at ring 1 (probe at ring 0) and the column bit window
    // at ring 30 (probe at ring 31)
    for (int s = 0; s < 8; s++) begin
      turned[s] = '0;
      for (int w = 0; w < SORT_WINDOWS; w++) begin
        variant = w / 4;
        rank = w % 4;
        probe_key = int'(SORT_KEY[variant]);
        if (variant < 4) begin
          ring = 4 + 6 * variant;
          first = 8 + 32 * rank;
        end else if (variant == 4) begin
          ring = 1;
          first = 8 + 32 * rank;
        end else begin
          ring = 30;
          first = int'(SORT_FIRST[rank]);
        end
        query[s][w] = {32'd0, surface_point(ring + 0.5, s * 128 + first + 4.5, 2048.0), 16'h0000};
        proj = project(active_pose, query[s][w]);
        route = dispatch(proj.column);
        if (proj.empty || int'(proj.ring) != ring || int'(proj.column) != s * 128 + first + 4
            || route.straddle) begin
          fail($sformatf("sort_bits: window %0d of sector %0d misses ring %0d column %0d: %s", w, s,
                         ring, s * 128 + first + 4, describe_query(query[s][w], active_pose)));
          return;
        end

        // Partner in group 0 and probe in group 1. Above the partner the
        // probe needs the higher index and below it the lower, so that key
        // bit 0 decides too.
        side = (variant < 2) ? 1 : ((variant < 4) ? -1 : 0);
        case (variant)
          0, 1:    partner_slot = ((rank + s) % 2 == 0) ? 0 : 3;
          2, 3:    partner_slot = 2;
          4:       partner_slot = 1;
          default: partner_slot = 2;
        endcase
        case (variant)
          0, 1:    probe_slot = 4 + (rank + s + variant) % 4;
          2, 3:    probe_slot = 4 + ((rank + s + variant) % 3 == 0 ? 0 : 1 + (rank + s + variant) % 3);
          4:       probe_slot = 6;
          default: probe_slot = 5;
        endcase

        // Keys of slots 0 to 7: the partner, stored entries above it, the
        // probe, candidates below and above it
        keys[partner_slot] = probe_key + side;
        count = 0;
        for (int k = 0; k < 4; k++) begin
          if (k != partner_slot) begin
            keys[k] = probe_key + 2 * (count + 1) - ((side == 1) ? 0 : 1);
            count++;
          end
        end
        keys[probe_slot] = probe_key;
        count = 0;
        for (int k = 4; k < 8; k++) begin
          if (k != probe_slot) begin
            others[count] = k;
            count++;
          end
        end
        for (int n = 0; n < 3; n++) begin
          if (n < rank) begin
            keys[others[n]] = probe_key - 2 * (rank - n) - ((side == -1) ? 1 : 0);
          end else begin
            keys[others[n]] = probe_key + 2 * (n - rank + 1) + ((side == 1) ? 1 : 0);
          end
        end
        for (int k = 0; k < 8; k++) begin
          key_offset(keys[k], offset);
          staged[0][global_index(ring - 1 + k % 3, s * 128 + first + k / 3)] =
            {proj.point[0] - 16'(offset[0]), proj.point[1] - 16'(offset[1]), proj.point[2] - 16'(offset[2]),
             16'h0000};
        end
      end
    end

    // Compares that each bit of the sort value decides
    for (int s = 0; s < 8; s++) begin
      for (int w = 0; w < SORT_WINDOWS; w++) begin
        proj = project(active_pose, query[s][w]);
        route = dispatch(proj.column);
        sort_compares(proj, s, int'(route.first), turned[s]);
      end
    end
    missing = '0;
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < 4; j++) begin
        for (int up = 0; up < 2; up++) begin
          missing |= SORT_REQUIRED & ~turned[s][up][j];
        end
      end
    end
    $display("sort_bits: bits that decide a compare, raised by rank %h %h %h %h, cleared by rank %h %h %h %h",
             turned[5][1][0], turned[5][1][1], turned[5][1][2], turned[5][1][3],
             turned[5][0][0], turned[5][0][1], turned[5][0][2], turned[5][0][3]);
    if (missing != '0) begin
      fail($sformatf("sort_bits: sort value bits %h decide no compare at some rank or sector", missing));
    end
    load_and_wait(0, 64, "load_cycles");

    // One query a window, each with four entries
    keep_results = 1'b1;
    res_ready_pct = 100;
    kept_results.delete();
    for (int s = 0; s < 8; s++) begin
      for (int w = 0; w < SORT_WINDOWS; w++) begin
        query[s][w][95:64] = next_id();
        directed_queue.push_back(query[s][w]);
      end
    end
    accepted_mark = accepted_count + 8 * SORT_WINDOWS;
    wait (accepted_count >= accepted_mark);
    wait_outstanding(4000);
    misses = 0;
    short_results = 0;
    for (int s = 0; s < 8; s++) begin
      for (int w = 0; w < SORT_WINDOWS; w++) begin
        if (!kept_results.exists(query[s][w][95:64])) begin
          fail($sformatf("sort_bits: no result for window %0d of sector %0d", w, s));
          misses++;
          continue;
        end
        result = kept_results[query[s][w][95:64]];
        if (result_count(result) != 4) begin
          fail($sformatf("sort_bits: %0d entries for %s", result_count(result),
                         describe_query(query[s][w], active_pose)));
          short_results++;
        end
      end
    end
    $display("sort_bits: %0d queries, %0d without a result, %0d short", 8 * SORT_WINDOWS, misses,
             short_results);
    keep_results = 1'b0;
  endtask

  // APB access to R00 with rst_n falling a given time after the pclk edge
  // that samples the setup phase. A write of 0x2345 over 0x0123 or a read of
  // 0x1234 is sorted by its pready rise: one that rose after rst_n fell must
  // have waited for the end of the reset hold and acted on the reset values,
  // and one that rose before it was cleared by the reset. The hold ends when
  // the clk domain has left reset and two pclk edges have followed the rise
  // of rst_n.
  task automatic access_across_reset(input bit write, input realtime offset, input realtime length,
                                     input string label);
    logic [31:0] data;
    logic [31:0] readback;
    logic [31:0] expected;
    bit          slverr;
    bit          aborted;
    bit          after;
    realtime     rise;
    realtime     setup_edge;
    realtime     fall;
    realtime     release_time;
    realtime     hold_end;
    realtime     limit;
    string       kind;
    string       side;
    string       outcome;

    reg_write(A_R00, write ? 32'h0123 : 32'h1234);
    wait_pclk(2);
    pready_rise_time = 0.0;
    join_count[18] = 0;
    fork
      begin
        apb_access(write, A_R00, 32'h2345, data, slverr, aborted, 4 * RESET_WAIT_PCLK);
        join_count[18]++;
      end
      begin
        wait (psel === 1'b1);
        @(posedge pclk);
        setup_edge = $realtime;

        // 1 ps late, so that no rst_n edge meets a pclk edge in one instant
        #(offset + 0.001);
        set_rst_n(1'b0);
        bench_loaded = 1'b0;
        fall = $realtime;
        #(length);
        clk_domain_reset();
        set_rst_n(1'b1);
        @(posedge pclk);
        @(posedge pclk);
        hold_end = $realtime;
        join_count[18]++;
      end
    join_none
    wait (join_count[18] == 2);
    wait (rst_high_edges == 2);
    wait_clk(2);
    release_time = clk_release_time;
`ifdef PCE_TB_PROBES
    if (probe_release_time > release_time) begin
      release_time = probe_release_time;
    end
`endif
    if (release_time > hold_end) begin
      hold_end = release_time;
    end

    // Sort by the pready rise
    reset_tally.accesses++;
    rise = pready_rise_time;
    if (aborted || rise < setup_edge) begin
      reset_tally.late++;
      fail($sformatf("%s: access at offset %0.1f ns never completed", label, offset));
      return;
    end
    after = rise > fall;
    if (after) begin
      reset_tally.completed_after++;
    end else begin
      reset_tally.completed_before++;
    end

    // pready low from the rst_n fall to the end of the hold
    if (after && rise <= hold_end) begin
      reset_tally.in_reset++;
      if (rise - fall < RESET_EDGES * clk_cycle) begin
        reset_tally.in_reset_early++;
      end
      fail($sformatf("%s: pready rose %0.3f ns after rst_n fell, %0.3f ns before the reset hold ended (offset %0.1f ns)",
                     label, rise - fall, hold_end - rise, offset));
    end

    // Bounded wait
    limit = ((hold_end > setup_edge && after) ? hold_end : setup_edge) + RESET_WAIT_PCLK * PCLK_PERIOD;
    if (apb_end_time > limit) begin
      reset_tally.late++;
      fail($sformatf("%s: access completed %0.3f ns past its bound (offset %0.1f ns)", label,
                     apb_end_time - limit, offset));
    end
    if (slverr) begin
      fail($sformatf("%s: pslverr at offset %0.1f ns", label, offset));
    end

    // Read data held still from the acknowledge to the capture
`ifdef PCE_TB_PROBES
    if (!pready_held_steady) begin
      reset_tally.held_moved++;
      fail($sformatf("%s: held read data changed in the pclk edges before the capture (offset %0.1f ns)",
                     label, offset));
    end
`endif

    // Outcome on R00
    if (write) begin
      reg_read(A_R00, readback);
      expected = after ? 32'h2345 : 32'h4000;
      set_pose_field(shadow_pose, 0, readback);
    end else begin
      readback = data;
      expected = after ? 32'h4000 : 32'h1234;
    end
    if (readback !== expected) begin
      reset_tally.wrong_value++;
      kind = "read";
      outcome = "returned";
      side = "before";
      if (write) begin
        kind = "write";
        outcome = "left R00 at";
      end
      if (after) begin
        side = "after";
      end
      fail($sformatf("%s: %s that completed %0.3f ns %s rst_n fell (offset %0.1f ns) %s %h, expected %h",
                     label, kind, after ? rise - fall : fall - rise, side, offset, outcome, readback,
                     expected));
    end
  endtask

  function automatic string reset_summary(reset_tally_t tally);
    string held;
`ifdef PCE_TB_PROBES
    held = $sformatf("%0d", tally.held_moved);
`else
    held = "(not probed)";
`endif
    return $sformatf("%0d accesses, %0d completed before rst_n fell and %0d after; failed: pready in the reset hold %0d (%0d within %0d clk edges of the fall), value %0d, not complete in bound %0d, held data moved %s",
                     tally.accesses, tally.completed_before, tally.completed_after, tally.in_reset,
                     tally.in_reset_early, RESET_EDGES, tally.wrong_value, tally.late, held);
  endfunction

  // Writes and reads of R00 across a clk reset at its minimum length of
  // 8 clk cycles and at 6.5 ns, with rst_n swept over the access and, in the
  // last two sweeps, moved by a random part of a clk cycle
  task automatic test_apb_reset();
    reset_tally_t total;
    bit           write;
    realtime      length;
    realtime      shift;
    string        label;

    $display("apb_reset: clk period %0.4f ns, pclk period %0.4f ns", clk_cycle, PCLK_PERIOD);
    total = '{default: 0};
    for (int sweep = 0; sweep < RESET_SWEEPS; sweep++) begin
      write = (sweep % 2 == 0);
      length = (sweep / 2 == 1) ? 6.5 : 8.0 * clk_cycle;
      label = $sformatf("rst_n low %0.3f ns", length);
      if (sweep >= 4) begin
        label = {label, " at a random clk phase"};
      end
      if (write) begin
        label = {"writes, ", label};
      end else begin
        label = {"reads, ", label};
      end

      reset_tally = '{default: 0};
      for (int step = 0; step < RESET_OFFSETS; step++) begin
        shift = (sweep >= 4) ? clk_cycle * real'(test_random(1000)) / 1000.0 : 0.0;
        access_across_reset(write, step * RESET_OFFSET_STEP + shift, length, label);
      end
      $display("apb_reset: %s: %s", label, reset_summary(reset_tally));

      total.accesses += reset_tally.accesses;
      total.completed_before += reset_tally.completed_before;
      total.completed_after += reset_tally.completed_after;
      total.in_reset += reset_tally.in_reset;
      total.in_reset_early += reset_tally.in_reset_early;
      total.wrong_value += reset_tally.wrong_value;
      total.late += reset_tally.late;
      total.held_moved += reset_tally.held_moved;
    end
    $display("apb_reset: all sweeps: %s", reset_summary(total));
    check_pose_registers();
  endtask

  // Scan ports before the power-on reset, with the resets still low from time
  // zero: gated to 0 while scan_mode is low, and each chain passes its input
  // to its output while shifting. In the RTL a chain is empty, so its delay is
  // 0. In a stitched netlist the delay is the chain length, found by matching
  // a window of the shifted bits.
  task automatic test_scan();
    logic [SCAN_CHAINS-1:0] shifted [$];
    logic [SCAN_CHAINS-1:0] pattern;
    logic [47:0] sent [SCAN_CHAINS];
    logic [47:0] seen [SCAN_CHAINS];
    int sent_at [SCAN_CHAINS][logic [47:0]];
    int delay [SCAN_CHAINS];
    int confirmed [SCAN_CHAINS];
    int done_count;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    repeat (16) begin
      @(negedge clk);
      scan_in = SCAN_CHAINS'({next_random(test_seed), next_random(test_seed)});
      #(clk_period / 4.0);
      if (scan_out !== '0) begin
        fail($sformatf("scan_out %h with scan_mode low and scan_in %h", scan_out, scan_in));
      end
    end
    scan_mode = 1'b1;
    scan_en = 1'b1;
    for (int c = 0; c < SCAN_CHAINS; c++) begin
      delay[c] = -1;
      confirmed[c] = 0;
      sent[c] = '0;
      seen[c] = '0;
    end
    done_count = 0;
    for (int t = 0; t < SCAN_LIMIT && done_count < SCAN_CHAINS; t++) begin
      @(negedge clk);
      pattern = SCAN_CHAINS'({next_random(test_seed), next_random(test_seed)});
      if (t < 4) begin
        pattern = (t % 2 == 0) ? '1 : '0;
      end
      scan_in = pattern;
      shifted.push_back(pattern);
      @(posedge clk);
      for (int c = 0; c < SCAN_CHAINS; c++) begin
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
    for (int c = 0; c < SCAN_CHAINS; c++) begin
      if (delay[c] == -1 || (delay[c] >= 0 && confirmed[c] < SCAN_CONFIRM)) begin
        fail($sformatf("scan chain %0d: input never seen at its output", c));
      end
    end
    $display("scan: chain delays %0d %0d %0d %0d (chains 0 to 3), %0d (chain %0d)", delay[0],
             delay[1], delay[2], delay[3], delay[SCAN_CHAINS - 1], SCAN_CHAINS - 1);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    @(negedge clk);
    if (scan_out !== '0) begin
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
    reg_write(A_NORM_THR, 32'h1090);  // cos 75 degrees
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
    reg_write(A_NORM_THR, 32'h0594);  // cos 85 degrees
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
    reg_write(A_NORM_THR, 32'h15E4);  // cos 70 degrees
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
    reg_write(A_NORM_THR, 32'hF4E3);  // cos 100 degrees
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

    reg_expect(A_INFO, {REVISION, 8'd8, 8'(pce_pkg::LANES)}, 32'hFFFF_FFFF);
    reg_expect(A_CTRL, 32'd0, 32'hFFFF_FFFF);
    reg_expect(A_CMD, 32'd0, 32'hFFFF_FFFF);
    reg_expect(A_STATUS, 32'd0, 32'hFFFF_FFFF);
    check_pose_registers();
    for (int i = 0; i < EVENTS; i++) begin
      reg_expect(counter_address(i), 32'd0, 32'hFFFF_FFFF);
    end

    // Counters take every bit of a write
    for (int i = 0; i < EVENTS; i++) begin
      reg_write(counter_address(i), {16'(test_random(65536)), 16'(test_random(65536))});
    end
    check_counters("after writes", 1'b1);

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
    reg_write(A_UNUSED, 32'd1, 1'b1);
    reg_read(A_UNUSED, data, 1'b1);
    reg_read(12'h0FC, data, 1'b1);
    reg_read(12'h200, data, 1'b1);
    reg_read(12'hFFC, data, 1'b1);
    reg_read(12'h100, data, 1'b1);
    reg_read(12'h150, data, 1'b1);
    reg_read(12'h15C, data, 1'b1);
    reg_read(12'h052, data, 1'b1);
    reg_write(12'h05D, 32'd1, 1'b1);
    reg_write(A_INFO, 32'd0, 1'b1);
    reg_write(A_STATUS, 32'hFFFF, 1'b1);
    reg_write(A_TX + A_ACTIVE, 32'd5, 1'b1);
    reg_write(A_CMD, 32'd3, 1'b1);
    reg_expect(A_STATUS, 32'd0, 32'hFFFF_FFFF);
    reg_write(A_CMD, 32'd0);
    reg_expect(A_STATUS, 32'd0, 32'hFFFF_FFFF);
    check_pose_registers();
    check_counters("after accesses with errors", 1'b1);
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

  // Event counters: stalls, writes among events, wrap and resets
  task automatic test_counters();
    logic [31:0] data;
    logic [31:0] waited_value;
    longint total_mark;
    int stall_cycles;
    bit single;

    // Revision 3 in INFO and IDCODE
    reg_expect(A_INFO, {REVISION, 8'd8, 8'(pce_pkg::LANES)}, 32'hFFFF_FFFF);
    if (pce_pkg::LANES == 4) begin
      reg_expect(A_INFO, INFO_LANES4, 32'hFFFF_FFFF);
    end
    if (IDCODE !== IDCODE_RELEASE) begin
      fail($sformatf("model IDCODE %h, release 1.3 has %h", IDCODE, IDCODE_RELEASE));
    end
    tap_reset_tms();
    tap_check_idcode();

    // Reset values, writes and presetn
    check_counters("after the power-on reset", 1'b1);
    for (int i = 0; i < EVENTS; i++) begin
      reg_write(counter_address(i), {16'(test_random(65536)), 16'(test_random(65536))});
    end
    check_counters("after writes", 1'b1);
    pulse_presetn(4 + test_random(4));
    check_counters("after presetn", 1'b1);

    // Write among stall events of a query waiting on no image
    directed_queue.push_back(sector_query(test_random(8), active_pose));
    wait (event_run[E_QUERY_STALL] >= 40);
    find_access_latency(E_QUERY_STALL);
    counter_write_at_phase(E_QUERY_STALL, 32'hFFFF_FFF8);
    counter_read_at_phase(E_QUERY_STALL, "after a write over its wrap");
    if (counter_lost[E_QUERY_STALL] == 0) begin
      fail("QUERY_STALL write met no stall event");
    end

    // rst_n with qry_valid held. The reset outlasts the setup and access
    // phases of the read, so that the read waits through it.
    join_count[17] = 0;
    fork
      begin
        pulse_rst_n(RESET_EDGES + 4 * int'(PCLK_PERIOD / clk_period) + test_random(16));
        join_count[17]++;
      end
      begin
        wait (rst_n === 1'b0);
        wait_clk(RESET_EDGES);
        counter_read(E_QUERY_STALL, waited_value, single, "in a read that waited through rst_n");
        join_count[17]++;
      end
    join_none
    wait (join_count[17] == 2);
    if (apb_start_time + 2.0 * PCLK_PERIOD > rst_event_time) begin
      fail("read meant to wait through rst_n began its access phase after the reset");
    end
    if (waited_value < 32'd1 || waited_value > 32'd3) begin
      fail($sformatf("QUERY_STALL reads %0d after rst_n with qry_valid held, expected 1 to 3",
                     waited_value));
    end
    for (int i = 0; i < EVENTS; i++) begin
      counter_read(i, data, single, "right after rst_n with qry_valid held");
      if (i == E_QUERY_STALL && data <= waited_value) begin
        fail($sformatf("QUERY_STALL reads %0d after %0d while qry_valid waits", data, waited_value));
      end
      if (i != E_QUERY_STALL && data !== 32'd0) begin
        fail($sformatf("%s reads %h right after rst_n", counter_name(i), data));
      end
    end

    // Load and commit clear nothing
    build_image(0, 0, 21);
    load_and_wait(0, 64, "load_cycles");
    wait_outstanding(400);
    wait_clk(4);
    check_counters("after the load", 1'b0);
    for (int i = 0; i < EVENTS; i++) begin
      reg_write(counter_address(i), {16'(test_random(65536)), 16'(test_random(65536))});
    end
    reg_write(A_CTRL, 32'd1);
    commit_pose();
    wait_status_clear(32'h4, 20);
    check_counters("after a commit", 1'b1);

    // res_ready low for a known number of cycles while a result waits
    stall_cycles = 20 + test_random(40);
    total_mark = event_total[E_RESULT_STALL];
    query_with_result_stall(stall_cycles);
    if (event_total[E_RESULT_STALL] - total_mark != stall_cycles) begin
      fail($sformatf("result waited %0d cycles at the port, planned %0d",
                     event_total[E_RESULT_STALL] - total_mark, stall_cycles));
    end
    check_counters("after a result stall of known length", 1'b1);

    // Writes, then counting on from the written values
    for (int i = 0; i < EVENTS; i++) begin
      reg_write(counter_address(i), {16'(test_random(65536)), 16'(test_random(65536))});
    end
    stream(GEN_RANDOM, 800, 10, 60);
    stop_and_drain(3000);
    wait_clk(4);
    check_counters("after counting on from written values", 1'b1);

    // Wrap from 0xFFFFFFFF to 0, one event at a time
    for (int i = 0; i < EVENTS; i++) begin
      reg_write(counter_address(i), 32'hFFFF_FFFE);
    end
    for (int step = 0; step < 3; step++) begin
      query_with_result_stall(1);
      for (int i = 0; i < EVENTS; i++) begin
        counter_read(i, data, single, $sformatf("in step %0d of the wrap", step));
        if (i != E_QUERY_STALL && data !== 32'hFFFF_FFFF + 32'(step)) begin
          fail($sformatf("%s reads %h in step %0d of the wrap", counter_name(i), data, step));
        end
      end
    end

    // qry_valid held against a full input while results wait
    fill_input();
    wait_clk(200 + test_random(200));
    stop_and_drain(3000);
    wait_clk(4);
    check_counters("after a full input", 1'b1);

    // Writes among stall events of a full input
    fill_input();
    find_access_latency(E_QUERY_STALL);
    total_mark = apb_start_edge;
    for (int k = 1; k < 8; k++) begin
      for (int i = E_QUERY_STALL; i <= E_RESULT_STALL; i++) begin
        counter_write_at_phase(i, carry_value(k) - 32'd8);
        counter_read_at_phase(i, $sformatf("after a carry into nibble %0d", k));
      end
    end
    counter_read_at_phase(E_RESULT_STALL, "among stall events");
    if (event_run[E_QUERY_STALL] < edge_count - total_mark + 2 ||
        event_run[E_RESULT_STALL] < edge_count - total_mark + 2) begin
      fail("stall events broke off during the accesses");
    end
    stop_and_drain(3000);
    wait_clk(4);
    check_counters("after writes among stall events", 1'b1);

    // Writes among transfers
    gen_kind = GEN_WORKLOAD;
    group_place = 0;
    stream_gap_pct = 0;
    res_ready_pct = 100;
    stream_on = 1'b1;
    wait_clk(100);
    for (int k = 1; k < 8; k++) begin
      for (int i = E_QUERY_COUNT; i <= E_RESULT_COUNT; i++) begin
        counter_write_at_phase(i, carry_value(k) - 32'd8);
        counter_read_at_phase(i, $sformatf("after a carry into nibble %0d", k));
      end
    end
    stop_and_drain(3000);
    wait_clk(4);
    check_counters("after writes among transfers", 1'b1);
    for (int i = 0; i < EVENTS; i++) begin
      if (counter_lost[i] == 0) begin
        fail($sformatf("no %s write met an event", counter_name(i)));
      end
    end

    // rst_n in mid-count, then reads at once
    @(negedge clk);
    res_hold_low = 1'b1;
    accepted_mark = accepted_count + 6;
    for (int k = 0; k < 6; k++) begin
      directed_queue.push_back(sector_query(k, active_pose));
    end
    wait (accepted_count >= accepted_mark);
    wait (event_run[E_RESULT_STALL] >= 16);
    wait_clk(2);
    if (qry_valid !== 1'b0) begin
      fail("qry_valid still high before the reset in mid-count");
    end
    pulse_rst_n(8 + test_random(12));
    res_hold_low = 1'b0;
    for (int i = 0; i < EVENTS; i++) begin
      counter_read(i, data, single, "in the first access after rst_n");
      if (data !== 32'd0) begin
        fail($sformatf("%s reads %h in the first access after rst_n", counter_name(i), data));
      end
    end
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
    keep_results = 1'b0;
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
    rst_high_edges = 0;
    rst_fall_time = 0.0;
    clk_release_time = 0.0;
    probe_release_time = 0.0;
    pready_rise_time = 0.0;
    pready_held_steady = 1'b1;
    held_history = '{32'd0, 32'd0, 32'd0};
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
    for (int i = 0; i < EVENTS; i++) begin
      event_total[i] = 0;
      event_run[i] = 0;
      counter_base[i] = '0;
      counter_from_early[i] = 0;
      counter_from_late[i] = 0;
      counter_settle_edge[i] = 0;
      counter_lost[i] = 0;
    end
    clk_rise_time = 0.0;
    clk_cycle = 1.0;
    access_phase = 0.0;
    access_latency = -1;
    clear_image();
    clk_domain_reset();

    // A run may chain tests, separated by commas, each from its own
    // power-on reset
    test_names.delete();
    begin
      int from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name.getc(i) == ",") begin
          test_names.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      end
    end
    watchdog_ns = 0;
    foreach (test_names[i]) begin
      case (test_names[i])
        "workload":  watchdog_ns += 60000;
        "virus":     watchdog_ns += 60000;
        "reset_min": watchdog_ns += 200000;
        "apb_reset": watchdog_ns += 300000;
        default:     watchdog_ns += 120000;
      endcase
    end
    $display("test %s", test_name);

    foreach (test_names[i]) begin
      if (i > 0) begin
        access_phase = 0.0;
        access_latency = -1;
        clear_image();
      end else if (test_names[i] == "apb") begin
        test_scan();
      end
      power_on_reset();
      run_test(test_names[i]);
    end
    finish_run();
  end

  task automatic run_test(string name);
    case (name)
      "workload":        test_workload();
      "virus":           test_virus();
      "directed":        test_directed();
      "lanes":           test_lanes();
      "normal_angle":    test_normal_angle();
      "normal_boundary": test_normal_boundary();
      "sort_bits":       test_sort_bits();
      "load_traffic":    test_load_traffic();
      "commit":          test_commit();
      "mbist":           test_mbist();
      "mbist_fault":     test_mbist_fault();
      "reset_clk":       test_reset_clk();
      "reset_pclk_tck":  test_reset_pclk_tck();
      "reset_min":       test_reset_min();
      "apb_reset":       test_apb_reset();
      "apb": begin
        test_apb();

        // The counters share the apb run, from a new power-on reset
        access_phase = 0.0;
        access_latency = -1;
        clear_image();
        power_on_reset();
        test_counters();
      end
      "counters":        test_counters();
      default:           fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic finish_run();
    stream_on = 1'b0;
    if (checks_on && rst_n === 1'b1 && presetn === 1'b1) begin
      check_counters("at the end of the run", 1'b0);
    end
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
`ifdef PCE_TB_PROBES
    $display("bank reads: %0d lane pairs on one bank checked", bank_read_pairs);
`endif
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
