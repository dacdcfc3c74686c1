// -----------------------------------------------------------------------------
// sve_lsq_fit.sv  Line fit of azimuth offsets and velocity scaling
// -----------------------------------------------------------------------------

module sve_lsq_fit (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               surface_valid,
  input  logic        [1:0]  surface_pair,
  input  logic signed [11:0] surface_azimuth,
  input  logic signed [11:0] surface_range,
  input  logic        [15:0] surface_contrast,

  input  logic        [15:0] head_chip_id,
  input  logic signed [15:0] head_scale_along,
  input  logic signed [15:0] head_scale_cross,
  input  logic signed [15:0] head_centroid,

  output logic               record_valid,
  output logic        [79:0] record_data,
  output logic               ctx_pop,

  output logic        [15:0] status_chip_id,
  output logic signed [11:0] status_range0,
  output logic signed [11:0] status_range1,
  output logic signed [11:0] status_range2,

  output logic               busy
);

  // ---------------------------------------------------------------------------
  // Surface results of one chip
  // ---------------------------------------------------------------------------

  // The offset 6144 = 3 x 2048 keeps the sum of the three offsets positive
  localparam logic [13:0] SUM_OFFSET = 14'd6144;

  logic               fit_valid;
  logic signed [11:0] hold_azimuth0;
  logic        [13:0] hold_sum;
  logic        [15:0] hold_quality;
  logic signed [11:0] hold_range0;
  logic signed [11:0] hold_range1;
  logic signed [12:0] fit_drift;
  logic        [13:0] fit_sum;
  logic        [15:0] fit_quality;
  logic        [15:0] fit_chip_id;
  logic signed [15:0] fit_scale_along;
  logic signed [15:0] fit_scale_cross;
  logic signed [15:0] fit_centroid;
  logic               last_surface;
  logic        [15:0] lower_contrast;

  assign last_surface   = surface_valid & (surface_pair == 2'd2);
  assign lower_contrast = (surface_contrast < hold_quality) ? surface_contrast : hold_quality;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_valid <= 1'b0;
    end else begin
      fit_valid <= last_surface;
    end
  end

  always_ff @(posedge clk) begin
    if (surface_valid) begin
      case (surface_pair)
        2'd0: begin
          hold_azimuth0 <= surface_azimuth;
          hold_sum      <= 14'(surface_azimuth) + SUM_OFFSET;
          hold_quality  <= surface_contrast;
          hold_range0   <= surface_range;
        end
        2'd1: begin
          hold_sum     <= hold_sum + 14'(surface_azimuth);
          hold_quality <= lower_contrast;
          hold_range1  <= surface_range;
        end
        default: begin
          fit_drift       <= 13'(surface_azimuth) - 13'(hold_azimuth0);
          fit_sum         <= hold_sum + 14'(surface_azimuth);
          fit_quality     <= lower_contrast;
          fit_scale_along <= head_scale_along;
          fit_scale_cross <= head_scale_cross;
          fit_centroid    <= head_centroid;
        end
      endcase
    end
  end

  // Status copies change only with the last surface, so they always belong to one chip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_chip_id   <= '0;
      status_range0 <= '0;
      status_range1 <= '0;
      status_range2 <= '0;
    end else if (last_surface) begin
      fit_chip_id   <= head_chip_id;
      status_range0 <= hold_range0;
      status_range1 <= hold_range1;
      status_range2 <= surface_range;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: third of the sum, drift partial products
  // ---------------------------------------------------------------------------

  // With M = 21846 = (2^16 + 2) / 3 the product error is 2 s / (3 x 2^16), which
  // stays below 1/3 for every s < 2^15, so (s x M) >> 16 is exactly floor(s / 3)
  // over the whole 12-bit input range.
  localparam logic [14:0] THIRD_SCALE = 15'd21846;

  logic                lsq_s1_valid;
  logic        [11:0]  lsq_s1_third;
  logic        [1:0]   lsq_s1_sum_low;
  logic signed [22:0]  lsq_s1_along_low;
  logic signed [21:0]  lsq_s1_along_high;

  logic        [28:0]  third_product;

  assign third_product = fit_sum * THIRD_SCALE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lsq_s1_valid <= 1'b0;
    end else begin
      lsq_s1_valid <= fit_valid;
    end
  end

  always_ff @(posedge clk) begin
    lsq_s1_third      <= third_product[27:16];
    lsq_s1_sum_low    <= fit_sum[1:0];
    lsq_s1_along_low  <= fit_scale_along * signed'({1'b0, fit_drift[6:0]});
    lsq_s1_along_high <= fit_scale_along * signed'(fit_drift[12:7]);
  end

  // ---------------------------------------------------------------------------
  // Stage 2: along-track result, mean plus centroid
  // ---------------------------------------------------------------------------

  // Half to even: add half, then clear bit 0 when the discarded bits were exactly half
  function automatic logic signed [15:0] round_saturate_along(input logic signed [28:0] value);
    logic signed [28:0] biased;
    logic signed [19:0] rounded;
    biased     = value + 29'sd256;
    rounded    = biased[28:9];
    rounded[0] = rounded[0] & (biased[8:0] != 9'd0);
    if (rounded > 20'sd32767) begin
      return 16'sh7fff;
    end
    if (rounded < -20'sd32768) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  logic                lsq_s2_valid;
  logic signed [15:0]  lsq_s2_along;
  logic signed [18:0]  lsq_s2_cross_term;

  logic        [1:0]   remainder;
  logic        [5:0]   remainder_fraction;
  logic signed [17:0]  mean;
  logic signed [28:0]  along_product;

  // floor((64 s + 1) / 3) = 64 floor(s / 3) + floor((64 r + 1) / 3) for r = s mod 3
  assign remainder = lsq_s1_sum_low - 2'(3 * lsq_s1_third[1:0]);

  always_comb begin
    case (remainder)
      2'd1:    remainder_fraction = 6'd21;
      2'd2:    remainder_fraction = 6'd43;
      default: remainder_fraction = 6'd0;
    endcase
  end

  // Subtracting the offset's third (2048) only inverts the top bit
  assign mean = {~lsq_s1_third[11], lsq_s1_third[10:0], remainder_fraction};

  assign along_product = 29'(lsq_s1_along_low) + (29'(lsq_s1_along_high) <<< 7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lsq_s2_valid <= 1'b0;
    end else begin
      lsq_s2_valid <= lsq_s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    lsq_s2_along      <= round_saturate_along(along_product);
    lsq_s2_cross_term <= 19'(mean) + 19'(fit_centroid);
  end

  // ---------------------------------------------------------------------------
  // Stage 3: cross-track partial products
  // ---------------------------------------------------------------------------

  logic                lsq_s3_valid;
  logic signed [15:0]  lsq_s3_along;
  logic signed [23:0]  lsq_s3_cross_low;
  logic signed [23:0]  lsq_s3_cross_middle;
  logic signed [21:0]  lsq_s3_cross_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lsq_s3_valid <= 1'b0;
    end else begin
      lsq_s3_valid <= lsq_s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    lsq_s3_along        <= lsq_s2_along;
    lsq_s3_cross_low    <= fit_scale_cross * signed'({1'b0, lsq_s2_cross_term[6:0]});
    lsq_s3_cross_middle <= fit_scale_cross * signed'({1'b0, lsq_s2_cross_term[13:7]});
    lsq_s3_cross_high   <= fit_scale_cross * signed'(lsq_s2_cross_term[18:14]);
  end

  // ---------------------------------------------------------------------------
  // Stage 4: cross-track result
  // ---------------------------------------------------------------------------

  function automatic logic signed [15:0] round_saturate_cross(input logic signed [35:0] value);
    logic signed [35:0] biased;
    logic signed [21:0] rounded;
    biased     = value + 36'sd8192;
    rounded    = biased[35:14];
    rounded[0] = rounded[0] & (biased[13:0] != 14'd0);
    if (rounded > 22'sd32767) begin
      return 16'sh7fff;
    end
    if (rounded < -22'sd32768) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  logic                lsq_s4_valid;
  logic signed [15:0]  lsq_s4_along;
  logic signed [15:0]  lsq_s4_cross;

  logic signed [35:0]  cross_product;

  assign cross_product = 36'(lsq_s3_cross_low) + (36'(lsq_s3_cross_middle) <<< 7) + (36'(lsq_s3_cross_high) <<< 14);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lsq_s4_valid <= 1'b0;
    end else begin
      lsq_s4_valid <= lsq_s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    lsq_s4_along <= lsq_s3_along;
    lsq_s4_cross <= round_saturate_cross(cross_product);
  end

  // ---------------------------------------------------------------------------
  // Record
  // ---------------------------------------------------------------------------

  assign record_valid = lsq_s4_valid;
  assign ctx_pop      = lsq_s4_valid;
  assign record_data  = {fit_chip_id, lsq_s4_along, lsq_s4_cross, fit_centroid, fit_quality};

  assign status_chip_id = fit_chip_id;

  assign busy = surface_valid | fit_valid | lsq_s1_valid | lsq_s2_valid | lsq_s3_valid | lsq_s4_valid;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The pipeline reads the scales, centroid, chip ID and quality straight from
  // the fit registers, so the next chip's last surface must wait for the record.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(last_surface && (fit_valid || lsq_s1_valid || lsq_s2_valid || lsq_s3_valid)));

endmodule
