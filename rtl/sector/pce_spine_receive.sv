// ============================================================================
// pce_spine_receive.sv : query bus input register and packet decode
// ============================================================================
module pce_spine_receive
  import pce_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  // Query bus
  input  logic         sq_valid,
  input  logic [1:0]   sq_type,
  input  logic [127:0] sq_data,

  // Query packet to the queue
  output logic         query_push,
  output logic [112:0] query_packet,

  // Reference write to the bank arbiter
  output logic         write_valid,
  output logic [2:0]   write_bank,
  output logic [7:0]   write_word,
  output logic [127:0] write_data,

  // Configuration
  output logic [31:0]  dist_threshold,
  output logic         gates_open
);

  logic         config_valid;
  logic [127:0] packet_data;
  logic         load_start;
  logic [10:0]  write_pointer;

  // Input register, with the packet type decoded ahead of it so that the
  // walk hold for a reference write starts from a flop. It is cleared from
  // the reset pin, so a packet in the first cycle after reset is taken.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      query_push   <= 1'b0;
      write_valid  <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      query_push   <= sq_valid && (sq_type == SQ_QUERY);
      write_valid  <= sq_valid && (sq_type == SQ_REF_WRITE);
      config_valid <= sq_valid && (sq_type == SQ_CONFIG);
    end
  end

  always_ff @(posedge clk) begin
    packet_data <= sq_data;
  end

  assign load_start   = packet_data[49];
  assign query_packet = packet_data[112:0];
  assign write_data   = packet_data;

  // Write pointer, ring in [10:6] and pair in [5:0]
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (config_valid && load_start) begin
      write_pointer <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 11'd1;
    end
  end

  assign write_bank = {write_pointer[7:6], write_pointer[0]};
  assign write_word = {write_pointer[10:8], write_pointer[5:1]};

  // Configuration registers, reset to the register file's reset values
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dist_threshold <= 32'h0001_0000;
      gates_open     <= 1'b0;
    end else if (config_valid) begin
      dist_threshold <= packet_data[31:0];
      gates_open     <= packet_data[48];
    end
  end

endmodule
