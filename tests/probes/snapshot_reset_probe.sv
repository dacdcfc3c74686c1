// -----------------------------------------------------------------------------
// snapshot_reset_probe.sv  Status snapshot copy across a core reset
// -----------------------------------------------------------------------------

module snapshot_reset_probe;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam realtime CORE_PERIOD = 8.333ns;
  localparam realtime PCLK_PERIOD = 20ns;
  localparam realtime PCLK_PHASE  = 3.7ns;
  localparam realtime RESET_MIN   = 100ns;
  localparam realtime SETTLE      = 100ps;

  localparam int CHIP_WORDS   = 4100;
  localparam int SHIPS        = 4;
  localparam int STRAY_WORDS  = 2;
  localparam int QUIET_PCLKS  = 30;
  localparam int COPY_SKIPS   = 4;
  localparam int RECORD_LIMIT = 30000;
  localparam int COPY_LIMIT   = 400;
  localparam int STATUS_POLLS = 20;
  localparam int START_EDGES  = 8;

  // Reset fall in ps after the pclk edge that opens its cycle, and the cycle
  // counted back from the copy edge T (1 is the cycle that ends at T)
  localparam int FALLS = 10;
  localparam int FALL_PS    [FALLS] = '{300, 3100, 6400, 9700, 12900, 16200, 19700, 300, 9700, 19700};
  localparam int FALL_CYCLE [FALLS] = '{1, 1, 1, 1, 1, 1, 1, 2, 2, 2};

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CTRL    = 12'h004;
  localparam logic [11:0] ADDR_CLEAR   = 12'h008;
  localparam logic [11:0] ADDR_STATUS  = 12'h00C;
  localparam logic [11:0] ADDR_CHIPS   = 12'h010;
  localparam logic [11:0] ADDR_RECORDS = 12'h014;
  localparam logic [11:0] ADDR_FRAMING = 12'h018;
  localparam logic [11:0] ADDR_LAST_ID = 12'h01C;
  localparam logic [11:0] ADDR_RANGE01 = 12'h020;
  localparam logic [11:0] ADDR_RANGE2  = 12'h024;

  localparam logic [31:0] ID_VALUE     = 32'h5356_4501;

  localparam int SNAPSHOT_READS = 7;
  localparam logic [11:0] SNAPSHOT_ADDRESS [SNAPSHOT_READS] = '{ADDR_CHIPS, ADDR_RECORDS, ADDR_FRAMING,
                                                                ADDR_LAST_ID, ADDR_RANGE01, ADDR_RANGE2,
                                                                ADDR_STATUS};

  typedef struct packed {
    logic [15:0] chips;
    logic [15:0] records;
    logic [15:0] framing;
    logic [15:0] last_id;
    logic [11:0] range0;
    logic [11:0] range1;
    logic [11:0] range2;
    logic        busy;
  } snapshot_t;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk_core    = 1'b0;
  logic        rst_core_n  = 1'b0;
  logic        spec_valid  = 1'b0;
  logic        spec_sop    = 1'b0;
  logic [31:0] spec_data   = '0;
  logic        rec_ready   = 1'b1;
  logic        pclk        = 1'b0;
  logic        presetn     = 1'b0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;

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
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end
  end

  // ===========================================================================
  // Crossing observation
  // ===========================================================================

  function automatic snapshot_t core_snapshot();
    return '{u_dut.u_apb.snapshot_chips, u_dut.u_apb.snapshot_records, u_dut.u_apb.snapshot_framing,
             u_dut.u_apb.snapshot_last_id, u_dut.u_apb.snapshot_range0, u_dut.u_apb.snapshot_range1,
             u_dut.u_apb.snapshot_range2, u_dut.u_apb.snapshot_busy};
  endfunction

  function automatic snapshot_t pclk_copy();
    return '{u_dut.u_apb.chips, u_dut.u_apb.records, u_dut.u_apb.framing, u_dut.u_apb.last_id,
             u_dut.u_apb.range0, u_dut.u_apb.range1, u_dut.u_apb.range2, u_dut.u_apb.engine_busy};
  endfunction

  // The request has just entered the first synchronizer stage, so the
  // second pclk edge from here copies the snapshot
  function automatic bit request_entered();
    return u_dut.u_apb.u_sync_snapshot_request.sync_stage1_reg && !u_dut.u_apb.snapshot_request_sync;
  endfunction

  function automatic logic [31:0] snapshot_field(snapshot_t snapshot, logic [11:0] address);
    case (address)
      ADDR_CHIPS:   return {16'd0, snapshot.chips};
      ADDR_RECORDS: return {16'd0, snapshot.records};
      ADDR_FRAMING: return {16'd0, snapshot.framing};
      ADDR_LAST_ID: return {16'd0, snapshot.last_id};
      ADDR_RANGE01: return {4'd0, snapshot.range1, 4'd0, snapshot.range0};
      ADDR_RANGE2:  return {20'd0, snapshot.range2};
      default:      return {29'd0, snapshot.busy, 2'd0};
    endcase
  endfunction

  function automatic string register_name(logic [11:0] address);
    case (address)
      ADDR_ID:      return "ID";
      ADDR_CTRL:    return "CTRL";
      ADDR_CLEAR:   return "CLEAR";
      ADDR_STATUS:  return "STATUS";
      ADDR_CHIPS:   return "CHIPS";
      ADDR_RECORDS: return "RECORDS";
      ADDR_FRAMING: return "FRAMING";
      ADDR_LAST_ID: return "LAST_ID";
      ADDR_RANGE01: return "RANGE01";
      ADDR_RANGE2:  return "RANGE2";
      default:      return $sformatf("%03h", address);
    endcase
  endfunction

  function automatic string shown(snapshot_t snapshot);
    return $sformatf("%04h %04h %04h %04h %03h %03h %03h %b", snapshot.chips, snapshot.records, snapshot.framing,
                     snapshot.last_id, snapshot.range0, snapshot.range1, snapshot.range2, snapshot.busy);
  endfunction

  // ===========================================================================
  // Chips
  // ===========================================================================

  logic [35:0] ship_words [SHIPS][CHIP_WORDS];
  logic [11:0] ship_ranges [SHIPS][3];
  string       case_folder = "tests/cases";

  task automatic load_ships();
    string names [SHIPS] = '{"ship_a", "ship_b", "ship_c", "ship_d"};
    logic [35:0] words [CHIP_WORDS];
    logic [11:0] ranges [3];
    for (int ship = 0; ship < SHIPS; ship++) begin
      for (int w = 0; w < CHIP_WORDS; w++)
        words[w] = 'x;
      $readmemh({case_folder, "/", names[ship], ".in.hex"}, words);
      $readmemh({case_folder, "/", names[ship], ".rng.hex"}, ranges);
      if (words[0][32] !== 1'b1 || words[CHIP_WORDS - 1][32] !== 1'b0 || $isunknown(ranges[2]))
        $fatal(1, "PROBE FAIL: %s/%s does not hold one chip and its ranges", case_folder, names[ship]);
      for (int w = 0; w < CHIP_WORDS; w++)
        ship_words[ship][w] = words[w];
      for (int r = 0; r < 3; r++)
        ship_ranges[ship][r] = ranges[r];
    end
  endtask

  // ===========================================================================
  // Spectrum and record ports
  // ===========================================================================

  int records_taken = 0;

  always @(negedge clk_core) begin
    if (rec_valid && rec_ready)
      records_taken++;
  end

  // One word is offered until an edge takes it
  task automatic put_word(logic sop, logic [31:0] data);
    logic taken;
    spec_valid = 1'b1;
    spec_sop   = sop;
    spec_data  = data;
    do begin
      @(negedge clk_core);
      taken = spec_ready;
      @(posedge clk_core);
    end while (!taken);
    #1ns;
    spec_valid = 1'b0;
    spec_sop   = 1'b0;
  endtask

  task automatic send_chip(int ship);
    for (int w = 0; w < CHIP_WORDS; w++)
      put_word(ship_words[ship][w][32], ship_words[ship][w][31:0]);
  endtask

  // ===========================================================================
  // APB master
  // ===========================================================================

  // Called 1 ns after a pclk edge, so the access edge is the next one. Returns
  // 1 ns after the edge that completes the transfer.
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, inout string faults);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(posedge pclk);
    #1ns;
    apb_penable = 1'b1;
    if (apb_pready !== 1'b1)
      faults = {faults, $sformatf(" %s access with a wait state;", register_name(address))};
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1ns;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    if (apb_pready !== 1'b0)
      faults = {faults, $sformatf(" apb_pready still high after the %s access;", register_name(address))};
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, inout string faults);
    logic [31:0] rdata;
    bit          error;
    apb_transfer(1'b0, address, '0, rdata, error, faults);
    if (error || rdata !== expected)
      faults = {faults, $sformatf(" %s reads %h (pslverr %b), expected %h;", register_name(address), rdata,
                                  error, expected)};
  endtask

  task automatic wait_core_seen(bit in_reset, inout string faults);
    logic [31:0] rdata;
    bit          error;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      apb_transfer(1'b0, ADDR_STATUS, '0, rdata, error, faults);
      if (rdata[0] === in_reset)
        return;
    end
    faults = {faults, $sformatf(" STATUS.CORE_RESET not %b after %0d reads;", in_reset, STATUS_POLLS)};
  endtask

  // ===========================================================================
  // One case
  // ===========================================================================

  int failures = 0;

  task automatic run_case(int number, int fall, int skip);
    int          ship_first  = number % SHIPS;
    int          ship_second = (number + 1) % SHIPS;
    int          window_read = number % SNAPSHOT_READS;
    logic [11:0] window_address = SNAPSHOT_ADDRESS[window_read];
    snapshot_t   expected;
    snapshot_t   held;
    snapshot_t   last_held;
    snapshot_t   at_copy;
    snapshot_t   old_copy;
    snapshot_t   copied;
    logic        copy_early;
    logic        copy_enable;
    logic [31:0] window_value;
    logic [31:0] rdata;
    bit          error;
    realtime     request_edge;
    realtime     copy_time;
    int          waited;
    int          copies;
    string       faults = "";

    // Engine with every snapshot field non-zero and the second chip in the
    // correlator: one framing error, two chips committed, one record taken
    expected = '{16'd2, 16'd1, 16'd1, ship_words[ship_first][0][15:0], ship_ranges[ship_first][0],
                 ship_ranges[ship_first][1], ship_ranges[ship_first][2], 1'b1};
    for (int w = 0; w < STRAY_WORDS; w++)
      put_word(1'b0, 32'hDEAD_0000 + w);
    send_chip(ship_first);
    send_chip(ship_second);
    waited = 0;
    while (records_taken == 0 && waited < RECORD_LIMIT) begin
      @(posedge clk_core);
      waited++;
    end
    if (records_taken != 1)
      faults = {faults, $sformatf(" %0d records taken;", records_taken)};
    repeat (QUIET_PCLKS) @(posedge pclk);

    // Copy edge T, two pclk edges after the request enters the synchronizer
    waited = 0;
    copies = 0;
    forever begin
      @(posedge pclk);
      #(SETTLE);
      if (request_entered()) begin
        if (copies == skip)
          break;
        copies++;
      end
      if (++waited > COPY_LIMIT) begin
        $display("PROBE FAIL: case %0d, no snapshot request within %0d pclk cycles", number, COPY_LIMIT);
        $fatal(1, "snapshot handshake stopped");
      end
    end
    request_edge = $realtime - SETTLE;
    copy_time    = request_edge + 2 * PCLK_PERIOD;
    held         = core_snapshot();
    last_held    = held;
    copy_early   = u_dut.u_apb.snapshot_copy;

    fork
      // Core reset alone
      begin
        #(request_edge + (2 - FALL_CYCLE[fall]) * PCLK_PERIOD + FALL_PS[fall] * 1ps - $realtime);
        rst_core_n = 1'b0;
      end

      // Copy at T
      begin
        @(posedge pclk);
        #(SETTLE);
        if (FALL_CYCLE[fall] == 1)
          last_held = core_snapshot();
        #(copy_time - 1ps - $realtime);
        at_copy     = core_snapshot();
        old_copy    = pclk_copy();
        copy_enable = u_dut.u_apb.snapshot_copy;
        @(posedge pclk);
        #(SETTLE);
        copied = pclk_copy();
      end

      // Reads from the second pclk edge after the fall, where the two-stage
      // synchronizer still shows the core running, on into the reset
      begin
        if (FALL_CYCLE[fall] == 1)
          @(posedge pclk);
        @(posedge pclk);
        #1ns;
        apb_transfer(1'b0, window_address, '0, window_value, error, faults);
        if (error)
          faults = {faults, " window read with pslverr;"};
        expect_read(ADDR_STATUS, 32'h0000_0001, faults);
        for (int r = 0; r < SNAPSHOT_READS; r++)
          expect_read(SNAPSHOT_ADDRESS[r], r == SNAPSHOT_READS - 1 ? 32'h0000_0001 : 32'h0000_0000, faults);
        expect_read(ADDR_ID, ID_VALUE, faults);
        expect_read(ADDR_CTRL, 32'h0000_0001, faults);
        apb_transfer(1'b1, ADDR_CLEAR, 32'h0000_0001, rdata, error, faults);
        if (!error)
          faults = {faults, " CLEAR write in reset without pslverr;"};
        expect_read(ADDR_STATUS, 32'h0000_0001, faults);
      end
    join

    // Release, then zero fields once the pclk side sees the core running
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(posedge pclk);
    #1ns;
    wait_core_seen(1'b0, faults);
    for (int r = 0; r < SNAPSHOT_READS; r++)
      expect_read(SNAPSHOT_ADDRESS[r], 32'h0000_0000, faults);
    records_taken = 0;

    // Verdict
    if (held !== expected)
      faults = {faults, $sformatf(" snapshot %s before the fall, expected %s;", shown(held), shown(expected))};
    if (last_held !== held)
      faults = {faults, $sformatf(" snapshot changed to %s before the fall;", shown(last_held))};
    if (copy_early !== 1'b0 || copy_enable !== 1'b1)
      faults = {faults, $sformatf(" copy enable %b two edges before T and %b at T;", copy_early, copy_enable)};
    if (at_copy !== held)
      faults = {faults, $sformatf(" snapshot inputs %s at T;", shown(at_copy))};
    if (copied !== held)
      faults = {faults, $sformatf(" copy %s taken at T;", shown(copied))};
    if (window_value !== snapshot_field(held, window_address) && window_value !== snapshot_field(old_copy, window_address))
      faults = {faults, $sformatf(" window read of %s gives %h;", register_name(window_address), window_value)};

    $display("%4d %4d %5d %7.1f %13.1f  %s  %s  %-7s %h  %s", number, skip, FALL_CYCLE[fall], FALL_PS[fall] / 1000.0,
             copy_time / 1ns, shown(held), shown(copied), register_name(window_address), window_value,
             faults == "" ? "pass" : {"FAIL:", faults});
    if (faults != "")
      failures++;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    int    cases;
    string faults;

    void'($value$plusargs("cases=%s", case_folder));
    load_ships();

    // Both resets at the minimum length, then the core seen running
    #(RESET_MIN);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    presetn    = 1'b1;
    repeat (START_EDGES) @(posedge pclk);
    #1ns;
    wait_core_seen(1'b0, faults);
    if (faults != "")
      $fatal(1, "PROBE FAIL: after the first reset:%s", faults);

    cases = 0;
    $display("case copy cycle fall ns     T ns          snapshot before the fall               copy taken at T                        window read        result");
    for (int fall = 0; fall < FALLS; fall++) begin
      for (int skip = 0; skip < COPY_SKIPS; skip++) begin
        run_case(cases, fall, skip);
        cases++;
      end
    end

    $display("");
    if (failures != 0) begin
      $display("PROBE FAIL: %0d of %0d cases", failures, cases);
      $fatal(1, "snapshot copy across a core reset");
    end
    $display("PROBE PASS: %0d cases, every copy in the two pclk cycles after a core reset took the snapshot held before it",
             cases);
    $finish;
  end

  initial begin
    #20ms;
    $display("PROBE FAIL: time-out");
    $fatal(1, "time-out");
  end

endmodule
