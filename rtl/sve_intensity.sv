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

  // Each component is split into a signed top and unsigned middle and bottom
  // of six bits each, x = t 2^12 + m 2^6 + b, so that
  // x^2 = t^2 2^24 + t m 2^19 + t b 2^13 + m^2 2^12 + m b 2^7 + b^2.
  logic               intensity_s1_valid;
  logic signed [12:0] intensity_s1_re_top_top;
  logic signed [12:0] intensity_s1_re_top_middle;
  logic signed [12:0] intensity_s1_re_top_bottom;
  logic signed [12:0] intensity_s1_re_middle_middle;
  logic signed [12:0] intensity_s1_re_middle_bottom;
  logic signed [12:0] intensity_s1_re_bottom_bottom;
  logic signed [12:0] intensity_s1_im_top_top;
  logic signed [12:0] intensity_s1_im_top_middle;
  logic signed [12:0] intensity_s1_im_top_bottom;
  logic signed [12:0] intensity_s1_im_middle_middle;
  logic signed [12:0] intensity_s1_im_middle_bottom;
  logic signed [12:0] intensity_s1_im_bottom_bottom;
  logic        [4:0]  intensity_s1_shift;
  place_t             intensity_s1_place;

  logic               s1_live;
  logic signed [5:0]  s1_re_top;
  logic signed [6:0]  s1_re_middle;
  logic signed [6:0]  s1_re_bottom;
  logic signed [5:0]  s1_im_top;
  logic signed [6:0]  s1_im_middle;
  logic signed [6:0]  s1_im_bottom;

  assign s1_live      = pixel_valid & ~(flush & (pixel_bank == flush_bank));
  assign s1_re_top    = pixel_re[17:12];
  assign s1_re_middle = {1'b0, pixel_re[11:6]};
  assign s1_re_bottom = {1'b0, pixel_re[5:0]};
  assign s1_im_top    = pixel_im[17:12];
  assign s1_im_middle = {1'b0, pixel_im[11:6]};
  assign s1_im_bottom = {1'b0, pixel_im[5:0]};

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
  assign s2_power = 36'(37'(intensity_s1_re_top_top) <<< 24)
                  + 36'(37'(intensity_s1_im_top_top) <<< 24)
                  + 36'(37'(intensity_s1_re_top_middle) <<< 19)
                  + 36'(37'(intensity_s1_im_top_middle) <<< 19)
                  + 36'(37'(intensity_s1_re_top_bottom) <<< 13)
                  + 36'(37'(intensity_s1_im_top_bottom) <<< 13)
                  + 36'(37'(intensity_s1_re_middle_middle) <<< 12)
                  + 36'(37'(intensity_s1_im_middle_middle) <<< 12)
                  + 36'(37'(intensity_s1_re_middle_bottom) <<< 7)
                  + 36'(37'(intensity_s1_im_middle_bottom) <<< 7)
                  + 36'(intensity_s1_re_bottom_bottom)
                  + 36'(intensity_s1_im_bottom_bottom);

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
      intensity_s1_re_top_top       <= s1_re_top * s1_re_top;
      intensity_s1_re_top_middle    <= s1_re_top * s1_re_middle;
      intensity_s1_re_top_bottom    <= s1_re_top * s1_re_bottom;
      intensity_s1_re_middle_middle <= s1_re_middle * s1_re_middle;
      intensity_s1_re_middle_bottom <= s1_re_middle * s1_re_bottom;
      intensity_s1_re_bottom_bottom <= s1_re_bottom * s1_re_bottom;
      intensity_s1_im_top_top       <= s1_im_top * s1_im_top;
      intensity_s1_im_top_middle    <= s1_im_top * s1_im_middle;
      intensity_s1_im_top_bottom    <= s1_im_top * s1_im_bottom;
      intensity_s1_im_middle_middle <= s1_im_middle * s1_im_middle;
      intensity_s1_im_middle_bottom <= s1_im_middle * s1_im_bottom;
      intensity_s1_im_bottom_bottom <= s1_im_bottom * s1_im_bottom;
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
