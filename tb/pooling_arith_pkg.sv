package pooling_arith_pkg;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;
  localparam logic [15:0] CANONICAL_NAN_BF16 = 16'h7FC0;

  function automatic logic [31:0] widen_bf16(input logic [15:0] value);
    return {value, 16'h0000};
  endfunction

  function automatic logic is_nan32(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 23'd0;
  endfunction

  function automatic logic is_inf32(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] == 23'd0;
  endfunction

  // FP32 addition with round to nearest even, subnormal inputs and results flushed to zero
  // of their sign, and every NaN replaced by the canonical one.
  function automatic logic [31:0] fp32_add(input logic [31:0] a_in, input logic [31:0] b_in);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] larger;
    logic [31:0] smaller;
    logic        sign;
    int          exponent;
    int          distance;
    logic [28:0] larger_significand;
    logic [28:0] smaller_significand;
    logic [28:0] shifted;
    logic [28:0] total;
    logic        sticky;
    logic        round_up;
    logic [24:0] mantissa;

    // OPERANDS
    a = a_in[30:23] == 8'd0 ? {a_in[31], 31'd0} : a_in;
    b = b_in[30:23] == 8'd0 ? {b_in[31], 31'd0} : b_in;

    // SPECIAL VALUES
    if (is_nan32(a) || is_nan32(b))
      return CANONICAL_NAN;
    if (is_inf32(a) && is_inf32(b))
      return a[31] == b[31] ? a : CANONICAL_NAN;
    if (is_inf32(a))
      return a;
    if (is_inf32(b))
      return b;
    if (a[30:0] == 31'd0 && b[30:0] == 31'd0)
      return {a[31] & b[31], 31'd0};
    if (a[30:0] == 31'd0)
      return b;
    if (b[30:0] == 31'd0)
      return a;

    // ORDER BY MAGNITUDE
    if (a[30:0] >= b[30:0]) begin
      larger = a;
      smaller = b;
    end else begin
      larger = b;
      smaller = a;
    end
    sign = larger[31];
    exponent = int'(larger[30:23]);
    distance = int'(larger[30:23]) - int'(smaller[30:23]);

    // ALIGN
    // Three bits below the significand hold guard, round and sticky.
    larger_significand = {2'b00, 1'b1, larger[22:0], 3'b000};
    smaller_significand = {2'b00, 1'b1, smaller[22:0], 3'b000};
    if (distance > 27) begin
      shifted = 29'd0;
      sticky = 1'b1;
    end else begin
      shifted = smaller_significand >> distance;
      sticky = (shifted << distance) != smaller_significand;
    end
    shifted[0] = shifted[0] | sticky;

    // ADD OR SUBTRACT
    if (larger[31] == smaller[31])
      total = larger_significand + shifted;
    else
      total = larger_significand - shifted;
    if (total == 29'd0)
      return 32'd0;

    // NORMALIZE
    if (total[27]) begin
      total = {1'b0, total[28:2], total[1] | total[0]};
      exponent = exponent + 1;
    end
    while (!total[26]) begin
      total = total << 1;
      exponent = exponent - 1;
    end
    if (exponent <= 0)
      return {sign, 31'd0};

    // ROUND
    round_up = total[2] && (total[1] || total[0] || total[3]);
    mantissa = {1'b0, total[26:3]} + 25'(round_up);
    if (mantissa[24]) begin
      mantissa = mantissa >> 1;
      exponent = exponent + 1;
    end
    if (exponent >= 255)
      return {sign, 8'hFF, 23'd0};
    return {sign, 8'(exponent), mantissa[22:0]};
  endfunction

  function automatic logic [15:0] fp32_to_bf16(input logic [31:0] value);
    logic [31:0] rounded;
    if (is_nan32(value))
      return CANONICAL_NAN_BF16;
    if (value[30:23] == 8'd0)
      return {value[31], 15'd0};
    rounded = value + 32'h0000_7FFF + {31'd0, value[16]};
    return rounded[31:16];
  endfunction

endpackage
