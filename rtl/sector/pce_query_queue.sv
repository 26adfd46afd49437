// ============================================================================
// pce_query_queue.sv : four-entry query queue with credit return
// ============================================================================
module pce_query_queue
  import pce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        gates_open,
  input  logic        scan_en,

  input  logic        push,
  input  logic [112:0] push_packet,

  input  logic        pop,
  output logic        head_valid,
  output logic [112:0] head_packet,

  output logic        sq_credit
);

  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);

  logic [112:0]          entry [QUEUE_DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   fill;

  // Entries, each behind its own clock gate
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [112:0] packet;

    pce_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_index == INDEX_BITS'(i))),
      .force_open  (gates_open),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (push && (write_index == INDEX_BITS'(i))) begin
        packet <= push_packet;
      end
    end

    assign entry[i] = packet;
  end

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      fill        <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      fill <= fill + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(pop);
    end
  end

  assign head_valid  = (fill != '0);
  assign head_packet = entry[read_index];

  // One credit for each freed entry, cleared from the reset pin
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      sq_credit <= 1'b0;
    end else begin
      sq_credit <= pop;
    end
  end

endmodule
