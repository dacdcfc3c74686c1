// -----------------------------------------------------------------------------
// sve_corr_results.sv  Lag-unit array and surface write-back
// -----------------------------------------------------------------------------

module sve_corr_results #(
  parameter  int LAG_UNITS     = 14,
  localparam int WINDOW_LENGTH = 103
) (
  input  logic                         clk,
  input  logic                         free_clk,
  input  logic                         clock_enable,
  input  logic                         scan_en,
  input  logic                         rst_n,

  input  logic [WINDOW_LENGTH*8-1:0]   window_taps,
  input  logic [7:0]                   bcast_ref_pixel,
  input  logic [1:0]                   bcast_pass,
  input  logic [6:0]                   bcast_row_mask,
  input  logic [6:0]                   bcast_col_mask,
  input  logic                         bcast_restart,

  input  logic                         results_load,
  input  logic [1:0]                   results_pair,
  input  logic [1:0]                   results_pass,
  input  logic                         results_bank,

  output logic                         surf_wr_en,
  output logic [8:0]                   surf_wr_addr,
  output logic [31:0]                  surf_wr_data
);

  localparam logic [5:0] LAST_LAG = 6'd48;

  // ---------------------------------------------------------------------------
  // Lag units
  // ---------------------------------------------------------------------------

  logic [LAG_UNITS-1:0][25:0] lag_sum;

  for (genvar unit = 0; unit < LAG_UNITS; unit++) begin : gen_lag
    sve_lag_unit #(
      .LAG_UNITS       (LAG_UNITS),
      .UNIT            (unit)
    ) u_lag (
      .clk             (clk),
      .window_taps     (window_taps),
      .bcast_ref_pixel (bcast_ref_pixel),
      .bcast_pass      (bcast_pass),
      .bcast_row_mask  (bcast_row_mask),
      .bcast_col_mask  (bcast_col_mask),
      .bcast_restart   (bcast_restart),
      .lag_sum         (lag_sum[unit])
    );
  end

  // ---------------------------------------------------------------------------
  // Hand-over shift register
  // ---------------------------------------------------------------------------

  logic [LAG_UNITS-1:0][25:0] results_shift;
  logic [4:0]                 results_pending;
  logic                       results_shift_enable;
  logic                       results_clk;

  // Shifts left before the register is all zero, after which a shift changes
  // nothing and the bank clock can stop. It resets to a full count because a
  // reset can cut a hand-over with sums still in the register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results_pending <= 5'(LAG_UNITS);
    end else if (results_load) begin
      results_pending <= 5'(LAG_UNITS);
    end else if (results_pending != 5'd0) begin
      results_pending <= results_pending - 5'd1;
    end
  end

  assign results_shift_enable = clock_enable & (results_load | (results_pending != 5'd0));

  sve_clock_gate u_results_shift_gate (
    .clk_in      (free_clk),
    .enable      (results_shift_enable),
    .test_enable (scan_en),
    .clk_out     (results_clk)
  );

  always_ff @(posedge results_clk) begin
    if (results_load) begin
      results_shift <= lag_sum;
    end else begin
      results_shift <= {26'd0, results_shift[LAG_UNITS-1:1]};
    end
  end

  logic [4:0] results_count;
  logic [5:0] results_lag;
  logic [1:0] write_pair;
  logic       write_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results_count <= 5'd0;
      results_lag   <= 6'd0;
      write_pair    <= 2'd0;
      write_bank    <= 1'b0;
    end else if (results_load) begin
      results_count <= 5'(LAG_UNITS);
      results_lag   <= 6'(results_pass * LAG_UNITS);
      write_pair    <= results_pair;
      write_bank    <= results_bank;
    end else if (results_count != 5'd0) begin
      results_count <= results_count - 5'd1;
      results_lag   <= results_lag + 6'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Surface write bus
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      surf_wr_en <= 1'b0;
    end else begin
      surf_wr_en <= (results_count != 5'd0) & (results_lag <= LAST_LAG);
    end
  end

  logic [25:0] surf_wr_sum;

  always_ff @(posedge clk) begin
    surf_wr_addr <= {write_bank, write_pair, results_lag};
    surf_wr_sum  <= results_shift[0];
  end

  assign surf_wr_data = {6'd0, surf_wr_sum};

endmodule
