// Two radix-4 digits of the divide and square-root recurrence. The residual
// is w, or w/2 for the root, in carry-save form modulo 2 with bit 33 of
// weight -1. The second digit is selected for all five values of the first
// in parallel, from the top nine bits of the first digit's adder.

module divsqrt_iteration (
  input  logic        sqrt,
  input  logic [23:0] divisor,
  input  logic [7:0]  pair,
  input  logic [33:0] residual_sum,
  input  logic [33:0] residual_carry,
  input  logic [32:0] quotient,
  input  logic [32:0] quotient_minus,
  output logic [33:0] next_residual_sum,
  output logic [33:0] next_residual_carry,
  output logic [32:0] next_quotient,
  output logic [32:0] next_quotient_minus
);

  // digit positions
  logic [32:0] first_high;
  logic [32:0] second_high;

  always_comb begin
    first_high = '0;
    for (int p = 0; p < 8; p++)
      first_high[31 - 4 * p] = pair[p];
  end

  assign second_high = {2'b00, first_high[32:2]};

  // first digit
  logic [33:0] shifted_sum;
  logic [33:0] shifted_carry;
  logic signed [7:0] first_estimate;
  logic [2:0]  first_index;
  logic        first_plus;
  logic        first_minus;
  logic        first_double;

  assign shifted_sum    = {residual_sum[31:0], 2'b00};
  assign shifted_carry  = {residual_carry[31:0], 2'b00};
  assign first_estimate = residual_sum[33:26] + residual_carry[33:26];
  assign first_index    = sqrt ? (quotient[32] ? 3'd7 : quotient[30:28]) : divisor[22:20];

  divsqrt_select u_first_select (
    .estimate      (first_estimate),
    .divisor_index (first_index),
    .plus          (first_plus),
    .minus         (first_minus),
    .double        (first_double)
  );

  logic [33:0] first_plus_one;
  logic [33:0] first_plus_two;
  logic [33:0] first_minus_one;
  logic [33:0] first_minus_two;

  divsqrt_multiple u_first_multiple (
    .sqrt           (sqrt),
    .divisor        (divisor),
    .quotient       (quotient),
    .quotient_minus (quotient_minus),
    .digit_high     (first_high),
    .plus_one       (first_plus_one),
    .plus_two       (first_plus_two),
    .minus_one      (first_minus_one),
    .minus_two      (first_minus_two)
  );

  logic [31:0] first_addend;
  logic [31:0] first_sum;
  logic [31:0] first_carry;

  always_comb begin
    if (first_plus)
      first_addend = first_double ? ~first_plus_two[31:0] : ~first_plus_one[31:0];
    else if (first_minus)
      first_addend = first_double ? first_minus_two[31:0] : first_minus_one[31:0];
    else
      first_addend = '0;
  end

  assign first_sum   = shifted_sum[31:0] ^ shifted_carry[31:0] ^ first_addend[31:0];
  assign first_carry = {(shifted_sum[30:0] & shifted_carry[30:0])
                        | (shifted_sum[30:0] & first_addend[30:0])
                        | (shifted_carry[30:0] & first_addend[30:0]), first_plus};

  // second digit for -2 to +2
  logic [8:0]  candidate_addend [5];
  logic [4:0]  candidate_plus;
  logic [4:0]  candidate_minus;
  logic [4:0]  candidate_double;
  logic [2:0]  root_index;
  logic [2:0]  root_minus_index;

  assign candidate_addend[0] = first_minus_two[33:25];
  assign candidate_addend[1] = first_minus_one[33:25];
  assign candidate_addend[2] = 9'd0;
  assign candidate_addend[3] = ~first_plus_one[33:25];
  assign candidate_addend[4] = ~first_plus_two[33:25];

  assign root_index       = quotient[32] ? 3'd7 : quotient[30:28];
  assign root_minus_index = quotient_minus[32] ? 3'd7 : quotient_minus[30:28];

  for (genvar k = 0; k < 5; k++) begin : g_candidate
    logic [7:0] top_sum;
    logic [7:0] top_carry;
    logic signed [7:0] estimate;
    logic [2:0] index;

    assign top_sum   = shifted_sum[33:26] ^ shifted_carry[33:26] ^ candidate_addend[k][8:1];
    assign top_carry = (shifted_sum[32:25] & shifted_carry[32:25])
                     | (shifted_sum[32:25] & candidate_addend[k][7:0])
                     | (shifted_carry[32:25] & candidate_addend[k][7:0]);
    assign estimate  = top_sum + top_carry;

    if (k < 2) begin : g_negative
      assign index = sqrt ? root_minus_index : divisor[22:20];
    end else begin : g_positive
      assign index = sqrt ? root_index : divisor[22:20];
    end

    divsqrt_select u_select (
      .estimate      (estimate),
      .divisor_index (index),
      .plus          (candidate_plus[k]),
      .minus         (candidate_minus[k]),
      .double        (candidate_double[k])
    );
  end

  logic [4:0] first_digit;
  logic       second_plus;
  logic       second_minus;
  logic       second_double;

  assign first_digit = {first_plus & first_double,
                        first_plus & ~first_double,
                        ~first_plus & ~first_minus,
                        first_minus & ~first_double,
                        first_minus & first_double};

  assign second_plus   = |(first_digit & candidate_plus);
  assign second_minus  = |(first_digit & candidate_minus);
  assign second_double = |(first_digit & candidate_double);

  // conversion after the first digit
  logic [32:0] middle_quotient;
  logic [32:0] middle_quotient_minus;

  divsqrt_convert u_first_convert (
    .quotient            (quotient),
    .quotient_minus      (quotient_minus),
    .digit_high          (first_high),
    .plus                (first_plus),
    .minus               (first_minus),
    .double              (first_double),
    .next_quotient       (middle_quotient),
    .next_quotient_minus (middle_quotient_minus)
  );

  // second digit
  logic [33:0] second_plus_one;
  logic [33:0] second_plus_two;
  logic [33:0] second_minus_one;
  logic [33:0] second_minus_two;

  divsqrt_multiple u_second_multiple (
    .sqrt           (sqrt),
    .divisor        (divisor),
    .quotient       (middle_quotient),
    .quotient_minus (middle_quotient_minus),
    .digit_high     (second_high),
    .plus_one       (second_plus_one),
    .plus_two       (second_plus_two),
    .minus_one      (second_minus_one),
    .minus_two      (second_minus_two)
  );

  logic [33:0] second_addend;
  logic [33:0] middle_sum;
  logic [33:0] middle_carry;

  always_comb begin
    if (second_plus)
      second_addend = second_double ? ~second_plus_two : ~second_plus_one;
    else if (second_minus)
      second_addend = second_double ? second_minus_two : second_minus_one;
    else
      second_addend = '0;
  end

  assign middle_sum   = {first_sum[31:0], 2'b00};
  assign middle_carry = {first_carry[31:0], 2'b00};

  assign next_residual_sum   = middle_sum ^ middle_carry ^ second_addend;
  assign next_residual_carry = {(middle_sum[32:0] & middle_carry[32:0])
                                | (middle_sum[32:0] & second_addend[32:0])
                                | (middle_carry[32:0] & second_addend[32:0]), second_plus};

  divsqrt_convert u_second_convert (
    .quotient            (middle_quotient),
    .quotient_minus      (middle_quotient_minus),
    .digit_high          (second_high),
    .plus                (second_plus),
    .minus               (second_minus),
    .double              (second_double),
    .next_quotient       (next_quotient),
    .next_quotient_minus (next_quotient_minus)
  );

endmodule
