// ============================================================================
// fakeram_256x128.sv : behavioural 256x128 single-port RAM
// ============================================================================
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // Fault sites, each used by its own kind alone
  localparam logic [127:0] BIT_0   = 128'd1;
  localparam logic [127:0] BIT_77  = 128'd1 << 77;
  localparam logic [127:0] BIT_127 = 128'd1 << 127;

  localparam logic [7:0] STUCK1_WORD     = 8'hFF;
  localparam logic [7:0] STUCK0_WORD     = 8'h00;
  localparam logic [7:0] RISE_WORD       = 8'h3C;
  localparam logic [7:0] FALL_WORD       = 8'hC3;
  localparam logic [7:0] DOWN_AGGRESSOR  = 8'hA5;
  localparam logic [7:0] DOWN_VICTIM     = 8'h5A;
  localparam logic [7:0] UP_AGGRESSOR    = 8'h1E;
  localparam logic [7:0] UP_VICTIM       = 8'hE1;
  localparam logic [7:0] ALIAS_AGGRESSOR = 8'h96;
  localparam logic [7:0] ALIAS_VICTIM    = 8'h69;

  logic [127:0] mem [256];
  logic [127:0] stuck1_mask;
  logic [127:0] stuck0_mask;
  logic [127:0] rise_mask;
  logic [127:0] fall_mask;
  logic [127:0] down_mask;
  logic [127:0] up_mask;
  logic         alias_fault;

  // Whether SCOPE (such as .u_sector3) appears in the path followed by a
  // dot or the end. The path of %m may carry a block scope after the macro.
  function automatic bit path_contains(string path, string scope);
    int last;
    for (int i = 0; i + scope.len() <= path.len(); i++) begin
      last = i + scope.len() - 1;
      if (path.substr(i, last) == scope && (last + 1 == path.len() || path.getc(last + 1) == ".")) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit known_kind(string kind);
    return kind == "stuck1" || kind == "stuck0" || kind == "rise" || kind == "fall" ||
           kind == "cf_down" || kind == "cf_up" || kind == "address";
  endfunction

  // Whether this macro is bank BANK of partition SECTOR, or any bank of it
  // when BANK is negative. A level that is a flattened netlist adds u_ to the
  // names it flattens, so the partition is u_sector<S> or u_u_sector<S>, and
  // the bank is g_bank[B].u_bank.u_macro in the RTL, u_g_bank[B].u_bank.u_macro
  // in the synthesized netlist and u_g_bank_<B>__u_bank_u_macro in the final
  // netlist. The bank must follow the partition directly, and both must sit
  // between a dot and a dot or the end of the path, so partition 1 never
  // matches u_sector10 and bank 1 never matches bank 10.
  function automatic bit is_macro(string path, int sector, int bank);
    string partitions [2];
    string banks [3];
    partitions[0] = $sformatf(".u_sector%0d", sector);
    partitions[1] = $sformatf(".u_u_sector%0d", sector);
    banks[0] = $sformatf("g_bank[%0d].u_bank.u_macro", bank);
    banks[1] = $sformatf("u_g_bank[%0d].u_bank.u_macro", bank);
    banks[2] = $sformatf("u_g_bank_%0d__u_bank_u_macro", bank);
    foreach (partitions[p]) begin
      if (bank < 0 && path_contains(path, partitions[p])) begin
        return 1'b1;
      end
      foreach (banks[b]) begin
        if (bank >= 0 && path_contains(path, {partitions[p], ".", banks[b]})) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Kind of this macro in a list such as 0:stuck1,6.2:address. The whole
  // list is checked in every instance, so that an error stops the run
  // whichever partitions it names.
  function automatic string own_kind(string list, string path);
    string entry;
    string kind;
    int start;
    int position;
    int dot;
    int sector;
    int bank;
    bit listed [int];
    own_kind = "";
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i < list.len() && list.getc(i) != ",") begin
        continue;
      end
      entry = list.substr(start, i - 1);
      start = i + 1;

      // Partition, optional bank and kind
      position = 0;
      while (position < entry.len() && entry.getc(position) >= "0" && entry.getc(position) <= "9") begin
        position++;
      end
      dot = position;
      if (position > 0 && position < entry.len() && entry.getc(position) == ".") begin
        position++;
        while (position < entry.len() && entry.getc(position) >= "0" && entry.getc(position) <= "9") begin
          position++;
        end
        if (position == dot + 1) begin
          position = 0;
        end
      end
      if (position == 0 || position >= entry.len() || entry.getc(position) != ":") begin
        $fatal(1, "fakeram_256x128: +bank_faults entry '%s' is not S:KIND or S.B:KIND", entry);
      end
      sector = entry.substr(0, dot - 1).atoi();
      bank = dot < position ? entry.substr(dot + 1, position - 1).atoi() : -1;
      kind = entry.substr(position + 1, entry.len() - 1);

      if (!known_kind(kind)) begin
        $fatal(1, "fakeram_256x128: unknown fault kind '%s' in +bank_faults", kind);
      end
      if (bank > 7) begin
        $fatal(1, "fakeram_256x128: bank %0d in +bank_faults, banks are 0 to 7", bank);
      end
      if (listed.exists(sector)) begin
        $fatal(1, "fakeram_256x128: partition %0d listed twice in +bank_faults", sector);
      end
      listed[sector] = 1'b1;
      if (is_macro(path, sector, bank)) begin
        own_kind = kind;
      end
    end
  endfunction

  // Select the fault of this macro. The instance path is matched as text, so
  // that the fault stays in place when a level is a netlist.
  initial begin
    string list;
    string kind;
    stuck1_mask = '0;
    stuck0_mask = '0;
    rise_mask = '0;
    fall_mask = '0;
    down_mask = '0;
    up_mask = '0;
    alias_fault = 1'b0;
    kind = "";
    if ($value$plusargs("bank_faults=%s", list)) begin
      kind = own_kind(list, $sformatf("%m"));
    end

    case (kind)
      // Bit 0 of word 0xFF always reads 1
      "stuck1":  stuck1_mask = BIT_0;
      // Bit 127 of word 0x00 always reads 0
      "stuck0":  stuck0_mask = BIT_127;
      // Bit 77 of word 0x3C can't go from 0 to 1
      "rise":    rise_mask = BIT_77;
      // Bit 127 of word 0xC3 can't go from 1 to 0
      "fall":    fall_mask = BIT_127;
      // A rising write of bit 77 of word 0xA5 sets bit 77 of word 0x5A
      "cf_down": down_mask = BIT_77;
      // A rising write of bit 0 of word 0x1E sets bit 0 of word 0xE1
      "cf_up":   up_mask = BIT_0;
      // A write to word 0x96 also writes word 0x69
      "address": alias_fault = 1'b1;
      default:   ;
    endcase
  end

  // Stuck cells act on reads
  function automatic logic [127:0] faulty_read(logic [7:0] address, logic [127:0] data);
    faulty_read = data;
    if (address == STUCK1_WORD) begin
      faulty_read = faulty_read | stuck1_mask;
    end
    if (address == STUCK0_WORD) begin
      faulty_read = faulty_read & ~stuck0_mask;
    end
  endfunction

  // Transition faults keep the old value
  function automatic logic [127:0] faulty_write(logic [7:0] address, logic [127:0] data,
                                                logic [127:0] old);
    faulty_write = data;
    if (address == RISE_WORD) begin
      faulty_write = faulty_write & (old | ~rise_mask);
    end
    if (address == FALL_WORD) begin
      faulty_write = faulty_write | (old & fall_mask);
    end
  endfunction

  // Read and write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= faulty_read(addr_in, mem[addr_in]);
      if (we_in) begin
        mem[addr_in] <= faulty_write(addr_in, wd_in, mem[addr_in]);
        // Coupling and address faults
        if (addr_in == DOWN_AGGRESSOR && |(wd_in & ~mem[addr_in] & down_mask)) begin
          mem[DOWN_VICTIM] <= mem[DOWN_VICTIM] | down_mask;
        end
        if (addr_in == UP_AGGRESSOR && |(wd_in & ~mem[addr_in] & up_mask)) begin
          mem[UP_VICTIM] <= mem[UP_VICTIM] | up_mask;
        end
        if (addr_in == ALIAS_AGGRESSOR && alias_fault) begin
          mem[ALIAS_VICTIM] <= wd_in;
        end
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
