// -----------------------------------------------------------------------------
// scan_shift_tb.v  Shift mode flush of the stitched netlist
// -----------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

  localparam real    PERIOD = 50.0;
  localparam integer DEPTH  = 1 << 16;

  reg        clk     = 1'b0;
  reg  [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  always #(PERIOD / 2.0) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Design in shift mode, resets inactive
  // ---------------------------------------------------------------------------
  wire        spec_ready;
  wire        rec_valid;
  wire [79:0] rec_data;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;

  sve_top dut (
    .clk_core    (clk),
    .rst_core_n  (1'b1),
    .spec_valid  (1'b0),
    .spec_ready  (spec_ready),
    .spec_sop    (1'b0),
    .spec_data   (32'd0),
    .rec_valid   (rec_valid),
    .rec_ready   (1'b0),
    .rec_data    (rec_data),
    .pclk        (clk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Stimulus in, response out
  // ---------------------------------------------------------------------------
  // Each line of the stimulus is driven at a falling edge and taken at the
  // next rising one; each response line is scan_out just before that drive.
  reg [7:0]      stimulus [0:DEPTH-1];
  reg [8*4096:1] stimulus_file;
  reg [8*4096:1] response_file;
  integer        cycles;
  integer        cycle;
  integer        response;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("response=%s", response_file) ||
        !$value$plusargs("cycles=%d", cycles) || cycles > DEPTH) begin
      $display("ERROR  give +stimulus=FILE +response=FILE +cycles=N, N up to %0d", DEPTH);
      $finish;
    end

    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      $fdisplay(response, "%b", scan_out);
      scan_in = stimulus[cycle];
    end

    $fclose(response);
    $display("DONE cycles=%0d", cycles);
    $finish;
  end

endmodule

// -----------------------------------------------------------------------------
// SRAM, outside every chain
// -----------------------------------------------------------------------------
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  assign A_DOUT = 32'bx;
  assign B_DOUT = 32'bx;

endmodule
