// -----------------------------------------------------------------------------
// sve_peak_search.sv  Surface maximum, parabolic fit and contrast
// -----------------------------------------------------------------------------

module sve_peak_search (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sum_valid,
  input  logic [8:0]  sum_addr,
  input  logic [25:0] sum_value,

  output logic        surf_rd_en,
  output logic [8:0]  surf_rd_addr,
  input  logic [31:0] surf_rd_data,

  output logic        result_valid,
  output logic [1:0]  result_pair,
  output logic [11:0] result_azimuth,
  output logic [11:0] result_range,
  output logic [15:0] result_contrast,

  output logic        surface_release,
  output logic        surface_release_bank,
  output logic        peak_busy
);

  localparam logic [5:0] LAST_LAG   = 6'd48;
  localparam logic [1:0] LAST_PAIR  = 2'd2;
  localparam logic [2:0] EDGE_LOW   = 3'd0;
  localparam logic [2:0] EDGE_HIGH  = 3'd6;

  // Fit steps, counted from the cycle after the surface's last sum
  localparam logic [4:0] STEP_READ_AZ_MINUS = 5'd1;
  localparam logic [4:0] STEP_READ_AZ_PLUS  = 5'd2;
  localparam logic [4:0] STEP_READ_RG_MINUS = 5'd3;
  localparam logic [4:0] STEP_READ_RG_PLUS  = 5'd4;
  localparam logic [4:0] STEP_SCALE         = 5'd2;
  localparam logic [4:0] STEP_CONTRAST_LOAD = 5'd3;
  localparam logic [4:0] STEP_TAKE_AZ_MINUS = 5'd4;
  localparam logic [4:0] STEP_TAKE_AZ_PLUS  = 5'd5;
  localparam logic [4:0] STEP_RELEASE       = 5'd5;
  localparam logic [4:0] STEP_AXIS_AZ       = 5'd6;
  localparam logic [4:0] STEP_TAKE_RG_MINUS = 5'd6;
  localparam logic [4:0] STEP_TAKE_RG_PLUS  = 5'd7;
  localparam logic [4:0] STEP_LOAD_AZ       = 5'd7;
  localparam logic [4:0] STEP_AXIS_RG       = 5'd8;
  localparam logic [4:0] STEP_DONE_AZ       = 5'd15;
  localparam logic [4:0] STEP_LOAD_RG       = 5'd15;
  localparam logic [4:0] STEP_CONTRAST_LAST = 5'd19;
  localparam logic [4:0] STEP_CONTRAST_RND  = 5'd20;
  localparam logic [4:0] STEP_CONTRAST_DONE = 5'd21;
  localparam logic [4:0] STEP_DONE_RG       = 5'd23;
  localparam logic [4:0] STEP_LAST          = 5'd24;

  // ---------------------------------------------------------------------------
  // Running maximum and total
  // ---------------------------------------------------------------------------

  logic [5:0]  sum_lag;
  logic        sum_first;
  logic [25:0] peak_run_max;
  logic [5:0]  peak_run_lag;
  logic [31:0] peak_run_total;
  logic [1:0]  peak_run_pair;
  logic        peak_run_bank;

  assign sum_lag   = sum_addr[5:0];
  assign sum_first = sum_lag == 6'd0;

  // Sums arrive in rising lag order, so a strict compare keeps the lowest
  // index among equal maxima.
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      if (sum_first || sum_value > peak_run_max) begin
        peak_run_max <= sum_value;
        peak_run_lag <= sum_lag;
      end
      peak_run_total <= (sum_first ? 32'd0 : peak_run_total) + 32'(sum_value);
      peak_run_pair  <= sum_addr[7:6];
      peak_run_bank  <= sum_addr[8];
    end
  end

  // ---------------------------------------------------------------------------
  // Fit sequence
  // ---------------------------------------------------------------------------

  logic [4:0] fit_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_step <= 5'd0;
    end else if (sum_valid && sum_lag == LAST_LAG) begin
      fit_step <= 5'd1;
    end else if (fit_step == STEP_LAST) begin
      fit_step <= 5'd0;
    end else if (fit_step != 5'd0) begin
      fit_step <= fit_step + 5'd1;
    end
  end

  assign peak_busy = fit_step != 5'd0;

  // ---------------------------------------------------------------------------
  // Neighbour reads
  // ---------------------------------------------------------------------------

  // Lags past the surface edge wrap to unused words of the same surface and
  // are read anyway. Their values are never used.
  logic [5:0] neighbour_lag;

  always_comb begin
    case (fit_step)
      STEP_READ_AZ_MINUS: neighbour_lag = peak_run_lag - 6'd1;
      STEP_READ_AZ_PLUS:  neighbour_lag = peak_run_lag + 6'd1;
      STEP_READ_RG_MINUS: neighbour_lag = peak_run_lag - 6'd7;
      default:            neighbour_lag = peak_run_lag + 6'd7;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      surf_rd_en <= 1'b0;
    end else begin
      surf_rd_en <= (fit_step >= STEP_READ_AZ_MINUS) && (fit_step <= STEP_READ_RG_PLUS);
    end
  end

  always_ff @(posedge clk) begin
    surf_rd_addr <= {peak_run_bank, peak_run_pair, neighbour_lag};
  end

  logic [25:0] surf_rdata_q;

  always_ff @(posedge clk) begin
    surf_rdata_q <= surf_rd_data[25:0];
  end

  // The range pair follows the azimuth pair through the same two registers,
  // each loaded as the previous axis is taken.
  logic [25:0] peak_nb_minus;
  logic [25:0] peak_nb_plus;

  always_ff @(posedge clk) begin
    if (fit_step == STEP_TAKE_AZ_MINUS || fit_step == STEP_TAKE_RG_MINUS) begin
      peak_nb_minus <= surf_rdata_q;
    end
    if (fit_step == STEP_TAKE_AZ_PLUS || fit_step == STEP_TAKE_RG_PLUS) begin
      peak_nb_plus <= surf_rdata_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      surface_release      <= 1'b0;
      surface_release_bank <= 1'b0;
    end else begin
      surface_release      <= (fit_step == STEP_RELEASE) && (peak_run_pair == LAST_PAIR);
      surface_release_bank <= peak_run_bank;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: peak position and contrast scale
  // ---------------------------------------------------------------------------

  logic [2:0]  peak_s1_row;
  logic [2:0]  peak_s1_col;
  logic        peak_s1_zero;
  logic [31:0] peak_s1_scaled;
  logic [2:0]  lag_row;

  always_comb begin
    if (peak_run_lag >= 6'd42) begin
      lag_row = 3'd6;
    end else if (peak_run_lag >= 6'd35) begin
      lag_row = 3'd5;
    end else if (peak_run_lag >= 6'd28) begin
      lag_row = 3'd4;
    end else if (peak_run_lag >= 6'd21) begin
      lag_row = 3'd3;
    end else if (peak_run_lag >= 6'd14) begin
      lag_row = 3'd2;
    end else if (peak_run_lag >= 6'd7) begin
      lag_row = 3'd1;
    end else begin
      lag_row = 3'd0;
    end
  end

  // Scale by 49 as 32 + 16 + 1
  always_ff @(posedge clk) begin
    if (fit_step == STEP_READ_AZ_MINUS) begin
      peak_s1_row    <= lag_row;
      peak_s1_col    <= 3'(peak_run_lag - 6'd7 * 6'(lag_row));
      peak_s1_zero   <= peak_run_max == 26'd0;
    end
    if (fit_step == STEP_SCALE) begin
      peak_s1_scaled <= 32'({peak_run_max, 5'd0}) + 32'({peak_run_max, 4'd0}) + 32'(peak_run_max);
    end
  end

  // ---------------------------------------------------------------------------
  // Contrast divide, one quotient bit a step
  // ---------------------------------------------------------------------------

  logic [31:0] peak_cdiv_rem;
  logic [31:0] peak_cdiv_den;
  logic [15:0] peak_cdiv_quot;
  logic        peak_cdiv_round_up;
  logic [33:0] cdiv_diff;

  assign cdiv_diff = {1'b0, peak_cdiv_rem, 1'b0} - 34'(peak_cdiv_den);

  always_ff @(posedge clk) begin
    if (fit_step == STEP_CONTRAST_LOAD) begin
      peak_cdiv_rem  <= peak_s1_scaled - peak_run_total;
      peak_cdiv_den  <= peak_s1_scaled;
      peak_cdiv_quot <= 16'd0;
    end else if (fit_step > STEP_CONTRAST_LOAD && fit_step <= STEP_CONTRAST_LAST) begin
      peak_cdiv_rem  <= cdiv_diff[33] ? {peak_cdiv_rem[30:0], 1'b0} : cdiv_diff[31:0];
      peak_cdiv_quot <= {peak_cdiv_quot[14:0], ~cdiv_diff[33]};
    end
  end

  always_ff @(posedge clk) begin
    if (fit_step == STEP_CONTRAST_RND) begin
      peak_cdiv_round_up <= ({peak_cdiv_rem, 1'b0} > 33'(peak_cdiv_den))
                         || (({peak_cdiv_rem, 1'b0} == 33'(peak_cdiv_den)) && peak_cdiv_quot[0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: axis numerator and denominator
  // ---------------------------------------------------------------------------

  logic        peak_s2_negative;
  logic        peak_s2_skip;
  logic        peak_s2_full;
  logic [25:0] peak_s2_abs;
  logic [25:0] peak_s2_low;
  logic [25:0] peak_s2_high;
  logic        axis_edge;

  always_comb begin
    if (fit_step == STEP_AXIS_AZ) begin
      axis_edge = (peak_s1_col == EDGE_LOW) || (peak_s1_col == EDGE_HIGH);
    end else begin
      axis_edge = (peak_s1_row == EDGE_LOW) || (peak_s1_row == EDGE_HIGH);
    end
  end

  // A zero denominator needs the lower neighbour to equal the peak, and the
  // lowest index would then have won, so only the edge skips the fit.
  always_ff @(posedge clk) begin
    if (fit_step == STEP_AXIS_AZ || fit_step == STEP_AXIS_RG) begin
      peak_s2_negative <= peak_nb_minus > peak_nb_plus;
      peak_s2_abs      <= (peak_nb_minus > peak_nb_plus) ? peak_nb_minus - peak_nb_plus : peak_nb_plus - peak_nb_minus;
      peak_s2_low      <= peak_run_max - peak_nb_minus;
      peak_s2_high     <= peak_run_max - peak_nb_plus;
      peak_s2_skip     <= axis_edge;
      peak_s2_full     <= peak_nb_plus == peak_run_max;
    end
  end

  // ---------------------------------------------------------------------------
  // Axis divide, one quotient bit a step
  // ---------------------------------------------------------------------------

  // The quotient is 128 |N| / D with |N| <= D. Its top bit is set only when
  // |N| = D, which happens exactly when the upper neighbour equals the peak,
  // so that bit is loaded from stage 2 and seven steps find the rest.
  logic [26:0] peak_div_rem;
  logic [26:0] peak_div_den;
  logic [7:0]  peak_div_quot;
  logic        peak_div_negative;
  logic        peak_div_skip;
  logic [28:0] div_diff;
  logic        div_load;
  logic        div_step;

  assign div_load = (fit_step == STEP_LOAD_AZ) || (fit_step == STEP_LOAD_RG);
  assign div_step = ((fit_step > STEP_LOAD_AZ) && (fit_step < STEP_DONE_AZ))
                  || ((fit_step > STEP_LOAD_RG) && (fit_step < STEP_DONE_RG));
  assign div_diff = {1'b0, peak_div_rem, 1'b0} - 29'(peak_div_den);

  always_ff @(posedge clk) begin
    if (div_load) begin
      peak_div_rem      <= peak_s2_full ? 27'd0 : 27'(peak_s2_abs);
      peak_div_den      <= 27'(peak_s2_low) + 27'(peak_s2_high);
      peak_div_quot     <= {7'd0, peak_s2_full};
      peak_div_negative <= peak_s2_negative;
      peak_div_skip     <= peak_s2_skip;
    end else if (div_step) begin
      peak_div_rem  <= div_diff[28] ? {peak_div_rem[25:0], 1'b0} : div_diff[26:0];
      peak_div_quot <= {peak_div_quot[6:0], ~div_diff[28]};
    end
  end

  // ---------------------------------------------------------------------------
  // Rounding and results
  // ---------------------------------------------------------------------------

  logic        div_round_up;
  logic [8:0]  div_magnitude;
  logic [11:0] div_fraction;
  logic [2:0]  axis_position;
  logic [11:0] axis_offset;

  assign div_round_up  = ({peak_div_rem, 1'b0} > 28'(peak_div_den))
                       || (({peak_div_rem, 1'b0} == 28'(peak_div_den)) && peak_div_quot[0]);
  assign div_magnitude = 9'(peak_div_quot) + 9'(div_round_up);
  assign div_fraction  = peak_div_negative ? -12'(div_magnitude) : 12'(div_magnitude);
  assign axis_position = (fit_step == STEP_DONE_AZ) ? peak_s1_col : peak_s1_row;
  assign axis_offset   = {4'(axis_position) - 4'd3, 8'd0}
                       + (peak_div_skip ? 12'd0 : div_fraction);

  always_ff @(posedge clk) begin
    if (fit_step == STEP_CONTRAST_DONE) begin
      result_contrast <= peak_s1_zero ? 16'd0 : peak_cdiv_quot + 16'(peak_cdiv_round_up);
    end
    if (fit_step == STEP_DONE_AZ) begin
      result_azimuth <= peak_s1_zero ? 12'd0 : axis_offset;
    end
    if (fit_step == STEP_DONE_RG) begin
      result_range <= peak_s1_zero ? 12'd0 : axis_offset;
      result_pair  <= peak_run_pair;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= fit_step == STEP_DONE_RG;
    end
  end

endmodule
