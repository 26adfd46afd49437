--- a/tb/pce_tb.sv
+++ b/tb/pce_tb.sv
@@ -20,11 +20,25 @@
   localparam logic [11:0] A_TY         = 12'h038;
   localparam logic [11:0] A_DIST_THR   = 12'h040;
   localparam logic [11:0] A_NORM_THR   = 12'h044;
+  localparam logic [11:0] A_COUNTERS   = 12'h050;
+  localparam logic [11:0] A_UNUSED     = 12'h060;
   localparam logic [11:0] A_ACTIVE     = 12'h100;
 
   localparam int F_TX = 9;
   localparam int F_TY = 10;
 
+  // Event counters, in address order
+  localparam int E_QUERY_COUNT  = 0;
+  localparam int E_RESULT_COUNT = 1;
+  localparam int E_QUERY_STALL  = 2;
+  localparam int E_RESULT_STALL = 3;
+  localparam int EVENTS         = 4;
+
+  // Release 1.1 identification
+  localparam logic [15:0] REVISION       = 16'd2;
+  localparam logic [31:0] INFO_LANES4    = 32'h0002_0804;
+  localparam logic [31:0] IDCODE_RELEASE = 32'h20CE_8001;
+
   localparam logic [3:0] IR_IDCODE       = 4'b0001;
   localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
   localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
@@ -34,9 +48,19 @@
   // first cycle with ref_valid high may transfer a query, the next may not
   localparam int READY_DROP_EDGES = 1;
 
-  // Edges after rst_n falls before the ports must be idle
+  // Edges after rst_n falls before the ports must be idle, and after it
+  // rises before a counter surely counts every event
   localparam int RESET_EDGES = 4;
 
+  // Port event totals kept by edge
+  localparam int TRACE_EDGES = 4096;
+
+  // Accesses repeated at one clk phase
+  localparam real PHASE_MARGIN    = 0.1;
+  localparam real PHASE_TOLERANCE = 0.025;
+
+  localparam real PCLK_PERIOD = 5.0;
+
   // March C- touches every word ten times
   localparam int MBIST_MIN_CYCLES = 2560;
 
@@ -283,10 +307,35 @@
   realtime      apb_start_time;
   realtime      apb_end_time;
   int           apb_pclk_waits;
+  longint       apb_start_edge;
+  longint       apb_end_edge;
+  realtime      apb_start_phase;
+  longint       apb_start_totals [EVENTS];
+  longint       apb_end_totals [EVENTS];
   int           tap_state;
   bit           trst_recent;
   realtime      tap_update_time;
 
+  // Port events since time zero, and totals by edge
+  longint       event_total [EVENTS];
+  longint       event_trace [EVENTS][TRACE_EDGES];
+  longint       event_run [EVENTS];
+
+  // Counter model. A counter holds its base plus the port events after a
+  // total that lies between early and late, which differ after a reset or a
+  // write at an unknown clk edge.
+  logic [31:0]  counter_base [EVENTS];
+  longint       counter_from_early [EVENTS];
+  longint       counter_from_late [EVENTS];
+  longint       counter_settle_edge [EVENTS];
+  int           counter_lost [EVENTS];
+
+  // clk phase and access latency
+  realtime      clk_rise_time;
+  realtime      clk_cycle;
+  realtime      access_phase;
+  int           access_latency;
+
   // Partitions whose macros hold a fault, from +bank_faults
   string        fault_list;
   logic [7:0]   fault_mask;
@@ -311,7 +360,7 @@
     pclk = 1'b0;
     #1.293;
     forever begin
-      #2.5;
+      #(PCLK_PERIOD / 2.0);
       pclk = ~pclk;
     end
   end
@@ -1218,6 +1267,8 @@
 
   always @(posedge clk) begin
     edge_count++;
+    clk_cycle = $realtime - clk_rise_time;
+    clk_rise_time = $realtime;
 
     // Reset tracking
     if (rst_n === 1'b0) begin
@@ -1225,6 +1276,7 @@
     end else begin
       rst_low_edges = 0;
     end
+    note_events();
 
     if (checks_on) begin
       if ($isunknown({qry_ready, res_valid, ref_ready}) && rst_low_edges == 0) begin
@@ -1364,6 +1416,33 @@
     end
   end
 
+  // Port events and counter resets
+  function automatic void note_events();
+    bit seen [EVENTS];
+    seen[E_QUERY_COUNT] = (qry_valid === 1'b1 && qry_ready === 1'b1);
+    seen[E_RESULT_COUNT] = (res_valid === 1'b1 && res_ready === 1'b1);
+    seen[E_QUERY_STALL] = (qry_valid === 1'b1 && qry_ready !== 1'b1);
+    seen[E_RESULT_STALL] = (res_valid === 1'b1 && res_ready !== 1'b1);
+    for (int i = 0; i < EVENTS; i++) begin
+      if (seen[i]) begin
+        event_total[i]++;
+        event_run[i]++;
+      end else begin
+        event_run[i] = 0;
+      end
+      event_trace[i][edge_count % TRACE_EDGES] = event_total[i];
+
+      if (rst_n !== 1'b1) begin
+        counter_base[i] = '0;
+        counter_from_early[i] = event_total[i];
+        counter_from_late[i] = event_total[i];
+        counter_settle_edge[i] = edge_count + RESET_EDGES;
+      end else if (edge_count <= counter_settle_edge[i]) begin
+        counter_from_late[i] = event_total[i];
+      end
+    end
+  endfunction
+
   // Global pixel index of one half of load transfer n
   function automatic int load_pixel(int n, int odd);
     int sector;
@@ -1478,6 +1557,9 @@
     paddr <= address;
     pwdata <= wdata;
     apb_start_time = $realtime;
+    apb_start_edge = edge_count;
+    apb_start_phase = clk_phase($realtime);
+    apb_start_totals = event_total;
     @(posedge pclk);
     if (presetn !== 1'b1) begin
       aborted = 1'b1;
@@ -1515,6 +1597,8 @@
       end
     end
     apb_end_time = $realtime;
+    apb_end_edge = edge_count;
+    apb_end_totals = event_total;
     psel <= 1'b0;
     penable <= 1'b0;
     pwrite <= 1'b0;
@@ -1535,6 +1619,7 @@
     bit aborted;
     bit commit;
     int field;
+    int counter;
     commit = (address == A_CMD && data[1:0] == 2'b01);
     if (commit) begin
       pending_pose = shadow_pose;
@@ -1556,6 +1641,10 @@
     if (field >= 0) begin
       set_pose_field(shadow_pose, field, data);
     end
+    counter = counter_of(address);
+    if (counter >= 0) begin
+      counter_written(counter, data);
+    end
     if (commit) begin
       active_pose = pending_pose;
       commit_window = 1'b0;
@@ -1628,6 +1717,283 @@
   endtask
 
   // ==========================================================================
+  // Event counters
+  // ==========================================================================
+
+  function automatic logic [11:0] counter_address(int index);
+    return A_COUNTERS + 12'(4 * index);
+  endfunction
+
+  function automatic int counter_of(logic [11:0] address);
+    if (address >= A_COUNTERS && address < A_COUNTERS + 12'(4 * EVENTS) && address[1:0] == 2'b00) begin
+      return int'(address - A_COUNTERS) / 4;
+    end
+    return -1;
+  endfunction
+
+  function automatic string counter_name(int index);
+    case (index)
+      E_QUERY_COUNT:  return "QUERY_COUNT";
+      E_RESULT_COUNT: return "RESULT_COUNT";
+      E_QUERY_STALL:  return "QUERY_STALL";
+      default:        return "RESULT_STALL";
+    endcase
+  endfunction
+
+  // Port total after a recent edge
+  function automatic longint total_at(int index, longint at_edge);
+    if (at_edge > edge_count || edge_count - at_edge >= TRACE_EDGES || at_edge < 0) begin
+      fail($sformatf("edge %0d lies outside the event trace (now %0d)", at_edge, edge_count));
+      return 0;
+    end
+    return event_trace[index][at_edge % TRACE_EDGES];
+  endfunction
+
+  // Write at an unknown edge inside its access
+  function automatic void counter_written(int index, logic [31:0] value);
+    counter_base[index] = value;
+    counter_from_early[index] = apb_start_totals[index];
+    counter_from_late[index] = apb_end_totals[index];
+    counter_settle_edge[index] = 0;
+  endfunction
+
+  function automatic bit counter_exact(int index);
+    return counter_from_early[index] == counter_from_late[index] && edge_count > counter_settle_edge[index];
+  endfunction
+
+  // Lowest or highest model value
+  function automatic logic [31:0] counter_value(int index, longint total, bit highest);
+    if (highest) begin
+      return counter_base[index] + 32'(total - counter_from_early[index]);
+    end
+    if (total < counter_from_late[index]) begin
+      return counter_base[index];
+    end
+    return counter_base[index] + 32'(total - counter_from_late[index]);
+  endfunction
+
+  // Read against the model
+  task automatic counter_read(input int index, output logic [31:0] data, output bit exact,
+                              input string where);
+    logic [31:0] low;
+    logic [31:0] high;
+    reg_read(counter_address(index), data);
+    low = counter_value(index, apb_start_totals[index], 1'b0);
+    high = counter_value(index, apb_end_totals[index], 1'b1);
+    exact = (low == high);
+    if (32'(data - low) > 32'(high - low)) begin
+      fail($sformatf("%s reads %h %s, expected %h to %h", counter_name(index), data, where, low,
+                     high));
+    end
+  endtask
+
+  // Every counter against the model
+  task automatic check_counters(string where, bit exact);
+    logic [31:0] data;
+    bit single;
+    for (int i = 0; i < EVENTS; i++) begin
+      counter_read(i, data, single, where);
+      if (exact && !single) begin
+        fail($sformatf("%s %s is not settled: events at the ports or a reset too close", counter_name(i),
+                       where));
+      end
+    end
+  endtask
+
+  // Time since the last rising clk edge
+  function automatic realtime clk_phase(realtime moment);
+    realtime offset;
+    offset = moment - clk_rise_time;
+    return offset - clk_cycle * $floor(offset / clk_cycle);
+  endfunction
+
+  // A request may be launched at the setup edge or one of the next two pclk
+  // edges. Each must keep clear of the rising clk edges, or an access
+  // repeated at a slightly different phase is performed one clk edge apart.
+  function automatic realtime phase_clearance(realtime phase);
+    realtime clearance;
+    realtime offset;
+    clearance = clk_cycle;
+    for (int k = 0; k < 3; k++) begin
+      offset = phase + k * PCLK_PERIOD;
+      offset = offset - clk_cycle * $floor(offset / clk_cycle);
+      if (offset < clearance) begin
+        clearance = offset;
+      end
+      if (clk_cycle - offset < clearance) begin
+        clearance = clk_cycle - offset;
+      end
+    end
+    return clearance;
+  endfunction
+
+  function automatic bit phase_near(realtime phase, realtime target);
+    realtime distance;
+    distance = absolute(phase - target);
+    if (clk_cycle - distance < distance) begin
+      distance = clk_cycle - distance;
+    end
+    return distance <= PHASE_TOLERANCE;
+  endfunction
+
+  // Value with its low k nibbles all ones and nibble k not, so that the next
+  // event carries into nibble k
+  function automatic logic [31:0] carry_value(int k);
+    logic [31:0] value;
+    value = {16'(test_random(65536)), 16'(test_random(65536))} | ((32'd1 << (4 * k)) - 32'd1);
+    if (value[4 * k +: 4] == 4'hF) begin
+      value[4 * k +: 4] = 4'h7;
+    end
+    return value;
+  endfunction
+
+  // Next access set up at a clk phase, or for a negative target at one clear
+  // of the clk edges. Where the clocks' periods give no such phase, the
+  // phases repeat exactly, and the clearest one serves.
+  task automatic wait_access_phase(realtime target);
+    realtime phase;
+    realtime best;
+    best = 0.0;
+    for (int i = 0; i < 400; i++) begin
+      @(posedge pclk);
+      phase = clk_phase($realtime + PCLK_PERIOD);
+      if (target >= 0.0 && phase_near(phase, target)) begin
+        return;
+      end
+      if (target < 0.0 && phase_clearance(phase) >= PHASE_MARGIN * clk_cycle) begin
+        return;
+      end
+      if (target < 0.0 && i >= 40 && phase_clearance(phase) >= best) begin
+        return;
+      end
+      if (phase_clearance(phase) > best) begin
+        best = phase_clearance(phase);
+      end
+    end
+    fail($sformatf("no pclk edge at clk phase %0.3f ns", target));
+  endtask
+
+  // The clk edge of a read is found from a counter whose event is seen in
+  // every cycle around it. Its distance from the setup edge then holds for
+  // every access set up at the same clk phase.
+  task automatic find_access_latency(int index);
+    logic [31:0] data;
+    longint access;
+    int hits;
+    wait_access_phase(-1.0);
+    reg_read(counter_address(index), data);
+    access_phase = apb_start_phase;
+    access_latency = -1;
+    if (!counter_exact(index)) begin
+      fail($sformatf("%s has no exact model for the calibration read", counter_name(index)));
+      return;
+    end
+    if (apb_end_totals[index] - total_at(index, apb_start_edge - 2) !=
+        apb_end_edge - apb_start_edge + 2) begin
+      fail($sformatf("%s events stopped during the calibration read", counter_name(index)));
+      return;
+    end
+
+    hits = 0;
+    for (longint candidate = apb_start_edge + 1; candidate <= apb_end_edge; candidate++) begin
+      if (counter_base[index] + 32'(total_at(index, candidate - 2) - counter_from_early[index]) == data) begin
+        hits++;
+        access = candidate;
+      end
+    end
+    if (hits != 1) begin
+      fail($sformatf("%s reads %h, a value of no clk edge inside the access", counter_name(index), data));
+      return;
+    end
+    access_latency = int'(access - apb_start_edge);
+    $display("counters: an access set up at clk phase %0.3f ns is performed %0d clk edges later",
+             access_phase, access_latency);
+  endtask
+
+  // Write at the calibrated phase
+  task automatic counter_write_at_phase(int index, logic [31:0] value);
+    longint access;
+    if (access_latency < 0) begin
+      fail("counter write at a phase with no calibration");
+      return;
+    end
+    wait_access_phase(access_phase);
+    reg_write(counter_address(index), value);
+    access = apb_start_edge + access_latency;
+    counter_base[index] = value;
+    counter_from_early[index] = total_at(index, access - 1);
+    counter_from_late[index] = counter_from_early[index];
+    if (total_at(index, access - 1) != total_at(index, access - 2)) begin
+      counter_lost[index]++;
+    end
+  endtask
+
+  // Read at the calibrated phase
+  task automatic counter_read_at_phase(int index, string where);
+    logic [31:0] data;
+    logic [31:0] expected;
+    longint access;
+    if (access_latency < 0) begin
+      fail("counter read at a phase with no calibration");
+      return;
+    end
+    wait_access_phase(access_phase);
+    reg_read(counter_address(index), data);
+    access = apb_start_edge + access_latency;
+    expected = counter_base[index] + 32'(total_at(index, access - 2) - counter_from_early[index]);
+    if (!counter_exact(index)) begin
+      fail($sformatf("%s has no exact model %s", counter_name(index), where));
+    end else if (data !== expected) begin
+      fail($sformatf("%s reads %h %s, expected %h at clk edge %0d", counter_name(index), data, where,
+                     expected, access));
+    end
+  endtask
+
+  // One query whose result waits a given number of cycles. Control changes
+  // on falling clk edges, so the clk process takes it at a known edge.
+  task automatic query_with_result_stall(int cycles);
+    int waited;
+    @(negedge clk);
+    res_ready_pct = 100;
+    res_hold_low = 1'b1;
+    directed_queue.push_back(sector_query(test_random(8), active_pose));
+    waited = 0;
+    while (res_valid !== 1'b1 && waited < 400) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (res_valid !== 1'b1) begin
+      fail("no result within 400 cycles of a query on the idle engine");
+    end
+    repeat (cycles - 1) begin
+      @(negedge clk);
+    end
+    res_hold_low = 1'b0;
+    wait_outstanding(100);
+    wait_clk(4);
+  endtask
+
+  // Queries at full rate while results wait, until the input is full and
+  // both stall events are seen in every cycle
+  task automatic fill_input();
+    int waited;
+    @(negedge clk);
+    res_ready_pct = 100;
+    res_hold_low = 1'b1;
+    gen_kind = GEN_RANDOM;
+    stream_gap_pct = 0;
+    stream_on = 1'b1;
+    waited = 0;
+    while ((event_run[E_QUERY_STALL] < 64 || event_run[E_RESULT_STALL] < 64) && waited < 3000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (waited >= 3000) begin
+      fail("input never full while results waited");
+    end
+  endtask
+
+  // ==========================================================================
   // TAP master
   // ==========================================================================
 
@@ -1932,6 +2298,15 @@
       end
     end
     stop_and_drain(4000);
+
+    // Counters against the port counts
+    wait_clk(4);
+    check_counters("at the end of the workload", 1'b1);
+    reg_expect(counter_address(E_QUERY_COUNT), 32'(accepted_count), 32'hFFFF_FFFF);
+    reg_expect(counter_address(E_RESULT_COUNT), 32'(result_total), 32'hFFFF_FFFF);
+    $display("workload: %0d query and %0d result transfers, %0d query and %0d result stalls",
+             event_total[E_QUERY_COUNT], event_total[E_RESULT_COUNT], event_total[E_QUERY_STALL],
+             event_total[E_RESULT_STALL]);
   endtask
 
   // Power virus: partitions walking in every cycle of the window, the lanes'
@@ -3253,11 +3628,20 @@
     int field;
     pose_t written;
 
-    reg_expect(A_INFO, {16'd1, 8'd8, 8'(pce_pkg::LANES)}, 32'hFFFF_FFFF);
+    reg_expect(A_INFO, {REVISION, 8'd8, 8'(pce_pkg::LANES)}, 32'hFFFF_FFFF);
     reg_expect(A_CTRL, 32'd0, 32'hFFFF_FFFF);
     reg_expect(A_CMD, 32'd0, 32'hFFFF_FFFF);
     reg_expect(A_STATUS, 32'd0, 32'hFFFF_FFFF);
     check_pose_registers();
+    for (int i = 0; i < EVENTS; i++) begin
+      reg_expect(counter_address(i), 32'd0, 32'hFFFF_FFFF);
+    end
+
+    // Counters take every bit of a write
+    for (int i = 0; i < EVENTS; i++) begin
+      reg_write(counter_address(i), {16'(test_random(65536)), 16'(test_random(65536))});
+    end
+    check_counters("after writes", 1'b1);
 
     // Shadows take writes; the active set waits for a commit
     written = shadow_pose;
@@ -3272,13 +3656,16 @@
     check_pose_registers();
 
     // Errors change nothing
-    reg_write(12'h050, 32'd1, 1'b1);
-    reg_read(12'h050, data, 1'b1);
+    reg_write(A_UNUSED, 32'd1, 1'b1);
+    reg_read(A_UNUSED, data, 1'b1);
     reg_read(12'h0FC, data, 1'b1);
     reg_read(12'h200, data, 1'b1);
     reg_read(12'hFFC, data, 1'b1);
     reg_read(12'h100, data, 1'b1);
     reg_read(12'h150, data, 1'b1);
+    reg_read(12'h15C, data, 1'b1);
+    reg_read(12'h052, data, 1'b1);
+    reg_write(12'h05D, 32'd1, 1'b1);
     reg_write(A_INFO, 32'd0, 1'b1);
     reg_write(A_STATUS, 32'hFFFF, 1'b1);
     reg_write(A_TX + A_ACTIVE, 32'd5, 1'b1);
@@ -3287,6 +3674,7 @@
     reg_write(A_CMD, 32'd0);
     reg_expect(A_STATUS, 32'd0, 32'hFFFF_FFFF);
     check_pose_registers();
+    check_counters("after accesses with errors", 1'b1);
     reg_write(A_CTRL, 32'hFFFF_FFFF);
     reg_expect(A_CTRL, 32'd1, 32'hFFFF_FFFF);
     reg_write(A_CTRL, 32'd0);
@@ -3310,6 +3698,195 @@
     reg_expect(A_STATUS, 32'h10, 32'hFFFF_FFFF);
   endtask
 
+  // Event counters: stalls, writes among events, wrap and resets
+  task automatic test_counters();
+    logic [31:0] data;
+    logic [31:0] waited_value;
+    longint total_mark;
+    int stall_cycles;
+    bit single;
+
+    // Revision 2 in INFO and IDCODE
+    reg_expect(A_INFO, {REVISION, 8'd8, 8'(pce_pkg::LANES)}, 32'hFFFF_FFFF);
+    if (pce_pkg::LANES == 4) begin
+      reg_expect(A_INFO, INFO_LANES4, 32'hFFFF_FFFF);
+    end
+    if (IDCODE !== IDCODE_RELEASE) begin
+      fail($sformatf("model IDCODE %h, release 1.1 has %h", IDCODE, IDCODE_RELEASE));
+    end
+    tap_reset_tms();
+    tap_check_idcode();
+
+    // Reset values, writes and presetn
+    check_counters("after the power-on reset", 1'b1);
+    for (int i = 0; i < EVENTS; i++) begin
+      reg_write(counter_address(i), {16'(test_random(65536)), 16'(test_random(65536))});
+    end
+    check_counters("after writes", 1'b1);
+    pulse_presetn(4 + test_random(4));
+    check_counters("after presetn", 1'b1);
+
+    // Write among stall events of a query waiting on no image
+    directed_queue.push_back(sector_query(test_random(8), active_pose));
+    wait (event_run[E_QUERY_STALL] >= 40);
+    find_access_latency(E_QUERY_STALL);
+    counter_write_at_phase(E_QUERY_STALL, 32'hFFFF_FFF8);
+    counter_read_at_phase(E_QUERY_STALL, "after a write over its wrap");
+    if (counter_lost[E_QUERY_STALL] == 0) begin
+      fail("QUERY_STALL write met no stall event");
+    end
+
+    // rst_n with qry_valid held. The reset outlasts the setup and access
+    // phases of the read, so that the read waits through it.
+    join_count[17] = 0;
+    fork
+      begin
+        pulse_rst_n(RESET_EDGES + 4 * int'(PCLK_PERIOD / clk_period) + test_random(16));
+        join_count[17]++;
+      end
+      begin
+        wait (rst_n === 1'b0);
+        wait_clk(RESET_EDGES);
+        counter_read(E_QUERY_STALL, waited_value, single, "in a read that waited through rst_n");
+        join_count[17]++;
+      end
+    join_none
+    wait (join_count[17] == 2);
+    if (apb_start_time + 2.0 * PCLK_PERIOD > rst_event_time) begin
+      fail("read meant to wait through rst_n began its access phase after the reset");
+    end
+    if (waited_value < 32'd1 || waited_value > 32'd3) begin
+      fail($sformatf("QUERY_STALL reads %0d after rst_n with qry_valid held, expected 1 to 3",
+                     waited_value));
+    end
+    for (int i = 0; i < EVENTS; i++) begin
+      counter_read(i, data, single, "right after rst_n with qry_valid held");
+      if (i == E_QUERY_STALL && data <= waited_value) begin
+        fail($sformatf("QUERY_STALL reads %0d after %0d while qry_valid waits", data, waited_value));
+      end
+      if (i != E_QUERY_STALL && data !== 32'd0) begin
+        fail($sformatf("%s reads %h right after rst_n", counter_name(i), data));
+      end
+    end
+
+    // Load and commit clear nothing
+    build_image(0, 0, 21);
+    load_and_wait(0, 64, "load_cycles");
+    wait_outstanding(400);
+    wait_clk(4);
+    check_counters("after the load", 1'b0);
+    for (int i = 0; i < EVENTS; i++) begin
+      reg_write(counter_address(i), {16'(test_random(65536)), 16'(test_random(65536))});
+    end
+    reg_write(A_CTRL, 32'd1);
+    commit_pose();
+    wait_status_clear(32'h4, 20);
+    check_counters("after a commit", 1'b1);
+
+    // res_ready low for a known number of cycles while a result waits
+    stall_cycles = 20 + test_random(40);
+    total_mark = event_total[E_RESULT_STALL];
+    query_with_result_stall(stall_cycles);
+    if (event_total[E_RESULT_STALL] - total_mark != stall_cycles) begin
+      fail($sformatf("result waited %0d cycles at the port, planned %0d",
+                     event_total[E_RESULT_STALL] - total_mark, stall_cycles));
+    end
+    check_counters("after a result stall of known length", 1'b1);
+
+    // Writes, then counting on from the written values
+    for (int i = 0; i < EVENTS; i++) begin
+      reg_write(counter_address(i), {16'(test_random(65536)), 16'(test_random(65536))});
+    end
+    stream(GEN_RANDOM, 800, 10, 60);
+    stop_and_drain(3000);
+    wait_clk(4);
+    check_counters("after counting on from written values", 1'b1);
+
+    // Wrap from 0xFFFFFFFF to 0, one event at a time
+    for (int i = 0; i < EVENTS; i++) begin
+      reg_write(counter_address(i), 32'hFFFF_FFFE);
+    end
+    for (int step = 0; step < 3; step++) begin
+      query_with_result_stall(1);
+      for (int i = 0; i < EVENTS; i++) begin
+        counter_read(i, data, single, $sformatf("in step %0d of the wrap", step));
+        if (i != E_QUERY_STALL && data !== 32'hFFFF_FFFF + 32'(step)) begin
+          fail($sformatf("%s reads %h in step %0d of the wrap", counter_name(i), data, step));
+        end
+      end
+    end
+
+    // qry_valid held against a full input while results wait
+    fill_input();
+    wait_clk(200 + test_random(200));
+    stop_and_drain(3000);
+    wait_clk(4);
+    check_counters("after a full input", 1'b1);
+
+    // Writes among stall events of a full input
+    fill_input();
+    find_access_latency(E_QUERY_STALL);
+    total_mark = apb_start_edge;
+    for (int k = 1; k < 8; k++) begin
+      for (int i = E_QUERY_STALL; i <= E_RESULT_STALL; i++) begin
+        counter_write_at_phase(i, carry_value(k) - 32'd8);
+        counter_read_at_phase(i, $sformatf("after a carry into nibble %0d", k));
+      end
+    end
+    counter_read_at_phase(E_RESULT_STALL, "among stall events");
+    if (event_run[E_QUERY_STALL] < edge_count - total_mark + 2 ||
+        event_run[E_RESULT_STALL] < edge_count - total_mark + 2) begin
+      fail("stall events broke off during the accesses");
+    end
+    stop_and_drain(3000);
+    wait_clk(4);
+    check_counters("after writes among stall events", 1'b1);
+
+    // Writes among transfers
+    gen_kind = GEN_WORKLOAD;
+    group_place = 0;
+    stream_gap_pct = 0;
+    res_ready_pct = 100;
+    stream_on = 1'b1;
+    wait_clk(100);
+    for (int k = 1; k < 8; k++) begin
+      for (int i = E_QUERY_COUNT; i <= E_RESULT_COUNT; i++) begin
+        counter_write_at_phase(i, carry_value(k) - 32'd8);
+        counter_read_at_phase(i, $sformatf("after a carry into nibble %0d", k));
+      end
+    end
+    stop_and_drain(3000);
+    wait_clk(4);
+    check_counters("after writes among transfers", 1'b1);
+    for (int i = 0; i < EVENTS; i++) begin
+      if (counter_lost[i] == 0) begin
+        fail($sformatf("no %s write met an event", counter_name(i)));
+      end
+    end
+
+    // rst_n in mid-count, then reads at once
+    @(negedge clk);
+    res_hold_low = 1'b1;
+    accepted_mark = accepted_count + 6;
+    for (int k = 0; k < 6; k++) begin
+      directed_queue.push_back(sector_query(k, active_pose));
+    end
+    wait (accepted_count >= accepted_mark);
+    wait (event_run[E_RESULT_STALL] >= 16);
+    wait_clk(2);
+    if (qry_valid !== 1'b0) begin
+      fail("qry_valid still high before the reset in mid-count");
+    end
+    pulse_rst_n(8 + test_random(12));
+    res_hold_low = 1'b0;
+    for (int i = 0; i < EVENTS; i++) begin
+      counter_read(i, data, single, "in the first access after rst_n");
+      if (data !== 32'd0) begin
+        fail($sformatf("%s reads %h in the first access after rst_n", counter_name(i), data));
+      end
+    end
+  endtask
+
   // ==========================================================================
   // Run
   // ==========================================================================
@@ -3404,6 +3981,19 @@
     virus_first_hold = -1;
     virus_start_edge = 64'h7FFF_FFFF_FFFF_FFFF;
     virus_end_edge = 64'h7FFF_FFFF_FFFF_FFFF;
+    for (int i = 0; i < EVENTS; i++) begin
+      event_total[i] = 0;
+      event_run[i] = 0;
+      counter_base[i] = '0;
+      counter_from_early[i] = 0;
+      counter_from_late[i] = 0;
+      counter_settle_edge[i] = 0;
+      counter_lost[i] = 0;
+    end
+    clk_rise_time = 0.0;
+    clk_cycle = 1.0;
+    access_phase = 0.0;
+    access_latency = -1;
     clear_image();
     clk_domain_reset();
 
@@ -3431,7 +4021,17 @@
       "reset_clk":      test_reset_clk();
       "reset_pclk_tck": test_reset_pclk_tck();
       "reset_min":      test_reset_min();
-      "apb":            test_apb();
+      "apb": begin
+        test_apb();
+
+        // The counters share the apb run, from a new power-on reset
+        access_phase = 0.0;
+        access_latency = -1;
+        clear_image();
+        power_on_reset();
+        test_counters();
+      end
+      "counters":       test_counters();
       default:          fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
@@ -3439,6 +4039,9 @@
 
   task automatic finish_run();
     stream_on = 1'b0;
+    if (checks_on && rst_n === 1'b1 && presetn === 1'b1) begin
+      check_counters("at the end of the run", 1'b0);
+    end
     if (sb_expect.num() > 0) begin
       fail($sformatf("%0d queries without a result", sb_expect.num()));
     end
