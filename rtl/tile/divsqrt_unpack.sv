// Operand decode and recurrence start values

module divsqrt_unpack (
  input  logic        sqrt,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [33:0] residual_sum,
  output logic [33:0] residual_carry,
  output logic [32:0] quotient,
  output logic [32:0] quotient_minus,
  output logic [7:0]  pair,
  output logic [9:0]  exponent,
  output logic        sign,
  output logic        force_nan,
  output logic        force_infinity,
  output logic        force_zero
);

  // operand classes
  logic a_zero;
  logic a_infinity;
  logic a_nan;
  logic b_zero;
  logic b_infinity;
  logic b_nan;

  assign a_zero     = a[30:23] == 8'd0;
  assign a_infinity = (a[30:23] == 8'hFF) & (a[22:0] == 23'd0);
  assign a_nan      = (a[30:23] == 8'hFF) & (a[22:0] != 23'd0);
  assign b_zero     = b[30:23] == 8'd0;
  assign b_infinity = (b[30:23] == 8'hFF) & (b[22:0] == 23'd0);
  assign b_nan      = (b[30:23] == 8'hFF) & (b[22:0] != 23'd0);

  // special results
  always_comb begin
    if (sqrt) begin
      sign           = a[31] & a_zero;
      force_nan      = a_nan | (a[31] & ~a_zero);
      force_infinity = a_infinity;
      force_zero     = a_zero;
    end else begin
      sign           = a[31] ^ b[31];
      force_nan      = a_nan | b_nan | (a_infinity & b_infinity) | (a_zero & b_zero);
      force_infinity = a_infinity | b_zero;
      force_zero     = a_zero | b_infinity;
    end
  end

  // divide start
  // The dividend is halved once more unless its significand is below the
  // divisor's, so the quotient always lies in [1/4, 1/2).
  logic [23:0] dividend;
  logic        dividend_smaller;
  logic [9:0]  quotient_exponent;

  assign dividend          = {1'b1, a[22:0]};
  assign dividend_smaller  = a[22:0] < b[22:0];
  assign quotient_exponent = {2'b00, a[30:23]} - {2'b00, b[30:23]} + 10'd127 - {9'd0, dividend_smaller};

  // root start
  // The root starts at S[2] = k/16, taken from the top five bits of the
  // radicand x in [1/4, 1). It must lie within 1/24 of the root, because
  // the selection table holds only from the third root digit on.
  logic       exponent_odd;
  logic [4:0] radicand_top;
  logic [4:0] root_start;
  logic [5:0] root_square;
  logic [9:0] root_exponent;

  assign exponent_odd  = ~a[23];
  assign radicand_top  = exponent_odd ? {1'b1, a[22:19]} : {2'b01, a[22:20]};
  assign root_square   = {1'b0, root_start} * {1'b0, root_start};
  assign root_exponent = ({2'b00, a[30:23]} + 10'd127) >> 1;

  always_comb begin
    if (radicand_top >= 5'd30)
      root_start = 5'd16;
    else if (radicand_top >= 5'd26)
      root_start = 5'd15;
    else if (radicand_top >= 5'd23)
      root_start = 5'd14;
    else if (radicand_top >= 5'd20)
      root_start = 5'd13;
    else if (radicand_top >= 5'd17)
      root_start = 5'd12;
    else if (radicand_top >= 5'd14)
      root_start = 5'd11;
    else if (radicand_top >= 5'd11)
      root_start = 5'd10;
    else if (radicand_top >= 5'd9)
      root_start = 5'd9;
    else
      root_start = 5'd8;
  end

  // start values, 8(x - S^2) for the root
  always_comb begin
    if (sqrt) begin
      residual_sum   = exponent_odd ? {a[21:0], 12'd0} : {a[22:0], 11'd0};
      residual_carry = {6'd0 - root_square, 28'd0};
      quotient       = {root_start, 28'd0};
      quotient_minus = {root_start - 5'd1, 28'd0};
      pair           = 8'b0000_0010;
      exponent       = root_exponent;
    end else begin
      residual_sum   = dividend_smaller ? {2'b00, dividend, 8'd0} : {3'b000, dividend, 7'd0};
      residual_carry = '0;
      quotient       = '0;
      quotient_minus = '0;
      pair           = 8'b0000_0001;
      exponent       = quotient_exponent;
    end
  end

endmodule
