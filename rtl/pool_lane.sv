// Pooling lane that adds BF16 row elements into FP32 accumulator elements.
module pool_lane #(
  parameter  int LANES    = 8,
  localparam int ELEMENTS = 16 / LANES
) (
  input  logic                     clk,
  input  logic                     test_mode,
  input  logic                     clock_enable,

  // OPERAND CAPTURE
  input  logic                     capture,
  input  logic                     accumulator_zero,
  input  logic [ELEMENTS-1:0]      forward_result,
  input  logic [ELEMENTS-1:0]      forward_delayed,
  input  logic [32*ELEMENTS-1:0]   accumulator_data,
  input  logic [16*ELEMENTS-1:0]   row_data,

  // WRITE BACK
  output logic [31:0]              result
);

  logic        gated_clk;

  logic [31:0] accumulator_operand [ELEMENTS];
  logic [31:0] operand_a_q;                 // FP32 accumulator element
  logic [15:0] operand_b_q;                 // BF16 row element
  logic [31:0] result_q;
  logic [31:0] result_delayed_q;            // write issued one cycle earlier

  logic        a_sign;
  logic [7:0]  a_exponent;
  logic [22:0] a_fraction;
  logic        b_sign;
  logic [7:0]  b_exponent;
  logic [6:0]  b_fraction;
  logic        a_zero;
  logic        b_zero;
  logic        a_all_ones;
  logic        b_all_ones;
  logic        a_nan;
  logic        b_nan;
  logic        a_infinite;
  logic        b_infinite;
  logic        swap;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [7:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic [26:0] a_aligned;
  logic [26:0] b_aligned;

  logic        align_sign_q;
  logic [7:0]  align_exponent_q;
  logic [23:0] align_significand_q;
  logic [26:0] align_small_q;
  logic        align_subtract_q;
  logic        align_zero_sign_q;
  logic        align_nan_q;
  logic        align_infinite_q;
  logic        align_infinite_sign_q;

  logic [27:0] augend;
  logic [27:0] addend;
  logic [27:0] sum;
  logic [6:0]  group_zero;
  logic [1:0]  group_count [7];
  logic [4:0]  leading_zeros;

  logic        add_sign_q;
  logic [7:0]  add_exponent_q;
  logic [26:0] add_sum_q;             // carry bit is implied by a zero shift
  logic [4:0]  add_leading_zeros_q;
  logic        add_sum_zero_q;
  logic        add_shift_zero_q;                // sum needs no left shift (carry position set)
  logic        add_shift_one_q;
  logic        add_shift_two_q;
  logic        add_zero_sign_q;
  logic        add_nan_q;
  logic        add_infinite_q;
  logic        add_infinite_sign_q;

  logic [22:0] normalized;            // fraction after a full left shift
  logic        add_shift_exact;
  logic [22:0] fraction;
  logic [22:0] fraction_final;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded;
  logic        round_carry;
  logic [9:0]  exponent_plain;
  logic [9:0]  exponent_carried;
  logic        overflow_plain;
  logic        overflow_carried;
  logic        underflow_plain;
  logic        underflow_carried;
  logic [7:0]  exponent_final;
  logic        overflow;
  logic        underflow;
  logic [31:0] result_next;

  // Right shift with the lost bits folded into bit 0
  function automatic logic [26:0] align_right(input logic [23:0] significand, input logic [7:0] distance);
    logic [26:0] extended;
    logic [26:0] shifted;
    logic [26:0] lost_mask;
    logic        lost;
    extended = {significand, 3'b000};
    shifted = extended >> distance[4:0];
    lost_mask = ~(27'h7FFFFFF << distance[4:0]);
    lost = |(extended & lost_mask);
    if (|distance[7:5]) begin
      return {26'd0, |significand};
    end
    return {shifted[26:1], shifted[0] | lost};
  endfunction

  // CLOCK GATE
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // ACCUMULATOR SOURCE
  // A write still in the pipeline is taken from the lane's own result registers, because the
  // macro returns the value from before that write, or a corrupt word when both hit one cycle.
  for (genvar element = 0; element < ELEMENTS; element++) begin : g_source
    always_comb begin
      if (accumulator_zero) begin
        accumulator_operand[element] = '0;
      end
      else if (forward_result[element]) begin
        accumulator_operand[element] = result_q;
      end
      else if (forward_delayed[element]) begin
        accumulator_operand[element] = result_delayed_q;
      end
      else begin
        accumulator_operand[element] = accumulator_data[32*element +: 32];
      end
    end
  end

  // OPERAND REGISTERS
  if (ELEMENTS == 1) begin : g_single
    always_ff @(posedge gated_clk) begin
      operand_a_q <= accumulator_operand[0];
      operand_b_q <= row_data[15:0];
    end
  end
  else begin : g_pair
    logic [31:0] hold_a_q;
    logic [15:0] hold_b_q;

    // The second element is held one cycle, since an egress read may change the macro output.
    always_ff @(posedge gated_clk) begin
      hold_a_q <= accumulator_operand[1];
      hold_b_q <= row_data[31:16];
    end

    always_ff @(posedge gated_clk) begin
      if (capture) begin
        operand_a_q <= accumulator_operand[0];
        operand_b_q <= row_data[15:0];
      end
      else begin
        operand_a_q <= hold_a_q;
        operand_b_q <= hold_b_q;
      end
    end
  end

  // ALIGN: UNPACK
  assign a_sign = operand_a_q[31];
  assign a_exponent = operand_a_q[30:23];
  assign a_fraction = operand_a_q[22:0];
  assign b_sign = operand_b_q[15];
  assign b_exponent = operand_b_q[14:7];
  assign b_fraction = operand_b_q[6:0];

  // ALIGN: CLASSIFY
  // A zero exponent is a zero or a subnormal, and both are taken as a zero of the same sign.
  assign a_zero = (a_exponent == 8'd0);
  assign b_zero = (b_exponent == 8'd0);
  assign a_all_ones = &a_exponent;
  assign b_all_ones = &b_exponent;
  assign a_nan = a_all_ones & (|a_fraction);
  assign b_nan = b_all_ones & (|b_fraction);
  assign a_infinite = a_all_ones & ~(|a_fraction);
  assign b_infinite = b_all_ones & ~(|b_fraction);

  // ALIGN: ORDER BY MAGNITUDE
  // The widened row element has zeros in its low 16 bits, so those accumulator bits never make
  // the accumulator the smaller one.
  assign swap = (operand_a_q[30:16] < operand_b_q[14:0]);
  assign a_significand = a_zero ? 24'd0 : {1'b1, a_fraction};
  assign b_significand = b_zero ? 24'd0 : {1'b1, b_fraction, 16'd0};
  assign difference_ab = a_exponent - b_exponent;
  assign difference_ba = b_exponent - a_exponent;

  // ALIGN: SHIFT WITH STICKY
  // Both orders are shifted while the magnitude compare settles, to keep the compare out of the
  // shifter path. Only the one selected by the compare has a valid distance.
  assign a_aligned = align_right(a_significand, difference_ba);
  assign b_aligned = align_right(b_significand, difference_ab);

  always_ff @(posedge gated_clk) begin
    align_sign_q <= swap ? b_sign : a_sign;
    align_exponent_q <= swap ? b_exponent : a_exponent;
    align_significand_q <= swap ? b_significand : a_significand;
    align_small_q <= swap ? a_aligned : b_aligned;
    align_subtract_q <= a_sign ^ b_sign;
    align_zero_sign_q <= a_sign & b_sign;
    align_nan_q <= a_nan | b_nan | (a_infinite & b_infinite & (a_sign ^ b_sign));
    align_infinite_q <= a_infinite | b_infinite;
    align_infinite_sign_q <= a_infinite ? a_sign : b_sign;
  end

  // ADD
  assign augend = {1'b0, align_significand_q, 3'b000};
  assign addend = {1'b0, align_small_q};
  assign sum = align_subtract_q ? augend - addend : augend + addend;

  // ADD: LEADING ZEROS OF EACH NIBBLE
  always_comb begin
    for (int group = 0; group < 7; group++) begin
      group_zero[group] = (sum[27-4*group -: 4] == 4'd0);
      if (sum[27-4*group]) begin
        group_count[group] = 2'd0;
      end
      else if (sum[26-4*group]) begin
        group_count[group] = 2'd1;
      end
      else if (sum[25-4*group]) begin
        group_count[group] = 2'd2;
      end
      else begin
        group_count[group] = 2'd3;
      end
    end
  end

  // ADD: FIRST NONZERO NIBBLE
  always_comb begin
    leading_zeros = 5'd0;
    for (int group = 6; group >= 0; group--) begin
      if (!group_zero[group]) begin
        leading_zeros = {group[2:0], group_count[group]};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    add_sign_q <= align_sign_q;
    add_exponent_q <= align_exponent_q;
    add_sum_q <= sum[26:0];
    add_leading_zeros_q <= leading_zeros;
    add_sum_zero_q <= &group_zero;
    add_shift_zero_q <= sum[27];
    add_shift_one_q <= ~sum[27] & sum[26];
    add_shift_two_q <= ~sum[27] & ~sum[26] & sum[25];
    add_zero_sign_q <= align_zero_sign_q;
    add_nan_q <= align_nan_q;
    add_infinite_q <= align_infinite_q;
    add_infinite_sign_q <= align_infinite_sign_q;
  end

  // NORMALIZE AND ROUND
  // A sum that needs a left shift of three or more comes from operands at most one binade apart
  // and is exact, so rounding only sees shifts of 0, 1 and 2 and takes them straight from the
  // sum. The full shifter serves the exact case alone and stays off the rounding path.
  assign add_shift_exact = ~(add_shift_zero_q | add_shift_one_q | add_shift_two_q);
  assign normalized = 23'((add_sum_q << add_leading_zeros_q) >> 4);

  always_comb begin
    if (add_shift_zero_q) begin
      fraction = add_sum_q[26:4];
      guard = add_sum_q[3];
      sticky = |add_sum_q[2:0];
    end
    else if (add_shift_one_q) begin
      fraction = add_sum_q[25:3];
      guard = add_sum_q[2];
      sticky = |add_sum_q[1:0];
    end
    else begin
      fraction = add_sum_q[24:2];
      guard = add_sum_q[1];
      sticky = add_sum_q[0];
    end
  end

  // The hidden bit is always set here, so a carry out of the fraction is a carry out of the
  // significand and moves the exponent up by one.
  assign round_up = guard & (sticky | fraction[0]);
  assign rounded = {1'b0, fraction} + {23'd0, round_up};
  assign round_carry = ~add_shift_exact & rounded[23];
  assign fraction_final = add_shift_exact ? normalized : rounded[22:0];

  // EXPONENT
  // Bit 27 of the sum is the carry position, so the exponent is the larger input exponent plus
  // one minus the shift. Both rounding outcomes are checked ahead of the carry.
  assign exponent_plain = {2'b00, add_exponent_q} + 10'd1 - {5'd0, add_leading_zeros_q};
  assign exponent_carried = {2'b00, add_exponent_q} + 10'd2 - {5'd0, add_leading_zeros_q};
  assign overflow_plain = ~exponent_plain[9] & (exponent_plain[8:0] >= 9'd255);
  assign overflow_carried = ~exponent_carried[9] & (exponent_carried[8:0] >= 9'd255);
  assign underflow_plain = exponent_plain[9] | (exponent_plain == 10'd0);
  assign underflow_carried = exponent_carried[9] | (exponent_carried == 10'd0);
  assign exponent_final = round_carry ? exponent_carried[7:0] : exponent_plain[7:0];
  assign overflow = round_carry ? overflow_carried : overflow_plain;
  assign underflow = round_carry ? underflow_carried : underflow_plain;

  // RESULT SELECT
  always_comb begin
    if (add_nan_q) begin
      result_next = 32'h7FC0_0000;
    end
    else if (add_infinite_q) begin
      result_next = {add_infinite_sign_q, 8'hFF, 23'd0};
    end
    else if (add_sum_zero_q) begin
      result_next = {add_zero_sign_q, 31'd0};
    end
    else if (overflow) begin
      result_next = {add_sign_q, 8'hFF, 23'd0};
    end
    else if (underflow) begin
      result_next = {add_sign_q, 31'd0};
    end
    else begin
      result_next = {add_sign_q, exponent_final, fraction_final};
    end
  end

  always_ff @(posedge gated_clk) begin
    result_q <= result_next;
    result_delayed_q <= result_q;
  end

  assign result = result_q;

endmodule
