// -----------------------------------------------------------------------------
// sve_lag_unit.sv  Lag unit: tap select, product, accumulate
// -----------------------------------------------------------------------------

module sve_lag_unit #(
  parameter  int LAG_UNITS     = 14,
  parameter  int UNIT          = 0,
  localparam int WINDOW_LENGTH = 103
) (
  input  logic                         clk,

  input  logic [WINDOW_LENGTH*8-1:0]   window_taps,
  input  logic [7:0]                   bcast_ref_pixel,
  input  logic [1:0]                   bcast_pass,
  input  logic [6:0]                   bcast_row_mask,
  input  logic [6:0]                   bcast_col_mask,
  input  logic                         bcast_restart,

  output logic [25:0]                  lag_sum
);

  // ---------------------------------------------------------------------------
  // Fixed taps
  // ---------------------------------------------------------------------------

  localparam int WINDOW_LEAD   = 51;
  localparam int LAGS          = 49;
  localparam int MAX_PASSES    = 4;

  logic [7:0] pass_pixel  [MAX_PASSES];
  logic       pass_enable [MAX_PASSES];

  // A lag at row offset dr and column offset da sits 16 dr + da pixels after
  // the reference pixel, which is WINDOW_LEAD places behind the window head.
  for (genvar pass = 0; pass < MAX_PASSES; pass++) begin : gen_pass
    localparam int LAG = UNIT + pass * LAG_UNITS;
    if (LAG < LAGS) begin : gen_tap
      localparam int ROW   = LAG / 7;
      localparam int COL   = LAG % 7;
      localparam int INDEX = WINDOW_LEAD - 16 * (ROW - 3) - (COL - 3);
      assign pass_pixel[pass]  = window_taps[8*INDEX +: 8];
      assign pass_enable[pass] = bcast_row_mask[ROW] & bcast_col_mask[COL];
    end else begin : gen_idle
      assign pass_pixel[pass]  = 8'd0;
      assign pass_enable[pass] = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline
  // ---------------------------------------------------------------------------

  logic [7:0]  lag_s1_pixel;
  logic [15:0] lag_s2_product;
  logic [25:0] lag_s3_sum;

  always_ff @(posedge clk) begin
    lag_s1_pixel <= pass_enable[bcast_pass] ? pass_pixel[bcast_pass] : 8'd0;
  end

  always_ff @(posedge clk) begin
    lag_s2_product <= lag_s1_pixel * bcast_ref_pixel;
  end

  always_ff @(posedge clk) begin
    lag_s3_sum <= (bcast_restart ? 26'd0 : lag_s3_sum) + 26'(lag_s2_product);
  end

  assign lag_sum = lag_s3_sum;

endmodule
