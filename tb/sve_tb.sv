// -----------------------------------------------------------------------------
// sve_tb.sv  Self-checking testbench of the SVE engine
// -----------------------------------------------------------------------------

module sve_tb;

  // ===========================================================================
  // Design constants
  // ===========================================================================

  // Fixed latencies and limits at 14 lag units (four passes a pair), as
  // stated in the specification. A run that measures a latency fails while
  // its constant is 0.
  localparam int PIXEL_LATENCY_BASE   = 27;
  localparam int RECORD_LATENCY       = 12414;

  localparam int PIXEL_LATENCY_LIMIT  = 48;
  localparam int RECORD_LATENCY_LIMIT = 12800;
  localparam int CHIP_INTERVAL_LIMIT  = 12400;

  // Cut chips and reset synchronizers
  localparam int CUT_WRITE_ALLOWANCE  = 2;
  localparam int RESET_SYNC_EDGES     = 2;

  localparam logic [31:0] ID_VALUE    = 32'h5356_4501;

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

  localparam int HEADER_WORDS   = 4;
  localparam int SAMPLE_WORDS   = 4096;
  localparam int CHIP_WORDS     = HEADER_WORDS + SAMPLE_WORDS;
  localparam int LAGS           = 49;
  localparam int SURFACE_SUMS   = 3 * LAGS;

  // ===========================================================================
  // Bench settings
  // ===========================================================================

  localparam int MAX_CASES         = 12;
  localparam int MAX_CHIPS         = 256;
  localparam int PCLK_PERIOD_PS    = 20000;
  localparam int SAMPLE_LEAD_PS    = 50;
  localparam int SETTLE_PCLK       = 40;
  localparam int APB_WAIT_LIMIT    = 40;
  localparam int RECORD_WAIT_LIMIT = 40000;
  localparam int CHIP_CYCLES       = 12288;
  localparam int BACKPRESSURE_HOLD = 4 * CHIP_CYCLES + 12000;
  localparam int STALL_MIN         = 2 * CHIP_CYCLES;
  localparam int IDLE_GAP          = 3000;
  localparam int ERROR_LIMIT       = 30;

  localparam realtime RESET_MIN    = 100ns;

  typedef enum int {FREE, OPEN, COMMITTED, CUT, LOST, DONE} chip_state_t;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk_core    = 1'b0;
  logic        rst_core_n  = 1'b0;
  logic        spec_valid  = 1'b0;
  wire         spec_ready;
  logic        spec_sop    = 1'b0;
  logic [31:0] spec_data   = '0;
  wire         rec_valid;
  logic        rec_ready   = 1'b1;
  wire  [79:0] rec_data;
  logic        pclk        = 1'b0;
  logic        presetn     = 1'b0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic [7:0]  scan_in     = '0;
  wire  [7:0]  scan_out;

  sve_top dut (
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
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Run state
  // ===========================================================================

  string   test_name   = "workload";
  string   case_folder = "tests/cases";
  int      seed        = 1;
  real     period_ns   = 8.333;
  int      error_count = 0;
  longint  watchdog_cycles = 200000;

  int      core_period_ps = 8333;
  longint  core_first_ps  = 0;
  longint  pclk_first_ps  = 0;
  longint  core_edge      = 0;
  longint  pclk_edge      = 0;
  realtime core_stamp_first  = 0.0;
  realtime core_stamp_period = 1.0;
  realtime core_aligned_at   = -1.0;
  realtime apb_aligned_at    = -1.0;

  // Test cases
  string       case_names   [MAX_CASES];
  int          case_count   = 0;
  logic [35:0] case_input   [MAX_CASES][CHIP_WORDS];
  logic [7:0]  case_pixels  [MAX_CASES][SAMPLE_WORDS];
  logic [31:0] case_sums    [MAX_CASES][SURFACE_SUMS];
  logic [79:0] case_record  [MAX_CASES];

  // Chips sent in this run, by serial number
  int          next_serial  = 0;
  chip_state_t chip_state   [MAX_CHIPS];
  int          chip_case    [MAX_CHIPS];
  int          chip_bank    [MAX_CHIPS];
  longint      chip_commit_edge [MAX_CHIPS];
  longint      chip_cut_edge [MAX_CHIPS];
  bit          chip_idle    [MAX_CHIPS];
  int          chip_pixels  [MAX_CHIPS];
  int          chip_sums    [MAX_CHIPS];
  bit          chip_sum_seen [MAX_CHIPS][SURFACE_SUMS];

  // Spectrum port model
  int          drive_serial = -1;
  int          open_serial  = -1;
  int          open_words   = 0;
  bit          in_drop_run  = 1'b0;
  int          commits_since_reset = 0;
  longint      words_accepted = 0;
  longint      transfer_edge  = -1;
  longint      stall_run      = 0;
  longint      stall_longest  = 0;

  // Sample table for pixel matching, by look, range bin and bin
  int          sample_serial [4][64][16];
  longint      sample_edge   [4][64][16];
  int          look_serial   [4][64];
  longint      look_start    [4][64];
  int          look_samples  [4][64];
  bit          look_clean    [4][64];
  int          pixel_owner   [4][512][4];

  // Pixel latency results
  longint      clean_pixels     = 0;
  longint      paused_pixels    = 0;
  int          pixel_latency_max = -1;
  int          pixel_base_seen   = -1;
  int          cut_write_lag_max = -1;

  // Record port model
  int          record_queue  [$];
  int          surface_queue [$];
  bit          hold_pending  = 1'b0;
  logic [79:0] hold_data     = '0;
  bit          front_valid_seen = 1'b0;
  longint      front_valid_edge = 0;
  longint      rec_ready_low_edge = 0;
  longint      record_rise_edges [$];
  realtime     record_stamps [$];
  int          records_taken = 0;
  int          last_record_serial = -1;
  bit          stale_reported = 1'b0;
  int          record_latency_seen = -1;
  int          record_latency_count = 0;

  // Counter and control model
  int          chips_expected   = 0;
  int          records_expected = 0;
  int          framing_expected = 0;
  int          core_resets      = 0;

  // APB monitor
  bit          apb_seen_ready  = 1'b0;
  logic [31:0] apb_seen_prdata = '0;
  bit          apb_seen_slverr = 1'b0;
  bit          apb_last_ready  = 1'b0;
  int          apb_ready_count = 0;

  // Macro roles: 0 to 3 are the look buffers, 4 the surface memory
  int          macro_role [string];

  // ===========================================================================
  // Reporting
  // ===========================================================================

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("%0.1f ns  error: %s", $realtime / 1ns, message);
    if (error_count == ERROR_LIMIT) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns  %s", $realtime / 1ns, message);
  endfunction

  // ===========================================================================
  // Arithmetic helpers
  // ===========================================================================

  function automatic int bitrev4(int value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  function automatic longint divide_half_even(longint numerator, longint denominator);
    longint quotient  = numerator / denominator;
    longint remainder = numerator % denominator;
    if (2 * remainder > denominator || (2 * remainder == denominator && quotient[0]))
      quotient++;
    return quotient;
  endfunction

  // Range offset of surface k in Q3.8, from the expected sums
  function automatic int range_offset(int case_index, int k);
    longint peak = -1;
    int     index = 0;
    int     lag;
    longint minus;
    longint plus;
    longint difference;
    longint denominator;
    longint fraction;
    for (int l = 0; l < LAGS; l++)
      if (longint'(case_sums[case_index][LAGS * k + l]) > peak) begin
        peak  = case_sums[case_index][LAGS * k + l];
        index = l;
      end
    if (peak == 0)
      return 0;
    lag = index / 7 - 3;
    if (lag == -3 || lag == 3)
      return lag * 256;
    minus       = case_sums[case_index][LAGS * k + index - 7];
    plus        = case_sums[case_index][LAGS * k + index + 7];
    difference  = minus - plus;
    denominator = 2 * peak - minus - plus;
    if (denominator == 0 || difference == 0)
      return lag * 256;
    fraction = divide_half_even(128 * (difference < 0 ? -difference : difference), denominator);
    return lag * 256 + (difference > 0 ? -fraction : fraction);
  endfunction

  // ===========================================================================
  // Test cases
  // ===========================================================================

  function automatic int load_case(string name);
    logic [35:0] input_buffer  [CHIP_WORDS];
    logic [7:0]  pixel_buffer  [SAMPLE_WORDS];
    logic [31:0] sum_buffer    [SURFACE_SUMS];
    logic [79:0] record_buffer [1];
    int          index;
    for (int i = 0; i < case_count; i++)
      if (case_names[i] == name)
        return i;
    index = case_count++;
    case_names[index] = name;
    for (int w = 0; w < CHIP_WORDS; w++)
      input_buffer[w] = 'x;
    $readmemh({case_folder, "/", name, ".in.hex"},  input_buffer);
    $readmemh({case_folder, "/", name, ".pix.hex"}, pixel_buffer);
    $readmemh({case_folder, "/", name, ".srf.hex"}, sum_buffer);
    $readmemh({case_folder, "/", name, ".rec.hex"}, record_buffer);
    for (int w = 0; w < CHIP_WORDS; w++)
      case_input[index][w] = input_buffer[w];
    for (int p = 0; p < SAMPLE_WORDS; p++)
      case_pixels[index][p] = pixel_buffer[p];
    for (int s = 0; s < SURFACE_SUMS; s++)
      case_sums[index][s] = sum_buffer[s];
    case_record[index] = record_buffer[0];
    if (case_input[index][0][32] !== 1'b1 || case_input[index][1][32] !== 1'b0
        || case_input[index][CHIP_WORDS - 1][32] !== 1'b0)
      fail($sformatf("case %s: spectrum file does not hold one chip", name));
    return index;
  endfunction

  function automatic logic [15:0] case_id(int case_index);
    return case_input[case_index][0][15:0];
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  task automatic run_core_clock();
    int high = core_period_ps / 2;
    int low  = core_period_ps - high;
    core_first_ps = 1000 + low;
    #(1000 * 1ps);
    forever begin
      #((low - SAMPLE_LEAD_PS) * 1ps);
      sample_core();
      #(SAMPLE_LEAD_PS * 1ps);
      clk_core = 1'b1;
      if (core_edge == 1)
        core_stamp_first = sve_sram_monitor_pkg::now();
      else if (core_edge == 2)
        core_stamp_period = sve_sram_monitor_pkg::now() - core_stamp_first;
      #(high * 1ps);
      clk_core = 1'b0;
    end
  endtask

  task automatic run_pclk(int phase_ps);
    pclk_first_ps = phase_ps + PCLK_PERIOD_PS / 2;
    #(phase_ps * 1ps);
    forever begin
      #((PCLK_PERIOD_PS / 2 - SAMPLE_LEAD_PS) * 1ps);
      sample_apb();
      #(SAMPLE_LEAD_PS * 1ps);
      pclk = 1'b1;
      #((PCLK_PERIOD_PS / 2) * 1ps);
      pclk = 1'b0;
    end
  endtask

  function automatic longint now_ps();
    return longint'($realtime / 1ps + 0.5);
  endfunction

  function automatic longint edge_of(realtime stamp);
    return 1 + longint'($rtoi((stamp - core_stamp_first) / core_stamp_period + 0.5));
  endfunction

  // Resets are applied well away from both clocks' edges and sample points, so
  // that every check knows on which side of an edge the reset fell.
  task automatic safe_instant();
    longint core_offset;
    longint pclk_offset;
    forever begin
      core_offset = (now_ps() - core_first_ps) % core_period_ps;
      pclk_offset = (now_ps() - pclk_first_ps) % PCLK_PERIOD_PS;
      if (core_offset < 0)
        core_offset += core_period_ps;
      if (pclk_offset < 0)
        pclk_offset += PCLK_PERIOD_PS;
      if (core_offset > 300 && core_offset < core_period_ps - 300
          && pclk_offset > 300 && pclk_offset < PCLK_PERIOD_PS - 300)
        break;
      #(200 * 1ps);
    end
    core_aligned_at = -1.0;
    apb_aligned_at  = -1.0;
  endtask

  // ===========================================================================
  // Core-side monitor, run just before every clk_core edge
  // ===========================================================================

  function automatic void sample_core();
    core_edge++;
    if (core_edge > watchdog_cycles) begin
      fail($sformatf("watchdog: no end after %0d clk_core cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end

    if (!sve_sram_monitor_pkg::armed)
      return;

    // Ports in reset
    if (!rst_core_n) begin
      if (spec_ready)
        fail("spec_ready is high while rst_core_n is low");
      if (rec_valid)
        fail("rec_valid is high while rst_core_n is low");
      drain_writes();
      return;
    end

    // Record port
    if (hold_pending) begin
      if (!rec_valid)
        fail("rec_valid fell before the record was taken");
      else if (rec_data !== hold_data)
        fail("rec_data changed before the record was taken");
    end
    hold_pending = rec_valid && !rec_ready;
    hold_data    = rec_data;
    if (!rec_ready)
      rec_ready_low_edge = core_edge;
    if (rec_valid && !front_valid_seen) begin
      front_valid_seen = 1'b1;
      front_valid_edge = core_edge;
    end
    if (rec_valid && record_queue.size() == 0 && !stale_reported) begin
      fail("rec_valid is high with no committed chip waiting for its record");
      stale_reported = 1'b1;
    end
    if (rec_valid && rec_ready)
      take_record(rec_data);

    // Spectrum port
    if (spec_valid && spec_ready) begin
      transfer_edge = core_edge;
      accept_word(spec_sop, spec_data, drive_serial);
    end
    if (spec_valid && !spec_ready) begin
      stall_run++;
      if (stall_run > stall_longest)
        stall_longest = stall_run;
    end
    else
      stall_run = 0;

    drain_writes();
  endfunction

  // ===========================================================================
  // Spectrum framing model
  // ===========================================================================

  function automatic void accept_word(logic sop, logic [31:0] data, int serial);
    int sample;
    int range;
    int look;
    int bin;
    words_accepted++;

    // Start of chip
    if (sop) begin
      if (open_serial >= 0) begin
        chip_state[open_serial]    = CUT;
        chip_cut_edge[open_serial] = core_edge;
        framing_expected++;
      end
      if (serial < 0 || chip_state[serial] != FREE) begin
        fail("bench: start of chip without a fresh serial number");
        return;
      end
      open_serial        = serial;
      open_words         = 1;
      in_drop_run        = 1'b0;
      chip_state[serial] = OPEN;
      chip_bank[serial]  = commits_since_reset % 2;
      return;
    end

    // Word outside a chip
    if (open_serial < 0) begin
      if (!in_drop_run)
        framing_expected++;
      in_drop_run = 1'b1;
      return;
    end

    // Header or sample
    if (open_words >= HEADER_WORDS) begin
      sample = open_words - HEADER_WORDS;
      range  = sample / 64;
      look   = (sample % 64) / 16;
      bin    = sample % 16;
      sample_serial[look][range][bin] = open_serial;
      sample_edge[look][range][bin]   = core_edge;
      if (bin == 0) begin
        look_serial[look][range]  = open_serial;
        look_start[look][range]   = core_edge;
        look_samples[look][range] = 1;
        look_clean[look][range]   = 1'b1;
      end
      else begin
        look_samples[look][range]++;
        if (core_edge != look_start[look][range] + bin)
          look_clean[look][range] = 1'b0;
      end
    end
    open_words++;

    // Commit on the last sample
    if (open_words == CHIP_WORDS) begin
      chip_state[open_serial]       = COMMITTED;
      chip_commit_edge[open_serial] = core_edge;
      chip_idle[open_serial]        = record_queue.size() == 0;
      record_queue.push_back(open_serial);
      surface_queue.push_back(open_serial);
      commits_since_reset++;
      chips_expected++;
      open_serial = -1;
    end
  endfunction

  // ===========================================================================
  // Record check
  // ===========================================================================

  function automatic void take_record(logic [79:0] data);
    int     serial;
    longint latency;
    if (record_queue.size() == 0) begin
      fail($sformatf("record %h taken with no committed chip", data));
      front_valid_seen = 1'b0;
      return;
    end
    serial = record_queue.pop_front();
    records_taken++;
    records_expected++;
    last_record_serial = serial;
    record_rise_edges.push_back(front_valid_edge);
    record_stamps.push_back($realtime);

    if (data !== case_record[chip_case[serial]])
      fail($sformatf("record of chip %0d (%s): got %h, expected %h", serial, case_names[chip_case[serial]],
                     data, case_record[chip_case[serial]]));
    if (chip_pixels[serial] != SAMPLE_WORDS)
      fail($sformatf("chip %0d: %0d pixel writes before its record", serial, chip_pixels[serial]));
    if (chip_sums[serial] != SURFACE_SUMS)
      fail($sformatf("chip %0d: %0d surface writes before its record", serial, chip_sums[serial]));

    // Latency, idle engine and rec_ready high only
    if (chip_idle[serial] && rec_ready_low_edge < chip_commit_edge[serial]) begin
      latency = front_valid_edge - chip_commit_edge[serial];
      if (record_latency_seen < 0)
        record_latency_seen = int'(latency);
      record_latency_count++;
      if (latency > RECORD_LATENCY_LIMIT)
        fail($sformatf("record latency %0d over the limit of %0d", latency, RECORD_LATENCY_LIMIT));
      if (RECORD_LATENCY != 0 && latency != RECORD_LATENCY)
        fail($sformatf("record latency %0d, specified %0d", latency, RECORD_LATENCY));
    end

    chip_state[serial] = DONE;
    front_valid_seen   = 1'b0;
  endfunction

  // ===========================================================================
  // SRAM write check
  // ===========================================================================

  function automatic int role_of(string path);
    string names [5] = '{"look0", "look1", "look2", "look3", "surf"};
    if (macro_role.exists(path))
      return macro_role[path];
    for (int role = 0; role < 5; role++)
      for (int i = 0; i + names[role].len() <= path.len(); i++)
        if (path.substr(i, i + names[role].len() - 1) == names[role]) begin
          macro_role[path] = role;
          return role;
        end
    macro_role[path] = -1;
    return -1;
  endfunction

  function automatic void drain_writes();
    sve_sram_monitor_pkg::write_event_t entry;
    while (sve_sram_monitor_pkg::errors.size() > 0)
      fail($sformatf("SRAM model: %s", sve_sram_monitor_pkg::errors.pop_front()));
    while (sve_sram_monitor_pkg::writes.size() > 0) begin
      entry = sve_sram_monitor_pkg::writes.pop_front();
      case (role_of(entry.path))
        0, 1, 2, 3: check_pixel(role_of(entry.path), entry);
        4:          check_sum(entry);
        default:    fail($sformatf("write to unknown macro %s", entry.path));
      endcase
    end
  endfunction

  function automatic void check_pixel(int look, sve_sram_monitor_pkg::write_event_t entry);
    int     lane = -1;
    int     bank = entry.address / 256;
    int     range = (entry.address % 256) / 4;
    int     pixel;
    int     serial;
    longint latency;
    int     expected_latency;
    logic [7:0] value;

    for (int i = 0; i < 4; i++)
      if (entry.mask == 32'hFF << (8 * i))
        lane = i;
    if (lane < 0) begin
      fail($sformatf("look %0d write at word %0d: mask %h is not one byte", look, entry.address, entry.mask));
      return;
    end
    pixel  = 4 * (entry.address % 4) + lane;
    value  = entry.data[8 * lane +: 8];
    serial = sample_serial[look][range][pixel];
    if (serial < 0) begin
      fail($sformatf("look %0d pixel (%0d, %0d) written before its sample", look, range, pixel));
      return;
    end

    // Order of writes within a bank
    if (pixel_owner[look][entry.address][lane] > serial)
      fail($sformatf("look %0d word %0d: chip %0d written over newer chip %0d", look, entry.address, serial,
                     pixel_owner[look][entry.address][lane]));
    else if (pixel_owner[look][entry.address][lane] == serial && chip_state[serial] != CUT)
      fail($sformatf("look %0d word %0d byte %0d written twice for chip %0d", look, entry.address, lane, serial));
    pixel_owner[look][entry.address][lane] = serial;

    case (chip_state[serial])
      CUT: begin
        if (edge_of(entry.stamp) - chip_cut_edge[serial] > cut_write_lag_max)
          cut_write_lag_max = int'(edge_of(entry.stamp) - chip_cut_edge[serial]);
        if (edge_of(entry.stamp) > chip_cut_edge[serial] + CUT_WRITE_ALLOWANCE)
          fail($sformatf("look %0d pixel (%0d, %0d) of cut chip %0d written %0d cycles after the cut", look, range,
                         pixel, serial, edge_of(entry.stamp) - chip_cut_edge[serial]));
        return;
      end
      LOST: begin
        fail($sformatf("look %0d pixel (%0d, %0d) written for chip %0d after its reset", look, range, pixel, serial));
        return;
      end
      default: ;
    endcase

    chip_pixels[serial]++;
    if (bank != chip_bank[serial])
      fail($sformatf("chip %0d look %0d written in bank %0d, expected %0d", serial, look, bank, chip_bank[serial]));
    if (value !== case_pixels[chip_case[serial]][1024 * look + 16 * range + pixel])
      fail($sformatf("chip %0d (%s) look %0d pixel (%0d, %0d): got %h, expected %h", serial,
                     case_names[chip_case[serial]], look, range, pixel, value,
                     case_pixels[chip_case[serial]][1024 * look + 16 * range + pixel]));

    // Latency, for looks sent without a pause
    latency = edge_of(entry.stamp) - sample_edge[look][range][pixel];
    if (look_serial[look][range] == serial && look_samples[look][range] == 16 && look_clean[look][range]) begin
      clean_pixels++;
      if (int'(latency) > pixel_latency_max)
        pixel_latency_max = int'(latency);
      if (pixel_base_seen < 0)
        pixel_base_seen = int'(latency) - bitrev4(pixel) + pixel;
      expected_latency = PIXEL_LATENCY_BASE + bitrev4(pixel) - pixel;
      if (latency > PIXEL_LATENCY_LIMIT)
        fail($sformatf("pixel latency %0d over the limit of %0d", latency, PIXEL_LATENCY_LIMIT));
      if (PIXEL_LATENCY_BASE != 0 && latency != expected_latency)
        fail($sformatf("chip %0d look %0d pixel (%0d, %0d): latency %0d, specified %0d", serial, look, range,
                       pixel, latency, expected_latency));
    end
    else
      paused_pixels++;
  endfunction

  function automatic void check_sum(sve_sram_monitor_pkg::write_event_t entry);
    int bank  = entry.address / 256;
    int pair  = (entry.address % 256) / 64;
    int lag   = entry.address % 64;
    int index = LAGS * pair + lag;
    int serial;
    logic [31:0] expected;

    if (surface_queue.size() == 0) begin
      fail($sformatf("surface write at word %0d with no chip in the correlator", entry.address));
      return;
    end
    serial = surface_queue[0];
    if (pair > 2 || lag >= LAGS) begin
      fail($sformatf("surface write at word %0d is outside every surface", entry.address));
      return;
    end
    if (bank != chip_bank[serial])
      fail($sformatf("chip %0d surface written in bank %0d, expected %0d", serial, bank, chip_bank[serial]));
    if (chip_sum_seen[serial][index])
      fail($sformatf("chip %0d surface %0d lag %0d written twice", serial, pair, lag));
    chip_sum_seen[serial][index] = 1'b1;

    expected = case_sums[chip_case[serial]][index];
    if (entry.mask[25:0] !== 26'h3FF_FFFF)
      fail($sformatf("surface write mask %h does not cover the 26-bit sum", entry.mask));
    if (entry.data[25:0] !== expected[25:0] || (entry.data[31:26] & entry.mask[31:26]) != 0)
      fail($sformatf("chip %0d (%s) surface %0d lag %0d: got %h, expected %h", serial,
                     case_names[chip_case[serial]], pair, lag, entry.data, expected));

    chip_sums[serial]++;
    if (chip_sums[serial] == SURFACE_SUMS)
      void'(surface_queue.pop_front());
  endfunction

  // ===========================================================================
  // APB monitor, run just before every pclk edge
  // ===========================================================================

  function automatic void sample_apb();
    pclk_edge++;
    apb_seen_ready  = apb_pready;
    apb_seen_prdata = apb_prdata;
    apb_seen_slverr = apb_pslverr;
    if (!sve_sram_monitor_pkg::armed)
      return;
    if (!presetn && apb_pready)
      fail("apb_pready is high while presetn is low");
    if (apb_pready && !(apb_psel && apb_penable))
      fail("apb_pready is high outside an access phase");
    if (apb_pready && apb_last_ready)
      fail("apb_pready is high for two cycles");
    if (apb_pready)
      apb_ready_count++;
    apb_last_ready = apb_pready;
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Everything in flight is lost with a core reset, so the expected state
  // goes back to that of an idle engine.
  function automatic void core_reset_asserted();
    drain_writes();
    for (int serial = 0; serial < next_serial; serial++)
      if (chip_state[serial] == OPEN || chip_state[serial] == COMMITTED)
        chip_state[serial] = LOST;
    record_queue.delete();
    surface_queue.delete();
    open_serial         = -1;
    open_words          = 0;
    in_drop_run         = 1'b0;
    commits_since_reset = 0;
    chips_expected      = 0;
    records_expected    = 0;
    framing_expected    = 0;
    hold_pending        = 1'b0;
    front_valid_seen    = 1'b0;
    stale_reported      = 1'b0;
    stall_run           = 0;
    core_resets++;
  endfunction

  task automatic pulse_core_reset(realtime length);
    safe_instant();
    rst_core_n = 1'b0;
    core_reset_asserted();
    #(length);
    safe_instant();
    rst_core_n = 1'b1;
  endtask

  task automatic assert_core_reset();
    core_align();
    rst_core_n = 1'b0;
    core_reset_asserted();
  endtask

  // An APB access that follows starts at the release, so its setup edge falls
  // while the slave is still held by its own reset synchronizer.
  task automatic pulse_apb_reset(realtime length);
    safe_instant();
    presetn = 1'b0;
    #(length);
    safe_instant();
    presetn        = 1'b1;
    apb_aligned_at = $realtime;
  endtask

  // Counts the clk_core edges from the release to the first edge that leaves
  // spec_ready high.
  task automatic release_core_reset(output int edges);
    safe_instant();
    rst_core_n = 1'b1;
    edges      = 0;
    do begin
      @(posedge clk_core);
      #1ns;
      edges++;
    end while (!spec_ready && edges < 20);
    core_aligned_at = $realtime;
  endtask

  task automatic pulse_both_resets(realtime length);
    safe_instant();
    rst_core_n = 1'b0;
    presetn    = 1'b0;
    core_reset_asserted();
    #(length);
    safe_instant();
    rst_core_n     = 1'b1;
    presetn        = 1'b1;
    apb_aligned_at = $realtime;
  endtask

  // ===========================================================================
  // Spectrum driver
  // ===========================================================================

  task automatic core_align();
    if ($realtime != core_aligned_at) begin
      @(posedge clk_core);
      #1ns;
    end
    core_aligned_at = $realtime;
  endtask

  task automatic core_wait(int cycles);
    core_align();
    repeat (cycles) @(posedge clk_core);
    #1ns;
    core_aligned_at = $realtime;
  endtask

  function automatic int new_serial(int case_index);
    int serial = next_serial++;
    if (serial >= MAX_CHIPS) begin
      fail("bench: too many chips in one run");
      $finish;
    end
    chip_case[serial] = case_index;
    return serial;
  endfunction

  // Offer one word and wait until it is taken. Returns 0 when a core reset
  // came first, which ends the chip being sent.
  task automatic put_word(logic sop, logic [31:0] data, int serial, output bit taken, input int limit = 120000);
    int resets = core_resets;
    int cycles = 0;
    core_align();
    spec_valid   = 1'b1;
    spec_sop     = sop;
    spec_data    = data;
    drive_serial = serial;
    taken        = 1'b0;
    forever begin
      @(posedge clk_core);
      if (transfer_edge == core_edge) begin
        taken = 1'b1;
        break;
      end
      if (core_resets != resets)
        break;
      if (++cycles > limit) begin
        fail($sformatf("spec_ready low for %0d cycles", limit));
        break;
      end
    end
    #1ns;
    spec_valid      = 1'b0;
    core_aligned_at = $realtime;
  endtask

  // Send words first to first + count - 1 of a case as a new chip. Pauses of
  // 12 to 100 cycles fall between and inside looks when paused is set.
  task automatic send_chip(int case_index, output int serial, input int count = CHIP_WORDS, input bit paused = 1'b0,
                           input int first_limit = 120000);
    bit taken;
    int sample;
    int resets = core_resets;
    serial = new_serial(case_index);
    for (int w = 0; w < count; w++) begin
      if (paused && w >= HEADER_WORDS) begin
        sample = w - HEADER_WORDS;
        if (sample % 16 == 0 && $urandom_range(7) == 0)
          core_wait($urandom_range(100, 12));
        else if (sample % 16 != 0 && $urandom_range(63) == 0)
          core_wait($urandom_range(100, 12));
        else if ($urandom_range(255) == 0)
          core_wait($urandom_range(3, 1));
      end
      put_word(case_input[case_index][w][32], case_input[case_index][w][31:0], serial, taken,
               w == 0 ? first_limit : 120000);
      if (!taken || core_resets != resets)
        return;
    end
  endtask

  task automatic send_full(int case_index);
    int serial;
    send_chip(case_index, serial);
  endtask

  task automatic send_stray(int count);
    bit taken;
    for (int w = 0; w < count; w++)
      put_word(1'b0, 32'hDEAD_0000 + w, -1, taken);
  endtask

  // One framing error: a start of chip cuts the open chip, otherwise a stray
  // word opens a run of dropped words.
  task automatic framing_error(int case_index);
    bit taken;
    int expected = framing_expected + 1;
    if (open_serial < 0 && in_drop_run)
      put_word(1'b1, case_input[case_index][0][31:0], new_serial(case_index), taken);
    if (open_serial >= 0)
      put_word(1'b1, case_input[case_index][0][31:0], new_serial(case_index), taken);
    else
      put_word(1'b0, 32'hDEAD_BEEF, -1, taken);
    if (framing_expected != expected)
      fail("bench: framing error not generated");
  endtask

  task automatic wait_records(int count, int limit = RECORD_WAIT_LIMIT);
    int cycles = 0;
    int progress = records_taken;
    core_align();
    while (records_taken < count) begin
      @(posedge clk_core);
      if (records_taken != progress) begin
        progress = records_taken;
        cycles   = 0;
      end
      if (++cycles > limit) begin
        fail($sformatf("%0d records taken, %0d expected", records_taken, count));
        break;
      end
    end
    #1ns;
    core_aligned_at = $realtime;
  endtask

  task automatic wait_idle_chips();
    wait_records(records_taken + record_queue.size());
  endtask

  // ===========================================================================
  // APB driver
  // ===========================================================================

  task automatic apb_align();
    if ($realtime != apb_aligned_at) begin
      @(posedge pclk);
      #1ns;
    end
    apb_aligned_at = $realtime;
  endtask

  task automatic apb_idle(int cycles);
    apb_align();
    repeat (cycles) @(posedge pclk);
    #1ns;
    apb_aligned_at = $realtime;
  endtask

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                              output bit slverr, input bit may_wait = 1'b0);
    int waits = 0;
    apb_align();
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(posedge pclk);
    #1ns;
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_seen_ready)
        break;
      if (++waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    if (waits > 0 && !may_wait)
      fail($sformatf("APB access to %h took %0d wait states", address, waits));
    rdata  = apb_seen_prdata;
    slverr = apb_seen_slverr;
    #1ns;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_aligned_at = $realtime;
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit may_wait = 1'b0);
    bit slverr;
    apb_transfer(1'b0, address, '0, data, slverr, may_wait);
    if (slverr)
      fail($sformatf("read of %h gave pslverr", address));
  endtask

  task automatic check_read(logic [11:0] address, logic [31:0] expected, input logic [31:0] mask = '1,
                            input bit may_wait = 1'b0);
    logic [31:0] data;
    apb_read(address, data, may_wait);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h", address, data & mask, expected & mask));
  endtask

  task automatic check_write(logic [11:0] address, logic [31:0] data, bit expect_error);
    logic [31:0] unused;
    bit          slverr;
    apb_transfer(1'b1, address, data, unused, slverr);
    if (slverr != expect_error)
      fail($sformatf("write of %h to %h: pslverr %0d, expected %0d", data, address, slverr, expect_error));
  endtask

  task automatic check_error_read(logic [11:0] address);
    logic [31:0] data;
    bit          slverr;
    apb_transfer(1'b0, address, '0, data, slverr);
    if (!slverr || data !== '0)
      fail($sformatf("read of unmapped %h: pslverr %0d, data %h", address, slverr, data));
  endtask

  task automatic clear_counters();
    check_write(ADDR_CLEAR, 32'h1, 1'b0);
    chips_expected   = 0;
    records_expected = 0;
    framing_expected = 0;
  endtask

  task automatic check_counters(string when);
    logic [31:0] data;
    apb_idle(SETTLE_PCLK);
    apb_read(ADDR_CHIPS, data);
    if (data[15:0] !== 16'(chips_expected))
      fail($sformatf("%s: CHIPS reads %0d, expected %0d", when, data[15:0], chips_expected));
    apb_read(ADDR_RECORDS, data);
    if (data[15:0] !== 16'(records_expected))
      fail($sformatf("%s: RECORDS reads %0d, expected %0d", when, data[15:0], records_expected));
    apb_read(ADDR_FRAMING, data);
    if (data[15:0] !== 16'(framing_expected))
      fail($sformatf("%s: FRAMING reads %0d, expected %0d", when, data[15:0], framing_expected));
  endtask

  task automatic check_last_record();
    int case_index;
    if (last_record_serial < 0)
      return;
    case_index = chip_case[last_record_serial];
    apb_idle(SETTLE_PCLK);
    check_read(ADDR_LAST_ID, {16'h0, case_id(case_index)}, 32'h0000_FFFF);
    check_read(ADDR_RANGE01, {4'h0, 12'(range_offset(case_index, 1)), 4'h0, 12'(range_offset(case_index, 0))},
               32'h0FFF_0FFF);
    check_read(ADDR_RANGE2, {20'h0, 12'(range_offset(case_index, 2))}, 32'h0000_0FFF);
  endtask

  task automatic wait_core_in_reset_seen();
    logic [31:0] data;
    for (int i = 0; i < 20; i++) begin
      apb_read(ADDR_STATUS, data);
      if (data[0])
        return;
    end
    fail("STATUS never showed the core in reset");
  endtask

  // ===========================================================================
  // Start of a run
  // ===========================================================================

  task automatic power_on(bit hold = 1'b0);
    rst_core_n = 1'b0;
    presetn    = 1'b0;
    #(50ns);
    sve_sram_monitor_pkg::armed = 1'b1;
    #(RESET_MIN + $urandom_range(50) * 1ns);
    if (!hold) begin
      safe_instant();
      rst_core_n = 1'b1;
      presetn    = 1'b1;
    end
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // Back-to-back chips with their own headers, rec_ready high
  task automatic run_workload();
    int cases [4];
    longint interval = 0;
    watchdog_cycles = 7 * CHIP_CYCLES;
    cases[0] = load_case("ship_a");
    cases[1] = load_case("ship_b");
    cases[2] = load_case("ship_c");
    cases[3] = load_case("ship_d");
    power_on();
    fork
      for (int i = 0; i < 4; i++)
        send_full(cases[i]);
    join_none
    wait_records(4);
    if (records_taken < 4) begin
      finish_run();
      return;
    end
    for (int i = 1; i < record_rise_edges.size(); i++)
      if (record_rise_edges[i] - record_rise_edges[i - 1] > interval)
        interval = record_rise_edges[i] - record_rise_edges[i - 1];
    $display("FIGURE chip_interval_cycles %0d", interval);
    $display("FIGURE power_start_ns %0d", longint'(record_stamps[0] / 1ns));
    $display("FIGURE power_end_ns %0d", longint'(record_stamps[3] / 1ns));
    if (interval == 0 || interval > CHIP_INTERVAL_LIMIT)
      fail($sformatf("chip interval %0d, limit %0d", interval, CHIP_INTERVAL_LIMIT));
    check_counters("after the workload");
    check_last_record();
  endtask

  // One chip into an idle engine
  task automatic run_latency();
    int ship;
    watchdog_cycles = 3 * CHIP_CYCLES;
    ship = load_case("ship_a");
    power_on();
    core_wait(20);
    send_full(ship);
    wait_records(1);
    if (clean_pixels != SAMPLE_WORDS)
      fail($sformatf("%0d of %0d pixels came from looks sent without a pause", clean_pixels, SAMPLE_WORDS));
    $display("FIGURE pixel_latency_cycles %0d", pixel_latency_max);
    check_counters("after one chip");
  endtask

  // Pauses between and inside looks
  task automatic run_pauses();
    int serial;
    int first;
    int second;
    watchdog_cycles = 5 * CHIP_CYCLES;
    first  = load_case("ship_c");
    second = load_case("ship_d");
    power_on();
    send_chip(first, serial, CHIP_WORDS, 1'b1);
    send_chip(second, serial, CHIP_WORDS, 1'b1);
    wait_records(2);
    if (clean_pixels == 0 || paused_pixels == 0)
      fail($sformatf("pause mix not reached: %0d pixels checked, %0d in paused looks", clean_pixels, paused_pixels));
    note($sformatf("%0d pixels latency-checked, %0d in looks with a pause", clean_pixels, paused_pixels));
    check_counters("after paused chips");
  endtask

  // rec_ready low under back-to-back input
  task automatic run_backpressure();
    int cases [5];
    watchdog_cycles = 12 * CHIP_CYCLES;
    cases[0] = load_case("ship_a");
    cases[1] = load_case("ship_b");
    cases[2] = load_case("ship_c");
    cases[3] = load_case("ship_d");
    cases[4] = load_case("full_scale");
    rec_ready = 1'b0;
    power_on();
    fork
      for (int i = 0; i < 5; i++)
        send_full(cases[i]);
    join_none
    core_wait(BACKPRESSURE_HOLD);
    if (records_taken != 0)
      fail("a record was taken with rec_ready low");
    if (stall_longest < STALL_MIN)
      fail($sformatf("spec_ready fell for at most %0d cycles under back-pressure", stall_longest));
    note($sformatf("longest spec_ready stall %0d cycles, %0d chips committed", stall_longest, chips_expected));

    // Random rec_ready until every record is out
    fork
      while (records_taken < 5) begin
        rec_ready = 1'($urandom_range(1));
        core_wait(1);
      end
    join_none
    wait_records(5);
    core_wait(1);
    rec_ready = 1'b1;
    check_counters("after back-pressure");
  endtask

  // First transfer after each reset and after a long idle gap
  task automatic run_first_transfer();
    int cases [4];
    int serial;
    int scan_edges;
    int pulse_edges;
    int functional_edges;
    watchdog_cycles = 8 * CHIP_CYCLES;
    cases[0] = load_case("full_scale");
    cases[1] = load_case("edge_peak");
    cases[2] = load_case("flat_peak");
    cases[3] = load_case("zero_look0");

    // Scan mode, both resets straight from their pins. The slave leaves
    // reset with presetn, so a read presented at the release has no wait state.
    power_on(1'b1);
    scan_mode = 1'b1;
    release_core_reset(scan_edges);
    safe_instant();
    presetn        = 1'b1;
    apb_aligned_at = $realtime;
    check_read(ADDR_ID, ID_VALUE);

    // Scan mode, core reset pulse inside a chip
    send_chip(cases[0], serial, HEADER_WORDS + 300);
    assert_core_reset();
    #1ns;
    if (spec_ready)
      fail("spec_ready stayed high after rst_core_n fell in scan mode");
    #(RESET_MIN);
    release_core_reset(pulse_edges);

    // Back to functional mode under both resets
    safe_instant();
    rst_core_n = 1'b0;
    presetn    = 1'b0;
    core_reset_asserted();
    #(RESET_MIN);
    scan_mode = 1'b0;
    #(RESET_MIN);

    // Both resets
    fork
      send_full(cases[0]);
      begin
        release_core_reset(functional_edges);
        note($sformatf("spec_ready high %0d and %0d edges after releases in scan mode, %0d in functional mode",
                       scan_edges, pulse_edges, functional_edges));
        if (scan_edges != functional_edges - RESET_SYNC_EDGES || pulse_edges != functional_edges - RESET_SYNC_EDGES)
          fail("scan mode did not take the core reset straight from its pin");
      end
      begin
        safe_instant();
        presetn        = 1'b1;
        apb_aligned_at = $realtime;
        check_read(ADDR_ID, ID_VALUE, '1, 1'b1);
      end
    join
    wait_records(1);

    // Core reset alone, first word waiting throughout
    assert_core_reset();
    fork
      send_chip(cases[1], serial, CHIP_WORDS, 1'b0, 2000);
      begin
        #(RESET_MIN);
        safe_instant();
        rst_core_n = 1'b1;
      end
    join

    // APB reset alone, next chip and APB read waiting from its release
    fork
      send_full(cases[2]);
      begin
        pulse_apb_reset(RESET_MIN);
        apb_align();
        check_read(ADDR_ID, ID_VALUE, '1, 1'b1);
        check_read(ADDR_CTRL, 32'h1, 32'h1);
      end
    join
    wait_records(3);

    // Long idle gap
    core_wait(IDLE_GAP);
    send_full(cases[3]);
    wait_records(4);
    if (record_latency_count < 3)
      fail($sformatf("%0d records measured on an idle engine, 3 expected", record_latency_count));
    check_counters("after the first transfers");
  endtask

  // Zero, saturated and tied data, peak on the last lag
  task automatic run_corner();
    int cases [4];
    watchdog_cycles = 6 * CHIP_CYCLES;
    cases[0] = load_case("zero_chip");
    cases[1] = load_case("sat_velocity");
    cases[2] = load_case("tie_peak");
    cases[3] = load_case("far_peak");
    power_on();
    fork
      for (int i = 0; i < 4; i++)
        send_full(cases[i]);
    join_none
    wait_records(4);
    check_counters("after the corner chips");
    check_last_record();
  endtask

  // Dropped words and cut chips
  task automatic run_framing();
    int cut_a;
    int cut_b;
    int full_a;
    int full_b;
    int serial;
    int look_ends     [6] = '{5, 6, 7, 8, 10, 13};
    int extra_samples [6] = '{0, 0, 1, 3, 0, 6};
    int pauses        [6] = '{0, 3, 0, 0, 6, 0};
    watchdog_cycles = 4 * CHIP_CYCLES;
    cut_a  = load_case("ship_d");
    cut_b  = load_case("ship_a");
    full_a = load_case("ship_b");
    full_b = load_case("ship_c");
    power_on();

    send_stray(5);
    send_chip(cut_a, serial, HEADER_WORDS + 1000);
    send_full(full_a);
    send_chip(cut_b, serial, 2);
    send_chip(cut_a, serial, HEADER_WORDS + 200);
    send_chip(cut_b, serial, HEADER_WORDS);

    // Cuts at the end of a look, the first stage still draining it
    foreach (look_ends[i]) begin
      send_chip(i % 2 ? cut_b : cut_a, serial, HEADER_WORDS + 16 * look_ends[i] + extra_samples[i]);
      if (pauses[i] > 0)
        core_wait(pauses[i]);
    end

    send_full(full_b);
    send_stray(3);
    if (framing_expected != 6 + $size(look_ends))
      fail($sformatf("bench: %0d framing errors generated, %0d intended", framing_expected, 6 + $size(look_ends)));
    check_counters("after the cut chips");
    wait_records(2);
    check_counters("after the records");
    note($sformatf("last pixel write of a cut chip %0d cycles after its cut", cut_write_lag_max));
  endtask

  // Register map, enable and clear
  task automatic run_registers();
    int first;
    int second;
    int serial;
    logic [31:0] data;
    logic [11:0] read_only [8] = '{ADDR_ID, ADDR_STATUS, ADDR_CHIPS, ADDR_RECORDS, ADDR_FRAMING,
                                   ADDR_LAST_ID, ADDR_RANGE01, ADDR_RANGE2};
    watchdog_cycles = 4 * CHIP_CYCLES;
    first  = load_case("ship_c");
    second = load_case("ship_a");
    power_on();

    // Map, back to back
    apb_idle(SETTLE_PCLK);
    check_read(ADDR_ID, ID_VALUE);
    check_read(ADDR_CTRL, 32'h1, 32'h1);
    check_read(ADDR_STATUS, 32'h0, 32'h7);
    check_read(ADDR_CLEAR, 32'h0);
    check_counters("after reset");
    check_error_read(12'h028);
    check_error_read(12'h0FC);
    check_error_read(12'h800);
    check_error_read(12'hFFC);
    check_write(12'h02C, 32'hFFFF_FFFF, 1'b1);
    foreach (read_only[i])
      check_write(read_only[i], 32'hFFFF_FFFF, 1'b1);
    check_read(ADDR_ID, ID_VALUE);
    check_write(ADDR_CTRL, 32'h0, 1'b0);
    check_read(ADDR_CTRL, 32'h0, 32'h1);
    check_write(ADDR_CTRL, 32'h1, 1'b0);
    check_read(ADDR_CTRL, 32'h1, 32'h1);

    // ENABLE low from the middle of a chip
    fork
      send_chip(first, serial);
      begin
        while (open_words < 2000)
          @(posedge clk_core);
        check_write(ADDR_CTRL, 32'h0, 1'b0);
      end
    join
    if (chips_expected != 1)
      fail("the chip in progress did not complete after ENABLE fell");
    fork
      send_chip(second, serial, CHIP_WORDS, 1'b0, 200000);
      begin
        core_wait(2000);
        if (words_accepted > CHIP_WORDS + 2 || chips_expected != 1)
          fail("a chip was taken with ENABLE low");
        apb_read(ADDR_STATUS, data);
        if (!data[2])
          fail("STATUS does not show the engine busy");
        check_write(ADDR_CTRL, 32'h1, 1'b0);
      end
    join
    wait_records(2);
    check_counters("after two chips");
    check_read(ADDR_STATUS, 32'h0, 32'h7);
    check_last_record();

    // Clear
    check_write(ADDR_CLEAR, 32'h0, 1'b0);
    check_counters("after a clear of 0");
    clear_counters();
    check_read(ADDR_STATUS, 32'h2, 32'h2);
    check_counters("after a clear");
    check_read(ADDR_STATUS, 32'h0, 32'h7);
  endtask

  // Counter clear across either reset alone
  task automatic run_clear_resets();
    int ship;
    int serial;
    watchdog_cycles = 4 * CHIP_CYCLES;
    ship = load_case("ship_d");
    power_on();

    // Clear, then APB reset alone
    framing_error(ship);
    framing_error(ship);
    framing_error(ship);
    check_counters("after three framing errors");
    clear_counters();
    check_counters("after a clear");
    framing_error(ship);
    check_write(ADDR_CTRL, 32'h0, 1'b0);
    pulse_apb_reset(RESET_MIN);
    check_read(ADDR_CTRL, 32'h1, 32'h1, 1'b1);
    check_counters("after an APB reset");
    framing_error(ship);
    check_counters("after an APB reset and a framing error");

    // Clears, then core reset alone with a dropped word at once
    clear_counters();
    apb_idle(SETTLE_PCLK);
    clear_counters();
    apb_idle(SETTLE_PCLK);
    assert_core_reset();
    fork
      begin
        #(RESET_MIN);
        safe_instant();
        rst_core_n = 1'b1;
      end
      send_stray(1);
    join
    check_counters("after a core reset");

    // Control writes during a core reset
    assert_core_reset();
    fork
      send_stray(1);
      begin
        wait_core_in_reset_seen();
        check_write(ADDR_CLEAR, 32'h1, 1'b1);
        check_write(ADDR_CTRL, 32'h0, 1'b1);
        check_read(ADDR_CTRL, 32'h1, 32'h1);
        safe_instant();
        rst_core_n = 1'b1;
      end
    join
    check_counters("after writes during a core reset");
    check_read(ADDR_STATUS, 32'h0, 32'h3);

    send_chip(ship, serial);
    wait_records(1);
    check_counters("after a chip");
  endtask

  // Resets in mid-traffic, alone and together
  task automatic run_resets();
    int cases [6];
    int serial;
    watchdog_cycles = 10 * CHIP_CYCLES;
    cases[0] = load_case("ship_a");
    cases[1] = load_case("ship_b");
    cases[2] = load_case("ship_c");
    cases[3] = load_case("ship_d");
    cases[4] = load_case("tie_peak");
    cases[5] = load_case("sat_velocity");
    power_on();

    // Core reset during samples
    fork
      send_full(cases[0]);
      begin
        while (open_words < 1000 + int'($urandom_range(2000)))
          @(posedge clk_core);
        pulse_core_reset(RESET_MIN);
      end
    join

    // Core reset during correlation
    send_full(cases[1]);
    core_wait(1000 + $urandom_range(7000));
    pulse_core_reset(RESET_MIN);
    if (records_taken != 0)
      fail("a record came out before the core reset");

    // Core reset while a record waits
    send_full(cases[2]);
    core_wait(1);
    rec_ready = 1'b0;
    while (!rec_valid)
      core_wait(1);
    core_wait(100);
    pulse_core_reset(RESET_MIN);
    core_wait(1);
    rec_ready = 1'b1;

    // APB reset alone during correlation
    send_full(cases[3]);
    core_wait(2000 + $urandom_range(5000));
    pulse_apb_reset(RESET_MIN);
    apb_align();
    check_read(ADDR_ID, ID_VALUE, '1, 1'b1);
    wait_records(1);
    check_counters("after an APB reset in mid-traffic");

    // Both resets from a random point
    fork
      send_full(cases[4]);
      begin
        while (open_serial < 0 && chips_expected == 0)
          @(posedge clk_core);
        core_wait($urandom_range(9000));
        pulse_both_resets(RESET_MIN);
      end
    join
    wait_idle_chips();

    send_full(cases[5]);
    wait_records(records_taken + 1);
    check_counters("after both resets");
  endtask

  // Resets swept over the cycles of a counter clear
  task automatic run_crossing();
    int first;
    int second;
    int serial;
    logic [31:0] data;
    watchdog_cycles = 6 * CHIP_CYCLES;
    first  = load_case("ship_b");
    second = load_case("ship_c");
    power_on();

    // APB reset alone, the core busy with a chip
    send_full(first);
    for (int cycle = 1; cycle <= 12; cycle++) begin
      framing_error(second);
      check_counters("before a clear");
      fork
        check_write(ADDR_CLEAR, 32'h1, 1'b0);
        begin
          apb_align();
          @(posedge pclk);
          #(cycle * 20ns + $urandom_range(17000, 1000) * 1ps);
          pulse_apb_reset(RESET_MIN);
        end
      join
      apb_idle(SETTLE_PCLK);
      apb_read(ADDR_FRAMING, data, 1'b1);
      if (data[15:0] == 0)
        clear_counters_model();
      else if (data[15:0] != 16'(framing_expected))
        fail($sformatf("APB reset %0d cycles into a clear: FRAMING reads %0d", cycle, data[15:0]));
      framing_error(second);
      check_counters("after an APB reset in a clear");
    end
    wait_records(1);

    // Core reset alone, dropped word right after
    for (int cycle = 0; cycle < 12; cycle++) begin
      framing_error(second);
      check_counters("before a clear");
      fork
        check_write(ADDR_CLEAR, 32'h1, 1'b0);
        begin
          apb_align();
          @(posedge pclk);
          #(cycle * 20ns + $urandom_range(17000, 1000) * 1ps);
          pulse_core_reset(RESET_MIN);
        end
        begin
          while (rst_core_n)
            @(posedge clk_core);
          #2ns;
          core_aligned_at = -1.0;
          send_stray(1);
        end
      join
      check_counters("after a core reset in a clear");
    end

    send_full(second);
    wait_records(records_taken + 1);
    check_counters("after the sweep");
  endtask

  function automatic void clear_counters_model();
    chips_expected   = 0;
    records_expected = 0;
    framing_expected = 0;
  endfunction

  // Counter events on the clear edge
  localparam int CLEAR_EDGE_MARGIN_PS = 1500;

  function automatic longint core_edge_after(longint stamp_ps);
    return (stamp_ps - core_first_ps) / core_period_ps + 2;
  endfunction

  function automatic longint core_edge_ps(longint edge_number);
    return core_first_ps + (edge_number - 1) * core_period_ps;
  endfunction

  task automatic core_wait_edge(longint edge_number);
    longint target_ps = core_edge_ps(edge_number) + 1000;
    if (target_ps <= now_ps()) begin
      fail($sformatf("bench: clk_core edge %0d has already passed", edge_number));
      return;
    end
    #((target_ps - now_ps()) * 1ps);
    core_aligned_at = $realtime;
  endtask

  // Returns at the start of the setup phase of a CLEAR write, with the edge
  // at which the clear will act. The write is started only when no clk_core
  // edge lies within the margin of the pclk edge that follows the writing
  // edge, to avoid a race between the clocks that would move the clear edge.
  task automatic plan_clear(output longint clear_edge);
    realtime written;
    longint  pclk_ps;
    longint  first_edge;
    longint  margin_ps;
    do begin
      next_setup_edge(written);
      pclk_ps    = longint'(written / 1ps + 0.5) + PCLK_PERIOD_PS;
      first_edge = core_edge_after(pclk_ps);
      margin_ps  = core_edge_ps(first_edge) - pclk_ps;
    end while (margin_ps < CLEAR_EDGE_MARGIN_PS || margin_ps > core_period_ps - CLEAR_EDGE_MARGIN_PS);
    clear_edge = first_edge + 2;
  endtask

  task automatic put_word_at(longint edge_number, logic sop, logic [31:0] data, int serial);
    bit taken;
    core_wait_edge(edge_number - 1);
    put_word(sop, data, serial, taken);
    if (!taken || transfer_edge != edge_number)
      fail($sformatf("bench: word planned for clk_core edge %0d taken at edge %0d", edge_number, transfer_edge));
  endtask

  // rec_ready is high for the one edge at which the waiting record is taken
  task automatic take_record_at(longint edge_number);
    int taken_before;
    core_wait_edge(edge_number - 1);
    taken_before = records_taken;
    if (!rec_valid)
      fail($sformatf("bench: no record waiting for clk_core edge %0d", edge_number));
    rec_ready = 1'b1;
    @(posedge clk_core);
    #1ns;
    rec_ready       = 1'b0;
    core_aligned_at = $realtime;
    if (records_taken != taken_before + 1)
      fail($sformatf("bench: record planned for clk_core edge %0d not taken", edge_number));
  endtask

  task automatic wait_record_valid();
    int cycles = 0;
    core_align();
    while (!rec_valid && cycles < RECORD_WAIT_LIMIT) begin
      @(posedge clk_core);
      cycles++;
    end
    #1ns;
    core_aligned_at = $realtime;
    if (!rec_valid)
      fail("bench: no record offered");
  endtask

  // The model takes the values read, so that one wrong count is reported once
  task automatic check_cleared(string when, int chips, int records, int framing);
    logic [31:0] data;
    apb_idle(SETTLE_PCLK);
    apb_read(ADDR_CHIPS, data);
    if (data[15:0] !== 16'(chips))
      fail($sformatf("%s: CHIPS reads %0d, expected %0d", when, data[15:0], chips));
    chips_expected = data[15:0];
    apb_read(ADDR_RECORDS, data);
    if (data[15:0] !== 16'(records))
      fail($sformatf("%s: RECORDS reads %0d, expected %0d", when, data[15:0], records));
    records_expected = data[15:0];
    apb_read(ADDR_FRAMING, data);
    if (data[15:0] !== 16'(framing))
      fail($sformatf("%s: FRAMING reads %0d, expected %0d", when, data[15:0], framing));
    framing_expected = data[15:0];
  endtask

  // A count already reported wrong moves the plan, so the plan is checked
  // only while the run is clean
  task automatic check_planned(string when, int chips, int records, int framing);
    if (error_count == 0 && (chips_expected != chips || records_expected != records || framing_expected != framing))
      fail($sformatf("bench: %s, counts %0d, %0d, %0d instead of %0d, %0d, %0d", when, chips_expected,
                     records_expected, framing_expected, chips, records, framing));
    check_counters(when);
  endtask

  // Counter events at, before and after the edge at which a clear acts. Each
  // event is counted on its own edge: a commit and a cut two edges after the
  // word is taken, a record one edge after its transfer.
  task automatic run_clear_events();
    int     cases [4];
    int     serial;
    int     last_serial;
    longint clear_edge;
    watchdog_cycles = 12 * CHIP_CYCLES;
    cases[0] = load_case("ship_a");
    cases[1] = load_case("ship_b");
    cases[2] = load_case("ship_c");
    cases[3] = load_case("ship_d");
    power_on();

    // Two cut chips, then chips until one record waits
    send_chip(cases[0], serial, HEADER_WORDS + 64);
    send_chip(cases[1], serial, HEADER_WORDS + 64);
    send_full(cases[2]);
    send_full(cases[3]);
    wait_records(2);
    rec_ready = 1'b0;
    send_full(cases[0]);
    send_full(cases[1]);
    send_chip(cases[2], last_serial, CHIP_WORDS - 1);
    wait_record_valid();
    check_planned("before a clear with a commit and a record on its edge", 4, 2, 2);

    // Commit and record on the clear edge
    plan_clear(clear_edge);
    fork
      check_write(ADDR_CLEAR, 32'h1, 1'b0);
      put_word_at(clear_edge - 2, case_input[cases[2]][CHIP_WORDS - 1][32],
                  case_input[cases[2]][CHIP_WORDS - 1][31:0], last_serial);
      take_record_at(clear_edge - 1);
    join
    check_cleared("clear with a commit and a record on its edge", 1, 1, 0);

    // Cut on the clear edge, record one edge after it
    send_chip(cases[3], serial, HEADER_WORDS + 64);
    send_chip(cases[0], serial, HEADER_WORDS + 64);
    send_chip(cases[1], serial, HEADER_WORDS + 64);
    check_planned("before a clear with a cut on its edge", 1, 1, 2);
    plan_clear(clear_edge);
    fork
      check_write(ADDR_CLEAR, 32'h1, 1'b0);
      put_word_at(clear_edge - 2, 1'b1, case_input[cases[2]][0][31:0], new_serial(cases[2]));
      take_record_at(clear_edge);
    join
    check_cleared("clear with a cut on its edge and a record after it", 0, 1, 1);

    // Record alone on the clear edge, commit one edge after it. With the
    // commit and the record of the first clear on one edge, a counter wired
    // to the other's event passed; here it fails.
    send_full(cases[3]);
    send_chip(cases[0], last_serial, CHIP_WORDS - 1);
    wait_record_valid();
    check_planned("before a clear with events next to its edge", 1, 1, 2);
    plan_clear(clear_edge);
    fork
      check_write(ADDR_CLEAR, 32'h1, 1'b0);
      take_record_at(clear_edge - 1);
      put_word_at(clear_edge - 1, case_input[cases[0]][CHIP_WORDS - 1][32],
                  case_input[cases[0]][CHIP_WORDS - 1][31:0], last_serial);
    join
    check_cleared("clear with a record on its edge and a commit after it", 1, 1, 0);

    // Cuts counted one edge before and two edges after the clear edge
    rec_ready = 1'b1;
    wait_idle_chips();
    send_chip(cases[1], serial, HEADER_WORDS + 64);
    send_chip(cases[2], serial, HEADER_WORDS + 64);
    send_chip(cases[3], serial, HEADER_WORDS + 64);
    check_planned("before a clear with cuts next to its edge", 1, 3, 2);
    plan_clear(clear_edge);
    fork
      check_write(ADDR_CLEAR, 32'h1, 1'b0);
      begin
        put_word_at(clear_edge - 3, 1'b1, case_input[cases[0]][0][31:0], new_serial(cases[0]));
        put_word_at(clear_edge, 1'b1, case_input[cases[1]][0][31:0], new_serial(cases[1]));
      end
    join
    check_cleared("clear with cuts before and after its edge", 0, 0, 1);
  endtask

  // ===========================================================================
  // Requests that meet
  // ===========================================================================

  // Edge at which each framing error of the run was accepted
  realtime framing_stamps [$];

  task automatic stamp_framing();
    int seen = framing_expected;
    forever begin
      @(posedge clk_core);
      if (framing_expected < seen)
        seen = framing_expected;
      while (seen < framing_expected) begin
        framing_stamps.push_back($realtime);
        seen++;
      end
    end
  endtask

  function automatic int framing_between(realtime after, realtime upto);
    int count = 0;
    foreach (framing_stamps[i])
      if (framing_stamps[i] > after && framing_stamps[i] <= upto)
        count++;
    return count;
  endfunction

  // Framing errors spaced so that each is counted two edges after it is taken
  task automatic framing_train(int count, int spacing);
    int ship = load_case("ship_d");
    repeat (count) begin
      framing_error(ship);
      core_wait(spacing);
    end
  endtask

  // Aligns to pclk and gives the edge that ends the next setup phase
  task automatic next_setup_edge(output realtime stamp);
    @(posedge pclk);
    #1ns;
    apb_aligned_at = $realtime;
    stamp          = $realtime - 1ns + PCLK_PERIOD_PS * 1ps;
  endtask

  task automatic wait_clear_done(realtime written, int limit_pclk);
    logic [31:0] data;
    realtime     stamp;
    realtime     pending_seen = written;
    for (int i = 0; i < limit_pclk; i++) begin
      next_setup_edge(stamp);
      apb_read(ADDR_STATUS, data);
      if (!data[1]) begin
        note($sformatf("CLEAR_PENDING fell %0d to %0d pclk cycles after the write",
                       int'((pending_seen - written) / 20ns), int'((stamp - written) / 20ns)));
        if (pending_seen - written >= limit_pclk * 20ns)
          fail($sformatf("CLEAR_PENDING still high %0d pclk cycles after the write", limit_pclk));
        return;
      end
      pending_seen = stamp;
    end
    fail("CLEAR_PENDING never fell");
  endtask

  // Words a held chip may take before spec_ready falls, and the age of a
  // counter value in a snapshot read
  localparam int HELD_WORDS    = 2;
  localparam int SNAPSHOT_PCLK = 20;

  task automatic wait_open_words(int count);
    while (open_words < count)
      @(posedge clk_core);
  endtask

  task automatic start_run(string names [3], output int cases [3], input longint cycles);
    watchdog_cycles = cycles;
    foreach (names[i])
      cases[i] = load_case(names[i]);
    power_on();
  endtask

  // ENABLE low in the core, and the word count from which a held chip is judged
  task automatic disable_engine(output longint words);
    check_write(ADDR_CTRL, 32'h0, 1'b0);
    apb_idle(2);
    words = words_accepted;
  endtask

  task automatic check_held(longint words_before, string why);
    core_wait(300);
    if (words_accepted - words_before > HELD_WORDS)
      fail($sformatf("%s: %0d words taken, at most %0d", why, words_accepted - words_before, HELD_WORDS));
    if (spec_ready)
      fail($sformatf("%s: spec_ready high", why));
  endtask

  // Spectrum and record ports
  task automatic run_port_collisions();
    int     cases [5];
    int     serial;
    int     held_serial;
    longint words;
    int     framing_before;
    int     records_before;
    logic [31:0] data;
    string  names [5] = '{"ship_a", "ship_b", "ship_c", "ship_d", "tie_peak"};
    watchdog_cycles = 22 * CHIP_CYCLES;
    foreach (names[i])
      cases[i] = load_case(names[i]);
    power_on();

    // spec_sop on the word of sample 4,095
    send_chip(cases[0], serial, CHIP_WORDS - 1);
    send_full(cases[1]);
    if (chip_state[serial] != CUT)
      fail("spec_sop on the last sample did not cut the chip");
    wait_records(1);
    check_counters("after a cut on the last sample");

    // Stray words between chips with ENABLE low
    disable_engine(words);
    framing_before = framing_expected;
    fork
      send_stray(3);
      begin
        check_held(words, "stray words with ENABLE low");
        apb_idle(SNAPSHOT_PCLK);
        apb_read(ADDR_FRAMING, data);
        if (data[15:0] !== 16'(framing_before))
          fail($sformatf("stray words held with ENABLE low were counted: FRAMING %0d, expected %0d",
                         data[15:0], framing_before));
        check_write(ADDR_CTRL, 32'h1, 1'b0);
      end
    join
    check_counters("after stray words released");

    // spec_sop inside a chip with ENABLE low
    send_chip(cases[2], serial, HEADER_WORDS + 500);
    disable_engine(words);
    fork
      send_full(cases[3]);
      begin
        check_held(words, "chip after a cut with ENABLE low");
        if (chip_state[serial] != CUT)
          fail("spec_sop with ENABLE low did not cut the open chip");
        check_counters("after a cut with ENABLE low");
        check_write(ADDR_CTRL, 32'h1, 1'b0);
      end
    join
    wait_idle_chips();

    // ENABLE low and high again inside one chip
    fork
      send_full(cases[0]);
      begin
        wait_open_words(1000);
        check_write(ADDR_CTRL, 32'h0, 1'b0);
        check_write(ADDR_CTRL, 32'h1, 1'b0);
      end
    join
    held_serial = next_serial;
    fork
      send_full(cases[1]);
      begin
        core_wait(20);
        if (open_serial != held_serial || open_words < HEADER_WORDS)
          fail("the chip after an ENABLE pulse inside a chip was held");
      end
    join
    wait_idle_chips();

    // Engine full under rec_ready low: at most two words of the fifth chip
    records_before = records_taken;
    rec_ready      = 1'b0;
    for (int round = 0; round < 2; round++) begin
      fork
        for (int i = 0; i < 5; i++)
          send_full(cases[i]);
        begin
          core_wait(3 * CHIP_CYCLES + 8000);
          if (record_queue.size() != 4 || open_words > HELD_WORDS || spec_ready)
            fail($sformatf("engine full: %0d chips held, %0d words of the next taken, spec_ready %0d",
                           record_queue.size(), open_words, spec_ready));

          // Core reset with rec_ready still low, then the engine is filled again
          if (round == 0) begin
            safe_instant();
            rst_core_n = 1'b0;
            core_reset_asserted();
            #1ns;
            if (rec_valid || spec_ready)
              fail("rec_valid or spec_ready did not fall with rst_core_n");
            #(RESET_MIN);
            safe_instant();
            rst_core_n = 1'b1;
          end
          else
            rec_ready = 1'b1;
        end
      join
      if (round == 0) begin
        core_wait(500);
        if (rec_valid)
          fail("a record was offered after the core reset with no chip sent");
      end
    end
    wait_records(records_before + 5);
    check_counters("after the engine was filled twice");
  endtask

  // Counters, clear and snapshot
  task automatic run_register_collisions();
    int          cases [3];
    int          serial;
    int          previous;
    int          lower;
    int          upper;
    int          index;
    logic [31:0] data;
    logic [31:0] range_pairs [3];
    logic [15:0] chip_ids [3];
    realtime     stamp;
    realtime     first_write;
    realtime     second_write;
    start_run('{"ship_a", "ship_b", "ship_c"}, cases, 8 * CHIP_CYCLES);
    fork
      stamp_framing();
    join_none
    apb_idle(SETTLE_PCLK);

    // Word addresses only
    framing_train(2, 4);
    check_counters("after two framing errors");
    for (int offset = 1; offset < 4; offset++) begin
      check_error_read(ADDR_ID + 12'(offset));
      check_error_read(ADDR_FRAMING + 12'(offset));
    end
    check_write(ADDR_CTRL + 12'd1, 32'h0, 1'b1);
    check_write(ADDR_CLEAR + 12'd2, 32'h1, 1'b1);
    check_read(ADDR_CTRL, 32'h1, 32'h1);
    check_counters("after a CLEAR at an address that is not a word");

    // FRAMING read while it counts
    previous = framing_expected;
    fork
      framing_train(40, 6);
      for (int i = 0; i < 16; i++) begin
        apb_idle($urandom_range(6));
        next_setup_edge(stamp);
        apb_read(ADDR_FRAMING, data);
        lower = framing_between(0, stamp - SNAPSHOT_PCLK * 20ns - 2 * period_ns * 1ns);
        upper = framing_between(0, stamp);
        if (int'(data[15:0]) < lower || int'(data[15:0]) > upper || int'(data[15:0]) < previous)
          fail($sformatf("FRAMING read %0d while counting, between %0d and %0d and not below %0d expected",
                         data[15:0], lower, upper, previous));
        previous = data[15:0];
      end
    join
    check_counters("after counting");

    // CLEAR while FRAMING counts
    fork
      framing_train(30, 6);
      begin
        apb_idle(8);
        next_setup_edge(first_write);
        check_write(ADDR_CLEAR, 32'h1, 1'b0);
        wait_clear_done(first_write, 40);
      end
    join
    apb_idle(SETTLE_PCLK);
    apb_read(ADDR_FRAMING, data);
    lower = framing_between(first_write + 20ns + period_ns * 1ns, $realtime);
    upper = framing_between(first_write + 20ns, $realtime);
    note($sformatf("clear in a train of framing errors: FRAMING %0d, %0d to %0d expected", data[15:0], lower, upper));
    if (int'(data[15:0]) < lower || int'(data[15:0]) > upper)
      fail($sformatf("CLEAR while counting: FRAMING %0d, expected %0d to %0d", data[15:0], lower, upper));
    clear_counters_model();
    framing_expected = data[15:0];
    check_counters("after a clear while counting");

    // Second CLEAR while the first is pending
    fork
      framing_train(40, 6);
      begin
        apb_idle(4);
        next_setup_edge(first_write);
        check_write(ADDR_CLEAR, 32'h1, 1'b0);
        apb_idle(4);
        check_read(ADDR_STATUS, 32'h2, 32'h2);
        next_setup_edge(second_write);
        check_write(ADDR_CLEAR, 32'h1, 1'b0);
        wait_clear_done(second_write, 40);
      end
    join
    apb_idle(SETTLE_PCLK);
    apb_read(ADDR_FRAMING, data);
    upper = framing_between(second_write + 20ns, $realtime);
    note($sformatf("second clear: FRAMING %0d, at most %0d; %0d taken after the first write", data[15:0], upper,
                   framing_between(first_write + 20ns, $realtime)));
    if (int'(data[15:0]) > upper)
      fail($sformatf("second CLEAR while pending: FRAMING %0d counts errors from before it (at most %0d)",
                     data[15:0], upper));
    clear_counters_model();
    framing_expected = data[15:0];
    check_counters("after a second clear");

    // BUSY through one chip with its record held
    rec_ready = 1'b0;
    fork
      send_chip(cases[0], serial);
      begin
        wait_open_words(2000);
        check_read(ADDR_STATUS, 32'h0, 32'h4);
      end
    join
    core_wait(3000);
    check_read(ADDR_STATUS, 32'h4, 32'h4);
    while (!rec_valid)
      core_wait(1);
    core_wait(300);
    check_read(ADDR_STATUS, 32'h0, 32'h4);
    rec_ready = 1'b1;
    wait_records(records_taken + 1);

    // LAST_ID and RANGE01 read while records form
    for (int i = 0; i < 3; i++) begin
      range_pairs[i] = {4'h0, 12'(range_offset(cases[i], 1)), 4'h0, 12'(range_offset(cases[i], 0))};
      chip_ids[i]    = case_id(cases[i]);
    end
    previous = 0;
    fork
      for (int i = 0; i < 3; i++)
        send_full(cases[i]);
      while (records_taken < 4 || previous < 2) begin
        apb_idle($urandom_range(10));
        apb_read(ADDR_LAST_ID, data);
        index = -1;
        for (int k = 0; k < 3; k++)
          if (data[15:0] == chip_ids[k])
            index = k;
        if (index < previous)
          fail($sformatf("LAST_ID read %h, not the last record formed or a later one", data[15:0]));
        else
          previous = index;
        apb_read(ADDR_RANGE01, data);
        index = -1;
        for (int k = 0; k < 3; k++)
          if (data == range_pairs[k])
            index = k;
        if (index < 0)
          fail($sformatf("RANGE01 read %h, which no single record holds", data));
      end
    join
    check_counters("after records read in flight");
  endtask

  // Pulse that starts in the middle of cycle 1 or 2 of an access begun now
  task automatic pulse_presetn_in(int phase);
    #((phase * PCLK_PERIOD_PS + PCLK_PERIOD_PS / 2) * 1ps);
    presetn = 1'b0;
    #(RESET_MIN);
    presetn = 1'b1;
  endtask

  // APB access, ENABLE and status across one reset
  task automatic run_reset_collisions();
    int          cases [3];
    longint      words;
    logic [31:0] data;
    bit          slverr;
    start_run('{"ship_b", "ship_c", "sat_velocity"}, cases, 9 * CHIP_CYCLES);
    send_full(cases[0]);
    wait_records(1);
    check_counters("after one chip");

    // Accesses held across presetn, which falls in the setup or the access phase
    for (int phase = 0; phase < 2; phase++) begin
      apb_idle(1);
      fork
        apb_transfer(1'b1, ADDR_CTRL, 32'h0, data, slverr, 1'b1);
        pulse_presetn_in(phase);
      join
      if (!slverr)
        fail($sformatf("write to CTRL across presetn (phase %0d) completed without pslverr", phase));
      check_read(ADDR_CTRL, 32'h1, 32'h1);
      apb_idle(1);
      fork
        apb_transfer(1'b0, ADDR_CHIPS, 32'h0, data, slverr, 1'b1);
        pulse_presetn_in(phase);
      join
      if (slverr || data !== 32'h0)
        fail($sformatf("read of CHIPS across presetn: pslverr %0d, data %h, expected 0", slverr, data));
      check_counters("after an access across presetn");
    end

    // Core reset with ENABLE low
    check_write(ADDR_CTRL, 32'h0, 1'b0);
    pulse_core_reset(RESET_MIN);
    for (int i = 0; i < 20; i++) begin
      apb_read(ADDR_STATUS, data);
      if (!data[0])
        break;
    end
    check_read(ADDR_STATUS, 32'h0, 32'h1);
    check_read(ADDR_CTRL, 32'h0, 32'h1);
    words = words_accepted;
    fork
      send_full(cases[1]);
      begin
        check_held(words, "chip after a core reset with ENABLE low");
        check_write(ADDR_CTRL, 32'h1, 1'b0);
      end
    join
    wait_records(records_taken + 1);

    // APB reset with ENABLE low and a chip held
    disable_engine(words);
    fork
      send_full(cases[2]);
      begin
        check_held(words, "chip held with ENABLE low");
        pulse_apb_reset(RESET_MIN);
        check_read(ADDR_CTRL, 32'h1, 32'h1, 1'b1);
      end
    join
    wait_records(records_taken + 1);
    check_counters("after a held chip and presetn");

    // Status fields while the core is in reset
    if (chips_expected == 0)
      fail("bench: no chip counted before the core reset");
    assert_core_reset();
    wait_core_in_reset_seen();
    apb_idle(4);
    check_read(ADDR_CHIPS, 32'h0);
    check_read(ADDR_LAST_ID, 32'h0);
    check_read(ADDR_RANGE01, 32'h0);
    safe_instant();
    rst_core_n = 1'b1;
    send_full(cases[0]);
    wait_records(records_taken + 1);
    check_counters("after a core reset read in reset");
    check_last_record();
  endtask

  // ===========================================================================
  // End of a run
  // ===========================================================================

  task automatic finish_run();
    core_wait(100);
    drain_writes();
    if (record_queue.size() != 0)
      fail($sformatf("%0d committed chips never gave a record", record_queue.size()));
    if (sve_sram_monitor_pkg::instances.size() != 5)
      fail($sformatf("%0d SRAM macros found, 5 expected", sve_sram_monitor_pkg::instances.size()));
    foreach (sve_sram_monitor_pkg::instances[i])
      if (role_of(sve_sram_monitor_pkg::instances[i]) < 0)
        fail($sformatf("SRAM %s has no known role", sve_sram_monitor_pkg::instances[i]));

    if (clean_pixels > 0 && PIXEL_LATENCY_BASE == 0)
      fail($sformatf("pixel latency base not set, measured %0d", pixel_base_seen));
    if (record_latency_count > 0) begin
      $display("FIGURE record_latency_cycles %0d", record_latency_seen);
      if (RECORD_LATENCY == 0)
        fail($sformatf("record latency not set, measured %0d", record_latency_seen));
    end
    $display("FIGURE cycles %0d", core_edge);

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    int phase_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", case_folder));
    void'($urandom(seed));
    core_period_ps = int'(period_ns * 1000.0);
    phase_ps       = $urandom_range(PCLK_PERIOD_PS - 1);

    for (int serial = 0; serial < MAX_CHIPS; serial++) begin
      chip_state[serial]  = FREE;
      chip_pixels[serial] = 0;
      chip_sums[serial]   = 0;
      for (int s = 0; s < SURFACE_SUMS; s++)
        chip_sum_seen[serial][s] = 1'b0;
    end
    for (int look = 0; look < 4; look++) begin
      for (int range = 0; range < 64; range++) begin
        look_serial[look][range]  = -1;
        look_samples[look][range] = 0;
        look_clean[look][range]   = 1'b0;
        look_start[look][range]   = 0;
        for (int bin = 0; bin < 16; bin++) begin
          sample_serial[look][range][bin] = -1;
          sample_edge[look][range][bin]   = 0;
        end
      end
      for (int word = 0; word < 512; word++)
        for (int lane = 0; lane < 4; lane++)
          pixel_owner[look][word][lane] = -1;
    end
    note($sformatf("test %s, seed %0d, clk_core %0d ps, pclk phase %0d ps", test_name, seed, core_period_ps, phase_ps));

    fork
      run_core_clock();
      run_pclk(phase_ps);
    join_none

    // Every run is inlined into this block and the compile time grows with
    // it, so the collision runs are built only into their own extra bench.
    case (test_name)
`ifdef SVE_COLLISIONS
      "port_collisions":     run_port_collisions();
      "register_collisions": run_register_collisions();
      "reset_collisions":    run_reset_collisions();
`else
      "workload":            run_workload();
      "latency":             run_latency();
      "pauses":              run_pauses();
      "backpressure":        run_backpressure();
      "first_transfer":      run_first_transfer();
      "corner":              run_corner();
      "framing":             run_framing();
      "registers":           run_registers();
      "clear_resets":        run_clear_resets();
      "resets":              run_resets();
      "crossing":            run_crossing();
      "clear_events":        run_clear_events();
`endif
      default:               fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
