// -----------------------------------------------------------------------------
// reset_xcheck_tb.v  Unknown control outputs after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD  = 8.333;
  localparam real APB_PERIOD   = 20.0;
  localparam real RESET_LENGTH = 100.0;
  localparam integer SETTLE    = 8;
  localparam integer WINDOW    = 300;
  localparam integer REPORTS   = 4;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  reg clk_core   = 1'b0;
  reg pclk       = 1'b0;
  reg rst_core_n = 1'b1;
  reg presetn    = 1'b1;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(APB_PERIOD / 2.0)  pclk     = ~pclk;

  real core_fall;
  real apb_fall;
  real core_open;
  real apb_open;
  real finish_time;

  // ---------------------------------------------------------------------------
  // Design, inputs idle
  // ---------------------------------------------------------------------------
  wire        spec_ready;
  wire        rec_valid;
  wire [79:0] rec_data;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [7:0]  scan_out;

  sve_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .spec_valid  (1'b0),
    .spec_ready  (spec_ready),
    .spec_sop    (1'b0),
    .spec_data   (32'd0),
    .rec_valid   (rec_valid),
    .rec_ready   (1'b0),
    .rec_data    (rec_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Checks at mid-cycle
  // ---------------------------------------------------------------------------
  // Each output is judged from SETTLE cycles after the release of its own
  // reset, and scan_out once both have been released.
  integer checked         = 0;
  integer unknown         = 0;
  integer spec_ready_bad  = 0;
  integer rec_valid_bad   = 0;
  integer apb_pready_bad  = 0;
  integer apb_pslverr_bad = 0;
  integer scan_out_bad    = 0;

  task automatic judge(input [8*12-1:0] name, input [7:0] value, input integer width,
                       inout integer count);
    begin
      checked = checked + 1;
      if (^value === 1'bx) begin
        unknown = unknown + 1;
        count   = count + 1;
        if (count <= REPORTS && width == 1)
          $display("UNKNOWN  %0s at %t: %b", name, $realtime, value[0]);
        else if (count <= REPORTS)
          $display("UNKNOWN  %0s at %t: %b", name, $realtime, value);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if ($realtime >= core_open && $realtime < finish_time) begin
      judge("spec_ready", spec_ready, 1, spec_ready_bad);
      judge("rec_valid", rec_valid, 1, rec_valid_bad);
      if ($realtime >= apb_open)
        judge("scan_out", scan_out, 8, scan_out_bad);
    end
  end

  always @(negedge pclk) begin
    if ($realtime >= apb_open && $realtime < finish_time) begin
      judge("apb_pready", apb_pready, 1, apb_pready_bad);
      judge("apb_pslverr", apb_pslverr, 1, apb_pslverr_bad);
    end
  end

  // ---------------------------------------------------------------------------
  // Reset sequence
  // ---------------------------------------------------------------------------
  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("core_fall=%f", core_fall)) core_fall = 40.0;
    if (!$value$plusargs("apb_fall=%f", apb_fall))   apb_fall  = 40.0;
    core_open   = core_fall + RESET_LENGTH + SETTLE * CORE_PERIOD;
    apb_open    = apb_fall + RESET_LENGTH + SETTLE * APB_PERIOD;
    finish_time = (core_fall > apb_fall ? core_fall : apb_fall) + RESET_LENGTH + WINDOW * APB_PERIOD;

    fork
      begin
        #(core_fall)    rst_core_n = 1'b0;
        #(RESET_LENGTH) rst_core_n = 1'b1;
      end
      begin
        #(apb_fall)     presetn = 1'b0;
        #(RESET_LENGTH) presetn = 1'b1;
      end
      #(finish_time);
    join

    $display("RESULT checked=%0d unknown=%0d", checked, unknown);
    $finish;
  end

endmodule

// -----------------------------------------------------------------------------
// Two-port SRAM, unknown until written and read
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

  reg [31:0] memory [0:511];
  reg [31:0] a_data;
  reg [31:0] b_data;

  assign A_DOUT = a_data;
  assign B_DOUT = b_data;

  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN)
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
    if (A_MEN && A_REN)
      a_data <= memory[A_ADDR];
  end

  always @(posedge B_CLK) begin
    if (B_MEN && B_WEN)
      memory[B_ADDR] <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
    if (B_MEN && B_REN)
      b_data <= memory[B_ADDR];
  end

endmodule
