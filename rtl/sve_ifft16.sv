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

  // Halve with round half to even. Only the positive end can overflow.
  function automatic logic signed [17:0] halve(input logic signed [18:0] value);
    logic signed [17:0] floor_half;
    logic               round_up;
    floor_half = value[18:1];
    round_up   = value[0] & value[1] & (floor_half != MAX18);
    return floor_half + 18'(round_up);
  endfunction

  // Twiddle W = exp(+j 2 pi e / 16), e = i * (h + 2g), taken apart into the
  // magnitudes of its Q2.14 cosine and sine and the signs of the two sums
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
    logic       re_negate;
    logic       re_subtract;
    logic       im_negate;
    logic       im_subtract;
  } twiddle_t;

  function automatic twiddle_t twiddle(input logic [3:0] index);
    case (index)
      4'd9:          return '{M15137, M6270,  1'b0, 1'b1, 1'b0, 1'b0};
      4'd5, 4'd10:   return '{M11585, M11585, 1'b0, 1'b1, 1'b0, 1'b0};
      4'd11, 4'd13:  return '{M6270,  M15137, 1'b0, 1'b1, 1'b0, 1'b0};
      4'd6:          return '{ZERO,   M16384, 1'b1, 1'b0, 1'b0, 1'b0};
      4'd7, 4'd14:   return '{M11585, M11585, 1'b1, 1'b0, 1'b0, 1'b1};
      4'd15:         return '{M15137, M6270,  1'b1, 1'b1, 1'b1, 1'b0};
      default:       return '{M16384, ZERO,   1'b0, 1'b0, 1'b0, 1'b0};
    endcase
  endfunction

  // Product by one twiddle magnitude as a sum of signed powers of two
  function automatic logic signed [32:0] scale_by(input logic signed [17:0] value,
                                                  input magnitude_t       magnitude);
    logic signed [32:0] operand;
    operand = 33'(value);
    case (magnitude)
      M16384:  return operand <<< 14;
      M15137:  return (operand <<< 14) - (operand <<< 10) - (operand <<< 8) + (operand <<< 5) + operand;
      M11585:  return (operand <<< 13) + (operand <<< 12) - (operand <<< 10) + (operand <<< 8) + (operand <<< 6) + operand;
      M6270:   return (operand <<< 13) - (operand <<< 11) + (operand <<< 7) - (operand <<< 1);
      default: return '0;
    endcase
  endfunction

  // Join two products, then round half to even at bit 14 and saturate. The
  // sign is applied after rounding, which is exact because rounding half to
  // even is symmetric, and it shares the rounding increment.
  function automatic logic signed [17:0] join_twiddle(input logic signed [32:0] first,
                                                      input logic signed [32:0] second,
                                                      input logic               subtract,
                                                      input logic               negate);
    logic signed [33:0] total;
    logic signed [19:0] quotient;
    logic               round_up;
    logic signed [20:0] rounded;
    total    = subtract ? 34'(first) - 34'(second) : 34'(first) + 34'(second);
    quotient = total[33:14];
    round_up = total[13] & ((|total[12:0]) | quotient[0]);
    rounded  = 21'(signed'(quotient ^ {20{negate}})) + 21'(round_up ^ negate);
    if (rounded > 21'(MAX18)) begin
      return MAX18;
    end
    if (rounded < 21'(MIN18)) begin
      return MIN18;
    end
    return rounded[17:0];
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
  frame_t             ifft_s1_frame;
  logic signed [17:0] ifft_s1_store_re [8];
  logic signed [17:0] ifft_s1_store_im [8];
  logic               s1_draining;
  logic        [2:0]  s1_drain_pointer;
  frame_t             s1_drain_frame;

  logic               s1_butterfly;
  logic               s1_drain_live;
  logic signed [17:0] s1_u_re;
  logic signed [17:0] s1_u_im;
  logic signed [17:0] s1_sum_re;
  logic signed [17:0] s1_sum_im;
  logic signed [17:0] s1_difference_re;
  logic signed [17:0] s1_difference_im;

  assign s1_butterfly     = input_live & sample_bin[3];
  assign s1_drain_live    = s1_draining & ~(flush & (s1_drain_frame.bank == flush_bank));
  assign s1_u_re          = ifft_s1_store_re[sample_bin[2:0]];
  assign s1_u_im          = ifft_s1_store_im[sample_bin[2:0]];
  assign s1_sum_re        = halve(19'(s1_u_re) + 19'(input_re));
  assign s1_sum_im        = halve(19'(s1_u_im) + 19'(input_im));
  assign s1_difference_re = halve(19'(s1_u_re) - 19'(input_re));
  assign s1_difference_im = halve(19'(s1_u_im) - 19'(input_im));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ifft_s1_valid    <= 1'b0;
      s1_draining      <= 1'b0;
      s1_drain_pointer <= '0;
    end else begin
      ifft_s1_valid <= s1_butterfly | s1_drain_live;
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
      ifft_s1_frame  <= input_frame;
      s1_drain_frame <= input_frame;
    end else if (s1_draining) begin
      ifft_s1_re    <= ifft_s1_store_re[s1_drain_pointer];
      ifft_s1_im    <= ifft_s1_store_im[s1_drain_pointer];
      ifft_s1_index <= {1'b1, s1_drain_pointer};
      ifft_s1_frame <= s1_drain_frame;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2, span 4, -j on the second half of each eight
  // ---------------------------------------------------------------------------

  logic               ifft_s2_valid;
  logic signed [17:0] ifft_s2_re;
  logic signed [17:0] ifft_s2_im;
  logic        [3:0]  ifft_s2_index;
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
  logic signed [17:0] s2_u_re;
  logic signed [17:0] s2_u_im;
  logic signed [18:0] s2_v_re;
  logic signed [18:0] s2_v_im;
  logic signed [17:0] s2_sum_re;
  logic signed [17:0] s2_sum_im;
  logic signed [17:0] s2_difference_re;
  logic signed [17:0] s2_difference_im;

  assign s2_in_live    = ifft_s1_valid & ~(flush & (ifft_s1_frame.bank == flush_bank));
  assign s2_butterfly  = s2_in_live & ifft_s1_index[2];
  assign s2_rotate     = ifft_s1_index[3];
  assign s2_drain_live = s2_draining & ~(flush & (s2_drain_frame.bank == flush_bank));
  assign s2_u_re       = ifft_s2_store_re[ifft_s1_index[1:0]];
  assign s2_u_im       = ifft_s2_store_im[ifft_s1_index[1:0]];

  // j * v is (-im, re), formed in 19 bits so that -(-131072) stays exact
  assign s2_v_re          = s2_rotate ? -19'(ifft_s1_im) : 19'(ifft_s1_re);
  assign s2_v_im          = s2_rotate ? 19'(ifft_s1_re) : 19'(ifft_s1_im);
  assign s2_sum_re        = halve(19'(s2_u_re) + s2_v_re);
  assign s2_sum_im        = halve(19'(s2_u_im) + s2_v_im);
  assign s2_difference_re = halve(19'(s2_u_re) - s2_v_re);
  assign s2_difference_im = halve(19'(s2_u_im) - s2_v_im);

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
      ifft_s2_re     <= s2_sum_re;
      ifft_s2_im     <= s2_sum_im;
      ifft_s2_index  <= {ifft_s1_index[3], 1'b0, ifft_s1_index[1:0]};
      ifft_s2_frame  <= ifft_s1_frame;
      s2_drain_upper <= ifft_s1_index[3];
      s2_drain_frame <= ifft_s1_frame;
    end else if (s2_draining) begin
      ifft_s2_re    <= ifft_s2_store_re[s2_drain_pointer];
      ifft_s2_im    <= ifft_s2_store_im[s2_drain_pointer];
      ifft_s2_index <= {s2_drain_upper, 1'b1, s2_drain_pointer};
      ifft_s2_frame <= s2_drain_frame;
    end
  end

  // ---------------------------------------------------------------------------
  // Twiddle multiply
  // ---------------------------------------------------------------------------

  logic               twiddle_s1_valid;
  logic signed [32:0] twiddle_s1_re_cosine;
  logic signed [32:0] twiddle_s1_im_sine;
  logic signed [32:0] twiddle_s1_re_sine;
  logic signed [32:0] twiddle_s1_im_cosine;
  logic               twiddle_s1_re_negate;
  logic               twiddle_s1_re_subtract;
  logic               twiddle_s1_im_negate;
  logic               twiddle_s1_im_subtract;
  logic        [3:0]  twiddle_s1_index;
  frame_t             twiddle_s1_frame;

  logic               twiddle_s2_valid;
  logic signed [17:0] twiddle_s2_re;
  logic signed [17:0] twiddle_s2_im;
  logic        [3:0]  twiddle_s2_index;
  frame_t             twiddle_s2_frame;

  logic               tw1_live;
  twiddle_t           tw1_factor;
  logic               tw2_live;

  assign tw1_live   = ifft_s2_valid & ~(flush & (ifft_s2_frame.bank == flush_bank));
  assign tw1_factor = twiddle(ifft_s2_index);
  assign tw2_live   = twiddle_s1_valid & ~(flush & (twiddle_s1_frame.bank == flush_bank));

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
      twiddle_s1_re_cosine <= scale_by(ifft_s2_re, tw1_factor.cosine);
      twiddle_s1_im_sine   <= scale_by(ifft_s2_im, tw1_factor.sine);
      twiddle_s1_re_sine   <= scale_by(ifft_s2_re, tw1_factor.sine);
      twiddle_s1_im_cosine <= scale_by(ifft_s2_im, tw1_factor.cosine);
      twiddle_s1_re_negate   <= tw1_factor.re_negate;
      twiddle_s1_re_subtract <= tw1_factor.re_subtract;
      twiddle_s1_im_negate   <= tw1_factor.im_negate;
      twiddle_s1_im_subtract <= tw1_factor.im_subtract;
      twiddle_s1_index     <= ifft_s2_index;
      twiddle_s1_frame     <= ifft_s2_frame;
    end
    if (twiddle_s1_valid) begin
      twiddle_s2_re    <= join_twiddle(twiddle_s1_re_cosine, twiddle_s1_im_sine,
                                       twiddle_s1_re_subtract, twiddle_s1_re_negate);
      twiddle_s2_im    <= join_twiddle(twiddle_s1_re_sine, twiddle_s1_im_cosine,
                                       twiddle_s1_im_subtract, twiddle_s1_im_negate);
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
  logic signed [17:0] s3_u_re;
  logic signed [17:0] s3_u_im;
  logic signed [17:0] s3_sum_re;
  logic signed [17:0] s3_sum_im;
  logic signed [17:0] s3_difference_re;
  logic signed [17:0] s3_difference_im;

  assign s3_in_live       = twiddle_s2_valid & ~(flush & (twiddle_s2_frame.bank == flush_bank));
  assign s3_butterfly     = s3_in_live & twiddle_s2_index[1];
  assign s3_drain_live    = s3_draining & ~(flush & (s3_drain_frame.bank == flush_bank));
  assign s3_u_re          = ifft_s3_store_re[twiddle_s2_index[0]];
  assign s3_u_im          = ifft_s3_store_im[twiddle_s2_index[0]];
  assign s3_sum_re        = halve(19'(s3_u_re) + 19'(twiddle_s2_re));
  assign s3_sum_im        = halve(19'(s3_u_im) + 19'(twiddle_s2_im));
  assign s3_difference_re = halve(19'(s3_u_re) - 19'(twiddle_s2_re));
  assign s3_difference_im = halve(19'(s3_u_im) - 19'(twiddle_s2_im));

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
      ifft_s3_store_re[twiddle_s2_index[0]] <= twiddle_s2_index[1] ? s3_difference_re : twiddle_s2_re;
      ifft_s3_store_im[twiddle_s2_index[0]] <= twiddle_s2_index[1] ? s3_difference_im : twiddle_s2_im;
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
  logic signed [18:0] s4_v_re;
  logic signed [18:0] s4_v_im;
  logic signed [17:0] s4_sum_re;
  logic signed [17:0] s4_sum_im;
  logic signed [17:0] s4_difference_re;
  logic signed [17:0] s4_difference_im;

  assign s4_in_live       = ifft_s3_valid & ~(flush & (ifft_s3_frame.bank == flush_bank));
  assign s4_butterfly     = s4_in_live & ifft_s3_index[0];
  assign s4_rotate        = ifft_s3_index[1];
  assign s4_drain_live    = s4_draining & ~(flush & (s4_drain_frame.bank == flush_bank));
  assign s4_v_re          = s4_rotate ? -19'(ifft_s3_im) : 19'(ifft_s3_re);
  assign s4_v_im          = s4_rotate ? 19'(ifft_s3_re) : 19'(ifft_s3_im);
  assign s4_sum_re        = halve(19'(ifft_s4_store_re) + s4_v_re);
  assign s4_sum_im        = halve(19'(ifft_s4_store_im) + s4_v_im);
  assign s4_difference_re = halve(19'(ifft_s4_store_re) - s4_v_re);
  assign s4_difference_im = halve(19'(ifft_s4_store_im) - s4_v_im);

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
    assert (!(s2_butterfly && s2_drain_live));
    assert (!(s3_butterfly && s3_drain_live));
    assert (!(s4_butterfly && s4_drain_live));
  end

endmodule
