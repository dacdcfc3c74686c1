// -----------------------------------------------------------------------------
// lockstep_tb.sv  Two releases of sve_top on one stimulus
// -----------------------------------------------------------------------------

module lockstep_tb;

  timeunit 1ps;
  timeprecision 100fs;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam int HEADER_WORDS     = 4;
  localparam int CHIP_WORDS       = 4100;
  localparam int MAX_CASES        = 32;
  localparam int CHIP_CYCLES      = 12288;

  // Core edges fall on whole picoseconds and pclk edges half a picosecond off
  // them, so the two clocks never share a time step. Inputs change 1 ns after
  // an edge of their own clock and resets 0.5 ns after a clk_core edge.
  localparam int CORE_HIGH_PS     = 4166;
  localparam int CORE_LOW_PS      = 4167;
  localparam int CORE_PERIOD_PS   = CORE_HIGH_PS + CORE_LOW_PS;
  localparam int CORE_FIRST_PS    = 5000;
  localparam int PCLK_PERIOD_PS   = 20000;
  localparam int DRIVE_PS         = 1000;
  localparam int RESET_PS         = 500;
  localparam int RESET_MIN_PS     = 100000;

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

  // Clear aimed at one counted event
  localparam int AIM_NONE    = 0;
  localparam int AIM_RECORD  = 1;
  localparam int AIM_COMMIT  = 2;
  localparam int AIM_FRAMING = 3;

  localparam int RESET_CORE  = 0;
  localparam int RESET_APB   = 1;
  localparam int RESET_BOTH  = 2;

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
  // Seeded random streams
  // ===========================================================================

  // Each stimulus thread draws from its own stream, so the order in which the
  // simulator runs the threads never changes the stimulus.
  class RandomStream;
    longint unsigned state;

    function new(longint unsigned seed, int unsigned lane);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'(lane) * 64'hD1B5_4A32_D192_ED03 + 64'd1;
      void'(next());
    endfunction

    function longint unsigned next();
      longint unsigned mixed;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      return mixed ^ (mixed >> 31);
    endfunction

    function int below(int limit);
      return int'(next() % 64'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit per_mille(int chance);
      return below(1000) < chance;
    endfunction

    function logic [31:0] word();
      return next() >> 32;
    endfunction
  endclass

  // ===========================================================================
  // Releases under comparison
  // ===========================================================================

  logic        clk_core    = 1'b0;
  logic        rst_core_n  = 1'b1;
  logic        spec_valid  = 1'b0;
  logic        spec_sop    = 1'b0;
  logic [31:0] spec_data   = '0;
  logic        rec_ready   = 1'b0;
  logic        pclk        = 1'b0;
  logic        presetn     = 1'b1;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic        scan_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic [7:0]  scan_in     = '0;

  wire         reference_spec_ready;
  wire         reference_rec_valid;
  wire  [79:0] reference_rec_data;
  wire  [31:0] reference_apb_prdata;
  wire         reference_apb_pready;
  wire         reference_apb_pslverr;
  wire  [7:0]  reference_scan_out;

  wire         dut_spec_ready;
  wire         dut_rec_valid;
  wire  [79:0] dut_rec_data;
  wire  [31:0] dut_apb_prdata;
  wire         dut_apb_pready;
  wire         dut_apb_pslverr;
  wire  [7:0]  dut_scan_out;

  reference_sve_top reference (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .spec_valid  (spec_valid),
    .spec_ready  (reference_spec_ready),
    .spec_sop    (spec_sop),
    .spec_data   (spec_data),
    .rec_valid   (reference_rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (reference_rec_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (reference_apb_prdata),
    .apb_pready  (reference_apb_pready),
    .apb_pslverr (reference_apb_pslverr),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (reference_scan_out)
  );

  sve_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .spec_valid  (spec_valid),
    .spec_ready  (dut_spec_ready),
    .spec_sop    (spec_sop),
    .spec_data   (spec_data),
    .rec_valid   (dut_rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (dut_rec_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (dut_apb_prdata),
    .apb_pready  (dut_apb_pready),
    .apb_pslverr (dut_apb_pslverr),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (dut_scan_out)
  );

  // ===========================================================================
  // Run state
  // ===========================================================================

  longint unsigned seed                 = 1;
  int              chips_to_send        = 200;
  int              resets_per_kind      = 6;
  int              case_count           = 0;
  string           chip_file            = "chips.hex";
  string           reference_name       = "reference";
  string           design_name          = "design";
  int              pclk_phase_ps        = 0;
  bit              started              = 1'b0;

  logic [35:0]     chip_words [MAX_CASES * CHIP_WORDS];

  longint          core_edge            = 0;
  longint          pclk_edge            = 0;

  bit              comparing            = 1'b0;
  bit              counting             = 1'b0;
  bit              spectrum_done        = 1'b0;
  bit              resets_done          = 1'b0;
  bit              draining             = 1'b0;

  int              core_reset_count     = 0;
  int              resets_of_kind [3]   = '{0, 0, 0};

  // Aimed clear, shared by the APB thread and the thread of the event
  int              aim_kind             = AIM_NONE;
  bit              aim_parked           = 1'b0;
  longint          aim_edge             = -1;
  int              aims_fired [4]       = '{0, 0, 0, 0};

  // Core reset aimed at a snapshot copy, with reads that the APB thread
  // starts after pclk edge read_after_edge
  bit              copy_aim_wanted      = 1'b0;
  bit              copy_aim_parked      = 1'b0;
  longint          read_after_edge      = -1;
  int              copy_aims            = 0;

  // Counts
  longint          core_compared        = 0;
  longint          pclk_compared        = 0;
  longint          words_taken          = 0;
  longint          spec_stall_cycles    = 0;
  longint          records_taken        = 0;
  longint          records_behind       = 0;
  longint          record_wait_cycles   = 0;
  longint          chips_committed      = 0;
  longint          framing_errors       = 0;
  longint          clears_done          = 0;
  longint          clear_hits [4]       = '{0, 0, 0, 0};
  longint          snapshots_loaded     = 0;
  longint          apb_reads            = 0;
  longint          apb_snapshot_reads   = 0;
  longint          apb_writes           = 0;
  longint          apb_clear_writes     = 0;
  longint          apb_ctrl_writes      = 0;
  longint          apb_errors           = 0;
  int              chips_offered        = 0;
  int              chips_unfinished     = 0;
  int              stray_runs           = 0;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    #(CORE_FIRST_PS);
    forever begin
      clk_core = 1'b1;
      core_edge++;
      #(CORE_HIGH_PS);
      clk_core = 1'b0;
      #(CORE_LOW_PS);
    end
  end

  initial begin
    wait (started);
    #(real'(CORE_FIRST_PS + pclk_phase_ps) + 0.5);
    forever begin
      pclk = 1'b1;
      pclk_edge++;
      #(PCLK_PERIOD_PS / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD_PS / 2);
    end
  end

  always @(posedge clk_core) begin
    if (core_edge > 40000 * longint'(chips_to_send) + 2000000)
      $fatal(1, "lockstep: no end after %0d clk_core cycles", core_edge);
  end

  task automatic core_step();
    @(posedge clk_core);
    #(DRIVE_PS);
  endtask

  task automatic pclk_step();
    @(posedge pclk);
    #(DRIVE_PS);
  endtask

  // Index of the first clk_core edge after pclk edge number pclk_index
  function automatic longint core_edge_after_pclk(longint pclk_index);
    longint pclk_time_tenths;
    pclk_time_tenths = 10 * longint'(CORE_FIRST_PS + pclk_phase_ps) + 5 + (pclk_index - 1) * 10 * PCLK_PERIOD_PS;
    return (pclk_time_tenths - 10 * CORE_FIRST_PS) / (10 * CORE_PERIOD_PS) + 2;
  endfunction

  // ===========================================================================
  // Comparison
  // ===========================================================================

  task automatic mismatch(string port, string clock_edge, string expected, string actual);
    $display("LOCKSTEP FAIL at %t (%s, clk_core edge %0d, pclk edge %0d): %s differs, release %s %s, release %s %s",
             $realtime, clock_edge, core_edge, pclk_edge, port, reference_name, expected, design_name, actual);
    $fatal(1, "first difference between the releases");
  endtask

  task automatic compare_ports(string clock_edge);
    if (dut_spec_ready !== reference_spec_ready)
      mismatch("spec_ready", clock_edge, $sformatf("%b", reference_spec_ready), $sformatf("%b", dut_spec_ready));
    if (dut_rec_valid !== reference_rec_valid)
      mismatch("rec_valid", clock_edge, $sformatf("%b", reference_rec_valid), $sformatf("%b", dut_rec_valid));
    if (dut_rec_data !== reference_rec_data)
      mismatch("rec_data", clock_edge, $sformatf("%h", reference_rec_data), $sformatf("%h", dut_rec_data));
    if (dut_apb_prdata !== reference_apb_prdata && !read_difference_allowed())
      mismatch("apb_prdata", clock_edge, $sformatf("%h", reference_apb_prdata), $sformatf("%h", dut_apb_prdata));
    if (dut_apb_pready !== reference_apb_pready)
      mismatch("apb_pready", clock_edge, $sformatf("%b", reference_apb_pready), $sformatf("%b", dut_apb_pready));
    if (dut_apb_pslverr !== reference_apb_pslverr)
      mismatch("apb_pslverr", clock_edge, $sformatf("%b", reference_apb_pslverr), $sformatf("%b", dut_apb_pslverr));
    if (dut_scan_out !== reference_scan_out)
      mismatch("scan_out", clock_edge, $sformatf("%h", reference_scan_out), $sformatf("%h", dut_scan_out));
  endtask

  always @(posedge clk_core) begin
    if (comparing) begin
      core_compared++;
      compare_ports("clk_core rising");
    end
  end

  always @(negedge clk_core) begin
    if (comparing)
      compare_ports("clk_core falling");
  end

  always @(posedge pclk) begin
    if (comparing) begin
      pclk_compared++;
      compare_ports("pclk rising");
    end
  end

  always @(negedge pclk) begin
    if (comparing)
      compare_ports("pclk falling");
  end

  // ===========================================================================
  // Register banks
  // ===========================================================================

  // The banks with clock gates of their own in release 2.1 must match the
  // reference in every cycle, also where no port shows them. They are
  // sampled mid-cycle, so a load that a gate lost shows at the next falling
  // edge.
  task automatic compare_bank(string bank, logic [1023:0] expected, logic [1023:0] actual);
    if (actual !== expected)
      mismatch(bank, "clk_core falling", $sformatf("%0h", expected), $sformatf("%0h", actual));
  endtask

  always @(negedge clk_core) begin
    if (comparing) begin
      compare_bank("u_corr_results.results_shift", 1024'(reference.u_corr_results.results_shift),
                   1024'(dut.u_corr_results.results_shift));
      compare_bank("u_corr_ctrl.look_rdata_q", 1024'(reference.u_corr_ctrl.look_rdata_q),
                   1024'(dut.u_corr_ctrl.look_rdata_q));
      compare_bank("u_record_out.skid_data", 1024'(reference.u_record_out.skid_data),
                   1024'(dut.u_record_out.skid_data));
      for (int entry = 0; entry < 3; entry++) begin
        compare_bank($sformatf("u_spec_in.entry_chip_id[%0d]", entry),
                     1024'(reference.u_spec_in.entry_chip_id[entry]), 1024'(dut.u_spec_in.entry_chip_id[entry]));
        compare_bank($sformatf("u_spec_in.entry_along_scale[%0d]", entry),
                     1024'(reference.u_spec_in.entry_along_scale[entry]), 1024'(dut.u_spec_in.entry_along_scale[entry]));
        compare_bank($sformatf("u_spec_in.entry_cross_scale[%0d]", entry),
                     1024'(reference.u_spec_in.entry_cross_scale[entry]), 1024'(dut.u_spec_in.entry_cross_scale[entry]));
        compare_bank($sformatf("u_spec_in.entry_centroid[%0d]", entry),
                     1024'(reference.u_spec_in.entry_centroid[entry]), 1024'(dut.u_spec_in.entry_centroid[entry]));
      end
    end
  end

  // Resets that start while every bank gate is closed
  int resets_gated [2] = '{0, 0};

  function automatic bit bank_gates_closed();
    return !(dut.u_corr_results.u_results_shift_gate.enable
             || dut.u_corr_ctrl.u_look_rdata_q_gate.enable
             || dut.u_record_out.u_skid_data_gate.enable
             || dut.u_spec_in.u_entry_chip_id_gate.enable
             || dut.u_spec_in.u_entry_along_scale_gate.enable
             || dut.u_spec_in.u_entry_cross_scale_gate.enable
             || dut.u_spec_in.u_entry_centroid_gate.enable);
  endfunction

  always @(negedge rst_core_n) begin
    if (counting && bank_gates_closed())
      resets_gated[RESET_CORE]++;
  end

  always @(negedge presetn) begin
    if (counting && bank_gates_closed())
      resets_gated[RESET_APB]++;
  end

  // ===========================================================================
  // Snapshot copy in a core reset
  // ===========================================================================

  // Release 1.2 clears the core's snapshot registers with rst_core_n, so a
  // copy that the pclk side takes after rst_core_n falls, before its
  // synchronizer shows the core in reset, is zero. Release 2.1 keeps them,
  // so that copy is the snapshot held before the reset. From that copy edge
  // to the edge at which both sides zero their copies, the copies may differ
  // in exactly this way, and so may a snapshot field read at one of those
  // edges. The copies are compared in every pclk cycle.
  snapshot_t   held_snapshot     = '0;
  bit          copy_allowed      = 1'b0;
  bit          copy_counted      = 1'b0;
  bit          read_allowed      = 1'b0;
  bit          read_counted      = 1'b0;
  logic [31:0] read_mask         = '0;
  logic [31:0] read_bits         = '0;
  longint      copies_in_reset   = 0;
  longint      copy_allowances   = 0;
  longint      read_allowances   = 0;

  function automatic snapshot_t design_core_snapshot();
    return '{dut.u_status_core.snapshot_chips, dut.u_status_core.snapshot_records,
             dut.u_status_core.snapshot_framing, dut.u_status_core.snapshot_last_id,
             dut.u_status_core.snapshot_range0, dut.u_status_core.snapshot_range1,
             dut.u_status_core.snapshot_range2, dut.u_status_core.snapshot_busy};
  endfunction

  function automatic snapshot_t design_copy();
    return '{dut.u_apb.chips, dut.u_apb.records, dut.u_apb.framing, dut.u_apb.last_id,
             dut.u_apb.range0, dut.u_apb.range1, dut.u_apb.range2, dut.u_apb.engine_busy};
  endfunction

  function automatic snapshot_t reference_copy();
    return '{reference.u_apb.chips, reference.u_apb.records, reference.u_apb.framing, reference.u_apb.last_id,
             reference.u_apb.range0, reference.u_apb.range1, reference.u_apb.range2, reference.u_apb.engine_busy};
  endfunction

  function automatic string shown(snapshot_t snapshot);
    return $sformatf("%h %h %h %h %h %h %h %b", snapshot.chips, snapshot.records, snapshot.framing,
                     snapshot.last_id, snapshot.range0, snapshot.range1, snapshot.range2, snapshot.busy);
  endfunction

  // Bits of a snapshot as a read of the address returns them
  function automatic logic [31:0] snapshot_bits(snapshot_t snapshot, logic [11:0] address);
    case (address)
      ADDR_STATUS:  return {29'd0, snapshot.busy, 2'd0};
      ADDR_CHIPS:   return {16'd0, snapshot.chips};
      ADDR_RECORDS: return {16'd0, snapshot.records};
      ADDR_FRAMING: return {16'd0, snapshot.framing};
      ADDR_LAST_ID: return {16'd0, snapshot.last_id};
      ADDR_RANGE01: return {4'd0, snapshot.range1, 4'd0, snapshot.range0};
      ADDR_RANGE2:  return {20'd0, snapshot.range2};
      default:      return 32'd0;
    endcase
  endfunction

  function automatic bit read_difference_allowed();
    if (!read_allowed)
      return 1'b0;
    if ((reference_apb_prdata & read_mask) != 32'd0
        || dut_apb_prdata !== ((reference_apb_prdata & ~read_mask) | read_bits))
      return 1'b0;
    if (!read_counted) begin
      read_allowances++;
      read_counted = 1'b1;
    end
    return 1'b1;
  endfunction

  // Every rst_core_n fall goes through here, so the snapshot that the
  // design held before it is known
  task automatic core_reset_fall();
    held_snapshot = design_core_snapshot();
    rst_core_n    = 1'b0;
  endtask

  // Pre-edge values decide; the state changes after the edge, so the
  // comparisons at this edge still see the state of the cycle before
  always @(posedge pclk) begin
    if (comparing) begin
      if (apb_psel && !reference_apb_pready) begin
        read_allowed <= copy_allowed && !apb_pwrite && snapshot_bits('1, apb_paddr) != 32'd0;
        read_counted <= 1'b0;
        read_mask    <= snapshot_bits('1, apb_paddr);
        read_bits    <= snapshot_bits(held_snapshot, apb_paddr);
      end
      if (!rst_core_n && dut.u_apb.presetn && dut.u_apb.listen && dut.u_apb.snapshot_copy) begin
        copies_in_reset++;
        copy_allowed <= 1'b1;
        copy_counted <= 1'b0;
      end else if (!dut.u_apb.presetn || !dut.u_apb.listen) begin
        copy_allowed <= 1'b0;
      end
    end
  end

  always @(negedge presetn) begin
    read_allowed <= 1'b0;
  end

  always @(negedge pclk) begin
    snapshot_t design_copies;
    snapshot_t reference_copies;
    if (comparing) begin
      design_copies    = design_copy();
      reference_copies = reference_copy();
      if (design_copies !== reference_copies) begin
        if (!copy_allowed || reference_copies != '0 || design_copies !== held_snapshot)
          mismatch("u_apb snapshot copies", "pclk falling", shown(reference_copies), shown(design_copies));
        if (!copy_counted) begin
          copy_allowances++;
          copy_counted = 1'b1;
        end
      end
    end
  end

  // ===========================================================================
  // Activity counts
  // ===========================================================================

  // Sampled mid-cycle, where every flop output is settled for the next edge.
  // The events and the clear are read inside the reference copy.
  always @(negedge clk_core) begin
    if (counting) begin
      if (spec_valid && reference_spec_ready)
        words_taken++;
      if (spec_valid && !reference_spec_ready)
        spec_stall_cycles++;
      if (reference_rec_valid && rec_ready)
        records_taken++;
      if (reference_rec_valid && rec_ready && reference.u_record_out.skid_valid)
        records_behind++;
      if (reference_rec_valid && !rec_ready)
        record_wait_cycles++;
      if (reference.u_status_core.chip_committed)
        chips_committed++;
      if (reference.u_status_core.framing_error)
        framing_errors++;
      if (reference.u_status_core.clear_fire) begin
        clears_done++;
        if (reference.u_status_core.record_taken)
          clear_hits[AIM_RECORD]++;
        if (reference.u_status_core.chip_committed)
          clear_hits[AIM_COMMIT]++;
        if (reference.u_status_core.framing_error)
          clear_hits[AIM_FRAMING]++;
        if (reference.u_status_core.record_taken || reference.u_status_core.chip_committed
            || reference.u_status_core.framing_error)
          $display("note: counters cleared at clk_core edge %0d with an event counted (record %b, commit %b, framing error %b)",
                   core_edge + 1, reference.u_status_core.record_taken, reference.u_status_core.chip_committed,
                   reference.u_status_core.framing_error);
      end
    end
  end

  always @(negedge pclk) begin
    if (counting) begin
      if (reference.u_apb.snapshot_copy)
        snapshots_loaded++;
      if (apb_psel && apb_penable && reference_apb_pready) begin
        if (apb_pwrite) begin
          apb_writes++;
          if (apb_paddr == ADDR_CLEAR && apb_pwdata[0] && !reference_apb_pslverr)
            apb_clear_writes++;
          if (apb_paddr == ADDR_CTRL && !reference_apb_pslverr)
            apb_ctrl_writes++;
        end else begin
          apb_reads++;
          if (apb_paddr >= ADDR_STATUS && apb_paddr <= ADDR_RANGE2 && apb_paddr[1:0] == 2'b00)
            apb_snapshot_reads++;
        end
        if (reference_apb_pslverr)
          apb_errors++;
      end
    end
  end

  // ===========================================================================
  // Spectrum port
  // ===========================================================================

  // Offers one word until it is taken. A word is offered only in a cycle in
  // which spec_ready is already known high, because spec_ready comes from a
  // flop and resets change only before the offer. Until then the port sees
  // the word, a stray word or nothing.
  task automatic put_word(RandomStream random, logic sop, logic [31:0] data, output bit taken);
    int epoch = core_reset_count;
    int waited = 0;
    taken = 1'b0;
    forever begin
      if (epoch != core_reset_count)
        return;
      if (reference_spec_ready) begin
        spec_valid = 1'b1;
        spec_sop   = sop;
        spec_data  = data;
        core_step();
        taken = 1'b1;
        return;
      end
      case (random.below(3))
        0: begin
          spec_valid = 1'b1;
          spec_sop   = sop;
          spec_data  = data;
        end
        1: begin
          spec_valid = 1'b1;
          spec_sop   = random.below(2) == 0;
          spec_data  = random.word();
        end
        default: begin
          spec_valid = 1'b0;
          spec_sop   = random.below(2) == 0;
          spec_data  = random.word();
        end
      endcase
      core_step();
      waited++;
      if (waited > 40 * CHIP_CYCLES)
        $fatal(1, "lockstep: spectrum port held for %0d cycles", waited);
    end
  endtask

  task automatic spectrum_gap(RandomStream random, int cycles);
    repeat (cycles) begin
      spec_valid = 1'b0;
      spec_sop   = random.below(2) == 0;
      spec_data  = random.word();
      core_step();
    end
  endtask

  function automatic int gap_length(RandomStream random);
    int pick = random.below(100);
    if (pick < 70)
      return random.between(1, 3);
    if (pick < 95)
      return random.between(4, 40);
    return random.between(41, 1500);
  endfunction

  // Sends words first to last of a case, and clears complete when a core
  // reset cuts in
  task automatic send_words(RandomStream random, int case_index, int first, int last, int gap_rate,
                            bit with_sop, output bit complete);
    bit   taken;
    int   epoch = core_reset_count;
    logic [35:0] entry;
    complete = 1'b0;
    for (int w = first; w <= last; w++) begin
      if (gap_rate > 0 && random.per_mille(gap_rate))
        spectrum_gap(random, gap_length(random));
      entry = chip_words[case_index * CHIP_WORDS + w];
      put_word(random, with_sop & entry[32], entry[31:0], taken);
      if (!taken || epoch != core_reset_count)
        return;
    end
    complete = 1'b1;
  endtask

  // Holds back the word at position 4,099 of a chip until the APB thread has
  // timed a clear, then offers it so that its event is counted at the
  // clearing edge. The word is the chip's last sample, or for a framing error
  // the header of the next chip, which cuts the chip at sample 4,095. Gives
  // the kind fired, AIM_NONE when the aim was called off, or -1 after a core
  // reset.
  task automatic spectrum_aim(RandomStream random, int case_index, int next_case, output int fired);
    int          epoch = core_reset_count;
    int          kind  = aim_kind;
    logic [35:0] entry;
    aim_parked = 1'b1;
    forever begin
      if (epoch != core_reset_count) begin
        aim_parked = 1'b0;
        aim_kind = AIM_NONE;
        fired = -1;
        return;
      end
      if (aim_kind == AIM_NONE) begin
        aim_parked = 1'b0;
        fired = AIM_NONE;
        return;
      end
      if (aim_edge >= 0 && core_edge >= aim_edge - 1)
        break;
      spectrum_gap(random, 1);
    end
    if (kind == AIM_FRAMING)
      entry = chip_words[next_case * CHIP_WORDS];
    else
      entry = chip_words[case_index * CHIP_WORDS + CHIP_WORDS - 1];
    spec_valid = 1'b1;
    spec_sop   = entry[32];
    spec_data  = entry[31:0];
    core_step();
    spec_valid = 1'b0;
    aims_fired[kind]++;
    fired = kind;
    aim_edge = -1;
    aim_kind = AIM_NONE;
    aim_parked = 1'b0;
  endtask

  task automatic spectrum_source();
    RandomStream random = new(seed, 1);
    int   order[$];
    int   case_index;
    int   next_case;
    int   first_word = 0;
    int   gap_rate;
    int   pick;
    int   fired;
    bit   complete;

    core_step();
    for (int chip = 0; chip < chips_to_send; chip++) begin
      if (order.size() < 2) begin
        int round[$];
        for (int c = 0; c < case_count; c++)
          round.push_back(c);
        for (int c = case_count - 1; c > 0; c--) begin
          int other = random.below(c + 1);
          int value = round[c];
          round[c] = round[other];
          round[other] = value;
        end
        order = {order, round};
      end
      case_index = order.pop_front();
      next_case  = order[0];
      chips_offered++;

      case (random.below(4))
        0: gap_rate = 0;
        1: gap_rate = 2;
        2: gap_rate = 20;
        default: gap_rate = 120;
      endcase

      if (random.per_mille(300))
        spectrum_gap(random, gap_length(random));

      pick = random.below(100);
      if ((aim_kind == AIM_COMMIT || aim_kind == AIM_FRAMING) && !aim_parked) begin
        send_words(random, case_index, first_word, CHIP_WORDS - 2, gap_rate, 1'b1, complete);
        first_word = 0;
        if (complete) begin
          spectrum_aim(random, case_index, next_case, fired);
          if (fired == AIM_NONE)
            send_words(random, case_index, CHIP_WORDS - 1, CHIP_WORDS - 1, 0, 1'b1, complete);
          if (fired == AIM_FRAMING) begin
            first_word = 1;
            chips_unfinished++;
          end
        end
      end else if (pick < 6) begin
        // Cut by the next chip's header
        send_words(random, case_index, first_word, random.between(first_word, CHIP_WORDS - 2), gap_rate,
                   1'b1, complete);
        first_word = 0;
        chips_unfinished++;
      end else if (pick < 9) begin
        // Header on the word that would be sample 4,095
        send_words(random, case_index, first_word, CHIP_WORDS - 2, gap_rate, 1'b1, complete);
        first_word = 0;
        chips_unfinished++;
      end else if (pick < 13) begin
        // A run of words without spec_sop
        send_words(random, case_index, HEADER_WORDS, HEADER_WORDS + random.between(0, 600), gap_rate,
                   1'b0, complete);
        first_word = 0;
        stray_runs++;
      end else begin
        send_words(random, case_index, first_word, CHIP_WORDS - 1, gap_rate, 1'b1, complete);
        first_word = 0;
      end
    end
    spec_valid = 1'b0;
    spectrum_done = 1'b1;
  endtask

  // ===========================================================================
  // Record port
  // ===========================================================================

  // Holds rec_ready low until a record waits, then lets it go at the edge
  // that the APB thread asks for.
  task automatic record_aim();
    int epoch = core_reset_count;
    rec_ready = 1'b0;
    while (!reference_rec_valid) begin
      if (aim_kind != AIM_RECORD)
        return;
      core_step();
    end
    aim_parked = 1'b1;
    forever begin
      if (epoch != core_reset_count || aim_kind != AIM_RECORD) begin
        aim_parked = 1'b0;
        aim_kind = AIM_NONE;
        return;
      end
      if (aim_edge >= 0 && core_edge >= aim_edge - 1)
        break;
      core_step();
    end
    rec_ready = 1'b1;
    core_step();
    aims_fired[AIM_RECORD]++;
    aim_edge = -1;
    aim_kind = AIM_NONE;
    aim_parked = 1'b0;
  endtask

  task automatic record_sink();
    RandomStream random = new(seed, 2);
    int mode;
    int cycles;
    int low_chance;
    forever begin
      mode = random.below(100);
      if (mode < 35) begin
        cycles = random.between(2000, 30000);
        low_chance = 0;
      end else if (mode < 70) begin
        cycles = random.between(1000, 20000);
        low_chance = random.between(100, 900);
      end else begin
        cycles = random.between(1000, 6 * CHIP_CYCLES);
        low_chance = 1000;
      end
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (draining) begin
          rec_ready = 1'b1;
        end else if (aim_kind == AIM_RECORD) begin
          record_aim();
          break;
        end else begin
          rec_ready = !random.per_mille(low_chance);
        end
        core_step();
      end
    end
  endtask

  // ===========================================================================
  // APB master
  // ===========================================================================

  task automatic apb_transfer(RandomStream random, bit write, logic [11:0] address, logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waited = 0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    pclk_step();
    apb_penable = 1'b1;
    while (!reference_apb_pready) begin
      pclk_step();
      waited++;
      if (waited > 5000)
        $fatal(1, "lockstep: APB transfer not completed after %0d pclk cycles", waited);
    end
    rdata = reference_apb_prdata;
    error = reference_apb_pslverr;
    pclk_step();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = random.below(2) == 0;
    apb_paddr   = 12'(random.word());
    apb_pwdata  = random.word();
  endtask

  task automatic apb_idle(int cycles);
    repeat (cycles) pclk_step();
  endtask

  // ID to RANGE2, and STATUS to RANGE2 for the read-only ones
  function automatic logic [11:0] mapped_address(RandomStream random);
    return ADDR_ID + 12'(4 * random.below(10));
  endfunction

  function automatic logic [11:0] read_only_address(RandomStream random);
    return ADDR_STATUS + 12'(4 * random.below(7));
  endfunction

  function automatic logic [11:0] unmapped_address(RandomStream random);
    logic [11:0] address = 12'(random.word());
    if (address[1:0] == 2'b00 && address <= ADDR_RANGE2)
      address[1:0] = 2'(random.between(1, 3));
    return address;
  endfunction

  // CTRL.ENABLE low for a while, then high again and read back, because a
  // write is refused while the core is seen in reset
  task automatic enable_pause(RandomStream random);
    logic [31:0] rdata;
    bit          error;
    int          tries = 0;
    apb_transfer(random, 1'b1, ADDR_CTRL, random.word() & ~32'd1, rdata, error);
    apb_idle(random.between(20, 3000));
    forever begin
      apb_transfer(random, 1'b1, ADDR_CTRL, random.word() | 32'd1, rdata, error);
      apb_transfer(random, 1'b0, ADDR_CTRL, random.word(), rdata, error);
      if (rdata[0])
        break;
      tries++;
      if (tries > 10000)
        $fatal(1, "lockstep: CTRL.ENABLE does not return to 1");
      apb_idle(50);
    end
  endtask

  // A clear timed so that the counters clear at the edge at which the event
  // of the parked thread is counted. The write's setup phase starts now, so
  // the clear acts at the third clk_core edge after the pclk edge that
  // follows the writing edge. An offset of one edge either way is also used.
  task automatic clear_episode(RandomStream random, int kind, bit exact);
    logic [31:0] rdata;
    bit          error;
    int          waited = 0;
    longint      clearing_edge;
    int          offset;
    aim_edge = -1;
    aim_kind = kind;
    while (!aim_parked) begin
      pclk_step();
      waited++;
      if (aim_kind == AIM_NONE || waited > 40000) begin
        aim_kind = AIM_NONE;
        return;
      end
    end

    offset = 0;
    if (!exact && random.below(5) == 0)
      offset = random.below(2) == 0 ? -1 : 1;
    clearing_edge = core_edge_after_pclk(pclk_edge + 2) + 2;
    if (kind == AIM_RECORD)
      aim_edge = clearing_edge - 1 + offset;
    else
      aim_edge = clearing_edge - 2 + offset;
    apb_transfer(random, 1'b1, ADDR_CLEAR, random.word() | 32'd1, rdata, error);

    waited = 0;
    while (aim_kind != AIM_NONE && waited < 200) begin
      pclk_step();
      waited++;
    end
    aim_kind = AIM_NONE;

    apb_idle(random.between(40, 80));
    apb_transfer(random, 1'b0, ADDR_CHIPS, random.word(), rdata, error);
    apb_transfer(random, 1'b0, ADDR_RECORDS, random.word(), rdata, error);
    apb_transfer(random, 1'b0, ADDR_FRAMING, random.word(), rdata, error);
    apb_transfer(random, 1'b0, ADDR_STATUS, random.word(), rdata, error);
  endtask

  // STATUS or a field of the last record. The counters are cleared so often
  // that they are mostly zero, and a zero field reads alike in both releases.
  function automatic logic [11:0] record_field_address(RandomStream random);
    int pick = random.below(4);
    return pick == 0 ? ADDR_STATUS : ADDR_LAST_ID + 12'(4 * (pick - 1));
  endfunction

  // Idles while the reset thread aims a core reset at a snapshot copy, then
  // reads two snapshot fields back to back
  task automatic copy_aim_read(RandomStream random);
    logic [31:0] rdata;
    bit          error;
    copy_aim_parked = 1'b1;
    while (read_after_edge < 0 || pclk_edge < read_after_edge)
      pclk_step();
    apb_transfer(random, 1'b0, record_field_address(random), random.word(), rdata, error);
    apb_transfer(random, 1'b0, read_only_address(random), random.word(), rdata, error);
    copy_aim_parked = 1'b0;
    copy_aim_wanted = 1'b0;
  endtask

  task automatic apb_source();
    RandomStream random = new(seed, 3);
    logic [31:0] rdata;
    bit          error;
    int          pick;
    int          episode = 0;
    longint      next_episode;

    pclk_step();
    next_episode = pclk_edge + random.between(5000, 15000);
    forever begin
      if (copy_aim_wanted) begin
        copy_aim_read(random);
        continue;
      end

      pick = random.below(100);
      if (pick >= 97)
        apb_idle(random.between(61, 600));
      else if (pick >= 80)
        apb_idle(random.between(4, 60));
      else if (pick >= 40)
        apb_idle(random.between(1, 3));

      if (pclk_edge >= next_episode && !spectrum_done) begin
        clear_episode(random, 1 + episode % 3, episode < 3);
        episode++;
        next_episode = pclk_edge + random.between(8000, 25000);
        continue;
      end

      pick = random.below(1000);
      if (pick < 550)
        apb_transfer(random, 1'b0, mapped_address(random), random.word(), rdata, error);
      else if (pick < 600)
        apb_transfer(random, 1'b0, unmapped_address(random), random.word(), rdata, error);
      else if (pick < 680)
        apb_transfer(random, 1'b1, ADDR_CLEAR, random.word() | 32'd1, rdata, error);
      else if (pick < 700)
        apb_transfer(random, 1'b1, ADDR_CLEAR, random.word() & ~32'd1, rdata, error);
      else if (pick < 720)
        apb_transfer(random, 1'b1, read_only_address(random), random.word(), rdata, error);
      else if (pick < 730)
        apb_transfer(random, 1'b1, ADDR_ID, random.word(), rdata, error);
      else if (pick < 740)
        apb_transfer(random, 1'b1, unmapped_address(random), random.word(), rdata, error);
      else if (pick < 745)
        enable_pause(random);
      else if (pick < 760)
        apb_transfer(random, 1'b1, ADDR_CTRL, random.word() | 32'd1, rdata, error);
      else
        apb_idle(random.between(1, 20));
    end
  endtask

  // Scan stays off, so the chain inputs may carry anything
  task automatic scan_source();
    RandomStream random = new(seed, 5);
    forever begin
      scan_in = 8'(random.word());
      core_step();
    end
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  function automatic int reset_cycles(RandomStream random);
    int length_ps = RESET_MIN_PS;
    if (random.below(10) >= 3)
      length_ps += random.between(0, 4000000);
    return (length_ps + CORE_PERIOD_PS - 1) / CORE_PERIOD_PS;
  endfunction

  // Parks the APB thread and waits for the pclk edge at which the snapshot
  // request enters the first synchronizer stage, so that the second edge
  // after it copies. Returns 0.5 ns after the first or second clk_core edge
  // in one of the two pclk cycles before that copy edge, where a core reset
  // still lets the copy through. The reads follow with their accesses at the
  // first and third or the second and fourth edge after the copy edge, so
  // that some fall inside the allowance and some just after it.
  task automatic aim_at_copy(RandomStream random);
    int     cycle      = random.between(1, 2);
    int     core_edges = random.between(1, 2);
    int     waited     = 0;
    longint copy_edge;
    read_after_edge = -1;
    copy_aim_wanted = 1'b1;
    while (!copy_aim_parked)
      @(posedge clk_core);

    do begin
      pclk_step();
      if (++waited > 5000)
        $fatal(1, "lockstep: no snapshot request within %0d pclk cycles", waited);
    end while (!(reference.u_apb.u_sync_snapshot_request.sync_stage1_reg
                 && !reference.u_apb.snapshot_request_sync));
    copy_edge = pclk_edge + 2;
    if (cycle == 1)
      pclk_step();
    repeat (core_edges) @(posedge clk_core);
    #(RESET_PS);
    if (pclk_edge != copy_edge - cycle)
      $fatal(1, "lockstep: aimed core reset outside its pclk cycle");
    read_after_edge = copy_edge + random.below(2);
    copy_aims++;
  endtask

  // Each reset starts and ends 0.5 ns after a clk_core edge, which is never
  // near a pclk edge, so it falls at a random point of every pclk transfer.
  task automatic reset_source();
    RandomStream random = new(seed, 4);
    int kinds[$];
    int core_cycles;
    int apb_cycles;

    for (int k = 0; k < 3 * resets_per_kind; k++)
      kinds.push_back(k % 3);

    for (int k = kinds.size() - 1; k > 0; k--) begin
      int other = random.below(k + 1);
      int value = kinds[k];
      kinds[k] = kinds[other];
      kinds[other] = value;
    end

    foreach (kinds[k]) begin
      repeat (random.between(20000, 70000)) @(posedge clk_core);
      if (kinds[k] == RESET_CORE && random.below(6) != 0) begin
        aim_at_copy(random);
      end else begin
        @(posedge clk_core);
        #(RESET_PS);
      end
      core_cycles = reset_cycles(random);
      apb_cycles  = reset_cycles(random);
      resets_of_kind[kinds[k]]++;
      case (kinds[k])
        RESET_CORE: begin
          core_reset_fall();
          core_reset_count++;
          repeat (core_cycles) @(posedge clk_core);
          #(RESET_PS);
          rst_core_n = 1'b1;
        end
        RESET_APB: begin
          presetn = 1'b0;
          repeat (apb_cycles) @(posedge clk_core);
          #(RESET_PS);
          presetn = 1'b1;
        end
        default: begin
          core_reset_fall();
          presetn = 1'b0;
          core_reset_count++;
          for (int cycle = 1; cycle <= (core_cycles > apb_cycles ? core_cycles : apb_cycles); cycle++) begin
            @(posedge clk_core);
            #(RESET_PS);
            if (cycle == core_cycles)
              rst_core_n = 1'b1;
            if (cycle == apb_cycles)
              presetn = 1'b1;
          end
        end
      endcase
    end
    resets_done = 1'b1;
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  function automatic longint at_least(longint scaled, longint floor);
    return scaled > floor ? scaled : floor;
  endfunction

  task automatic require(string what, longint seen, longint least, inout int failures);
    if (seen < least) begin
      $display("LOCKSTEP FAIL: %s %0d, at least %0d required", what, seen, least);
      failures++;
    end
  endtask

  initial begin
    RandomStream random;
    int          failures = 0;
    longint      last_activity;

    $timeformat(-12, 1, " ps", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("chips=%d", chips_to_send));
    void'($value$plusargs("resets=%d", resets_per_kind));
    void'($value$plusargs("cases=%d", case_count));
    void'($value$plusargs("chip_file=%s", chip_file));
    void'($value$plusargs("reference=%s", reference_name));
    void'($value$plusargs("design=%s", design_name));
    if (case_count < 1 || case_count > MAX_CASES)
      $fatal(1, "lockstep: +cases=%0d is outside 1 to %0d", case_count, MAX_CASES);
    $readmemh(chip_file, chip_words, 0, case_count * CHIP_WORDS - 1);
    for (int c = 0; c < case_count; c++)
      if (chip_words[c * CHIP_WORDS][32] !== 1'b1 || chip_words[c * CHIP_WORDS + 1][32] !== 1'b0)
        $fatal(1, "lockstep: chip %0d of %s does not start with one header word 0", c, chip_file);

    random = new(seed, 0);
    pclk_phase_ps = random.below(PCLK_PERIOD_PS);
    $display("lockstep: seed %0d, pclk phase %0d.5 ps, %0d chips from %0d cases, %0d resets of each kind, release %s against release %s",
             seed, pclk_phase_ps, chips_to_send, case_count, resets_per_kind, design_name, reference_name);
    started = 1'b1;

    // Every flop of both copies starts at zero in this two-state model, and
    // the first reset must reach them through a real falling edge of the
    // reset nets. The RTL's assertions wait for that reset.
    $assertoff;
    comparing = 1'b1;
    repeat (20) @(posedge clk_core);
    #(RESET_PS);
    core_reset_fall();
    presetn    = 1'b0;
    repeat (40) @(posedge clk_core);
    #(RESET_PS);
    rst_core_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #(RESET_PS);
    presetn  = 1'b1;
    counting = 1'b1;
    $asserton;

    fork
      spectrum_source();
      record_sink();
      apb_source();
      reset_source();
      scan_source();
    join_none

    wait (spectrum_done && resets_done);
    draining = 1'b1;
    last_activity = core_edge;
    while (core_edge - last_activity < 3 * CHIP_CYCLES) begin
      if (reference_rec_valid || reference.u_corr_ctrl.corr_active)
        last_activity = core_edge;
      core_step();
    end

    $display("lockstep: compared %0d clk_core and %0d pclk cycles, at both edges of each",
             core_compared, pclk_compared);
    $display("lockstep: spectrum %0d chips offered, %0d left unfinished, %0d runs without spec_sop, %0d words taken, %0d stall cycles",
             chips_offered, chips_unfinished, stray_runs, words_taken, spec_stall_cycles);
    $display("lockstep: core %0d chips committed, %0d framing errors, %0d records taken (%0d with the next one waiting), %0d record wait cycles",
             chips_committed, framing_errors, records_taken, records_behind, record_wait_cycles);
    $display("lockstep: APB %0d reads (%0d of status and snapshot fields), %0d writes (%0d CLEAR, %0d CTRL), %0d with pslverr, %0d snapshots loaded",
             apb_reads, apb_snapshot_reads, apb_writes, apb_clear_writes, apb_ctrl_writes, apb_errors, snapshots_loaded);
    $display("lockstep: resets %0d rst_core_n alone, %0d presetn alone, %0d both",
             resets_of_kind[RESET_CORE], resets_of_kind[RESET_APB], resets_of_kind[RESET_BOTH]);
    $display("lockstep: resets with every bank gate closed, %0d of rst_core_n and %0d of presetn",
             resets_gated[RESET_CORE], resets_gated[RESET_APB]);
    $display("lockstep: %0d clears; aimed at records %0d, commits %0d, framing errors %0d; clears at the edge of a record %0d, a commit %0d, a framing error %0d",
             clears_done, aims_fired[AIM_RECORD], aims_fired[AIM_COMMIT], aims_fired[AIM_FRAMING],
             clear_hits[AIM_RECORD], clear_hits[AIM_COMMIT], clear_hits[AIM_FRAMING]);
    $display("lockstep: %0d rst_core_n resets aimed at a snapshot copy, %0d copies taken in a core reset; allowed differences, %0d in the copies and %0d in reads",
             copy_aims, copies_in_reset, copy_allowances, read_allowances);

    // Least activity for a run of this many chips, and for any run
    require("clk_core cycles compared", core_compared, at_least(5000 * chips_to_send, 300000), failures);
    require("pclk cycles compared", pclk_compared, at_least(2000 * chips_to_send, 120000), failures);
    require("records taken", records_taken, at_least(chips_to_send * 3 / 10, 20), failures);
    require("records taken with the next one waiting", records_behind, at_least(chips_to_send / 40, 2), failures);
    require("chips committed", chips_committed, at_least(chips_to_send * 3 / 10, 20), failures);
    require("framing errors", framing_errors, at_least(chips_to_send / 15, 4), failures);
    require("spectrum stall cycles", spec_stall_cycles, at_least(50 * chips_to_send, 1000), failures);
    require("record wait cycles", record_wait_cycles, at_least(50 * chips_to_send, 1000), failures);
    require("APB reads", apb_reads, at_least(30 * chips_to_send, 2000), failures);
    require("APB status and snapshot reads", apb_snapshot_reads, at_least(20 * chips_to_send, 1000), failures);
    require("snapshots loaded", snapshots_loaded, at_least(250 * chips_to_send, 10000), failures);
    require("CLEAR writes", apb_clear_writes, at_least(2 * chips_to_send, 20), failures);
    require("CTRL writes", apb_ctrl_writes, at_least(chips_to_send / 2, 4), failures);
    require("APB errors", apb_errors, at_least(2 * chips_to_send, 20), failures);
    require("rst_core_n resets alone", resets_of_kind[RESET_CORE], 1, failures);
    require("presetn resets alone", resets_of_kind[RESET_APB], 1, failures);
    require("resets of both", resets_of_kind[RESET_BOTH], 1, failures);
    require("rst_core_n resets with the bank gates closed", resets_gated[RESET_CORE], 1, failures);
    require("presetn resets with the bank gates closed", resets_gated[RESET_APB], 1, failures);
    require("snapshot copies taken in a core reset", copies_in_reset, 1, failures);
    require("allowed differences in the snapshot copies", copy_allowances, 1, failures);
    require("clears at the edge of a record", clear_hits[AIM_RECORD], 1 + chips_to_send / 100, failures);
    require("clears at the edge of a commit", clear_hits[AIM_COMMIT], 1 + chips_to_send / 100, failures);
    require("clears at the edge of a framing error", clear_hits[AIM_FRAMING], 1 + chips_to_send / 100, failures);
    if (failures > 0)
      $fatal(1, "stimulus too thin");
    $display("LOCKSTEP PASS with %0d allowed differences (%0d snapshot copies and %0d reads after a core reset)",
             copy_allowances + read_allowances, copy_allowances, read_allowances);
    $finish;
  end

endmodule
