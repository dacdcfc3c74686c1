// -----------------------------------------------------------------------------
// sve_corr_window.sv  Seven-row window over the second look
// -----------------------------------------------------------------------------

module sve_corr_window #(
  localparam int WINDOW_LENGTH = 103
) (
  input  logic                         clk,

  input  logic [7:0]                   window_pixel,
  output logic [WINDOW_LENGTH*8-1:0]   window_taps
);

  logic [WINDOW_LENGTH*8-1:0] window_shift;

  // Newest pixel at tap 0
  always_ff @(posedge clk) begin
    window_shift <= {window_shift[(WINDOW_LENGTH-1)*8-1:0], window_pixel};
  end

  assign window_taps = window_shift;

endmodule
