// ============================================================================
// regfile_single_stage_bad.sv : register file with a one-flop request
// ============================================================================
module pce_regfile
  import pce_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // APB crossing, address and data held by the bridge
  input  logic             request,
  input  logic [11:0]      hold_addr,
  input  logic             hold_write,
  input  logic [31:0]      hold_wdata,
  output logic             ack,
  output logic [31:0]      hold_rdata,
  output logic             hold_error,

  // Engine
  input  logic [15:0]      status,
  input  logic             commit_pending,
  input  logic             commit_copy,
  output logic             cmd_commit,
  output logic             cmd_mbist,
  output logic             force_open,

  // Events, one registered pulse a cycle each
  input  logic             query_event,
  input  logic             result_event,
  input  logic             query_stall_event,
  input  logic             result_stall_event,

  // Active set
  output logic [8:0][15:0] rotation,
  output logic [2:0][15:0] translation,
  output logic [31:0]      dist_thr,
  output logic [15:0]      norm_thr,
  output logic [15:0]      elev_base,
  output logic [15:0]      elev_scale
);

  localparam logic [11:0] ADDR_INFO   = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_CMD    = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00c;

  // Pose and thresholds, one 16-bit field a word except DIST_THR
  localparam int WORD_TX = 9;
  localparam int WORD_DIST = 12;
  localparam int WORD_NORM = 13;
  localparam int WORD_BASE = 14;
  localparam int WORD_SCALE = 15;

  // Event counters at 0x050 to 0x05C
  localparam int COUNT_QUERY        = 0;
  localparam int COUNT_RESULT       = 1;
  localparam int COUNT_QUERY_STALL  = 2;
  localparam int COUNT_RESULT_STALL = 3;

  localparam logic [31:0] INFO_VALUE = {16'd3, 8'd8, 8'(LANES)};

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  logic request_sync;
  logic perform;
  logic hold_off;

  // Damaged: one flop in place of the synchronizer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_sync <= 1'b0;
    end else begin
      request_sync <= request;
    end
  end

  assign perform = request_sync && !ack && !hold_off;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (perform) begin
      ack <= 1'b1;
    end else if (!request_sync) begin
      ack <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  // The decode of the held address is registered in every cycle. The held
  // address is stable for at least one clk edge before the synchronized
  // request rises, so the registered decode is settled when it is used, and
  // the access costs no extra cycle.
  // Shadow words sit at 0x010 to 0x04C, the active set 0x100 higher.
  logic       in_block;
  logic       known;
  logic       is_shadow;
  logic       is_active;
  logic       is_ctrl;
  logic       is_cmd;
  logic       is_info;
  logic       is_status;
  logic       is_counter;
  logic       in_counters;
  logic       write;
  logic [3:0] word;
  logic       error;

  assign in_block = hold_addr[11:9] == 3'd0 && hold_addr[7] == 1'b0 && hold_addr[1:0] == 2'd0
                 && hold_addr[6:2] >= 5'd4 && hold_addr[6:2] <= 5'd19;
  assign in_counters = hold_addr[11:4] == 8'h05 && hold_addr[1:0] == 2'd0;
  assign known    = hold_addr == ADDR_INFO || hold_addr == ADDR_CTRL || hold_addr == ADDR_CMD
                 || hold_addr == ADDR_STATUS || in_block || in_counters;

  always_ff @(posedge clk) begin
    is_shadow <= in_block && !hold_addr[8];
    is_active <= in_block && hold_addr[8];
    is_ctrl   <= hold_addr == ADDR_CTRL;
    is_cmd    <= hold_addr == ADDR_CMD;
    is_info   <= hold_addr == ADDR_INFO;
    is_status <= hold_addr == ADDR_STATUS;
    is_counter <= in_counters;
    write     <= hold_write;
    word      <= 4'(hold_addr[6:2] - 5'd4);
    error     <= !known
              || (hold_write && (hold_addr == ADDR_INFO || hold_addr == ADDR_STATUS
                                 || (in_block && hold_addr[8])
                                 || (hold_addr == ADDR_CMD && hold_wdata[1:0] == 2'b11)));
  end

  // Shadow and CMD writes wait while a commit is pending
  assign hold_off = write && (is_shadow || is_cmd) && commit_pending;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic [15:0][15:0] shadow;
  logic [15:0]       shadow_dist_high;
  logic [15:0][15:0] active;
  logic [15:0]       active_dist_high;
  logic              write_ok;

  assign write_ok = perform && write && !error;

  function automatic logic [15:0][15:0] reset_set();
    logic [15:0][15:0] value;
    value            = '0;
    value[0]         = 16'h4000;
    value[4]         = 16'h4000;
    value[8]         = 16'h4000;
    value[WORD_NORM] = 16'h8000;
    value[WORD_BASE] = 16'hee39;
    value[WORD_SCALE] = 16'd288;
    return value;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow           <= reset_set();
      shadow_dist_high <= 16'h0001;
      active           <= reset_set();
      active_dist_high <= 16'h0001;
      force_open       <= 1'b0;
    end else begin
      if (write_ok && is_shadow) begin
        shadow[word] <= hold_wdata[15:0];
        if (word == 4'(WORD_DIST)) begin
          shadow_dist_high <= hold_wdata[31:16];
        end
      end
      if (write_ok && is_ctrl) begin
        force_open <= hold_wdata[0];
      end
      if (commit_copy) begin
        active           <= shadow;
        active_dist_high <= shadow_dist_high;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------
  // A write loads the written value, and an event counted at the same edge
  // is lost. The counter index is the low two bits of the word number, since
  // word is the address's word number less 4, truncated to four bits.
  logic [3:0][31:0] event_count;
  logic [3:0]       event_pulse;

  // The carry into each nibble is the AND of the all-ones flags below it,
  // so the increment is a few gates deep instead of a 32-bit ripple.
  function automatic logic [31:0] increment(input logic [31:0] value);
    logic [7:0]  ones;
    logic [7:0]  carry;
    logic [31:0] result;
    for (int n = 0; n < 8; n++) begin
      ones[n] = &value[4*n+:4];
    end
    carry[0] = 1'b1;
    for (int n = 1; n < 8; n++) begin
      carry[n] = carry[n-1] && ones[n-1];
    end
    for (int n = 0; n < 8; n++) begin
      result[4*n+:4] = value[4*n+:4] + 4'(carry[n]);
    end
    return result;
  endfunction

  assign event_pulse[COUNT_QUERY]        = query_event;
  assign event_pulse[COUNT_RESULT]       = result_event;
  assign event_pulse[COUNT_QUERY_STALL]  = query_stall_event;
  assign event_pulse[COUNT_RESULT_STALL] = result_stall_event;

  for (genvar c = 0; c < 4; c++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        event_count[c] <= 32'd0;
      end else if (write_ok && is_counter && word[1:0] == 2'(c)) begin
        event_count[c] <= hold_wdata;
      end else if (event_pulse[c]) begin
        event_count[c] <= increment(event_count[c]);
      end
    end
  end

  assign cmd_commit = write_ok && is_cmd && hold_wdata[0];
  assign cmd_mbist  = write_ok && is_cmd && hold_wdata[1];

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (is_info) begin
      read_value = INFO_VALUE;
    end else if (is_ctrl) begin
      read_value = {31'd0, force_open};
    end else if (is_status) begin
      read_value = {16'd0, status};
    end else if (is_shadow) begin
      read_value = {word == 4'(WORD_DIST) ? shadow_dist_high : 16'd0, shadow[word]};
    end else if (is_active) begin
      read_value = {word == 4'(WORD_DIST) ? active_dist_high : 16'd0, active[word]};
    end else if (is_counter) begin
      read_value = event_count[word[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      hold_rdata <= write || error ? 32'd0 : read_value;
      hold_error <= error;
    end
  end

  // --------------------------------------------------------------------------
  // Active set
  // --------------------------------------------------------------------------
  assign rotation    = active[8:0];
  assign translation = active[WORD_TX+:3];
  assign dist_thr    = {active_dist_high, active[WORD_DIST]};
  assign norm_thr    = active[WORD_NORM];
  assign elev_base   = active[WORD_BASE];
  assign elev_scale  = active[WORD_SCALE];

endmodule
