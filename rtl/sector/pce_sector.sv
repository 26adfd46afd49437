// ============================================================================
// pce_sector.sv : sector partition
// ============================================================================
module pce_sector
  import pce_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Query bus
  input  logic         sq_valid,
  input  logic [1:0]   sq_type,
  input  logic [127:0] sq_data,
  output logic         sq_credit,

  // Result bus
  output logic         sr_valid,
  output logic [127:0] sr_data,
  input  logic         sr_credit,

  // MBIST
  input  logic         mbist_en,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail,

  // Scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Pipeline stages of a slot group, numbered from the walk
  localparam int STAGE_WALK    = 0;
  localparam int STAGE_SELECT  = 2;
  localparam int STAGE_LANE_0  = 3;
  localparam int STAGE_LANE_2  = 5;
  localparam int STAGE_LANE_4  = 7;
  localparam int STAGE_PRESORT = 8;

  // Lane count. At most 4 lanes keep every walk at 6 cycles or more, which
  // the two query slots of the window walk rely on.
  if (LANES < 1 || LANES > 4) begin : g_lanes_check
    $error("LANES must be 1 to 4");
  end

  // ==========================================================================
  // Port registers
  // ==========================================================================
  // The spine gives these pins little of the cycle, so each is registered
  // before it fans out. The spine receive register and the flops behind
  // sq_credit, sr_valid, mbist_done and mbist_fail still reset from the pin.
  logic reset_n;
  logic test_enable;
  logic test_start;
  logic result_credit;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      test_enable   <= 1'b0;
      test_start    <= 1'b0;
      result_credit <= 1'b0;
    end else begin
      test_enable   <= mbist_en;
      test_start    <= mbist_start;
      result_credit <= sr_credit;
    end
  end

  // ==========================================================================
  // Spine receive
  // ==========================================================================
  logic         query_push;
  logic [112:0] query_packet;
  logic         write_valid;
  logic [2:0]   write_bank;
  logic [7:0]   write_word;
  logic [127:0] write_data;
  logic [31:0]  dist_threshold;
  logic         gates_open;

  pce_spine_receive u_spine_receive (
    .clk            (clk),
    .rst_n          (reset_n),
    .port_rst_n     (rst_n),
    .sq_valid       (sq_valid),
    .sq_type        (sq_type),
    .sq_data        (sq_data),
    .query_push     (query_push),
    .query_packet   (query_packet),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_word     (write_word),
    .write_data     (write_data),
    .dist_threshold (dist_threshold),
    .gates_open     (gates_open)
  );

  // ==========================================================================
  // Query queue
  // ==========================================================================
  logic        head_valid;
  logic [112:0] head_packet;
  logic        walk_start;

  pce_query_queue u_query_queue (
    .clk         (clk),
    .rst_n       (reset_n),
    .port_rst_n  (rst_n),
    .gates_open  (gates_open),
    .scan_en     (scan_en),
    .push        (query_push),
    .push_packet (query_packet),
    .pop         (walk_start),
    .head_valid  (head_valid),
    .head_packet (head_packet),
    .sq_credit   (sq_credit)
  );

  // ==========================================================================
  // Window walk
  // ==========================================================================
  logic                   start_allowed;
  logic                   walk_hold;
  logic                   group_active;
  logic                   group_first;
  logic                   group_last;
  logic                   group_slot;
  logic [LANES-1:0]       walk_valid;
  logic [LANES-1:0][2:0]  walk_bank;
  logic [LANES-1:0][7:0]  walk_word;
  logic [LANES-1:0]       walk_half;
  logic [LANES-1:0][11:0] walk_index;
  logic [1:0][47:0]       slot_point;
  logic [1:0][29:0]       slot_normal;
  logic [1:0][15:0]       slot_scale;
  logic [1:0][5:0]        slot_tag;

  // The walk waits while a reference write or MBIST owns the banks
  assign walk_hold = write_valid || test_enable;

  pce_window_walk u_window_walk (
    .clk           (clk),
    .rst_n         (reset_n),
    .gates_open    (gates_open),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_packet   (head_packet),
    .start         (walk_start),
    .start_allowed (start_allowed),
    .hold          (walk_hold),
    .group_active  (group_active),
    .group_first   (group_first),
    .group_last    (group_last),
    .group_slot    (group_slot),
    .lane_valid    (walk_valid),
    .lane_bank     (walk_bank),
    .lane_word     (walk_word),
    .lane_half     (walk_half),
    .lane_index    (walk_index),
    .slot_point    (slot_point),
    .slot_normal   (slot_normal),
    .slot_scale    (slot_scale),
    .slot_tag      (slot_tag)
  );

  // Group flags along the stages
  logic [STAGE_PRESORT:0] stage_active;
  logic [STAGE_PRESORT:0] stage_first;
  logic [STAGE_PRESORT:0] stage_last;
  logic [STAGE_PRESORT:0] stage_slot;

  assign stage_active[STAGE_WALK] = group_active;
  assign stage_first[STAGE_WALK]  = group_first;
  assign stage_last[STAGE_WALK]   = group_last;
  assign stage_slot[STAGE_WALK]   = group_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_active[STAGE_PRESORT:1] <= '0;
      stage_first[STAGE_PRESORT:1]  <= '0;
      stage_last[STAGE_PRESORT:1]   <= '0;
      stage_slot[STAGE_PRESORT:1]   <= '0;
    end else begin
      stage_active[STAGE_PRESORT:1] <= stage_active[STAGE_PRESORT-1:0];
      stage_first[STAGE_PRESORT:1]  <= stage_first[STAGE_PRESORT-1:0];
      stage_last[STAGE_PRESORT:1]   <= stage_last[STAGE_PRESORT-1:0];
      stage_slot[STAGE_PRESORT:1]   <= stage_slot[STAGE_PRESORT-1:0];
    end
  end

  // ==========================================================================
  // Bank arbiter and banks
  // ==========================================================================
  logic                  test_active;
  logic                  test_write;
  logic [7:0]            test_address;
  logic                  test_data;
  logic [7:0]            bank_enable;
  logic [7:0]            bank_write;
  logic [7:0][7:0]       bank_address;
  logic [127:0]          bank_write_data;
  logic [7:0][127:0]     bank_read_data;

  pce_bank_arbiter u_bank_arbiter (
    .clk             (clk),
    .rst_n           (reset_n),
    .gates_open      (gates_open),
    .scan_en         (scan_en),
    .read_valid      (walk_valid),
    .read_bank       (walk_bank),
    .read_word       (walk_word),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_word      (write_word),
    .write_data      (write_data),
    .test_active     (test_active),
    .test_write      (test_write),
    .test_address    (test_address),
    .test_data       (test_data),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    pce_bank u_bank (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_write_data),
      .read_data  (bank_read_data[bank])
    );
  end

  // ==========================================================================
  // Crossbar
  // ==========================================================================
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][63:0] lane_pixel;
  logic [LANES-1:0][11:0] lane_index;

  pce_crossbar u_crossbar (
    .clk            (clk),
    .rst_n          (reset_n),
    .gates_open     (gates_open),
    .scan_en        (scan_en),
    .group_active   (group_active),
    .walk_valid     (walk_valid),
    .walk_bank      (walk_bank),
    .walk_half      (walk_half),
    .walk_index     (walk_index),
    .bank_read_data (bank_read_data),
    .lane_valid     (lane_valid),
    .lane_pixel     (lane_pixel),
    .lane_index     (lane_index)
  );

  // ==========================================================================
  // Gating lanes
  // ==========================================================================
  logic [47:0]            lane_point;
  logic [29:0]            lane_normal;
  logic [15:0]            lane_scale;
  logic [LANES-1:0]       candidate_valid;
  logic [LANES-1:0][27:0] candidate;



  // Query operands of the groups entering lane stages 0, 1 and 4. The scale
  // is registered a stage ahead, since its slot select fans out to every lane.
  logic scale_clk;

  assign lane_point  = slot_point[stage_slot[STAGE_SELECT]];
  assign lane_normal = slot_normal[stage_slot[STAGE_LANE_0]];

  pce_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (stage_active[STAGE_LANE_2]),
    .force_open  (gates_open),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    lane_scale <= slot_scale[stage_slot[STAGE_LANE_2]];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pce_gating_lane u_lane (
      .clk            (clk),
      .rst_n          (reset_n),
      .gates_open     (gates_open),
      .scan_en        (scan_en),
      .in_valid       (lane_valid[lane]),
      .in_pixel       (lane_pixel[lane]),
      .in_index       (lane_index[lane]),
      .point          (lane_point),
      .normal         (lane_normal),
      .scale          (lane_scale),
      .dist_threshold (dist_threshold),
      .out_valid      (candidate_valid[lane]),
      .out_candidate  (candidate[lane])
    );
  end

  // ==========================================================================
  // Four-best sorter
  // ==========================================================================
  logic [LANES-1:0][27:0] sorted;
  logic [2:0]             sorted_count;
  logic                   result_done;
  logic                   result_taken;
  logic [3:0][27:0]       best;
  logic [2:0]             best_count;
  logic [5:0]             best_tag;

  pce_presort u_presort (
    .clk             (clk),
    .gates_open      (gates_open),
    .scan_en         (scan_en),
    .group_active    (stage_active[STAGE_LANE_4]),
    .candidate_valid (candidate_valid),
    .candidate       (candidate),
    .sorted          (sorted),
    .sorted_count    (sorted_count)
  );

  pce_sorter u_sorter (
    .clk          (clk),
    .rst_n        (reset_n),
    .gates_open   (gates_open),
    .scan_en      (scan_en),
    .group_active (stage_active[STAGE_PRESORT]),
    .group_first  (stage_first[STAGE_PRESORT]),
    .group_last   (stage_last[STAGE_PRESORT]),
    .sorted       (sorted),
    .sorted_count (sorted_count),
    .group_tag    (slot_tag[stage_slot[STAGE_PRESORT]]),
    .result_done  (result_done),
    .result_taken (result_taken),
    .best         (best),
    .best_count   (best_count),
    .best_tag     (best_tag)
  );

  // ==========================================================================
  // Result send
  // ==========================================================================
  pce_result_send u_result_send (
    .clk           (clk),
    .rst_n         (reset_n),
    .port_rst_n    (rst_n),
    .gates_open    (gates_open),
    .scan_en       (scan_en),
    .result_done   (result_done),
    .result_taken  (result_taken),
    .best          (best),
    .best_count    (best_count),
    .best_tag      (best_tag),
    .walk_start    (walk_start),
    .start_allowed (start_allowed),
    .sr_valid      (sr_valid),
    .sr_data       (sr_data),
    .sr_credit     (result_credit)
  );

  // ==========================================================================
  // MBIST
  // ==========================================================================
  pce_mbist u_mbist (
    .clk            (clk),
    .rst_n          (reset_n),
    .port_rst_n     (rst_n),
    .gates_open     (gates_open),
    .scan_en        (scan_en),
    .mbist_en       (test_enable),
    .mbist_start    (test_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .test_active    (test_active),
    .test_write     (test_write),
    .test_address   (test_address),
    .test_data      (test_data),
    .bank_read_data (bank_read_data)
  );

  // ==========================================================================
  // Scan ports
  // ==========================================================================
  // The chains are stitched between the input and output gates after
  // placement. In the RTL each gated input feeds its output gate directly.
  logic [3:0] scan_in_gated;

  for (genvar chain = 0; chain < 4; chain++) begin : g_scan
    pce_scan_gate u_scan_in_gate (
      .scan_mode (scan_mode),
      .data_in   (scan_in[chain]),
      .data_out  (scan_in_gated[chain])
    );

    pce_scan_gate u_scan_out_gate (
      .scan_mode (scan_mode),
      .data_in   (scan_in_gated[chain]),
      .data_out  (scan_out[chain])
    );
  end

endmodule
