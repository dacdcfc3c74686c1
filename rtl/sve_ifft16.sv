// -----------------------------------------------------------------------------
// sve_ifft16.sv  16-point radix-2^2 delay-feedback inverse FFT
// -----------------------------------------------------------------------------

module sve_ifft16 (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               sample_valid,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  input  logic        [3:0]  sample_bin,
  input  logic        [1:0]  sample_look,
  input  logic        [5:0]  sample_range,
  input  logic               sample_bank,
  input  logic        [4:0]  sample_shift,

  input  logic               flush,
  input  logic               flush_bank,

  output logic               pixel_valid,
  output logic signed [17:0] pixel_re,
  output logic signed [17:0] pixel_im,
  output logic        [3:0]  pixel_index,
  output logic        [1:0]  pixel_look,
  output logic        [5:0]  pixel_range,
  output logic               pixel_bank,
  output logic        [4:0]  pixel_shift,

  output logic               busy
);

  // ---------------------------------------------------------------------------
  // Arithmetic functions
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic       bank;
    logic [4:0] shift;
    logic [1:0] look;
    logic [5:0] range;
  } frame_t;

  localparam logic signed [17:0] MAX18 = 18'sd131071;
  localparam logic signed [17:0] MIN18 = -18'sd131072;

  // H(augend + addend + carry) in one adder. A negated operand comes in
  // inverted with the carry set. The carry out of bit 0 and the rounding
  // increment both enter at bit 1, so the increment needs no second carry
  // chain. Only 131071 + 131071 + 1 rounds past the top. That case is found
  // from the inputs beside the adder and replaces its result.
  function automatic logic signed [17:0] halve_sum(input logic signed [17:0] augend,
                                                   input logic signed [17:0] addend,
                                                   input logic               carry);
    logic        low_sum;
    logic        low_carry;
    logic        half_bit;
    logic        clamp;
    logic        round_up;
    logic [1:0]  increment;
    logic [17:0] total;
    low_sum   = augend[0] ^ addend[0] ^ carry;
    low_carry = (augend[0] & addend[0]) | (carry & (augend[0] ^ addend[0]));
    half_bit  = augend[1] ^ addend[1] ^ low_carry;
    clamp     = carry & (augend == MAX18) & (addend == MAX18);
    round_up  = low_sum & half_bit;
    increment = 2'(low_carry) + 2'(round_up);
    total     = {augend[17], augend[17:1]} + {addend[17], addend[17:1]} + 18'(increment);
    return clamp ? MAX18 : total;
  endfunction

  // Twiddle W = exp(+j 2 pi e / 16), e = i * (h + 2g), taken apart into the
  // magnitudes of its Q2.14 cosine and sine and the sign of each product
  typedef enum logic [2:0] {
    ZERO,
    M6270,
    M11585,
    M15137,
    M16384
  } magnitude_t;

  typedef struct packed {
    magnitude_t cosine;
    magnitude_t sine;
    logic       re_cosine_negate;
    logic       im_sine_negate;
    logic       re_sine_negate;
    logic       im_cosine_negate;
  } twiddle_t;

  function automatic twiddle_t twiddle(input logic [3:0] index);
    case (index)
      4'd9:          return '{M15137, M6270,  1'b0, 1'b1, 1'b0, 1'b0};
      4'd5, 4'd10:   return '{M11585, M11585, 1'b0, 1'b1, 1'b0, 1'b0};
      4'd11, 4'd13:  return '{M6270,  M15137, 1'b0, 1'b1, 1'b0, 1'b0};
      4'd6:          return '{ZERO,   M16384, 1'b1, 1'b1, 1'b0, 1'b0};
      4'd7, 4'd14:   return '{M11585, M11585, 1'b1, 1'b1, 1'b0, 1'b1};
      4'd15:         return '{M15137, M6270,  1'b1, 1'b0, 1'b1, 1'b1};
      default:       return '{M16384, ZERO,   1'b0, 1'b0, 1'b0, 1'b0};
    endcase
  endfunction

  // Product by one twiddle magnitude as a sum of signed powers of two, split
  // into the upper terms and the lower terms
  function automatic logic signed [32:0] scale_upper(input logic signed [17:0] value,
                                                     input magnitude_t       magnitude);
    logic signed [32:0] operand;
    operand = 33'(value);
    case (magnitude)
      M16384:  return operand <<< 14;
      M15137:  return (operand <<< 14) - (operand <<< 10) - (operand <<< 8);
      M11585:  return (operand <<< 13) + (operand <<< 12) - (operand <<< 10);
      M6270:   return (operand <<< 13) - (operand <<< 11);
      default: return '0;
    endcase
  endfunction

  function automatic logic signed [26:0] scale_lower(input logic signed [17:0] value,
                                                     input magnitude_t       magnitude);
    logic signed [26:0] operand;
    operand = 27'(value);
    case (magnitude)
      M15137:  return (operand <<< 5) + operand;
      M11585:  return (operand <<< 8) + (operand <<< 6) + operand;
      M6270:   return (operand <<< 7) - (operand <<< 1);
      default: return '0;
    endcase
  endfunction

  // Sum of two signed products, then round half to even at bit 14. The parts
  // of a negated product arrive inverted, and their two ones go into the
  // constant with the rounding half. A tie leaves zeros below bit 14 and an
  // odd result, so clearing bit 0 then rounds it to even. The result is
  // saturated as stage 3 takes it.
  function automatic logic signed [19:0] join_twiddle(input logic signed [32:0] first_upper,
                                                      input logic signed [26:0] first_lower,
                                                      input logic               first_negate,
                                                      input logic signed [32:0] second_upper,
                                                      input logic signed [26:0] second_lower,
                                                      input logic               second_negate);
    logic signed [33:0] constant;
    logic signed [33:0] total;
    logic signed [19:0] rounded;
    constant   = 34'sd8192 + 34'({first_negate, 1'b0}) + 34'({second_negate, 1'b0});
    total      = 34'(first_upper) + 34'(first_lower) + 34'(second_upper) + 34'(second_lower) + constant;
    rounded    = total[33:14];
    rounded[0] = rounded[0] & (total[13:0] != 14'd0);
    return rounded;
  endfunction

  function automatic logic signed [17:0] saturate(input logic signed [19:0] value);
    if (value[19:17] != {3{value[19]}}) begin
      return value[19] ? MIN18 : MAX18;
    end
    return value[17:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Input
  // ---------------------------------------------------------------------------

  frame_t             input_frame;
  logic               input_live;
  logic signed [17:0] input_re;
  logic signed [17:0] input_im;

  assign input_frame = '{bank: sample_bank, shift: sample_shift, look: sample_look, range: sample_range};
  assign input_live  = sample_valid & ~(flush & (sample_bank == flush_bank));
  assign input_re    = 18'(sample_i);
  assign input_im    = 18'(sample_q);

  // ---------------------------------------------------------------------------
  // Stage 1, span 8
  // ---------------------------------------------------------------------------

  logic               ifft_s1_valid;
  logic signed [17:0] ifft_s1_re;
  logic signed [17:0] ifft_s1_im;
  logic        [3:0]  ifft_s1_index;
  logic        [3:0]  ifft_s1_select;
  frame_t             ifft_s1_frame;
  logic signed [17:0] ifft_s1_store_re [8];
  logic signed [17:0] ifft_s1_store_im [8];
  logic               s1_draining;
  logic        [2:0]  s1_drain_pointer;
  frame_t             s1_drain_frame;
  logic        [7:0]  s1_read_select;

  logic               s1_butterfly;
  logic               s1_drain_live;
  logic signed [17:0] s1_pick_re [8];
  logic signed [17:0] s1_pick_im [8];
  logic signed [17:0] s1_u_re;
  logic signed [17:0] s1_u_im;
  logic signed [17:0] s1_sum_re;
  logic signed [17:0] s1_sum_im;
  logic signed [17:0] s1_difference_re;
  logic signed [17:0] s1_difference_im;

  assign s1_butterfly     = input_live & sample_bin[3];
  assign s1_drain_live    = s1_draining & ~(flush & (s1_drain_frame.bank == flush_bank));
  assign s1_sum_re        = halve_sum(s1_u_re, input_re, 1'b0);
  assign s1_sum_im        = halve_sum(s1_u_im, input_im, 1'b0);
  assign s1_difference_re = halve_sum(s1_u_re, ~input_re, 1'b1);
  assign s1_difference_im = halve_sum(s1_u_im, ~input_im, 1'b1);

  // The word to pair with the next sample is selected one sample ahead, from
  // a one-hot register, so the read mux does not wait for the bin decode.
  // Bins of a look arrive in order, and a cut chip restarts at bin 0.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      s1_pick_re[i] = ifft_s1_store_re[i] & {18{s1_read_select[i]}};
      s1_pick_im[i] = ifft_s1_store_im[i] & {18{s1_read_select[i]}};
    end
  end

  // The picks are joined as a balanced tree, so that no chain is built
  assign s1_u_re = ((s1_pick_re[0] | s1_pick_re[1]) | (s1_pick_re[2] | s1_pick_re[3]))
                 | ((s1_pick_re[4] | s1_pick_re[5]) | (s1_pick_re[6] | s1_pick_re[7]));
  assign s1_u_im = ((s1_pick_im[0] | s1_pick_im[1]) | (s1_pick_im[2] | s1_pick_im[3]))
                 | ((s1_pick_im[4] | s1_pick_im[5]) | (s1_pick_im[6] | s1_pick_im[7]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ifft_s1_valid    <= 1'b0;
      s1_draining      <= 1'b0;
      s1_drain_pointer <= '0;
      s1_read_select   <= 8'd1;
    end else begin
      ifft_s1_valid <= s1_butterfly | s1_drain_live;
      if (input_live) begin
        s1_read_select <= 8'd1 << (sample_bin[2:0] + 3'd1);
      end
      if (s1_butterfly && sample_bin[2:0] == 3'd7) begin
        s1_draining      <= 1'b1;
        s1_drain_pointer <= '0;
      end else if (s1_drain_live) begin
        s1_draining      <= (s1_drain_pointer != 3'd7);
        s1_drain_pointer <= s1_drain_pointer + 3'd1;
      end else begin
        s1_draining <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_live) begin
      ifft_s1_store_re[sample_bin[2:0]] <= sample_bin[3] ? s1_difference_re : input_re;
      ifft_s1_store_im[sample_bin[2:0]] <= sample_bin[3] ? s1_difference_im : input_im;
    end
    if (s1_butterfly) begin
      ifft_s1_re     <= s1_sum_re;
      ifft_s1_im     <= s1_sum_im;
      ifft_s1_index  <= {1'b0, sample_bin[2:0]};
      ifft_s1_select <= 4'd1 << sample_bin[1:0];
      ifft_s1_frame  <= input_frame;
      s1_drain_frame <= input_frame;
    end else if (s1_draining) begin
      ifft_s1_re     <= s1_drain_pointer[2] ? ~ifft_s1_store_im[s1_drain_pointer] : ifft_s1_store_re[s1_drain_pointer];
      ifft_s1_im     <= s1_drain_pointer[2] ? ifft_s1_store_re[s1_drain_pointer] : ifft_s1_store_im[s1_drain_pointer];
      ifft_s1_index  <= {1'b1, s1_drain_pointer};
      ifft_s1_select <= 4'd1 << s1_drain_pointer[1:0];
      ifft_s1_frame  <= s1_drain_frame;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2, span 4, -j on the second half of each eight
  // ---------------------------------------------------------------------------

  logic               ifft_s2_valid;
  logic signed [17:0] ifft_s2_re;
  logic signed [17:0] ifft_s2_im;
  logic        [3:0]  ifft_s2_index;
  twiddle_t           ifft_s2_twiddle;
  frame_t             ifft_s2_frame;
  logic signed [17:0] ifft_s2_store_re [4];
  logic signed [17:0] ifft_s2_store_im [4];
  logic               s2_draining;
  logic        [1:0]  s2_drain_pointer;
  logic               s2_drain_upper;
  frame_t             s2_drain_frame;

  logic               s2_in_live;
  logic               s2_butterfly;
  logic               s2_rotate;
  logic               s2_drain_live;
  logic signed [17:0] s2_pick_re [4];
  logic signed [17:0] s2_pick_im [4];
  logic signed [17:0] s2_u_re;
  logic signed [17:0] s2_u_im;
  logic signed [17:0] s2_sum_re;
  logic signed [17:0] s2_sum_im;
  logic signed [17:0] s2_difference_re;
  logic signed [17:0] s2_difference_im;

  assign s2_in_live    = ifft_s1_valid & ~(flush & (ifft_s1_frame.bank == flush_bank));
  assign s2_butterfly  = s2_in_live & ifft_s1_index[2];
  assign s2_rotate     = ifft_s1_index[3];
  assign s2_drain_live = s2_draining & ~(flush & (s2_drain_frame.bank == flush_bank));

  // The read select comes one-hot from stage 1 beside the index
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      s2_pick_re[i] = ifft_s2_store_re[i] & {18{ifft_s1_select[i]}};
      s2_pick_im[i] = ifft_s2_store_im[i] & {18{ifft_s1_select[i]}};
    end
  end

  assign s2_u_re = (s2_pick_re[0] | s2_pick_re[1]) | (s2_pick_re[2] | s2_pick_re[3]);
  assign s2_u_im = (s2_pick_im[0] | s2_pick_im[1]) | (s2_pick_im[2] | s2_pick_im[3]);

  // j v is (-im, re). Stage 1 drains every v that is rotated here as (~im, re),
  // so only the carry of the negation is left.
  assign s2_sum_re        = halve_sum(s2_u_re, ifft_s1_re, s2_rotate);
  assign s2_sum_im        = halve_sum(s2_u_im, ifft_s1_im, 1'b0);
  assign s2_difference_re = halve_sum(s2_u_re, ~ifft_s1_re, ~s2_rotate);
  assign s2_difference_im = halve_sum(s2_u_im, ~ifft_s1_im, 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ifft_s2_valid    <= 1'b0;
      s2_draining      <= 1'b0;
      s2_drain_pointer <= '0;
    end else begin
      ifft_s2_valid <= s2_butterfly | s2_drain_live;
      if (s2_butterfly && ifft_s1_index[1:0] == 2'd3) begin
        s2_draining      <= 1'b1;
        s2_drain_pointer <= '0;
      end else if (s2_drain_live) begin
        s2_draining      <= (s2_drain_pointer != 2'd3);
        s2_drain_pointer <= s2_drain_pointer + 2'd1;
      end else begin
        s2_draining <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s2_in_live) begin
      ifft_s2_store_re[ifft_s1_index[1:0]] <= ifft_s1_index[2] ? s2_difference_re : ifft_s1_re;
      ifft_s2_store_im[ifft_s1_index[1:0]] <= ifft_s1_index[2] ? s2_difference_im : ifft_s1_im;
    end
    if (s2_butterfly) begin
      ifft_s2_re      <= s2_sum_re;
      ifft_s2_im      <= s2_sum_im;
      ifft_s2_index   <= {ifft_s1_index[3], 1'b0, ifft_s1_index[1:0]};
      ifft_s2_twiddle <= twiddle({ifft_s1_index[3], 1'b0, ifft_s1_index[1:0]});
      ifft_s2_frame   <= ifft_s1_frame;
      s2_drain_upper  <= ifft_s1_index[3];
      s2_drain_frame  <= ifft_s1_frame;
    end else if (s2_draining) begin
      ifft_s2_re      <= ifft_s2_store_re[s2_drain_pointer];
      ifft_s2_im      <= ifft_s2_store_im[s2_drain_pointer];
      ifft_s2_index   <= {s2_drain_upper, 1'b1, s2_drain_pointer};
      ifft_s2_twiddle <= twiddle({s2_drain_upper, 1'b1, s2_drain_pointer});
      ifft_s2_frame   <= s2_drain_frame;
    end
  end

  // ---------------------------------------------------------------------------
  // Twiddle multiply
  // ---------------------------------------------------------------------------

  logic               twiddle_s1_valid;
  logic signed [32:0] twiddle_s1_re_cosine_upper;
  logic signed [26:0] twiddle_s1_re_cosine_lower;
  logic signed [32:0] twiddle_s1_im_sine_upper;
  logic signed [26:0] twiddle_s1_im_sine_lower;
  logic signed [32:0] twiddle_s1_re_sine_upper;
  logic signed [26:0] twiddle_s1_re_sine_lower;
  logic signed [32:0] twiddle_s1_im_cosine_upper;
  logic signed [26:0] twiddle_s1_im_cosine_lower;
  logic               twiddle_s1_re_cosine_negate;
  logic               twiddle_s1_im_sine_negate;
  logic               twiddle_s1_re_sine_negate;
  logic               twiddle_s1_im_cosine_negate;
  logic        [3:0]  twiddle_s1_index;
  frame_t             twiddle_s1_frame;

  logic               twiddle_s2_valid;
  logic signed [19:0] twiddle_s2_re;
  logic signed [19:0] twiddle_s2_im;
  logic        [3:0]  twiddle_s2_index;
  frame_t             twiddle_s2_frame;

  logic               tw1_live;
  logic               tw2_live;

  assign tw1_live = ifft_s2_valid & ~(flush & (ifft_s2_frame.bank == flush_bank));
  assign tw2_live = twiddle_s1_valid & ~(flush & (twiddle_s1_frame.bank == flush_bank));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_s1_valid <= 1'b0;
      twiddle_s2_valid <= 1'b0;
    end else begin
      twiddle_s1_valid <= tw1_live;
      twiddle_s2_valid <= tw2_live;
    end
  end

  always_ff @(posedge clk) begin
    if (ifft_s2_valid) begin
      twiddle_s1_re_cosine_upper  <= scale_upper(ifft_s2_re, ifft_s2_twiddle.cosine) ^ {33{ifft_s2_twiddle.re_cosine_negate}};
      twiddle_s1_re_cosine_lower  <= scale_lower(ifft_s2_re, ifft_s2_twiddle.cosine) ^ {27{ifft_s2_twiddle.re_cosine_negate}};
      twiddle_s1_im_sine_upper    <= scale_upper(ifft_s2_im, ifft_s2_twiddle.sine) ^ {33{ifft_s2_twiddle.im_sine_negate}};
      twiddle_s1_im_sine_lower    <= scale_lower(ifft_s2_im, ifft_s2_twiddle.sine) ^ {27{ifft_s2_twiddle.im_sine_negate}};
      twiddle_s1_re_sine_upper    <= scale_upper(ifft_s2_re, ifft_s2_twiddle.sine) ^ {33{ifft_s2_twiddle.re_sine_negate}};
      twiddle_s1_re_sine_lower    <= scale_lower(ifft_s2_re, ifft_s2_twiddle.sine) ^ {27{ifft_s2_twiddle.re_sine_negate}};
      twiddle_s1_im_cosine_upper  <= scale_upper(ifft_s2_im, ifft_s2_twiddle.cosine) ^ {33{ifft_s2_twiddle.im_cosine_negate}};
      twiddle_s1_im_cosine_lower  <= scale_lower(ifft_s2_im, ifft_s2_twiddle.cosine) ^ {27{ifft_s2_twiddle.im_cosine_negate}};
      twiddle_s1_re_cosine_negate <= ifft_s2_twiddle.re_cosine_negate;
      twiddle_s1_im_sine_negate   <= ifft_s2_twiddle.im_sine_negate;
      twiddle_s1_re_sine_negate   <= ifft_s2_twiddle.re_sine_negate;
      twiddle_s1_im_cosine_negate <= ifft_s2_twiddle.im_cosine_negate;
      twiddle_s1_index            <= ifft_s2_index;
      twiddle_s1_frame            <= ifft_s2_frame;
    end
    if (twiddle_s1_valid) begin
      twiddle_s2_re    <= join_twiddle(twiddle_s1_re_cosine_upper, twiddle_s1_re_cosine_lower,
                                       twiddle_s1_re_cosine_negate,
                                       twiddle_s1_im_sine_upper, twiddle_s1_im_sine_lower,
                                       twiddle_s1_im_sine_negate);
      twiddle_s2_im    <= join_twiddle(twiddle_s1_re_sine_upper, twiddle_s1_re_sine_lower,
                                       twiddle_s1_re_sine_negate,
                                       twiddle_s1_im_cosine_upper, twiddle_s1_im_cosine_lower,
                                       twiddle_s1_im_cosine_negate);
      twiddle_s2_index <= twiddle_s1_index;
      twiddle_s2_frame <= twiddle_s1_frame;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3, span 2
  // ---------------------------------------------------------------------------

  logic               ifft_s3_valid;
  logic signed [17:0] ifft_s3_re;
  logic signed [17:0] ifft_s3_im;
  logic        [3:0]  ifft_s3_index;
  frame_t             ifft_s3_frame;
  logic signed [17:0] ifft_s3_store_re [2];
  logic signed [17:0] ifft_s3_store_im [2];
  logic               s3_draining;
  logic               s3_drain_pointer;
  logic        [1:0]  s3_drain_upper;
  frame_t             s3_drain_frame;

  logic               s3_in_live;
  logic               s3_butterfly;
  logic               s3_drain_live;
  logic signed [17:0] s3_v_re;
  logic signed [17:0] s3_v_im;
  logic signed [17:0] s3_u_re;
  logic signed [17:0] s3_u_im;
  logic signed [17:0] s3_sum_re;
  logic signed [17:0] s3_sum_im;
  logic signed [17:0] s3_difference_re;
  logic signed [17:0] s3_difference_im;

  assign s3_in_live       = twiddle_s2_valid & ~(flush & (twiddle_s2_frame.bank == flush_bank));
  assign s3_butterfly     = s3_in_live & twiddle_s2_index[1];
  assign s3_drain_live    = s3_draining & ~(flush & (s3_drain_frame.bank == flush_bank));
  assign s3_v_re          = saturate(twiddle_s2_re);
  assign s3_v_im          = saturate(twiddle_s2_im);
  assign s3_u_re          = ifft_s3_store_re[twiddle_s2_index[0]];
  assign s3_u_im          = ifft_s3_store_im[twiddle_s2_index[0]];
  assign s3_sum_re        = halve_sum(s3_u_re, s3_v_re, 1'b0);
  assign s3_sum_im        = halve_sum(s3_u_im, s3_v_im, 1'b0);
  assign s3_difference_re = halve_sum(s3_u_re, ~s3_v_re, 1'b1);
  assign s3_difference_im = halve_sum(s3_u_im, ~s3_v_im, 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ifft_s3_valid    <= 1'b0;
      s3_draining      <= 1'b0;
      s3_drain_pointer <= 1'b0;
    end else begin
      ifft_s3_valid <= s3_butterfly | s3_drain_live;
      if (s3_butterfly && twiddle_s2_index[0]) begin
        s3_draining      <= 1'b1;
        s3_drain_pointer <= 1'b0;
      end else if (s3_drain_live) begin
        s3_draining      <= ~s3_drain_pointer;
        s3_drain_pointer <= ~s3_drain_pointer;
      end else begin
        s3_draining <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s3_in_live) begin
      ifft_s3_store_re[twiddle_s2_index[0]] <= twiddle_s2_index[1] ? s3_difference_re : s3_v_re;
      ifft_s3_store_im[twiddle_s2_index[0]] <= twiddle_s2_index[1] ? s3_difference_im : s3_v_im;
    end
    if (s3_butterfly) begin
      ifft_s3_re     <= s3_sum_re;
      ifft_s3_im     <= s3_sum_im;
      ifft_s3_index  <= {twiddle_s2_index[3:2], 1'b0, twiddle_s2_index[0]};
      ifft_s3_frame  <= twiddle_s2_frame;
      s3_drain_upper <= twiddle_s2_index[3:2];
      s3_drain_frame <= twiddle_s2_frame;
    end else if (s3_draining) begin
      ifft_s3_re    <= ifft_s3_store_re[s3_drain_pointer];
      ifft_s3_im    <= ifft_s3_store_im[s3_drain_pointer];
      ifft_s3_index <= {s3_drain_upper, 1'b1, s3_drain_pointer};
      ifft_s3_frame <= s3_drain_frame;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4, span 1, j on odd pairs
  // ---------------------------------------------------------------------------

  logic               ifft_s4_valid;
  logic signed [17:0] ifft_s4_re;
  logic signed [17:0] ifft_s4_im;
  logic        [3:0]  ifft_s4_index;
  frame_t             ifft_s4_frame;
  logic signed [17:0] ifft_s4_store_re;
  logic signed [17:0] ifft_s4_store_im;
  logic               s4_draining;
  logic        [2:0]  s4_drain_upper;
  frame_t             s4_drain_frame;

  logic               s4_in_live;
  logic               s4_butterfly;
  logic               s4_rotate;
  logic               s4_drain_live;
  logic signed [17:0] s4_v_re;
  logic signed [17:0] s4_v_im;
  logic signed [17:0] s4_sum_re;
  logic signed [17:0] s4_sum_im;
  logic signed [17:0] s4_difference_re;
  logic signed [17:0] s4_difference_im;

  assign s4_in_live       = ifft_s3_valid & ~(flush & (ifft_s3_frame.bank == flush_bank));
  assign s4_butterfly     = s4_in_live & ifft_s3_index[0];
  assign s4_rotate        = ifft_s3_index[1];
  assign s4_drain_live    = s4_draining & ~(flush & (s4_drain_frame.bank == flush_bank));
  assign s4_v_re          = s4_rotate ? ~ifft_s3_im : ifft_s3_re;
  assign s4_v_im          = s4_rotate ? ifft_s3_re : ifft_s3_im;
  assign s4_sum_re        = halve_sum(ifft_s4_store_re, s4_v_re, s4_rotate);
  assign s4_sum_im        = halve_sum(ifft_s4_store_im, s4_v_im, 1'b0);
  assign s4_difference_re = halve_sum(ifft_s4_store_re, ~s4_v_re, ~s4_rotate);
  assign s4_difference_im = halve_sum(ifft_s4_store_im, ~s4_v_im, 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ifft_s4_valid <= 1'b0;
      s4_draining   <= 1'b0;
    end else begin
      ifft_s4_valid <= s4_butterfly | s4_drain_live;
      s4_draining   <= s4_butterfly;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_in_live) begin
      ifft_s4_store_re <= ifft_s3_index[0] ? s4_difference_re : ifft_s3_re;
      ifft_s4_store_im <= ifft_s3_index[0] ? s4_difference_im : ifft_s3_im;
    end
    if (s4_butterfly) begin
      ifft_s4_re     <= s4_sum_re;
      ifft_s4_im     <= s4_sum_im;
      ifft_s4_index  <= {ifft_s3_index[3:1], 1'b0};
      ifft_s4_frame  <= ifft_s3_frame;
      s4_drain_upper <= ifft_s3_index[3:1];
      s4_drain_frame <= ifft_s3_frame;
    end else if (s4_draining) begin
      ifft_s4_re    <= ifft_s4_store_re;
      ifft_s4_im    <= ifft_s4_store_im;
      ifft_s4_index <= {s4_drain_upper, 1'b1};
      ifft_s4_frame <= s4_drain_frame;
    end
  end

  // ---------------------------------------------------------------------------
  // Output in bit-reversed slot order
  // ---------------------------------------------------------------------------

  assign pixel_valid = ifft_s4_valid;
  assign pixel_re    = ifft_s4_re;
  assign pixel_im    = ifft_s4_im;
  assign pixel_index = {ifft_s4_index[0], ifft_s4_index[1], ifft_s4_index[2], ifft_s4_index[3]};
  assign pixel_look  = ifft_s4_frame.look;
  assign pixel_range = ifft_s4_frame.range;
  assign pixel_bank  = ifft_s4_frame.bank;
  assign pixel_shift = ifft_s4_frame.shift;

  assign busy = ifft_s1_valid | ifft_s2_valid | twiddle_s1_valid | twiddle_s2_valid | ifft_s3_valid | ifft_s4_valid
              | s1_draining | s2_draining | s3_draining | s4_draining;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // A sum and a drained difference never meet on one output register
  always_ff @(posedge clk) begin
    assert (!(s1_butterfly && s1_drain_live));
    assert (!s1_butterfly || s1_read_select == 8'd1 << sample_bin[2:0]);
    assert (!(s2_butterfly && s2_drain_live));
    assert (!(s3_butterfly && s3_drain_live));
    assert (!(s4_butterfly && s4_drain_live));
  end

endmodule
