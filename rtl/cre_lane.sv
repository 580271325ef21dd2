// One reduction lane: operand fetch, one-cycle combine and write-back history.
module cre_lane (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         active,
  input  logic [1:0]   issue_dtype,
  input  logic [1:0]   issue_redop,
  input  logic         issue_first,
  input  logic         issue_high,
  input  logic [1:0]   issue_bank,
  input  logic [1:0]   issue_source,
  input  logic [31:0]  issue_word,
  input  logic [15:0]  issue_bf16_low,
  input  logic [15:0]  issue_bf16_high,
  input  logic [127:0] bank_word,
  output logic [31:0]  result,
  output logic [15:0]  result_bf16
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7fc0_0000;

  logic lane_clk;

  cre_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  // ISSUE DECODE

  logic        issue_integer;
  logic [31:0] issue_identity;
  logic [31:0] issue_stored;
  logic [31:0] issue_raw;
  logic [31:0] issue_contribution;
  logic        issue_exponent_zero;
  logic        issue_exponent_ones;

  assign issue_integer = issue_dtype == 2'd1;

  always_comb begin
    case (issue_redop)
      2'd1:    issue_identity = issue_integer ? 32'h8000_0000 : 32'hff80_0000;
      2'd2:    issue_identity = issue_integer ? 32'h7fff_ffff : 32'h7f80_0000;
      default: issue_identity = issue_integer ? 32'h0000_0000 : 32'h8000_0000;
    endcase
  end

  always_comb begin
    case (issue_bank)
      2'd0:    issue_stored = bank_word[31:0];
      2'd1:    issue_stored = bank_word[63:32];
      2'd2:    issue_stored = bank_word[95:64];
      default: issue_stored = bank_word[127:96];
    endcase
  end

  always_comb begin
    if (issue_dtype == 2'd2) begin
      issue_raw = {issue_high ? issue_bf16_high : issue_bf16_low, 16'h0000};
    end else begin
      issue_raw = issue_word;
    end
  end

  assign issue_exponent_zero = issue_raw[30:23] == 8'h00;
  assign issue_exponent_ones = issue_raw[30:23] == 8'hff;

  // Subnormal contributions are flushed here so that X2 sees only zeros and normals from this side.
  always_comb begin
    if (!issue_integer && issue_exponent_zero) begin
      issue_contribution = {issue_raw[31], 31'd0};
    end else begin
      issue_contribution = issue_raw;
    end
  end

  // X1 REGISTERS

  logic        x1_integer;
  logic        x1_sum;
  logic        x1_max;
  logic [3:0]  x1_source;        // one-hot: stored word, result, write, previous write
  logic [31:0] x1_stored;        // bank word, or the identity on a first contribution
  logic [31:0] x1_contribution;
  logic        x1_contribution_zero;
  logic        x1_contribution_inf;
  logic        x1_contribution_nan;

  always_ff @(posedge lane_clk) begin
    x1_integer <= issue_integer;
    x1_sum <= issue_redop == 2'd0;
    x1_max <= issue_redop == 2'd1;
    x1_source[0] <= issue_first || issue_source == 2'd0;
    x1_source[1] <= !issue_first && issue_source == 2'd1;
    x1_source[2] <= !issue_first && issue_source == 2'd2;
    x1_source[3] <= !issue_first && issue_source == 2'd3;
    x1_stored <= issue_first ? issue_identity : issue_stored;
    x1_contribution <= issue_contribution;
    x1_contribution_zero <= issue_exponent_zero;
    x1_contribution_inf <= issue_exponent_ones && issue_raw[22:0] == 23'd0;
    x1_contribution_nan <= issue_exponent_ones && issue_raw[22:0] != 23'd0;
  end

  // OPERAND SELECT

  logic [31:0] write_value;
  logic [31:0] previous_value;
  logic [31:0] operand;

  always_comb begin
    operand = ({32{x1_source[0]}} & x1_stored)
            | ({32{x1_source[1]}} & result)
            | ({32{x1_source[2]}} & write_value)
            | ({32{x1_source[3]}} & previous_value);
  end

  // OPERAND CLASSES

  logic        a_sign;
  logic [7:0]  a_exponent;
  logic [23:0] a_mantissa;
  logic        a_zero;
  logic        a_inf;
  logic        a_nan;
  logic [31:0] a_flushed;
  logic        c_sign;
  logic [7:0]  c_exponent;
  logic [23:0] c_mantissa;

  assign a_sign = operand[31];
  assign a_exponent = operand[30:23];
  assign a_mantissa = {1'b1, operand[22:0]};
  assign a_zero = a_exponent == 8'h00;
  assign a_inf = a_exponent == 8'hff && operand[22:0] == 23'd0;
  assign a_nan = a_exponent == 8'hff && operand[22:0] != 23'd0;
  assign a_flushed = (a_zero && !x1_integer) ? {a_sign, 31'd0} : operand;

  assign c_sign = x1_contribution[31];
  assign c_exponent = x1_contribution[30:23];
  assign c_mantissa = {1'b1, x1_contribution[22:0]};

  // EXPONENT COMPARE

  logic [8:0]  a_minus_c;
  logic [7:0]  c_minus_a;
  logic        a_larger;
  logic [7:0]  c_exponent_next;
  logic [7:0]  c_exponent_prior;
  logic        exponent_equal;
  logic        a_one_above;
  logic        c_one_above;
  logic        subtract;

  assign a_minus_c = {1'b0, a_exponent} - {1'b0, c_exponent};
  assign c_minus_a = c_exponent - a_exponent;
  assign a_larger = !a_minus_c[8];
  assign c_exponent_next = c_exponent + 8'd1;
  assign c_exponent_prior = c_exponent - 8'd1;
  assign exponent_equal = a_exponent == c_exponent;
  assign a_one_above = a_exponent == c_exponent_next;
  assign c_one_above = a_exponent == c_exponent_prior;
  assign subtract = a_sign ^ c_sign;

  // FAR PATH ALIGN

  // Both operands are aligned in parallel and the larger is picked afterwards, to keep the swap off the shift path.
  // Sticky is the shift passing the trailing zeros of the frame, found without waiting for the shifter.
  logic [4:0]  a_trailing;
  logic [4:0]  c_trailing;
  logic [25:0] a_aligned;
  logic [25:0] c_aligned;
  logic        a_sticky;
  logic        c_sticky;
  logic        big_sign;
  logic [7:0]  big_exponent;
  logic [23:0] big_mantissa;
  logic [25:0] aligned;
  logic        sticky;

  always_comb begin
    a_trailing = 5'd23;
    c_trailing = 5'd23;
    for (int i = 22; i >= 0; i--) begin
      if (operand[i]) begin
        a_trailing = 5'(i);
      end
      if (x1_contribution[i]) begin
        c_trailing = 5'(i);
      end
    end
  end

  assign c_aligned = (a_minus_c[7:5] != 3'd0) ? 26'd0 : {c_mantissa, 2'b00} >> a_minus_c[4:0];
  assign a_aligned = (c_minus_a[7:5] != 3'd0) ? 26'd0 : {a_mantissa, 2'b00} >> c_minus_a[4:0];
  assign c_sticky = a_minus_c[7:0] > {3'd0, c_trailing} + 8'd2;
  assign a_sticky = c_minus_a > {3'd0, a_trailing} + 8'd2;

  assign big_sign = a_larger ? a_sign : c_sign;
  assign big_exponent = a_larger ? a_exponent : c_exponent;
  assign big_mantissa = a_larger ? a_mantissa : c_mantissa;
  assign aligned = a_larger ? c_aligned : a_aligned;
  assign sticky = a_larger ? c_sticky : a_sticky;

  // FAR PATH ADD

  // A subtraction with sticky set takes one unit less and keeps the sticky bit, which rounds exactly as the
  // full difference would.
  logic [26:0] far_raw;
  logic        far_carry;
  logic        far_low;
  logic        far_middle;

  assign far_raw = {1'b0, big_mantissa, 2'b00} + {1'b0, aligned ^ {26{subtract}}} + {26'd0, subtract && !sticky};
  assign far_carry = far_raw[26] && !subtract;
  assign far_low = !far_raw[25] && subtract;
  assign far_middle = !far_carry && !far_low;

  // FAR PATH ROUND

  // The three normalizations round at bit 3, 2 or 1 of the raw sum. They share one run of ones from bit 3 up, so
  // each case increments in parallel and the normalization only selects.
  logic [26:3] ones_from_3;
  logic [25:2] run_middle;
  logic [24:1] run_low;
  logic        up_carry;
  logic        up_middle;
  logic        up_low;
  logic        wrap_carry;
  logic        wrap_middle;
  logic        wrap_low;
  logic [22:0] fraction_carry;
  logic [22:0] fraction_middle;
  logic [22:0] fraction_low;
  logic [22:0] far_fraction;
  logic [7:0]  big_exponent_prior;
  logic [7:0]  big_exponent_next;
  logic [7:0]  big_exponent_after;
  logic [7:0]  far_exponent;
  logic        far_overflow;
  logic [31:0] far_result;

  always_comb begin
    logic run;
    run = 1'b1;
    for (int i = 3; i <= 26; i++) begin
      ones_from_3[i] = run;
      run = run && far_raw[i];
    end
  end

  assign run_middle = {ones_from_3[25:3] & {23{far_raw[2]}}, 1'b1};
  assign run_low = {run_middle[24:3] & {22{far_raw[1]}}, far_raw[1], 1'b1};

  assign up_carry = far_raw[2] && (far_raw[1] || far_raw[0] || sticky || far_raw[3]);
  assign up_middle = far_raw[1] && (far_raw[0] || sticky || far_raw[2]);
  assign up_low = far_raw[0] && (sticky || far_raw[1]);

  assign wrap_carry = up_carry && ones_from_3[26] && far_raw[26];
  assign wrap_middle = up_middle && run_middle[25] && far_raw[25];
  assign wrap_low = up_low && run_low[24] && far_raw[24];

  assign fraction_carry = far_raw[25:3] ^ ({23{up_carry}} & ones_from_3[25:3]);
  assign fraction_middle = far_raw[24:2] ^ ({23{up_middle}} & run_middle[24:2]);
  assign fraction_low = far_raw[23:1] ^ ({23{up_low}} & run_low[23:1]);

  assign big_exponent_prior = big_exponent - 8'd1;
  assign big_exponent_next = big_exponent + 8'd1;
  assign big_exponent_after = big_exponent + 8'd2;

  always_comb begin
    if (far_carry) begin
      far_fraction = fraction_carry;
      far_exponent = wrap_carry ? big_exponent_after : big_exponent_next;
    end else if (far_low) begin
      far_fraction = fraction_low;
      far_exponent = wrap_low ? big_exponent : big_exponent_prior;
    end else begin
      far_fraction = fraction_middle;
      far_exponent = wrap_middle ? big_exponent_next : big_exponent;
    end
  end

  assign far_overflow = (far_carry && big_exponent == 8'd254)
                      || (far_carry && wrap_carry && big_exponent == 8'd253)
                      || (far_middle && wrap_middle && big_exponent == 8'd254);
  assign far_result = far_overflow ? {big_sign, 8'hff, 23'd0} : {big_sign, far_exponent, far_fraction};

  // CLOSE PATH

  // Differences on this path are exact, so a result below 2^-126 is flushed without rounding first. The count of
  // leading zeros is taken, and the shift made, on both differences while the borrow settles.
  logic [24:0] a_frame;
  logic [24:0] c_frame;
  logic [25:0] a_minus_c_frame;
  logic [24:0] c_minus_a_frame;
  logic        close_a_wins;
  logic [24:0] close_magnitude;
  logic        close_sign;
  logic [7:0]  close_top;
  logic [4:0]  a_first_zeros;
  logic [4:0]  c_first_zeros;
  logic [4:0]  close_zeros;
  logic [22:0] a_shifted_fraction;
  logic [22:0] c_shifted_fraction;
  logic [22:0] close_fraction;
  logic [8:0]  close_exponent;
  logic        close_wanted;
  logic [31:0] close_result;

  assign a_frame = c_one_above ? {1'b0, a_mantissa} : {a_mantissa, 1'b0};
  assign c_frame = a_one_above ? {1'b0, c_mantissa} : {c_mantissa, 1'b0};
  assign a_minus_c_frame = {1'b0, a_frame} - {1'b0, c_frame};
  assign c_minus_a_frame = c_frame - a_frame;
  assign close_a_wins = !a_minus_c_frame[25];
  assign close_magnitude = close_a_wins ? a_minus_c_frame[24:0] : c_minus_a_frame;
  assign close_sign = close_a_wins ? a_sign : c_sign;
  assign close_top = c_one_above ? c_exponent : a_exponent;

  always_comb begin
    a_first_zeros = 5'd24;
    c_first_zeros = 5'd24;
    for (int i = 0; i < 24; i++) begin
      if (a_minus_c_frame[i]) begin
        a_first_zeros = 5'(23 - i);
      end
      if (c_minus_a_frame[i]) begin
        c_first_zeros = 5'(23 - i);
      end
    end
  end

  assign close_zeros = close_a_wins ? a_first_zeros : c_first_zeros;
  assign a_shifted_fraction = a_minus_c_frame[22:0] << a_first_zeros;
  assign c_shifted_fraction = c_minus_a_frame[22:0] << c_first_zeros;
  assign close_fraction = close_a_wins ? a_shifted_fraction : c_shifted_fraction;
  assign close_exponent = {1'b0, close_top} - 9'd1 - {4'd0, close_zeros};
  assign close_wanted = subtract && (exponent_equal || a_one_above || c_one_above) && !close_magnitude[24];

  always_comb begin
    if (close_magnitude == 25'd0) begin
      close_result = 32'd0;
    end else if (close_exponent[8] || close_exponent == 9'd0) begin
      close_result = {close_sign, 31'd0};
    end else begin
      close_result = {close_sign, close_exponent[7:0], close_fraction};
    end
  end

  // FLOATING SUM

  // Special operands are settled early, and the late adder result enters at the last select.
  logic        c_zero;
  logic        sum_nan;
  logic        sum_special;
  logic [31:0] special_sum;
  logic [31:0] float_sum;

  assign c_zero = x1_contribution_zero;
  assign sum_nan = a_nan || x1_contribution_nan || (a_inf && x1_contribution_inf && subtract);
  assign sum_special = sum_nan || a_inf || x1_contribution_inf || a_zero || c_zero;

  always_comb begin
    if (sum_nan) begin
      special_sum = CANONICAL_NAN;
    end else if (a_inf) begin
      special_sum = operand;
    end else if (x1_contribution_inf) begin
      special_sum = x1_contribution;
    end else if (a_zero && c_zero) begin
      special_sum = {a_sign && c_sign, 31'd0};
    end else if (a_zero) begin
      special_sum = x1_contribution;
    end else begin
      special_sum = operand;
    end
  end

  always_comb begin
    if (sum_special) begin
      float_sum = special_sum;
    end else if (close_wanted) begin
      float_sum = close_result;
    end else begin
      float_sum = far_result;
    end
  end

  // INTEGER SUM AND ORDER

  logic [31:0] integer_sum;
  logic [31:0] a_key;
  logic [31:0] c_key;
  logic        a_above;
  logic [31:0] larger;
  logic [31:0] smaller;
  logic [31:0] chosen;

  assign integer_sum = operand + x1_contribution;
  assign a_key = a_flushed ^ {1'b1, {31{!x1_integer && a_sign}}};
  assign c_key = x1_contribution ^ {1'b1, {31{!x1_integer && c_sign}}};
  assign a_above = a_key > c_key;
  assign larger = a_above ? a_flushed : x1_contribution;
  assign smaller = a_above ? x1_contribution : a_flushed;
  assign chosen = x1_max ? larger : smaller;

  // X2 RESULT AND HISTORY

  logic [31:0] combined;

  always_comb begin
    if (x1_sum) begin
      combined = x1_integer ? integer_sum : float_sum;
    end else if (!x1_integer && (a_nan || x1_contribution_nan)) begin
      combined = CANONICAL_NAN;
    end else begin
      combined = chosen;
    end
  end

  always_ff @(posedge lane_clk) begin
    result <= combined;
    write_value <= result;
    previous_value <= write_value;
  end

  // BF16 ROUNDING

  logic result_nan;
  logic round_up;

  assign result_nan = result[30:23] == 8'hff && result[22:0] != 23'd0;
  assign round_up = result[15] && (result[14:0] != 15'd0 || result[16]);
  assign result_bf16 = result_nan ? 16'h7fc0 : result[31:16] + {15'd0, round_up};

endmodule
