// ============================================================================
// pce_pkg.sv : sizes shared by both levels
// ============================================================================
package pce_pkg;

  // Gating lanes per partition (accepted range 1 to 4)
  localparam int LANES = 4;

  // Window walk length in cycles
  localparam int WALK_CYCLES = (24 + LANES - 1) / LANES;

  localparam int SECTORS = 8;
  localparam int QUEUE_DEPTH = 4;
  localparam int LANDING_DEPTH = 4;
  localparam int TAGS = 64;

  // Scan chains: four in each partition, then the top's own registers on
  // chains long enough to match the partitions' chains
  localparam int SECTOR_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 16;
  localparam int SCAN_CHAINS = SECTORS * SECTOR_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Spine packet types
  localparam logic [1:0] SQ_QUERY = 2'd0;
  localparam logic [1:0] SQ_REF_WRITE = 2'd1;
  localparam logic [1:0] SQ_CONFIG = 2'd2;

  // Normal lengths. For 4,096 <= y < 16,384, root_mantissa(y) is 16 sqrt(y)
  // to within two LSBs below: T[k] = floor(256 sqrt(k)) for k = y >> 8,
  // plus the chord to T[k + 1] at y & 255. Both levels take lengths from it.
  function automatic logic [10:0] root_mantissa(input logic [13:0] y);
    logic [15:0] entry;
    case (y[13:8])
      6'd16: entry = {11'd1024, 5'd31};
      6'd17: entry = {11'd1055, 5'd31};
      6'd18: entry = {11'd1086, 5'd29};
      6'd19: entry = {11'd1115, 5'd29};
      6'd20: entry = {11'd1144, 5'd29};
      6'd21: entry = {11'd1173, 5'd27};
      6'd22: entry = {11'd1200, 5'd27};
      6'd23: entry = {11'd1227, 5'd27};
      6'd24: entry = {11'd1254, 5'd26};
      6'd25: entry = {11'd1280, 5'd25};
      6'd26: entry = {11'd1305, 5'd25};
      6'd27: entry = {11'd1330, 5'd24};
      6'd28: entry = {11'd1354, 5'd24};
      6'd29: entry = {11'd1378, 5'd24};
      6'd30: entry = {11'd1402, 5'd23};
      6'd31: entry = {11'd1425, 5'd23};
      6'd32: entry = {11'd1448, 5'd22};
      6'd33: entry = {11'd1470, 5'd22};
      6'd34: entry = {11'd1492, 5'd22};
      6'd35: entry = {11'd1514, 5'd22};
      6'd36: entry = {11'd1536, 5'd21};
      6'd37: entry = {11'd1557, 5'd21};
      6'd38: entry = {11'd1578, 5'd20};
      6'd39: entry = {11'd1598, 5'd21};
      6'd40: entry = {11'd1619, 5'd20};
      6'd41: entry = {11'd1639, 5'd20};
      6'd42: entry = {11'd1659, 5'd19};
      6'd43: entry = {11'd1678, 5'd20};
      6'd44: entry = {11'd1698, 5'd19};
      6'd45: entry = {11'd1717, 5'd19};
      6'd46: entry = {11'd1736, 5'd19};
      6'd47: entry = {11'd1755, 5'd18};
      6'd48: entry = {11'd1773, 5'd19};
      6'd49: entry = {11'd1792, 5'd18};
      6'd50: entry = {11'd1810, 5'd18};
      6'd51: entry = {11'd1828, 5'd18};
      6'd52: entry = {11'd1846, 5'd17};
      6'd53: entry = {11'd1863, 5'd18};
      6'd54: entry = {11'd1881, 5'd17};
      6'd55: entry = {11'd1898, 5'd17};
      6'd56: entry = {11'd1915, 5'd17};
      6'd57: entry = {11'd1932, 5'd17};
      6'd58: entry = {11'd1949, 5'd17};
      6'd59: entry = {11'd1966, 5'd16};
      6'd60: entry = {11'd1982, 5'd17};
      6'd61: entry = {11'd1999, 5'd16};
      6'd62: entry = {11'd2015, 5'd16};
      6'd63: entry = {11'd2031, 5'd17};
      default: entry = '0;
    endcase
    return entry[15:5] + 11'((13'(entry[4:0]) * 13'(y[7:0])) >> 8);
  endfunction

endpackage
