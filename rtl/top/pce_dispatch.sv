// ============================================================================
// pce_dispatch.sv : sector dispatch, query credits and empty results
// ============================================================================
module pce_dispatch (
  input  logic             clk,
  input  logic             rst_n,

  // Projected queries
  input  logic             push,
  input  logic [109:0]     push_payload,
  input  logic [15:0]      push_scale,
  input  logic [4:0]       push_ring,
  input  logic [9:0]       push_first_col,
  input  logic             push_outside,
  output logic [3:0]       stall,

  // Tags and merge slots
  input  logic             tag_available,
  input  logic [5:0]       tag,
  input  logic             slot_available,
  output logic             alloc,
  output logic             alloc_straddle,
  output logic [31:0]      alloc_id,

  // Query buses
  output logic [7:0]       query_send,
  output logic [7:0][112:0] query_packet,
  input  logic [7:0]       credit_return,

  // Empty results
  output logic             empty_valid,
  output logic [31:0]      empty_id,
  input  logic             empty_pop,

  output logic             head_pop
);

  // --------------------------------------------------------------------------
  // Dispatch window
  // --------------------------------------------------------------------------
  // Entry 0 is the oldest. The oldest entry that can go is sent, so a query
  // waiting for the credit of a busy partition does not hold back queries
  // for other partitions. The pipeline stops one cycle after the window
  // fills, on a registered stall. The stall has four equal copies, one for
  // each unit of the pipeline, to share out its fan-out.
  localparam int WINDOW = 4;
  localparam int COUNT_BITS = $clog2(WINDOW + 1);

  typedef struct packed {
    logic [109:0] payload;
    logic [15:0]  scale;
    logic [4:0]   ring;
    logic [6:0]   offset;
    logic [7:0]   sector;
    logic [7:0]   neighbor;
    logic         straddle;
    logic         outside;
  } entry_t;

  entry_t                entry [WINDOW];
  entry_t                push_entry;
  entry_t                head;
  logic [WINDOW-1:0]     entry_valid;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] kept;
  logic [WINDOW-1:0]     ready;
  logic [WINDOW-1:0]     pick;
  logic [WINDOW-1:0]     shift;
  logic                  pop;

  // Window sector and straddle
  always_comb begin
    push_entry.payload  = push_payload;
    push_entry.scale    = push_scale;
    push_entry.ring     = push_ring;
    push_entry.offset   = push_first_col[6:0];
    push_entry.sector   = 8'd1 << push_first_col[9:7];
    push_entry.straddle = push_first_col[6:0] >= 7'd121;
    push_entry.neighbor = push_entry.straddle ? {push_entry.sector[6:0], push_entry.sector[7]} : 8'd0;
    push_entry.outside  = push_outside;
  end

  // --------------------------------------------------------------------------
  // Query credits
  // --------------------------------------------------------------------------
  logic [7:0][2:0] credit;
  logic [7:0]      credit_nonzero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        credit[s]         <= 3'd4;
        credit_nonzero[s] <= 1'b1;
      end
    end else begin
      for (int s = 0; s < 8; s++) begin
        logic [2:0] next;
        next = credit[s] + 3'(credit_return[s]) - 3'(query_send[s]);
        credit[s]         <= next;
        credit_nonzero[s] <= next != 3'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------
  logic       empty_space;
  logic [1:0] empty_count;

  assign empty_space = empty_count != 2'd2;

  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      logic sector_ready;
      logic neighbor_ready;
      sector_ready   = (entry[k].sector & credit_nonzero) != 8'd0;
      neighbor_ready = (entry[k].neighbor & credit_nonzero) != 8'd0;
      if (entry[k].outside) begin
        ready[k] = entry_valid[k] && empty_space;
      end else begin
        ready[k] = entry_valid[k] && tag_available && sector_ready
                && (!entry[k].straddle || (neighbor_ready && slot_available));
      end
    end
  end

  // Oldest ready entry, and every entry above it moves down by one
  assign pick  = ready & (~ready + WINDOW'(1));
  assign shift = ~(pick - WINDOW'(1)) & {WINDOW{pop}};
  assign pop   = ready != '0;

  always_comb begin
    head = '0;
    for (int k = 0; k < WINDOW; k++) begin
      if (pick[k]) begin
        head = head | entry[k];
      end
    end
  end

  assign head_pop       = pop;
  assign alloc          = pop && !head.outside;
  assign alloc_straddle = head.straddle;
  assign alloc_id       = head.payload[109:78];

  assign query_send = alloc ? head.sector | head.neighbor : 8'd0;

  // The neighbor half starts 128 columns to the left of its sector
  for (genvar s = 0; s < 8; s++) begin : g_packet
    logic [7:0] relative_col;

    assign relative_col    = {head.neighbor[s], head.offset};
    assign query_packet[s] = {head.scale, tag, head.ring, relative_col, head.payload[77:0]};
  end

  // --------------------------------------------------------------------------
  // Window update
  // --------------------------------------------------------------------------
  assign kept = count - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    for (int k = 0; k < WINDOW; k++) begin
      if (push && kept == COUNT_BITS'(k)) begin
        entry[k] <= push_entry;
      end else if (k < WINDOW - 1 && shift[k]) begin
        entry[k] <= entry[k+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= '0;
      entry_valid <= '0;
      stall       <= '0;
    end else begin
      logic [COUNT_BITS-1:0] next;
      next = kept + COUNT_BITS'(push);
      count       <= next;
      entry_valid <= WINDOW'((1 << next) - 1);
      stall       <= {4{next == COUNT_BITS'(WINDOW)}};
    end
  end

  // --------------------------------------------------------------------------
  // Empty results
  // --------------------------------------------------------------------------
  // The ID of an origin or outside query is written into the FIFO one cycle
  // after it leaves the window, from registers, to keep the dispatch
  // decision off the FIFO entries. Its space is counted at once.
  logic        go_empty;
  logic        write_empty;
  logic [31:0] write_empty_id;
  logic [31:0] empty_entry [2];
  logic        empty_write_pointer;
  logic        empty_read_pointer;
  logic [1:0]  empty_filled;

  assign go_empty = pop && head.outside;

  always_ff @(posedge clk) begin
    write_empty_id <= head.payload[109:78];
  end

  always_ff @(posedge clk) begin
    if (write_empty) begin
      empty_entry[empty_write_pointer] <= write_empty_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_empty         <= 1'b0;
      empty_write_pointer <= 1'b0;
      empty_read_pointer  <= 1'b0;
      empty_count         <= 2'd0;
      empty_filled        <= 2'd0;
      empty_valid         <= 1'b0;
    end else begin
      logic [1:0] filled_next;
      filled_next = empty_filled + 2'(write_empty) - 2'(empty_pop);
      write_empty <= go_empty;
      if (write_empty) begin
        empty_write_pointer <= !empty_write_pointer;
      end
      if (empty_pop) begin
        empty_read_pointer <= !empty_read_pointer;
      end
      empty_count  <= empty_count + 2'(go_empty) - 2'(empty_pop);
      empty_filled <= filled_next;
      empty_valid  <= filled_next != 2'd0;
    end
  end

  assign empty_id = empty_entry[empty_read_pointer];

endmodule
