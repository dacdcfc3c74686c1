// -----------------------------------------------------------------------------
// sve_record_out.sv  Record register, skid slot and record credits
// -----------------------------------------------------------------------------

module sve_record_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        record_valid,
  input  logic [79:0] record_data,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [79:0] rec_data,

  input  logic        credit_take,
  output logic        credit_available,

  output logic        record_taken
);

  logic        skid_valid;
  logic [79:0] skid_data;
  logic        take;
  logic [1:0]  credit_count;
  logic [1:0]  credit_next;

  assign take = rec_valid & rec_ready;

  // ---------------------------------------------------------------------------
  // Output slot and skid slot
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!rec_valid || take) begin
        rec_valid  <= skid_valid | record_valid;
        skid_valid <= skid_valid & record_valid;
      end else begin
        skid_valid <= skid_valid | record_valid;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= '0;
    end else if (!rec_valid || take) begin
      rec_data <= skid_valid ? skid_data : record_data;
    end
  end

  // Skid bank gate
  logic skid_data_enable;
  logic skid_clk;

  assign skid_data_enable = record_valid & (skid_valid | (rec_valid & ~rec_ready));

  sve_clock_gate u_skid_data_gate (
    .clk_in      (clk),
    .enable      (skid_data_enable),
    .test_enable (scan_en),
    .clk_out     (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= record_data;
  end

  // ---------------------------------------------------------------------------
  // Record credits
  // ---------------------------------------------------------------------------

  always_comb begin
    credit_next = credit_count;
    if (credit_take && !take) begin
      credit_next = credit_count - 2'd1;
    end
    if (take && !credit_take) begin
      credit_next = credit_count + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_count     <= 2'd2;
      credit_available <= 1'b1;
      record_taken     <= 1'b0;
    end else begin
      credit_count     <= credit_next;
      credit_available <= credit_next != 2'd0;
      record_taken     <= take;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Credits bound the records in flight to the two slots, so a record never
  // arrives while both are full and a credit is never taken when none is left.
  assert property (@(posedge clk) disable iff (!rst_n) !(record_valid && skid_valid && rec_valid && !take));

  assert property (@(posedge clk) disable iff (!rst_n) !(credit_take && !credit_available));

endmodule
