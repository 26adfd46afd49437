// ============================================================================
// pce_top.sv : top level of the correspondence engine
// ============================================================================
module pce_top
  import pce_pkg::*;
(
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         tck,
  input  logic         trst_n,

  // Query stream
  input  logic         qry_valid,
  output logic         qry_ready,
  input  logic [95:0]  qry_data,

  // Result stream
  output logic         res_valid,
  input  logic         res_ready,
  output logic [159:0] res_data,

  // Reference load
  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [127:0] ref_data,

  // APB
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // TAP
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // Scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out
);


  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic reset_n;
  logic apb_clk;

  // rst_n enters on its own two stages; each partition gets it through the
  // stages of its spine
  pce_sync u_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (reset_n)
  );

  // The APB bridge runs on clk while scan_mode is high
  pce_clock_mux u_apb_clock_mux (
    .func_clk    (pclk),
    .test_clk    (clk),
    .test_select (scan_mode),
    .clk_out     (apb_clk)
  );

  // ==========================================================================
  // Register file and APB bridge
  // ==========================================================================
  logic             apb_request;
  logic [11:0]      apb_hold_addr;
  logic             apb_hold_write;
  logic [31:0]      apb_hold_wdata;
  logic             apb_ack;
  logic [31:0]      apb_hold_rdata;
  logic             apb_hold_error;
  logic [15:0]      status;
  logic             commit_pending;
  logic             commit_copy;
  logic             cmd_commit;
  logic             cmd_mbist;
  logic             force_open;
  logic [8:0][15:0] rotation;
  logic [2:0][15:0] translation;
  logic [31:0]      dist_thr;
  logic [15:0]      norm_thr;
  logic [15:0]      elev_base;
  logic [15:0]      elev_scale;

  pce_apb_bridge u_apb_bridge (
    .pclk       (apb_clk),
    .presetn    (presetn),
    .clk_rst_n  (rst_n),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .request    (apb_request),
    .hold_addr  (apb_hold_addr),
    .hold_write (apb_hold_write),
    .hold_wdata (apb_hold_wdata),
    .ack        (apb_ack),
    .hold_rdata (apb_hold_rdata),
    .hold_error (apb_hold_error)
  );

  // Event pulses of the counters, registered beside their ports
  logic query_event;
  logic result_event;
  logic query_stall_event;
  logic result_stall_event;
  logic result_valid_delay;

  pce_regfile u_regfile (
    .clk            (clk),
    .rst_n          (reset_n),
    .request        (apb_request),
    .hold_addr      (apb_hold_addr),
    .hold_write     (apb_hold_write),
    .hold_wdata     (apb_hold_wdata),
    .ack            (apb_ack),
    .hold_rdata     (apb_hold_rdata),
    .hold_error     (apb_hold_error),
    .status         (status),
    .commit_pending (commit_pending),
    .commit_copy    (commit_copy),
    .cmd_commit     (cmd_commit),
    .cmd_mbist      (cmd_mbist),
    .force_open     (force_open),
    .query_event        (query_event),
    .result_event       (result_event),
    .query_stall_event  (query_stall_event),
    .result_stall_event (result_stall_event),
    .rotation       (rotation),
    .translation    (translation),
    .dist_thr       (dist_thr),
    .norm_thr       (norm_thr),
    .elev_base      (elev_base),
    .elev_scale     (elev_scale)
  );

  // Checks of the held data crossing. The register file decodes the held
  // data without an enable, so the data must be settled two clk edges before
  // the access that raises the acknowledge, and must not move while the
  // request or the acknowledge is high. Both are off while the rst_n port is
  // low, so that no state from before a reset is judged.
  held_settled_at_access: assert property (
    @(posedge clk) disable iff (!rst_n)
    $rose(apb_ack) |-> $past({apb_hold_addr, apb_hold_write, apb_hold_wdata}, 1)
                       == $past({apb_hold_addr, apb_hold_write, apb_hold_wdata}, 2)
                    && $past({apb_hold_addr, apb_hold_write, apb_hold_wdata}, 2)
                       == $past({apb_hold_addr, apb_hold_write, apb_hold_wdata}, 3)
  );

  held_stable_in_request: assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(apb_request) || $past(apb_ack) |-> $stable({apb_hold_addr, apb_hold_write, apb_hold_wdata})
  );

  // The bridge loads prdata at the edge that raises pready. The held read
  // data must not change in the pclk cycle before that edge or in the one
  // after it, so that no repeat of the access after a reset of clk lands on
  // the load.
  read_data_stable_at_load: assert property (
    @(posedge apb_clk) disable iff (!presetn)
    $rose(pready) |-> $stable(apb_hold_rdata) && $past($stable(apb_hold_rdata))
  );

  // ==========================================================================
  // Query input, transform and projection
  // ==========================================================================
  logic [3:0]       advance;
  logic [3:0]       stall;
  logic             query_allow;
  logic             query_accepted;
  logic             input_valid;
  logic [95:0]      input_data;
  logic             transform_valid;
  logic [31:0]      transform_id;
  logic [2:0][15:0] transform_point;
  logic [2:0][9:0]  transform_normal;
  logic             projection_valid;
  logic [109:0]     projection_payload;
  logic [15:0]      projection_scale;
  logic [4:0]       projection_ring;
  logic [9:0]       projection_first_col;
  logic             projection_outside;

  // The whole pipeline moves together on a registered stall
  assign advance = ~stall;

  pce_query_input u_query_input (
    .clk          (clk),
    .rst_n        (reset_n),
    .qry_valid    (qry_valid),
    .qry_ready    (qry_ready),
    .qry_data     (qry_data),
    .accept_allow (query_allow),
    .take         (advance[0]),
    .head_valid   (input_valid),
    .head_data    (input_data),
    .accepted     (query_accepted)
  );

  pce_transform u_transform (
    .clk         (clk),
    .rst_n       (reset_n),
    .advance     (advance[1]),
    .force_open  (force_open),
    .scan_en     (scan_en),
    .in_valid    (input_valid),
    .in_data     (input_data),
    .rotation    (rotation),
    .translation (translation),
    .out_valid   (transform_valid),
    .out_id      (transform_id),
    .out_point   (transform_point),
    .out_normal  (transform_normal)
  );

  pce_projection u_projection (
    .clk           (clk),
    .rst_n         (reset_n),
    .advance       (advance[2]),
    .force_open    (force_open),
    .scan_en       (scan_en),
    .in_valid      (transform_valid),
    .in_id         (transform_id),
    .in_point      (transform_point),
    .in_normal     (transform_normal),
    .elev_base     (elev_base),
    .elev_scale    (elev_scale),
    .norm_thr      (norm_thr),
    .out_valid     (projection_valid),
    .out_payload   (projection_payload),
    .out_scale     (projection_scale),
    .out_ring      (projection_ring),
    .out_first_col (projection_first_col),
    .out_outside   (projection_outside)
  );

  // ==========================================================================
  // Dispatch and ID table
  // ==========================================================================
  logic             tag_available;
  logic [5:0]       tag;
  logic             slot_available;
  logic             alloc;
  logic             alloc_straddle;
  logic [31:0]      alloc_id;
  logic [7:0]       query_send;
  logic [7:0][112:0] query_packet;
  logic [7:0]       credit_return;
  logic             empty_valid;
  logic [31:0]      empty_id;
  logic             empty_pop;
  logic             head_pop;
  logic [63:0]      lookup_hot;
  logic [31:0]      lookup_id;
  logic             lookup_straddle;
  logic [2:0]       lookup_slot;
  logic             release_tag_valid;
  logic [5:0]       release_tag;
  logic             release_slot_valid;
  logic [2:0]       release_slot;

  pce_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (reset_n),
    .push           (advance[3] && projection_valid),
    .push_payload   (projection_payload),
    .push_scale     (projection_scale),
    .push_ring      (projection_ring),
    .push_first_col (projection_first_col),
    .push_outside   (projection_outside),
    .stall          (stall),
    .tag_available  (tag_available),
    .tag            (tag),
    .slot_available (slot_available),
    .alloc          (alloc),
    .alloc_straddle (alloc_straddle),
    .alloc_id       (alloc_id),
    .query_send     (query_send),
    .query_packet   (query_packet),
    .credit_return  (credit_return),
    .empty_valid    (empty_valid),
    .empty_id       (empty_id),
    .empty_pop      (empty_pop),
    .head_pop       (head_pop)
  );

  pce_id_table u_id_table (
    .clk                (clk),
    .rst_n              (reset_n),
    .force_open         (force_open),
    .scan_en            (scan_en),
    .tag_available      (tag_available),
    .tag                (tag),
    .slot_available     (slot_available),
    .alloc              (alloc),
    .alloc_straddle     (alloc_straddle),
    .alloc_id           (alloc_id),
    .release_tag_valid  (release_tag_valid),
    .release_tag        (release_tag),
    .release_slot_valid (release_slot_valid),
    .release_slot       (release_slot),
    .lookup_hot         (lookup_hot),
    .lookup_id          (lookup_id),
    .lookup_straddle    (lookup_straddle),
    .lookup_slot        (lookup_slot)
  );

  // ==========================================================================
  // Result merge
  // ==========================================================================
  logic [7:0]        result_valid;
  logic [7:0][120:0] result_data;
  logic [7:0]        result_credit;

  pce_result_merge u_result_merge (
    .clk                (clk),
    .rst_n              (reset_n),
    .force_open         (force_open),
    .scan_en            (scan_en),
    .land_valid         (result_valid),
    .land_data          (result_data),
    .land_credit        (result_credit),
    .empty_valid        (empty_valid),
    .empty_id           (empty_id),
    .empty_pop          (empty_pop),
    .lookup_hot         (lookup_hot),
    .lookup_id          (lookup_id),
    .lookup_straddle    (lookup_straddle),
    .lookup_slot        (lookup_slot),
    .release_tag_valid  (release_tag_valid),
    .release_tag        (release_tag),
    .release_slot_valid (release_slot_valid),
    .release_slot       (release_slot),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_data           (res_data)
  );

  // ==========================================================================
  // Event pulses
  // ==========================================================================
  // Each stall is registered in one flop beside its input port, so that the
  // port nets gain a single near load. A result transfer is a registered
  // res_valid without a registered stall, so res_ready feeds one flop only.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      query_stall_event  <= 1'b0;
      result_stall_event <= 1'b0;
      result_valid_delay <= 1'b0;
    end else begin
      query_stall_event  <= qry_valid && !qry_ready;
      result_stall_event <= res_valid && !res_ready;
      result_valid_delay <= res_valid;
    end
  end

  assign query_event  = query_accepted;
  assign result_event = result_valid_delay && !result_stall_event;

  // ==========================================================================
  // Drain control, reference load and MBIST control
  // ==========================================================================
  logic         config_send;
  logic         config_load_start;
  logic         load_start;
  logic         load_done;
  logic         mbist_run;
  logic         mbist_finished;
  logic         loaded;
  logic         load_busy;
  logic         mbist_busy;
  logic         tap_mbist_write;
  logic         ref_write_valid;
  logic [2:0]   ref_write_sector;
  logic [127:0] ref_write_data;
  logic         mbist_en;
  logic         mbist_start;
  logic [7:0]   part_done;
  logic [7:0]   part_fail;
  logic         mbist_done;
  logic         mbist_fail;
  logic [7:0]   mbist_fail_each;
  logic         tap_mbist_request;
  logic         tap_mbist_ack;
  logic         status_request;
  logic [10:0]  status_hold;
  logic         status_ack;

  pce_op_control u_op_control (
    .clk               (clk),
    .rst_n             (reset_n),
    .ref_valid         (ref_valid),
    .commit_write      (cmd_commit),
    .mbist_write       (cmd_mbist || tap_mbist_write),
    .query_ready       (qry_ready),
    .query_accepted    (query_accepted),
    .head_pop          (head_pop),
    .query_send        (query_send),
    .result_landed     (result_valid),
    .commit_copy       (commit_copy),
    .config_send       (config_send),
    .config_load_start (config_load_start),
    .load_start        (load_start),
    .load_done         (load_done),
    .mbist_run         (mbist_run),
    .mbist_finished    (mbist_finished),
    .query_allow       (query_allow),
    .loaded            (loaded),
    .load_busy         (load_busy),
    .commit_pending    (commit_pending),
    .mbist_busy        (mbist_busy)
  );

  pce_ref_load u_ref_load (
    .clk          (clk),
    .rst_n        (reset_n),
    .ref_valid    (ref_valid),
    .ref_ready    (ref_ready),
    .ref_data     (ref_data),
    .start        (load_start),
    .done         (load_done),
    .write_valid  (ref_write_valid),
    .write_sector (ref_write_sector),
    .write_data   (ref_write_data)
  );

  pce_mbist_control u_mbist_control (
    .clk             (clk),
    .rst_n           (reset_n),
    .run             (mbist_run),
    .finished        (mbist_finished),
    .busy            (mbist_busy),
    .mbist_en        (mbist_en),
    .mbist_start     (mbist_start),
    .part_done       (part_done),
    .part_fail       (part_fail),
    .done            (mbist_done),
    .fail            (mbist_fail),
    .fail_each       (mbist_fail_each),
    .tap_request     (tap_mbist_request),
    .tap_ack         (tap_mbist_ack),
    .tap_mbist_write (tap_mbist_write),
    .status_request  (status_request),
    .status_hold     (status_hold),
    .status_ack      (status_ack)
  );

  assign status = {mbist_fail_each, 2'b00, mbist_fail, mbist_done, mbist_busy,
                   commit_pending, load_busy, loaded};

  // ==========================================================================
  // TAP
  // ==========================================================================
  pce_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .mbist_request  (tap_mbist_request),
    .mbist_ack      (tap_mbist_ack),
    .status_request (status_request),
    .status_hold    (status_hold),
    .status_ack     (status_ack)
  );

  // ==========================================================================
  // Spine
  // ==========================================================================
  // Register stages each way, by distance from the center block
  function automatic int spine_depth(input int sector);
    case (sector)
      0, 7:    return 3;
      1, 6:    return 2;
      default: return 1;
    endcase
  endfunction

  logic [127:0] config_packet;

  assign config_packet = {78'd0, config_load_start, force_open, 16'd0, dist_thr};

  logic [7:0]         part_rst_n;
  logic [7:0]         sq_valid;
  logic [7:0][1:0]    sq_type;
  logic [7:0][127:0]  sq_data;
  logic [7:0]         sq_credit;
  logic [7:0]         sr_valid;
  logic [7:0][127:0]  sr_data;
  logic [7:0]         sr_credit;
  logic [7:0]         part_mbist_en;
  logic [7:0]         part_mbist_start;
  logic [7:0]         part_mbist_done;
  logic [7:0]         part_mbist_fail;

  for (genvar s = 0; s < 8; s++) begin : g_spine
    logic         packet_valid;
    logic [1:0]   packet_type;
    logic [127:0] packet_data;

    // Queries, configuration and reference writes never meet: the last two
    // are sent only while the engine is drained. The data select therefore
    // does not wait for the dispatch decision.
    assign packet_valid = query_send[s] || config_send
                       || (ref_write_valid && ref_write_sector == 3'(s));
    always_comb begin
      if (config_send) begin
        packet_type = pce_pkg::SQ_CONFIG;
        packet_data = config_packet;
      end else if (ref_write_valid) begin
        packet_type = pce_pkg::SQ_REF_WRITE;
        packet_data = ref_write_data;
      end else begin
        packet_type = pce_pkg::SQ_QUERY;
        packet_data = {15'd0, query_packet[s]};
      end
    end

    pce_spine #(
      .DEPTH (spine_depth(s))
    ) u_spine (
      .clk            (clk),
      .rst_n          (reset_n),
      .force_open     (force_open),
      .scan_en        (scan_en),
      .query_valid    (packet_valid),
      .query_type     (packet_type),
      .query_data     (packet_data),
      .credit_return  (credit_return[s]),
      .result_valid   (result_valid[s]),
      .result_data    (result_data[s]),
      .result_credit  (result_credit[s]),
      .mbist_en_in    (mbist_en),
      .mbist_start_in (mbist_start),
      .mbist_done_out (part_done[s]),
      .mbist_fail_out (part_fail[s]),
      .part_rst_n     (part_rst_n[s]),
      .sq_valid       (sq_valid[s]),
      .sq_type        (sq_type[s]),
      .sq_data        (sq_data[s]),
      .sq_credit      (sq_credit[s]),
      .sr_valid       (sr_valid[s]),
      .sr_data        (sr_data[s]),
      .sr_credit      (sr_credit[s]),
      .mbist_en       (part_mbist_en[s]),
      .mbist_start    (part_mbist_start[s]),
      .mbist_done     (part_mbist_done[s]),
      .mbist_fail     (part_mbist_fail[s])
    );
  end

  // ==========================================================================
  // Scan ports
  // ==========================================================================
  // Chain 4s + j runs through chain j of partition s; chains 32 to 47 are
  // stitched through the top's own registers between the two gates.
  logic [pce_pkg::SCAN_CHAINS-1:0] scan_in_gated;
  logic [pce_pkg::SCAN_CHAINS-1:0] scan_out_raw;
  logic [7:0][3:0]                 part_scan_out;

  for (genvar c = 0; c < pce_pkg::SCAN_CHAINS; c++) begin : g_scan
    pce_scan_gate u_scan_in_gate (
      .scan_mode (scan_mode),
      .data_in   (scan_in[c]),
      .data_out  (scan_in_gated[c])
    );

    pce_scan_gate u_scan_out_gate (
      .scan_mode (scan_mode),
      .data_in   (scan_out_raw[c]),
      .data_out  (scan_out[c])
    );
  end

  assign scan_out_raw = {scan_in_gated[pce_pkg::SCAN_CHAINS-1:32], part_scan_out};

  // ==========================================================================
  // Partitions
  // ==========================================================================
  pce_sector u_sector0 (
    .clk         (clk),
    .rst_n       (part_rst_n[0]),
    .sq_valid    (sq_valid[0]),
    .sq_type     (sq_type[0]),
    .sq_data     (sq_data[0]),
    .sq_credit   (sq_credit[0]),
    .sr_valid    (sr_valid[0]),
    .sr_data     (sr_data[0]),
    .sr_credit   (sr_credit[0]),
    .mbist_en    (part_mbist_en[0]),
    .mbist_start (part_mbist_start[0]),
    .mbist_done  (part_mbist_done[0]),
    .mbist_fail  (part_mbist_fail[0]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in_gated[3:0]),
    .scan_out    (part_scan_out[0])
  );

  pce_sector u_sector1 (
    .clk         (clk),
    .rst_n       (part_rst_n[1]),
    .sq_valid    (sq_valid[1]),
    .sq_type     (sq_type[1]),
    .sq_data     (sq_data[1]),
    .sq_credit   (sq_credit[1]),
    .sr_valid    (sr_valid[1]),
    .sr_data     (sr_data[1]),
    .sr_credit   (sr_credit[1]),
    .mbist_en    (part_mbist_en[1]),
    .mbist_start (part_mbist_start[1]),
    .mbist_done  (part_mbist_done[1]),
    .mbist_fail  (part_mbist_fail[1]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in_gated[7:4]),
    .scan_out    (part_scan_out[1])
  );

  pce_sector u_sector2 (
    .clk         (clk),
    .rst_n       (part_rst_n[2]),
    .sq_valid    (sq_valid[2]),
    .sq_type     (sq_type[2]),
    .sq_data     (sq_data[2]),
    .sq_credit   (sq_credit[2]),
    .sr_valid    (sr_valid[2]),
    .sr_data     (sr_data[2]),
    .sr_credit   (sr_credit[2]),
    .mbist_en    (part_mbist_en[2]),
    .mbist_start (part_mbist_start[2]),
    .mbist_done  (part_mbist_done[2]),
    .mbist_fail  (part_mbist_fail[2]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in_gated[11:8]),
    .scan_out    (part_scan_out[2])
  );

  pce_sector u_sector3 (
    .clk         (clk),
    .rst_n       (part_rst_n[3]),
    .sq_valid    (sq_valid[3]),
    .sq_type     (sq_type[3]),
    .sq_data     (sq_data[3]),
    .sq_credit   (sq_credit[3]),
    .sr_valid    (sr_valid[3]),
    .sr_data     (sr_data[3]),
    .sr_credit   (sr_credit[3]),
    .mbist_en    (part_mbist_en[3]),
    .mbist_start (part_mbist_start[3]),
    .mbist_done  (part_mbist_done[3]),
    .mbist_fail  (part_mbist_fail[3]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in_gated[15:12]),
    .scan_out    (part_scan_out[3])
  );

  pce_sector u_sector4 (
    .clk         (clk),
    .rst_n       (part_rst_n[4]),
    .sq_valid    (sq_valid[4]),
    .sq_type     (sq_type[4]),
    .sq_data     (sq_data[4]),
    .sq_credit   (sq_credit[4]),
    .sr_valid    (sr_valid[4]),
    .sr_data     (sr_data[4]),
    .sr_credit   (sr_credit[4]),
    .mbist_en    (part_mbist_en[4]),
    .mbist_start (part_mbist_start[4]),
    .mbist_done  (part_mbist_done[4]),
    .mbist_fail  (part_mbist_fail[4]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in_gated[19:16]),
    .scan_out    (part_scan_out[4])
  );

  pce_sector u_sector5 (
    .clk         (clk),
    .rst_n       (part_rst_n[5]),
    .sq_valid    (sq_valid[5]),
    .sq_type     (sq_type[5]),
    .sq_data     (sq_data[5]),
    .sq_credit   (sq_credit[5]),
    .sr_valid    (sr_valid[5]),
    .sr_data     (sr_data[5]),
    .sr_credit   (sr_credit[5]),
    .mbist_en    (part_mbist_en[5]),
    .mbist_start (part_mbist_start[5]),
    .mbist_done  (part_mbist_done[5]),
    .mbist_fail  (part_mbist_fail[5]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in_gated[23:20]),
    .scan_out    (part_scan_out[5])
  );

  pce_sector u_sector6 (
    .clk         (clk),
    .rst_n       (part_rst_n[6]),
    .sq_valid    (sq_valid[6]),
    .sq_type     (sq_type[6]),
    .sq_data     (sq_data[6]),
    .sq_credit   (sq_credit[6]),
    .sr_valid    (sr_valid[6]),
    .sr_data     (sr_data[6]),
    .sr_credit   (sr_credit[6]),
    .mbist_en    (part_mbist_en[6]),
    .mbist_start (part_mbist_start[6]),
    .mbist_done  (part_mbist_done[6]),
    .mbist_fail  (part_mbist_fail[6]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in_gated[27:24]),
    .scan_out    (part_scan_out[6])
  );

  pce_sector u_sector7 (
    .clk         (clk),
    .rst_n       (part_rst_n[7]),
    .sq_valid    (sq_valid[7]),
    .sq_type     (sq_type[7]),
    .sq_data     (sq_data[7]),
    .sq_credit   (sq_credit[7]),
    .sr_valid    (sr_valid[7]),
    .sr_data     (sr_data[7]),
    .sr_credit   (sr_credit[7]),
    .mbist_en    (part_mbist_en[7]),
    .mbist_start (part_mbist_start[7]),
    .mbist_done  (part_mbist_done[7]),
    .mbist_fail  (part_mbist_fail[7]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in_gated[31:28]),
    .scan_out    (part_scan_out[7])
  );

endmodule
