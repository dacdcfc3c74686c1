--- a/tb/sve_tb.sv
+++ b/tb/sve_tb.sv
@@ -1601,6 +1601,194 @@
     framing_expected = 0;
   endfunction
 
+  // Counter events on the clear edge
+  localparam int CLEAR_EDGE_MARGIN_PS = 1500;
+
+  function automatic longint core_edge_after(longint stamp_ps);
+    return (stamp_ps - core_first_ps) / core_period_ps + 2;
+  endfunction
+
+  function automatic longint core_edge_ps(longint edge_number);
+    return core_first_ps + (edge_number - 1) * core_period_ps;
+  endfunction
+
+  task automatic core_wait_edge(longint edge_number);
+    longint target_ps = core_edge_ps(edge_number) + 1000;
+    if (target_ps <= now_ps()) begin
+      fail($sformatf("bench: clk_core edge %0d has already passed", edge_number));
+      return;
+    end
+    #((target_ps - now_ps()) * 1ps);
+    core_aligned_at = $realtime;
+  endtask
+
+  // Returns at the start of the setup phase of a CLEAR write, with the edge
+  // at which the clear will act. The write is started only when no clk_core
+  // edge lies within the margin of the pclk edge that follows the writing
+  // edge, to avoid a race between the clocks that would move the clear edge.
+  task automatic plan_clear(output longint clear_edge);
+    realtime written;
+    longint  pclk_ps;
+    longint  first_edge;
+    longint  margin_ps;
+    do begin
+      next_setup_edge(written);
+      pclk_ps    = longint'(written / 1ps + 0.5) + PCLK_PERIOD_PS;
+      first_edge = core_edge_after(pclk_ps);
+      margin_ps  = core_edge_ps(first_edge) - pclk_ps;
+    end while (margin_ps < CLEAR_EDGE_MARGIN_PS || margin_ps > core_period_ps - CLEAR_EDGE_MARGIN_PS);
+    clear_edge = first_edge + 2;
+  endtask
+
+  task automatic put_word_at(longint edge_number, logic sop, logic [31:0] data, int serial);
+    bit taken;
+    core_wait_edge(edge_number - 1);
+    put_word(sop, data, serial, taken);
+    if (!taken || transfer_edge != edge_number)
+      fail($sformatf("bench: word planned for clk_core edge %0d taken at edge %0d", edge_number, transfer_edge));
+  endtask
+
+  // rec_ready is high for the one edge at which the waiting record is taken
+  task automatic take_record_at(longint edge_number);
+    int taken_before;
+    core_wait_edge(edge_number - 1);
+    taken_before = records_taken;
+    if (!rec_valid)
+      fail($sformatf("bench: no record waiting for clk_core edge %0d", edge_number));
+    rec_ready = 1'b1;
+    @(posedge clk_core);
+    #1ns;
+    rec_ready       = 1'b0;
+    core_aligned_at = $realtime;
+    if (records_taken != taken_before + 1)
+      fail($sformatf("bench: record planned for clk_core edge %0d not taken", edge_number));
+  endtask
+
+  task automatic wait_record_valid();
+    int cycles = 0;
+    core_align();
+    while (!rec_valid && cycles < RECORD_WAIT_LIMIT) begin
+      @(posedge clk_core);
+      cycles++;
+    end
+    #1ns;
+    core_aligned_at = $realtime;
+    if (!rec_valid)
+      fail("bench: no record offered");
+  endtask
+
+  // The model takes the values read, so that one wrong count is reported once
+  task automatic check_cleared(string when, int chips, int records, int framing);
+    logic [31:0] data;
+    apb_idle(SETTLE_PCLK);
+    apb_read(ADDR_CHIPS, data);
+    if (data[15:0] !== 16'(chips))
+      fail($sformatf("%s: CHIPS reads %0d, expected %0d", when, data[15:0], chips));
+    chips_expected = data[15:0];
+    apb_read(ADDR_RECORDS, data);
+    if (data[15:0] !== 16'(records))
+      fail($sformatf("%s: RECORDS reads %0d, expected %0d", when, data[15:0], records));
+    records_expected = data[15:0];
+    apb_read(ADDR_FRAMING, data);
+    if (data[15:0] !== 16'(framing))
+      fail($sformatf("%s: FRAMING reads %0d, expected %0d", when, data[15:0], framing));
+    framing_expected = data[15:0];
+  endtask
+
+  // A count already reported wrong moves the plan, so the plan is checked
+  // only while the run is clean
+  task automatic check_planned(string when, int chips, int records, int framing);
+    if (error_count == 0 && (chips_expected != chips || records_expected != records || framing_expected != framing))
+      fail($sformatf("bench: %s, counts %0d, %0d, %0d instead of %0d, %0d, %0d", when, chips_expected,
+                     records_expected, framing_expected, chips, records, framing));
+    check_counters(when);
+  endtask
+
+  // Counter events at, before and after the edge at which a clear acts. Each
+  // event is counted on its own edge: a commit and a cut two edges after the
+  // word is taken, a record one edge after its transfer.
+  task automatic run_clear_events();
+    int     cases [4];
+    int     serial;
+    int     last_serial;
+    longint clear_edge;
+    watchdog_cycles = 12 * CHIP_CYCLES;
+    cases[0] = load_case("ship_a");
+    cases[1] = load_case("ship_b");
+    cases[2] = load_case("ship_c");
+    cases[3] = load_case("ship_d");
+    power_on();
+
+    // Two cut chips, then chips until one record waits
+    send_chip(cases[0], serial, HEADER_WORDS + 64);
+    send_chip(cases[1], serial, HEADER_WORDS + 64);
+    send_full(cases[2]);
+    send_full(cases[3]);
+    wait_records(2);
+    rec_ready = 1'b0;
+    send_full(cases[0]);
+    send_full(cases[1]);
+    send_chip(cases[2], last_serial, CHIP_WORDS - 1);
+    wait_record_valid();
+    check_planned("before a clear with a commit and a record on its edge", 4, 2, 2);
+
+    // Commit and record on the clear edge
+    plan_clear(clear_edge);
+    fork
+      check_write(ADDR_CLEAR, 32'h1, 1'b0);
+      put_word_at(clear_edge - 2, case_input[cases[2]][CHIP_WORDS - 1][32],
+                  case_input[cases[2]][CHIP_WORDS - 1][31:0], last_serial);
+      take_record_at(clear_edge - 1);
+    join
+    check_cleared("clear with a commit and a record on its edge", 1, 1, 0);
+
+    // Cut on the clear edge, record one edge after it
+    send_chip(cases[3], serial, HEADER_WORDS + 64);
+    send_chip(cases[0], serial, HEADER_WORDS + 64);
+    send_chip(cases[1], serial, HEADER_WORDS + 64);
+    check_planned("before a clear with a cut on its edge", 1, 1, 2);
+    plan_clear(clear_edge);
+    fork
+      check_write(ADDR_CLEAR, 32'h1, 1'b0);
+      put_word_at(clear_edge - 2, 1'b1, case_input[cases[2]][0][31:0], new_serial(cases[2]));
+      take_record_at(clear_edge);
+    join
+    check_cleared("clear with a cut on its edge and a record after it", 0, 1, 1);
+
+    // Record alone on the clear edge, commit one edge after it. With the
+    // commit and the record of the first clear on one edge, a counter wired
+    // to the other's event passed; here it fails.
+    send_full(cases[3]);
+    send_chip(cases[0], last_serial, CHIP_WORDS - 1);
+    wait_record_valid();
+    check_planned("before a clear with events next to its edge", 1, 1, 2);
+    plan_clear(clear_edge);
+    fork
+      check_write(ADDR_CLEAR, 32'h1, 1'b0);
+      take_record_at(clear_edge - 1);
+      put_word_at(clear_edge - 1, case_input[cases[0]][CHIP_WORDS - 1][32],
+                  case_input[cases[0]][CHIP_WORDS - 1][31:0], last_serial);
+    join
+    check_cleared("clear with a record on its edge and a commit after it", 1, 1, 0);
+
+    // Cuts counted one edge before and two edges after the clear edge
+    rec_ready = 1'b1;
+    wait_idle_chips();
+    send_chip(cases[1], serial, HEADER_WORDS + 64);
+    send_chip(cases[2], serial, HEADER_WORDS + 64);
+    send_chip(cases[3], serial, HEADER_WORDS + 64);
+    check_planned("before a clear with cuts next to its edge", 1, 3, 2);
+    plan_clear(clear_edge);
+    fork
+      check_write(ADDR_CLEAR, 32'h1, 1'b0);
+      begin
+        put_word_at(clear_edge - 3, 1'b1, case_input[cases[0]][0][31:0], new_serial(cases[0]));
+        put_word_at(clear_edge, 1'b1, case_input[cases[1]][0][31:0], new_serial(cases[1]));
+      end
+    join
+    check_cleared("clear with cuts before and after its edge", 0, 0, 1);
+  endtask
+
   // ===========================================================================
   // Requests that meet
   // ===========================================================================
@@ -2140,6 +2328,7 @@
       "clear_resets":        run_clear_resets();
       "resets":              run_resets();
       "crossing":            run_crossing();
+      "clear_events":        run_clear_events();
 `endif
       default:               fail($sformatf("unknown test %s", test_name));
     endcase
