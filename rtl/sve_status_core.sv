// -----------------------------------------------------------------------------
// sve_status_core.sv  Status counters and core side of the crossings
// -----------------------------------------------------------------------------

module sve_status_core (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        chip_committed,
  input  logic        framing_error,
  input  logic        record_taken,
  input  logic        busy,
  input  logic [15:0] last_chip_id,
  input  logic [11:0] last_range0,
  input  logic [11:0] last_range1,
  input  logic [11:0] last_range2,

  output logic        enable,

  input  logic        ctrl_enable,
  input  logic        apb_running,
  input  logic        clear_request,
  input  logic        snapshot_acknowledge,

  output logic        core_running,
  output logic        clear_acknowledge,
  output logic        snapshot_request,
  output logic [15:0] snapshot_chips,
  output logic [15:0] snapshot_records,
  output logic [15:0] snapshot_framing,
  output logic [15:0] snapshot_last_id,
  output logic [11:0] snapshot_range0,
  output logic [11:0] snapshot_range1,
  output logic [11:0] snapshot_range2,
  output logic        snapshot_busy
);

  // ---------------------------------------------------------------------------
  // Synchronizers from pclk
  // ---------------------------------------------------------------------------

  logic listen;
  logic clear_request_sync;
  logic snapshot_acknowledge_sync;

  // Enable resets low so that a core reset alone never opens the engine for
  // the two cycles before a cleared CTRL.ENABLE has crossed again.
  sve_sync_bit #(.RESET_VALUE(1'b0)) u_sync_enable (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ctrl_enable),
    .data_out (enable)
  );

  sve_sync_bit #(.RESET_VALUE(1'b0)) u_sync_apb_running (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (apb_running),
    .data_out (listen)
  );

  sve_sync_bit #(.RESET_VALUE(1'b0)) u_sync_clear_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (clear_request),
    .data_out (clear_request_sync)
  );

  sve_sync_bit #(.RESET_VALUE(1'b0)) u_sync_snapshot_acknowledge (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (snapshot_acknowledge),
    .data_out (snapshot_acknowledge_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Counter clear
  // ---------------------------------------------------------------------------

  logic clear_seen;
  logic clear_fire;
  logic snapshot_after_clear;
  logic fresh_snapshot_done;

  assign clear_fire          = listen & clear_request_sync & ~clear_seen;
  assign fresh_snapshot_done = snapshot_request & snapshot_acknowledge_sync & snapshot_after_clear;

  // The acknowledge waits for a snapshot taken after the clear, so that the
  // pclk copies are already cleared when STATUS stops showing the clear pending.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen        <= 1'b0;
      clear_acknowledge <= 1'b0;
    end else begin
      clear_seen        <= listen & clear_request_sync;
      clear_acknowledge <= listen & clear_request_sync & clear_seen & (clear_acknowledge | fresh_snapshot_done);
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  logic [15:0] chips_count;
  logic [15:0] records_count;
  logic [15:0] framing_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chips_count   <= '0;
      records_count <= '0;
      framing_count <= '0;
    end else if (clear_fire) begin
      // Release 1.2: an event at the clearing edge is the first of the new count
      chips_count   <= 16'(chip_committed);
      records_count <= 16'(record_taken);
      framing_count <= 16'(framing_error);
    end else begin
      chips_count   <= chips_count + 16'(chip_committed);
      records_count <= records_count + 16'(record_taken);
      framing_count <= framing_count + 16'(framing_error);
    end
  end

  // ---------------------------------------------------------------------------
  // Status snapshot
  // ---------------------------------------------------------------------------

  logic snapshot_capture;

  assign snapshot_capture = listen & ~snapshot_request & ~snapshot_acknowledge_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_request     <= 1'b0;
      snapshot_after_clear <= 1'b0;
    end else if (!listen) begin
      snapshot_request     <= 1'b0;
      snapshot_after_clear <= 1'b0;
    end else if (snapshot_capture) begin
      snapshot_request     <= 1'b1;
      snapshot_after_clear <= clear_seen;
    end else if (snapshot_acknowledge_sync) begin
      snapshot_request     <= 1'b0;
    end
  end

  // Held from capture until the next capture, which waits for the acknowledge
  // to fall. The pclk side copies these on a synchronized request and learns
  // of a core reset only through its synchronizer, so they have no reset: a
  // core reset must not change them while a copy can still sample them. The
  // pclk side zeroes its copies while it sees the core in reset, and copies
  // only on a request raised after a capture.
  always_ff @(posedge clk) begin
    if (snapshot_capture) begin
      snapshot_chips   <= chips_count;
      snapshot_records <= records_count;
      snapshot_framing <= framing_count;
      snapshot_last_id <= last_chip_id;
      snapshot_range0  <= last_range0;
      snapshot_range1  <= last_range1;
      snapshot_range2  <= last_range2;
      snapshot_busy    <= busy;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n) !(clear_acknowledge && !clear_seen));

endmodule
