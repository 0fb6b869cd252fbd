package embedding_bench_pkg;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_SLOT0 = 16'h0004;
  localparam logic [15:0] ADDR_SLOT1 = 16'h0008;
  localparam logic [15:0] ADDR_CONTROL = 16'h000C;
  localparam logic [15:0] ADDR_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_LOOKUP_COUNT = 16'h0020;
  localparam logic [15:0] ADDR_HIT_COUNT = 16'h0024;
  localparam logic [15:0] ADDR_MISS_COUNT = 16'h0028;
  localparam logic [15:0] ADDR_MERGE_COUNT = 16'h002C;
  localparam logic [15:0] ADDR_REPLAY_COUNT = 16'h0030;
  localparam logic [15:0] ADDR_NONRESIDENT_COUNT = 16'h0034;
  localparam logic [31:0] ID_VALUE = 32'h454D_4301;

  // SIZES
  localparam int SUBVECTORS = 16;
  localparam int PARTITIONS = 4;
  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int MERGE_ENTRIES = 16;
  localparam int SWEEP_CYCLES = 256;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int PORT_RESET_CYCLES = 4;

  // MISS PREDICTION
  localparam int NO_MISS = 0;
  localparam int MUST_MISS = 1;
  localparam int MAY_MISS = 2;

  // FILL PORT ITEMS
  localparam int FILL_NONE = 0;
  localparam int FILL_ROW = 1;
  localparam int FILL_CODEBOOK = 2;
  localparam int FILL_STRAY = 3;

  // Rows with row[27:26] = 2'b11 carry a bank pattern in row[25:22]: mode 0 spreads the four
  // codes of every partition over four banks, mode 1 puts all four of partition row[23:22] on
  // one bank, mode 2 pairs the lanes on two banks everywhere, mode 3 puts every partition's four
  // codes on one bank.
  localparam logic [1:0] PATTERN_MARK = 2'b11;

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [31:0] row_key(input logic [3:0] table_id, input logic [27:0] row);
    return {table_id, row};
  endfunction

  function automatic logic [127:0] row_codes(input logic [31:0] key, input int version, input logic [7:0] code_mask);
    logic [127:0] codes;
    logic [63:0]  hash;
    logic [27:0]  row;
    logic [1:0]   mode;
    logic [3:0]   base;
    logic [3:0]   low;
    int           lane;
    row = key[27:0];
    mode = row[25:24];
    for (int s = 0; s < SUBVECTORS; s++) begin
      hash = mix64({key, 32'(version)} ^ (64'(s) << 40));
      lane = s % 4;
      if (row[27:26] != PATTERN_MARK) begin
        codes[8*s +: 8] = hash[7:0] & code_mask;
      end else begin
        base = 4'(mix64({key, 32'(s / 4)} ^ (64'(version) << 48)) >> 8);
        case (mode)
          2'd0: low = base + 4'(lane);
          2'd1: low = (s / 4 == int'(row[23:22])) ? base : base + 4'(lane);
          2'd2: low = base + ((lane >= 2) ? 4'd8 : 4'd0);
          default: low = base;
        endcase
        codes[8*s +: 8] = {hash[7:4] & code_mask[7:4], low};
      end
    end
    return codes;
  endfunction

  function automatic logic [7:0] code_of(input logic [127:0] codes, input int subvector);
    return codes[8*subvector +: 8];
  endfunction

  // Lanes that lose their bank to another lane while a row is alone in its partitions.
  function automatic int isolated_replays(input logic [127:0] codes);
    int total;
    int sharing;
    total = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int bank = 0; bank < 16; bank++) begin
        sharing = 0;
        for (int v = 0; v < 4; v++)
          if (codes[8*(4*p+v) +: 4] == 4'(bank))
            sharing++;
        total += sharing * (sharing - 1) / 2;
      end
    end
    return total;
  endfunction

  function automatic logic spread_row(input logic [127:0] codes);
    return isolated_replays(codes) == 0;
  endfunction

  // Ordinary centroids are normal values of moderate range. Rare ones are zeros, subnormals,
  // infinities, NaNs and values large enough to overflow a sum.
  function automatic logic [15:0] centroid_element(input logic [63:0] hash, input int special_per_1024);
    logic [7:0] exponent;
    if (int'(hash[41:32]) < special_per_1024) begin
      case (hash[47:44])
        4'd0: return 16'h0000;
        4'd1: return 16'h8000;
        4'd2: return {hash[48], 8'h00, hash[6:0] | 7'd1};
        4'd3: return 16'h7F80;
        4'd4: return 16'hFF80;
        4'd5: return {hash[48], 8'hFF, hash[6:0] | 7'd1};
        4'd6: return {hash[48], 15'h7F7F};
        4'd7: return {hash[48], 8'hFE, hash[6:0]};
        default: return {hash[48], 8'h01, hash[6:0]};
      endcase
    end
    exponent = 8'd121 + 8'(hash[18:16]) + 8'(hash[20:19]);
    return {hash[8], exponent, hash[6:0]};
  endfunction

  function automatic logic [63:0] centroid_value(input int slot, input int subvector, input int code, input int generation,
                                                  input int special_per_1024);
    logic [63:0] value;
    for (int d = 0; d < 4; d++)
      value[16*d +: 16] = centroid_element(mix64({8'(slot), 8'(subvector), 8'(code), 8'(d), 32'(generation)} ^ 64'h5A5A_0000_0000_0000),
                                           special_per_1024);
    return value;
  endfunction

endpackage
