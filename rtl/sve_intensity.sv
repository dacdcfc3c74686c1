// -----------------------------------------------------------------------------
// sve_intensity.sv  Pixel power, header shift, 8-bit saturation
// -----------------------------------------------------------------------------

module sve_intensity (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               pixel_valid,
  input  logic signed [17:0] pixel_re,
  input  logic signed [17:0] pixel_im,
  input  logic        [3:0]  pixel_index,
  input  logic        [1:0]  pixel_look,
  input  logic        [5:0]  pixel_range,
  input  logic               pixel_bank,
  input  logic        [4:0]  pixel_shift,

  input  logic               flush,
  input  logic               flush_bank,

  output logic               intensity_valid,
  output logic        [7:0]  intensity_value,
  output logic        [3:0]  intensity_index,
  output logic        [1:0]  intensity_look,
  output logic        [5:0]  intensity_range,
  output logic               intensity_bank,

  output logic               busy
);

  typedef struct packed {
    logic       bank;
    logic [1:0] look;
    logic [5:0] range;
    logic [3:0] index;
  } place_t;

  // ---------------------------------------------------------------------------
  // Stage 1, partial squares
  // ---------------------------------------------------------------------------

  // Each component is split at bit 9: x^2 = xu^2 2^18 + xu xl 2^10 + xl^2,
  // with xu signed and xl unsigned. Like terms of I and Q are summed here.
  logic               intensity_s1_valid;
  logic        [17:0] intensity_s1_upper;
  logic signed [18:0] intensity_s1_cross;
  logic        [18:0] intensity_s1_lower;
  logic        [4:0]  intensity_s1_shift;
  place_t             intensity_s1_place;

  logic               s1_live;
  logic signed [8:0]  s1_re_upper;
  logic signed [9:0]  s1_re_lower;
  logic signed [8:0]  s1_im_upper;
  logic signed [9:0]  s1_im_lower;
  logic signed [17:0] s1_re_upper_square;
  logic signed [17:0] s1_im_upper_square;
  logic signed [19:0] s1_cross;

  assign s1_live            = pixel_valid & ~(flush & (pixel_bank == flush_bank));
  assign s1_re_upper        = pixel_re[17:9];
  assign s1_re_lower        = {1'b0, pixel_re[8:0]};
  assign s1_im_upper        = pixel_im[17:9];
  assign s1_im_lower        = {1'b0, pixel_im[8:0]};
  assign s1_re_upper_square = 18'(s1_re_upper * s1_re_upper);
  assign s1_im_upper_square = 18'(s1_im_upper * s1_im_upper);
  assign s1_cross           = 20'(s1_re_upper * s1_re_lower) + 20'(s1_im_upper * s1_im_lower);

  // ---------------------------------------------------------------------------
  // Stage 2, power
  // ---------------------------------------------------------------------------

  logic               intensity_s2_valid;
  logic        [35:0] intensity_s2_power;
  logic        [4:0]  intensity_s2_shift;
  place_t             intensity_s2_place;

  logic               s2_live;
  logic        [35:0] s2_power;

  assign s2_live  = intensity_s1_valid & ~(flush & (intensity_s1_place.bank == flush_bank));
  assign s2_power = (36'(intensity_s1_upper) << 18)
                  + 36'(37'(intensity_s1_cross) <<< 10)
                  + 36'(intensity_s1_lower);

  // ---------------------------------------------------------------------------
  // Stage 3, shift, round half to even, saturate
  // ---------------------------------------------------------------------------

  logic               intensity_s3_valid;
  logic        [7:0]  intensity_s3_value;
  place_t             intensity_s3_place;

  logic               s3_live;
  logic        [36:0] s3_extended;
  logic        [36:0] s3_shifted;
  logic        [36:0] s3_below;
  logic               s3_round_up;
  logic        [8:0]  s3_rounded;
  logic        [7:0]  s3_value;

  // The power is extended by one zero bit so that bit 0 of the shifted word is
  // the half bit, and a shift of zero needs no special case.
  assign s3_live     = intensity_s2_valid & ~(flush & (intensity_s2_place.bank == flush_bank));
  assign s3_extended = {intensity_s2_power, 1'b0};
  assign s3_shifted  = s3_extended >> intensity_s2_shift;
  assign s3_below    = s3_extended & ~({37{1'b1}} << intensity_s2_shift);
  assign s3_round_up = s3_shifted[0] & ((|s3_below) | s3_shifted[1]);
  assign s3_rounded  = {1'b0, s3_shifted[8:1]} + 9'(s3_round_up);
  assign s3_value    = ((|s3_shifted[36:9]) || s3_rounded[8]) ? 8'd255 : s3_rounded[7:0];

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intensity_s1_valid <= 1'b0;
      intensity_s2_valid <= 1'b0;
      intensity_s3_valid <= 1'b0;
    end else begin
      intensity_s1_valid <= s1_live;
      intensity_s2_valid <= s2_live;
      intensity_s3_valid <= s3_live;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      intensity_s1_upper <= 18'(s1_re_upper_square) + 18'(s1_im_upper_square);
      intensity_s1_cross <= 19'(s1_cross);
      intensity_s1_lower <= 19'(s1_re_lower * s1_re_lower) + 19'(s1_im_lower * s1_im_lower);
      intensity_s1_shift <= pixel_shift;
      intensity_s1_place <= '{bank: pixel_bank, look: pixel_look, range: pixel_range, index: pixel_index};
    end
    if (intensity_s1_valid) begin
      intensity_s2_power <= s2_power;
      intensity_s2_shift <= intensity_s1_shift;
      intensity_s2_place <= intensity_s1_place;
    end
    if (intensity_s2_valid) begin
      intensity_s3_value <= s3_value;
      intensity_s3_place <= intensity_s2_place;
    end
  end

  assign intensity_valid = intensity_s3_valid;
  assign intensity_value = intensity_s3_value;
  assign intensity_index = intensity_s3_place.index;
  assign intensity_look  = intensity_s3_place.look;
  assign intensity_range = intensity_s3_place.range;
  assign intensity_bank  = intensity_s3_place.bank;

  assign busy = intensity_s1_valid | intensity_s2_valid | intensity_s3_valid;

endmodule
