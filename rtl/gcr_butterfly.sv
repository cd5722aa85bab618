// Pipelined radix-2 butterfly and complex multiplier of the transform engine.

module gcr_butterfly (
  input  logic clk,
  input  logic reset_n,
  input  logic inverse,                   // pass settings, held for the pass
  input  logic product,
  input  logic halve,
  input  logic [4:0] spec_shift,
  input  logic operand_valid,
  input  logic operand_second,            // second bin of a product pair
  input  logic rotate,                    // twiddle index 512 to 1023
  input  logic [31:0] operand_a,          // {im, re}
  input  logic [31:0] operand_b,
  input  logic [31:0] operand_w,          // twiddle entry or spectrum bin
  output logic result_valid,
  output logic result_saturated,
  output logic [31:0] result_first,
  output logic [31:0] result_second
);

  // OPERAND STAGE

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;

  assign a_re = operand_a[15:0];
  assign a_im = operand_a[31:16];
  assign b_re = operand_b[15:0];
  assign b_im = operand_b[31:16];
  assign w_re = operand_w[15:0];
  assign w_im = operand_w[31:16];

  logic signed [16:0] x_re_next;
  logic signed [16:0] x_im_next;
  logic signed [16:0] hold_re_next;
  logic signed [16:0] hold_im_next;
  logic signed [15:0] u_next;
  logic signed [15:0] v_next;
  logic conjugate_next;

  // The product terms are always u*x_re, v*x_im, u*x_im and v*x_re. The upper
  // twiddle half swaps tr and ti instead of negating tr, because -tr of -32768
  // would not fit 16 bits, and the sign moves into the combine stage.
  always_comb begin
    if (inverse) begin
      x_re_next = a_re - b_re;
      x_im_next = a_im - b_im;
      hold_re_next = a_re + b_re;
      hold_im_next = a_im + b_im;
    end else begin
      x_re_next = b_re;
      x_im_next = b_im;
      hold_re_next = a_re;
      hold_im_next = a_im;
    end
    if (rotate && !product) begin
      u_next = w_im;
      v_next = w_re;
    end else begin
      u_next = w_re;
      v_next = w_im;
    end
    conjugate_next = !product && (inverse ^ rotate);
  end

  logic signed [16:0] x_re;
  logic signed [16:0] x_im;
  logic signed [16:0] hold_re;
  logic signed [16:0] hold_im;
  logic signed [15:0] u;
  logic signed [15:0] v;
  logic conjugate;

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      x_re <= x_re_next;
      x_im <= x_im_next;
      hold_re <= hold_re_next;
      hold_im <= hold_im_next;
      u <= u_next;
      v <= v_next;
      conjugate <= conjugate_next;
    end
  end

  // MULTIPLY STAGE

  logic signed [32:0] product_ur;
  logic signed [32:0] product_vi;
  logic signed [32:0] product_ui;
  logic signed [32:0] product_vr;
  logic multiply_conjugate;

  always_ff @(posedge clk) begin
    product_ur <= u * x_re;
    product_vi <= v * x_im;
    product_ui <= u * x_im;
    product_vr <= v * x_re;
    multiply_conjugate <= conjugate;
  end

  // COMBINE AND SHIFT STAGE

  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;
  logic [4:0] shift;
  logic signed [33:0] shifted_re;
  logic signed [33:0] shifted_im;

  // Butterflies round at bit 14. The product rounds at bit S, done as a floor
  // shift by S - 1 followed by the same half-up step as the butterfly's.
  always_comb begin
    if (multiply_conjugate) begin
      sum_re = product_ur + product_vi;
      sum_im = product_ui - product_vr;
    end else begin
      sum_re = product_ur - product_vi;
      sum_im = product_ui + product_vr;
    end
    if (!product) begin
      shift = 5'd13;
    end else if (spec_shift == 5'd0) begin
      shift = 5'd0;
    end else begin
      shift = spec_shift - 5'd1;
    end
    shifted_re = sum_re >>> shift;
    shifted_im = sum_im >>> shift;
  end

  // A butterfly's shifted sum is at most 2 * 65535 * 32768 / 2^13 = 524280 in
  // size, so clamping to 20 bits changes none, and a product that is clamped
  // still saturates.
  function automatic logic signed [19:0] clamp20(input logic signed [33:0] value);
    if (value > 34'sd524287) begin
      return 20'sd524287;
    end else if (value < -34'sd524288) begin
      return -20'sd524288;
    end else begin
      return value[19:0];
    end
  endfunction

  logic signed [19:0] floor_re;
  logic signed [19:0] floor_im;
  logic round_enable;

  always_ff @(posedge clk) begin
    floor_re <= clamp20(shifted_re);
    floor_im <= clamp20(shifted_im);
  end

  // ROUND STAGE

  assign round_enable = !product || (spec_shift != 5'd0);

  function automatic logic signed [19:0] half_up(input logic signed [19:0] value);
    logic signed [20:0] widened;
    logic signed [20:0] sum;
    widened = value;
    sum = widened + 21'sd1;
    return sum[20:1];
  endfunction

  logic signed [19:0] term_re;
  logic signed [19:0] term_im;

  always_ff @(posedge clk) begin
    if (round_enable) begin
      term_re <= half_up(floor_re);
      term_im <= half_up(floor_im);
    end else begin
      term_re <= floor_re;
      term_im <= floor_im;
    end
  end

  // STAGE TAGS

  logic [3:0] first_tag;                  // operand, multiply, combine, round stages
  logic [3:0] second_tag;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_tag <= '0;
      second_tag <= '0;
    end else begin
      first_tag <= {first_tag[2:0], operand_valid && !operand_second};
      second_tag <= {second_tag[2:0], operand_valid && operand_second};
    end
  end

  // OPERAND DELAY

  // The butterfly's a (or a + b) needs only one register beside the three
  // multiplier stages, because butterflies come every other cycle.
  logic signed [16:0] delay_re;
  logic signed [16:0] delay_im;

  always_ff @(posedge clk) begin
    if (first_tag[1]) begin
      delay_re <= hold_re;
      delay_im <= hold_im;
    end
  end

  // OUTPUT STAGE

  function automatic logic signed [20:0] halve_up(input logic signed [20:0] value);
    logic signed [21:0] widened;
    logic signed [21:0] sum;
    widened = value;
    sum = widened + 22'sd1;
    return sum[21:1];
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7fff;
    end else if (value < -21'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic outside16(input logic signed [20:0] value);
    return (value > 21'sd32767) || (value < -21'sd32768);
  endfunction

  logic signed [20:0] upper_re;
  logic signed [20:0] upper_im;
  logic signed [20:0] lower_re;
  logic signed [20:0] lower_im;
  logic forward;

  assign forward = !inverse && !product;

  always_comb begin
    if (forward) begin
      upper_re = delay_re + term_re;
      upper_im = delay_im + term_im;
      lower_re = delay_re - term_re;
      lower_im = delay_im - term_im;
    end else begin
      upper_re = delay_re;
      upper_im = delay_im;
      lower_re = term_re;
      lower_im = term_im;
    end
    if (halve && !product) begin
      upper_re = halve_up(upper_re);
      upper_im = halve_up(upper_im);
      lower_re = halve_up(lower_re);
      lower_im = halve_up(lower_im);
    end
  end

  logic [31:0] upper_word;
  logic [31:0] lower_word;
  logic upper_outside;
  logic lower_outside;

  assign upper_word = {saturate16(upper_im), saturate16(upper_re)};
  assign lower_word = {saturate16(lower_im), saturate16(lower_re)};
  assign upper_outside = outside16(upper_re) || outside16(upper_im);
  assign lower_outside = outside16(lower_re) || outside16(lower_im);

  // A product bin leaves on the lower path. The first bin of a pair waits one
  // cycle for the second so that both banks are written together.
  always_ff @(posedge clk) begin
    if (first_tag[3]) begin
      if (product) begin
        result_first <= lower_word;
        result_saturated <= lower_outside;
      end else begin
        result_first <= upper_word;
        result_second <= lower_word;
        result_saturated <= upper_outside || lower_outside;
      end
    end else if (second_tag[3]) begin
      result_second <= lower_word;
      result_saturated <= result_saturated || lower_outside;
    end
  end

  logic butterfly_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      butterfly_ready <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      butterfly_ready <= first_tag[3] && !product;
      result_valid <= butterfly_ready || second_tag[3];
    end
  end

endmodule
