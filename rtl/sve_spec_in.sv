// -----------------------------------------------------------------------------
// sve_spec_in.sv  Spectrum port, chip framing, chip context queue
// -----------------------------------------------------------------------------

module sve_spec_in (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               spec_valid,
  output logic               spec_ready,
  input  logic               spec_sop,
  input  logic        [31:0] spec_data,

  input  logic               enable,
  input  logic               bank_release,
  input  logic               ctx_pop,
  input  logic               centroid_valid,
  input  logic signed [15:0] centroid,

  output logic               sample_valid,
  output logic signed [15:0] sample_i,
  output logic signed [15:0] sample_q,
  output logic        [3:0]  sample_bin,
  output logic        [1:0]  sample_look,
  output logic        [5:0]  sample_range,
  output logic               sample_bank,
  output logic        [4:0]  sample_shift,
  output logic               flush,
  output logic               flush_bank,

  output logic               ctx_valid,
  output logic        [15:0] ctx_chip_id,
  output logic signed [15:0] ctx_along_scale,
  output logic signed [15:0] ctx_cross_scale,
  output logic signed [15:0] ctx_centroid,

  output logic               chip_committed,
  output logic               framing_error
);

  localparam int CONTEXTS = 3;
  localparam int BANKS    = 2;

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return (entry == 2'(CONTEXTS - 1)) ? 2'd0 : entry + 2'd1;
  endfunction

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  // Valid and data are sampled every cycle with no logic in front, because
  // the pins leave under 3 ns. Acceptance is judged one cycle later from the
  // ready value that was on the pin.
  logic        port_valid;
  logic        port_sop;
  logic [31:0] port_data;
  logic        port_ready;
  logic        ready;
  logic        accepted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= spec_valid;
      port_ready <= ready;
    end
  end

  always_ff @(posedge clk) begin
    port_sop  <= spec_sop;
    port_data <= spec_data;
  end

  assign accepted   = port_valid & port_ready;
  assign spec_ready = ready;

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  logic [1:0]  skid_count;
  logic        skid_sop  [2];
  logic [31:0] skid_data [2];

  logic        head_valid;
  logic        head_sop;
  logic [31:0] head_data;
  logic        take;
  logic        pop;
  logic        push;
  logic [1:0]  skid_count_next;
  logic        push_slot;

  assign head_valid      = (skid_count != 2'd0) | accepted;
  assign head_sop        = (skid_count != 2'd0) ? skid_sop[0] : port_sop;
  assign head_data       = (skid_count != 2'd0) ? skid_data[0] : port_data;
  assign pop             = take & (skid_count != 2'd0);
  assign push            = accepted & ~(take & (skid_count == 2'd0));
  assign skid_count_next = skid_count + 2'(push) - 2'(pop);
  assign push_slot       = (skid_count == 2'd2) | ((skid_count == 2'd1) & ~pop);

  // Ready must leave room for the word now in the port register and for one
  // more that may be accepted while the new ready value travels out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
      ready      <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      ready      <= (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~ready);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      skid_sop[0]  <= skid_sop[1];
      skid_data[0] <= skid_data[1];
    end
    if (push) begin
      skid_sop[push_slot]  <= port_sop;
      skid_data[push_slot] <= port_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Chip framing
  // ---------------------------------------------------------------------------

  logic        chip_open;
  logic        in_header;
  logic [1:0]  header_count;
  logic [11:0] sample_count;
  logic        dropping;
  logic        bank_parity;
  logic [4:0]  chip_shift;
  logic [1:0]  banks_free;

  logic [1:0]  ctx_used;
  logic [1:0]  ctx_committed;
  logic [1:0]  head_entry;
  logic [1:0]  tail_entry;
  logic [1:0]  open_entry;
  logic [1:0]  centroid_entry;

  logic        can_start;
  logic        cut;
  logic        start;
  logic        drop;
  logic        header;
  logic        sample;
  logic        commit;
  logic        pop_live;

  assign can_start = enable & (banks_free != 2'd0) & (ctx_used != 2'(CONTEXTS));
  assign cut       = head_valid &  head_sop &  chip_open;
  assign start     = head_valid &  head_sop & ~chip_open & can_start;
  assign drop      = head_valid & ~head_sop & ~chip_open & can_start;
  assign header    = head_valid & ~head_sop &  chip_open &  in_header;
  assign sample    = head_valid & ~head_sop &  chip_open & ~in_header;
  assign commit    = sample & (sample_count == 12'd4095);
  assign pop_live  = ctx_pop & (ctx_committed != 2'd0);

  // A cut chip gives back its bank and context entry in the cycle it is cut,
  // and its spec_sop word waits in the buffer to open the next chip.
  assign take = start | drop | header | sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_open      <= 1'b0;
      in_header      <= 1'b0;
      header_count   <= '0;
      sample_count   <= '0;
      dropping       <= 1'b0;
      bank_parity    <= 1'b0;
      banks_free     <= 2'(BANKS);
      flush          <= 1'b0;
      flush_bank     <= 1'b0;
      sample_valid   <= 1'b0;
      chip_committed <= 1'b0;
      framing_error  <= 1'b0;
    end else begin
      flush          <= cut;
      flush_bank     <= bank_parity;
      sample_valid   <= sample;
      chip_committed <= commit;
      framing_error  <= cut | (drop & ~dropping);
      banks_free     <= banks_free - 2'(start) + 2'(cut) + 2'(bank_release);

      if (start) begin
        chip_open    <= 1'b1;
        in_header    <= 1'b1;
        header_count <= 2'd1;
        dropping     <= 1'b0;
      end else if (cut) begin
        chip_open <= 1'b0;
      end else if (drop) begin
        dropping <= 1'b1;
      end else if (header) begin
        header_count <= header_count + 2'd1;
        in_header    <= (header_count != 2'd3);
        sample_count <= '0;
      end else if (sample) begin
        sample_count <= sample_count + 12'd1;
        if (commit) begin
          chip_open   <= 1'b0;
          bank_parity <= ~bank_parity;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header && header_count == 2'd1) begin
      chip_shift <= head_data[4:0];
    end
    if (sample) begin
      sample_i     <= head_data[31:16];
      sample_q     <= head_data[15:0];
      sample_bin   <= sample_count[3:0];
      sample_look  <= sample_count[5:4];
      sample_range <= sample_count[11:6];
      sample_bank  <= bank_parity;
      sample_shift <= chip_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Chip context queue
  // ---------------------------------------------------------------------------

  // Entries are pushed at spec_sop, committed with sample 4,095 and popped by
  // the estimator. The centroid arrives later for each committed chip in turn.
  logic        [15:0] entry_chip_id     [CONTEXTS];
  logic signed [15:0] entry_along_scale [CONTEXTS];
  logic signed [15:0] entry_cross_scale [CONTEXTS];
  logic signed [15:0] entry_centroid    [CONTEXTS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_used       <= '0;
      ctx_committed  <= '0;
      head_entry     <= '0;
      tail_entry     <= '0;
      open_entry     <= '0;
      centroid_entry <= '0;
    end else begin
      ctx_used      <= ctx_used + 2'(start) - 2'(cut) - 2'(pop_live);
      ctx_committed <= ctx_committed + 2'(commit) - 2'(pop_live);
      if (start) begin
        open_entry <= tail_entry;
        tail_entry <= next_entry(tail_entry);
      end else if (cut) begin
        tail_entry <= open_entry;
      end
      if (pop_live) begin
        head_entry <= next_entry(head_entry);
      end
      if (centroid_valid) begin
        centroid_entry <= next_entry(centroid_entry);
      end
    end
  end

  // Entry field gates, one for each field of all three entries
  logic along_scale_load;
  logic cross_scale_load;
  logic chip_id_clk;
  logic along_scale_clk;
  logic cross_scale_clk;
  logic centroid_clk;

  assign along_scale_load = header & (header_count == 2'd2);
  assign cross_scale_load = header & (header_count == 2'd3);

  sve_clock_gate u_entry_chip_id_gate (
    .clk_in      (clk),
    .enable      (start),
    .test_enable (scan_en),
    .clk_out     (chip_id_clk)
  );

  sve_clock_gate u_entry_along_scale_gate (
    .clk_in      (clk),
    .enable      (along_scale_load),
    .test_enable (scan_en),
    .clk_out     (along_scale_clk)
  );

  sve_clock_gate u_entry_cross_scale_gate (
    .clk_in      (clk),
    .enable      (cross_scale_load),
    .test_enable (scan_en),
    .clk_out     (cross_scale_clk)
  );

  sve_clock_gate u_entry_centroid_gate (
    .clk_in      (clk),
    .enable      (centroid_valid),
    .test_enable (scan_en),
    .clk_out     (centroid_clk)
  );

  always_ff @(posedge chip_id_clk) begin
    entry_chip_id[tail_entry] <= head_data[15:0];
  end

  always_ff @(posedge along_scale_clk) begin
    entry_along_scale[open_entry] <= head_data[15:0];
  end

  always_ff @(posedge cross_scale_clk) begin
    entry_cross_scale[open_entry] <= head_data[15:0];
  end

  always_ff @(posedge centroid_clk) begin
    entry_centroid[centroid_entry] <= centroid;
  end

  assign ctx_valid       = (ctx_committed != 2'd0);
  assign ctx_chip_id     = entry_chip_id[head_entry];
  assign ctx_along_scale = entry_along_scale[head_entry];
  assign ctx_cross_scale = entry_cross_scale[head_entry];
  assign ctx_centroid    = entry_centroid[head_entry];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && skid_count == 2'd2 && !pop));
    end
  end

endmodule
