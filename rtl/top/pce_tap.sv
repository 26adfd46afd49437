// ============================================================================
// pce_tap.sv : IEEE 1149.1 TAP controller and data registers
// ============================================================================
module pce_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // MBIST link to clk
  output logic        mbist_request,
  input  logic        mbist_ack,
  input  logic        status_request,
  input  logic [10:0] status_hold,
  output logic        status_ack
);

  localparam logic [3:0]  IR_CAPTURE        = 4'b0101;
  localparam logic [3:0]  IR_IDCODE         = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL     = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS   = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE      = 32'h30ce8001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  // --------------------------------------------------------------------------
  // Reset for the synchronizers
  // --------------------------------------------------------------------------
  // trst_n is asserted asynchronously here and released on tck, so the
  // synchronizers, which have a synchronous reset, see it for two cycles.
  logic [1:0] sync_reset_n;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      sync_reset_n <= 2'b00;
    end else begin
      sync_reset_n <= {sync_reset_n[0], 1'b1};
    end
  end

  // --------------------------------------------------------------------------
  // Controller
  // --------------------------------------------------------------------------
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Updated on the falling edge, as the standard asks
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------
  // One shift register serves every data register; its length follows the
  // instruction. BYPASS and MBIST_CTRL capture 0.
  logic [31:0] dr_shift;
  logic [10:0] status_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= IDCODE_VALUE;
        IR_MBIST_STATUS: dr_shift <= {21'd0, status_q};
        default:         dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift <= {21'd0, tdi, dr_shift[10:1]};
        default:         dr_shift <= {31'd0, tdi};
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // TDO
  // --------------------------------------------------------------------------
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // MBIST request
  // --------------------------------------------------------------------------
  // Raised on the falling edge in Update-DR with MBIST_CTRL = 1, where the
  // standard updates a data register, and dropped when the acknowledge
  // comes back. An update while the request is still unacknowledged joins
  // it. One made after the acknowledge, while the handshake closes, is kept
  // and raised once the handshake has closed.
  logic mbist_ack_sync;
  logic mbist_update;
  logic mbist_pending;

  pce_sync u_mbist_ack_sync (
    .clk      (tck),
    .rst_n    (sync_reset_n[1]),
    .async_in (mbist_ack),
    .sync_out (mbist_ack_sync)
  );

  assign mbist_update = state == UPDATE_DR && instruction == IR_MBIST_CTRL && dr_shift[0];

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_request <= 1'b0;
      mbist_pending <= 1'b0;
    end else begin
      if (mbist_ack_sync) begin
        mbist_request <= 1'b0;
        if (mbist_update) begin
          mbist_pending <= 1'b1;
        end
      end else if (!mbist_request && (mbist_update || mbist_pending)) begin
        mbist_request <= 1'b1;
        mbist_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // MBIST status copy
  // --------------------------------------------------------------------------
  logic status_request_sync;

  pce_sync u_status_request_sync (
    .clk      (tck),
    .rst_n    (sync_reset_n[1]),
    .async_in (status_request),
    .sync_out (status_request_sync)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_ack <= 1'b0;
      status_q   <= '0;
    end else begin
      status_ack <= status_request_sync;
      if (status_request_sync && !status_ack) begin
        status_q <= status_hold;
      end
    end
  end

endmodule
