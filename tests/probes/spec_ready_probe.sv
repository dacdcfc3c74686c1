// -----------------------------------------------------------------------------
// spec_ready_probe.sv  spec_ready around an accepted spec_sop
// -----------------------------------------------------------------------------

module spec_ready_probe;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam realtime CORE_PERIOD = 8.333ns;
  localparam realtime PCLK_PERIOD = 20ns;
  localparam realtime RESET_MIN   = 100ns;

  localparam int IDLE_EDGES   = 20;
  localparam int SAMPLE_WORDS = 4096;
  localparam int FIRST_EDGE   = -2;
  localparam int LAST_EDGE    = 8;
  localparam int MAX_EDGES    = 8192;
  localparam int NO_LOW_EDGE  = -99;

  // Edge, counted from the one that accepts a cutting spec_sop, at which
  // spec_ready is expected low (+low_edge, -99 for none)
  int low_edge;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk_core   = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        spec_valid = 1'b0;
  logic        spec_sop   = 1'b0;
  logic [31:0] spec_data  = '0;
  logic        rec_ready  = 1'b1;
  logic        pclk       = 1'b0;
  logic        presetn    = 1'b0;

  wire         spec_ready;
  wire         rec_valid;
  wire  [79:0] rec_data;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [7:0]  scan_out;

  sve_top u_dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .spec_valid  (spec_valid),
    .spec_ready  (spec_ready),
    .spec_sop    (spec_sop),
    .spec_data   (spec_data),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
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

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // ===========================================================================
  // Edge log
  // ===========================================================================

  // Values are sampled at the falling edge, so row N holds what rising edge N
  // sees. Edges are counted from time zero.
  int    edges_done = 0;
  string offered    = "-";
  string rows  [MAX_EDGES];
  logic  ready [MAX_EDGES];

  always @(posedge clk_core) begin
    edges_done <= edges_done + 1;
  end

  always @(negedge clk_core) begin
    automatic int number = edges_done + 1;
    if (number < MAX_EDGES) begin
      ready[number] = spec_ready;
      rows[number]  = $sformatf("%5s %10d %8d %10d | %9d %6d %10d %8d %8d %8d %3d %5d %4d %4d %3d %10d %15d",
                                spec_valid ? offered : "-", spec_valid, spec_sop, spec_ready,
                                u_dut.u_spec_in.chip_open, u_dut.u_spec_in.enable,
                                u_dut.u_spec_in.banks_free, u_dut.u_spec_in.ctx_used,
                                u_dut.u_spec_in.accepted, u_dut.u_spec_in.head_sop,
                                u_dut.u_spec_in.cut, u_dut.u_spec_in.start,
                                u_dut.u_spec_in.take, u_dut.u_spec_in.push, u_dut.u_spec_in.pop,
                                u_dut.u_spec_in.skid_count, u_dut.u_spec_in.skid_count_next);
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // One word is offered until an edge takes it, and the next goes on the
  // pins 1 ns after that edge. The edge that took the word is returned.
  task automatic put_word(string name, logic sop, logic [31:0] data, output int taken_edge);
    logic taken;
    offered    = name;
    spec_valid = 1'b1;
    spec_sop   = sop;
    spec_data  = data;
    do begin
      @(negedge clk_core);
      taken      = spec_ready;
      taken_edge = edges_done + 1;
      @(posedge clk_core);
    end while (!taken);
    #1ns;
  endtask

  task automatic put_header(logic [15:0] chip_id, output int sop_edge);
    int unused_edge;
    put_word("h0", 1'b1, {16'd0, chip_id}, sop_edge);
    put_word("h1", 1'b0, 32'd4, unused_edge);
    put_word("h2", 1'b0, 32'h0000_0100, unused_edge);
    put_word("h3", 1'b0, 32'h0000_0080, unused_edge);
  endtask

  task automatic put_samples(int count);
    int unused_edge;
    for (int sample = 0; sample < count; sample++)
      put_word($sformatf("s%0d", sample), 1'b0, {16'(sample), 16'(sample + 1)}, unused_edge);
  endtask

  task automatic go_idle(int edges);
    spec_valid = 1'b0;
    spec_sop   = 1'b0;
    repeat (edges) @(posedge clk_core);
    #1ns;
  endtask

  // ===========================================================================
  // Window check
  // ===========================================================================

  int failures = 0;

  task automatic check_window(string title, int sop_edge, int expected_low);
    logic expected;
    $display("");
    $display("%s, spec_sop accepted at edge %0d", title, sop_edge);
    $display("edge  word spec_valid spec_sop spec_ready | chip_open enable banks_free ctx_used accepted head_sop cut start take push pop skid_count skid_count_next");
    if (sop_edge + LAST_EDGE >= MAX_EDGES) begin
      $display("PROBE FAIL: edge %0d is outside the log", sop_edge + LAST_EDGE);
      failures++;
      return;
    end
    for (int number = FIRST_EDGE; number <= LAST_EDGE; number++) begin
      automatic int at = sop_edge + number;
      $display("%4d %s", number, rows[at]);
      expected = (number != expected_low);
      if (ready[at] !== expected) begin
        $display("PROBE FAIL: spec_ready is %b at edge %0d, expected %b", ready[at], number, expected);
        failures++;
      end
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    int fresh_edge;
    int next_edge;
    int cut_edge;
    int first_edge;
    int second_edge;

    if (!$value$plusargs("low_edge=%d", low_edge))
      low_edge = 2;

    // Both resets at the minimum length, then an idle engine
    #(RESET_MIN);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    presetn    = 1'b1;
    go_idle(IDLE_EDGES);

    // Whole chip into the idle engine, the next header right behind it
    put_header(16'h0A01, fresh_edge);
    put_samples(SAMPLE_WORDS);
    put_header(16'h0A02, next_edge);
    put_samples(40);
    go_idle(IDLE_EDGES);

    // spec_sop inside the open chip
    put_header(16'h0A03, cut_edge);
    put_samples(8);
    go_idle(IDLE_EDGES);

    // Core reset, then spec_sop on two words in a row. The second is accepted
    // while every resource is still free, as the first is not yet framed.
    @(negedge clk_core);
    rst_core_n = 1'b0;
    #(RESET_MIN);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    go_idle(IDLE_EDGES);
    put_word("h0", 1'b1, 32'h0000_0A04, first_edge);
    put_header(16'h0A05, second_edge);
    put_samples(8);
    go_idle(LAST_EDGE);

    if (second_edge != first_edge + 1) begin
      $display("PROBE FAIL: the two spec_sop words were taken at edges %0d and %0d", first_edge, second_edge);
      failures++;
    end
    check_window("spec_sop into the idle engine", fresh_edge, NO_LOW_EDGE);
    check_window("spec_sop on the word after sample 4095", next_edge, NO_LOW_EDGE);
    check_window("spec_sop inside an open chip", cut_edge, low_edge);
    check_window("spec_sop on two words in a row, the second", second_edge, low_edge);

    $display("");
    if (failures != 0)
      $fatal(1, "PROBE FAIL: %0d mismatches", failures);
    $display("PROBE PASS: spec_ready is low only at edge %0d after a spec_sop that cuts an open chip", low_edge);
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "PROBE FAIL: time-out");
  end

endmodule
