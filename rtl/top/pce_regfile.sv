// ============================================================================
// pce_regfile.sv : register file and clk side of the APB crossing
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

  localparam logic [31:0] INFO_VALUE = {16'd1, 8'd8, 8'(LANES)};

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  logic request_sync;
  logic perform;
  logic hold_off;

  pce_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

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
  logic       write;
  logic [3:0] word;
  logic       error;

  assign in_block = hold_addr[11:9] == 3'd0 && hold_addr[7] == 1'b0 && hold_addr[1:0] == 2'd0
                 && hold_addr[6:2] >= 5'd4 && hold_addr[6:2] <= 5'd19;
  assign known    = hold_addr == ADDR_INFO || hold_addr == ADDR_CTRL || hold_addr == ADDR_CMD
                 || hold_addr == ADDR_STATUS || in_block;

  always_ff @(posedge clk) begin
    is_shadow <= in_block && !hold_addr[8];
    is_active <= in_block && hold_addr[8];
    is_ctrl   <= hold_addr == ADDR_CTRL;
    is_cmd    <= hold_addr == ADDR_CMD;
    is_info   <= hold_addr == ADDR_INFO;
    is_status <= hold_addr == ADDR_STATUS;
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
