// -----------------------------------------------------------------------------
// sve_corr_ctrl.sv  Correlator sequencing, look reads and broadcast
// -----------------------------------------------------------------------------

module sve_corr_ctrl #(
  parameter int LAG_UNITS = 14
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             chip_ready,
  input  logic             credit_available,
  output logic             credit_take,

  output logic [3:0]       look_rd_en,
  output logic [3:0][8:0]  look_rd_addr,
  input  logic [3:0][31:0] look_rd_data,
  output logic             look_bank_release,

  input  logic             surface_release,
  input  logic             surface_release_bank,
  input  logic             peak_busy,

  output logic [7:0]       window_pixel,
  output logic [7:0]       bcast_ref_pixel,
  output logic [1:0]       bcast_pass,
  output logic [6:0]       bcast_row_mask,
  output logic [6:0]       bcast_col_mask,
  output logic             bcast_restart,

  output logic             results_load,
  output logic [1:0]       results_pair,
  output logic [1:0]       results_pass,
  output logic             results_bank,

  output logic             corr_active
);

  localparam int        LAGS        = 49;
  localparam int        PASSES      = (LAGS + LAG_UNITS - 1) / LAG_UNITS;
  localparam logic [1:0] LAST_PASS  = 2'(PASSES - 1);
  localparam logic [1:0] LAST_PAIR  = 2'd2;
  localparam logic [9:0] LAST_PIXEL = 10'd1023;
  localparam logic [9:0] LAST_WORD  = 10'd1020;
  localparam logic [9:0] LEAD_START = 10'd50;
  localparam logic [5:0] DRAIN      = 6'd48;

  // ---------------------------------------------------------------------------
  // Chip admission
  // ---------------------------------------------------------------------------

  logic [1:0] chips_waiting;
  logic [1:0] surface_busy;
  logic       next_bank;
  logic       chip_start;
  logic       win_chip_end;
  logic       win_active;

  assign chip_start = (chips_waiting != 2'd0)
                    & ~surface_busy[next_bank]
                    & credit_available
                    & (~win_active | win_chip_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chips_waiting <= 2'd0;
      next_bank     <= 1'b0;
      credit_take   <= 1'b0;
    end else begin
      chips_waiting <= chips_waiting + 2'(chip_ready) - 2'(chip_start);
      next_bank     <= next_bank ^ chip_start;
      credit_take   <= chip_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      surface_busy <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (chip_start && next_bank == 1'(bank)) begin
          surface_busy[bank] <= 1'b1;
        end else if (surface_release && surface_release_bank == 1'(bank)) begin
          surface_busy[bank] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window stream sequence
  // ---------------------------------------------------------------------------

  logic [9:0] win_pos;
  logic [1:0] win_pass;
  logic [1:0] win_pair;
  logic       win_bank;
  logic       win_pass_end;

  assign win_pass_end = win_active & (win_pos == LAST_PIXEL);
  assign win_chip_end = win_pass_end & (win_pass == LAST_PASS) & (win_pair == LAST_PAIR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_active <= 1'b0;
      win_pos    <= 10'd0;
      win_pass   <= 2'd0;
      win_pair   <= 2'd0;
      win_bank   <= 1'b0;
    end else if (chip_start) begin
      win_active <= 1'b1;
      win_pos    <= 10'd0;
      win_pass   <= 2'd0;
      win_pair   <= 2'd0;
      win_bank   <= next_bank;
    end else if (win_chip_end) begin
      win_active <= 1'b0;
    end else if (win_active) begin
      win_pos <= win_pos + 10'd1;
      if (win_pass_end) begin
        if (win_pass == LAST_PASS) begin
          win_pass <= 2'd0;
          win_pair <= win_pair + 2'd1;
        end else begin
          win_pass <= win_pass + 2'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reference stream sequence
  // ---------------------------------------------------------------------------

  // The reference pass starts when the window stream reaches pixel 51, so the
  // window head always holds the pixel three rows and three columns ahead.
  logic       ref_active;
  logic [9:0] ref_pos;
  logic [1:0] ref_pass;
  logic [1:0] ref_pair;
  logic       ref_bank;
  logic       ref_launch;
  logic       ref_pass_end;

  assign ref_launch   = win_active & (win_pos == LEAD_START);
  assign ref_pass_end = ref_active & (ref_pos == LAST_PIXEL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_active <= 1'b0;
      ref_pos    <= 10'd0;
      ref_pass   <= 2'd0;
      ref_pair   <= 2'd0;
      ref_bank   <= 1'b0;
    end else if (ref_launch) begin
      ref_active <= 1'b1;
      ref_pos    <= 10'd0;
      ref_pass   <= win_pass;
      ref_pair   <= win_pair;
      ref_bank   <= win_bank;
    end else if (ref_active) begin
      ref_pos <= ref_pos + 10'd1;
      if (ref_pass_end) begin
        ref_active <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Look read buses
  // ---------------------------------------------------------------------------

  logic       ref_issue;
  logic       win_issue;
  logic [1:0] win_look;

  assign ref_issue = ref_active & (ref_pos[1:0] == 2'd0);
  assign win_issue = win_active & (win_pos[1:0] == 2'd0);
  assign win_look  = win_pair + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_rd_en        <= 4'd0;
      look_bank_release <= 1'b0;
    end else begin
      for (int look = 0; look < 4; look++) begin
        look_rd_en[look] <= (ref_issue & (ref_pair == 2'(look)))
                          | (win_issue & (win_look == 2'(look)));
      end
      look_bank_release <= ref_active
                         & (ref_pos == LAST_WORD)
                         & (ref_pass == LAST_PASS)
                         & (ref_pair == LAST_PAIR);
    end
  end

  always_ff @(posedge clk) begin
    for (int look = 0; look < 4; look++) begin
      if (ref_pair == 2'(look)) begin
        look_rd_addr[look] <= {ref_bank, ref_pos[9:2]};
      end else begin
        look_rd_addr[look] <= {win_bank, win_pos[9:2]};
      end
    end
  end

  // Read data straight into flops: the macro output arrives late in the cycle.
  // The macro holds its output between reads, so the bank needs a clock only
  // at the edge after a read. The flag sets in reset so that a read cut by a
  // reset is still captured and the bank follows the macro from reset on.
  logic [3:0][31:0] look_rdata_q;
  logic             look_read_done;
  logic             look_rdata_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_read_done <= 1'b1;
    end else begin
      look_read_done <= |look_rd_en;
    end
  end

  sve_clock_gate u_look_rdata_q_gate (
    .clk_in      (clk),
    .enable      (look_read_done),
    .test_enable (scan_en),
    .clk_out     (look_rdata_clk)
  );

  always_ff @(posedge look_rdata_clk) begin
    look_rdata_q <= look_rd_data;
  end

  // ---------------------------------------------------------------------------
  // Unpack to one pixel a cycle
  // ---------------------------------------------------------------------------

  // Stage n of each pipe is the stream position n + 1 cycles back. A word
  // reaches look_rdata_q three cycles after its position, so bytes are picked
  // at stage 2.
  logic [3:0]       ref_pipe_active;
  logic [3:0][9:0]  ref_pipe_pos;
  logic [3:0][1:0]  ref_pipe_pass;
  logic [2:0][1:0]  ref_pipe_look;
  logic [2:0][1:0]  win_pipe_look;
  logic [2:0][1:0]  win_pipe_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_pipe_active <= 4'd0;
    end else begin
      ref_pipe_active <= {ref_pipe_active[2:0], ref_active};
    end
  end

  always_ff @(posedge clk) begin
    ref_pipe_pos  <= {ref_pipe_pos[2:0], ref_pos};
    ref_pipe_pass <= {ref_pipe_pass[2:0], ref_pass};
    ref_pipe_look <= {ref_pipe_look[1:0], ref_pair};
    win_pipe_look <= {win_pipe_look[1:0], win_look};
    win_pipe_byte <= {win_pipe_byte[1:0], win_pos[1:0]};
  end

  logic [31:0] ref_word;
  logic [31:0] win_word;
  logic [7:0]  ref_pixel;
  logic [7:0]  ref_pixel_hold;

  assign ref_word = look_rdata_q[ref_pipe_look[2]];
  assign win_word = look_rdata_q[win_pipe_look[2]];

  always_ff @(posedge clk) begin
    ref_pixel       <= ref_word[8*ref_pipe_pos[2][1:0] +: 8];
    ref_pixel_hold  <= ref_pixel;
    bcast_ref_pixel <= ref_pixel_hold;
    window_pixel    <= win_word[8*win_pipe_byte[2] +: 8];
  end

  // ---------------------------------------------------------------------------
  // Broadcast masks and pass
  // ---------------------------------------------------------------------------

  function automatic logic [6:0] row_mask(input logic [5:0] row);
    logic [6:0] mask;
    for (int offset = 0; offset < 7; offset++) begin
      mask[offset] = (7'(row) + 7'(offset) >= 7'd3) && (7'(row) + 7'(offset) <= 7'd66);
    end
    return mask;
  endfunction

  function automatic logic [6:0] col_mask(input logic [3:0] col);
    logic [6:0] mask;
    for (int offset = 0; offset < 7; offset++) begin
      mask[offset] = (5'(col) + 5'(offset) >= 5'd3) && (5'(col) + 5'(offset) <= 5'd18);
    end
    return mask;
  endfunction

  // Masks are zero between streams, so idle products are zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_pass     <= 2'd0;
      bcast_row_mask <= 7'd0;
      bcast_col_mask <= 7'd0;
    end else begin
      bcast_pass     <= ref_pipe_pass[3];
      bcast_row_mask <= ref_pipe_active[3] ? row_mask(ref_pipe_pos[3][9:4]) : 7'd0;
      bcast_col_mask <= ref_pipe_active[3] ? col_mask(ref_pipe_pos[3][3:0]) : 7'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Pass boundaries
  // ---------------------------------------------------------------------------

  logic       ref_first;
  logic       ref_first_hold;
  logic [2:0] ref_last_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_first      <= 1'b0;
      ref_first_hold <= 1'b0;
      bcast_restart  <= 1'b0;
      ref_last_pipe  <= 3'd0;
      results_load   <= 1'b0;
    end else begin
      ref_first      <= ref_pipe_active[3] & (ref_pipe_pos[3] == 10'd0);
      ref_first_hold <= ref_first;
      bcast_restart  <= ref_first_hold;
      ref_last_pipe  <= {ref_last_pipe[1:0], ref_pipe_active[3] & (ref_pipe_pos[3] == LAST_PIXEL)};
      results_load   <= ref_last_pipe[2];
    end
  end

  // Held for a whole pass, so still valid when the sums are handed over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results_pair <= 2'd0;
      results_pass <= 2'd0;
      results_bank <= 1'b0;
    end else if (ref_pass_end) begin
      results_pair <= ref_pair;
      results_pass <= ref_pass;
      results_bank <= ref_bank;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gate enable
  // ---------------------------------------------------------------------------

  logic [5:0] drain_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= 6'd0;
    end else if (ref_active) begin
      drain_count <= DRAIN;
    end else if (drain_count != 6'd0) begin
      drain_count <= drain_count - 6'd1;
    end
  end

  assign corr_active = win_active | ref_active | (drain_count != 6'd0) | peak_busy;

endmodule
