// ============================================================================
// apb_bridge_late_hold_bad.sv : bridge moving held data in a request
// ============================================================================
module pce_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Crossing to the register file
  output logic        request,
  output logic [11:0] hold_addr,
  output logic        hold_write,
  output logic [31:0] hold_wdata,
  input  logic        ack,
  input  logic [31:0] hold_rdata,
  input  logic        hold_error
);

  // The request rises with the held address and data and falls once the
  // acknowledge is seen, at which point the clk side's held read data is
  // stable. A new request waits for the acknowledge to fall, so a request
  // cut short by presetn is always closed before the next one.
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_DONE
  } apb_state_t;

  apb_state_t state;
  logic       ack_sync;
  logic       start;
  logic       unused_penable;

  // Every access is taken from psel alone: pready is raised only in an
  // access phase, because the crossing takes longer than the setup phase.
  assign unused_penable = penable;

  pce_sync u_ack_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  assign start = state == APB_IDLE && psel && !ack_sync;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      state   <= APB_IDLE;
      request <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'd0;
    end else begin
      pready <= 1'b0;
      case (state)
        APB_IDLE: begin
          if (start) begin
            request <= 1'b1;
            state   <= APB_WAIT;
          end
        end

        APB_WAIT: begin
          if (ack_sync) begin
            request <= 1'b0;
            pready  <= 1'b1;
            pslverr <= hold_error;
            prdata  <= hold_rdata;
            state   <= APB_DONE;
          end
        end

        APB_DONE: begin
          pslverr <= 1'b0;
          state   <= APB_IDLE;
        end

        default: begin
          state <= APB_IDLE;
        end
      endcase
    end
  end

  // Held address and data are not reset, so that a reset never changes
  // them while the clk side may be reading them
  // Damaged: the held data follows the request by one pclk cycle
  logic start_late;

  always_ff @(posedge pclk) begin
    start_late <= start;
  end

  always_ff @(posedge pclk) begin
    if (start_late) begin
      hold_addr  <= paddr;
      hold_write <= pwrite;
      hold_wdata <= pwdata;
    end
  end

endmodule
