// -----------------------------------------------------------------------------
// sve_apb_regs.sv  APB3 registers and pclk side of the crossings
// -----------------------------------------------------------------------------

module sve_apb_regs
  import sve_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        ctrl_enable,
  output logic        apb_running,
  output logic        clear_request,
  output logic        snapshot_acknowledge,

  input  logic        core_running,
  input  logic        clear_acknowledge,
  input  logic        snapshot_request,
  input  logic [15:0] snapshot_chips,
  input  logic [15:0] snapshot_records,
  input  logic [15:0] snapshot_framing,
  input  logic [15:0] snapshot_last_id,
  input  logic [11:0] snapshot_range0,
  input  logic [11:0] snapshot_range1,
  input  logic [11:0] snapshot_range2,
  input  logic        snapshot_busy
);

  // ---------------------------------------------------------------------------
  // Synchronizers from clk_core
  // ---------------------------------------------------------------------------

  logic listen;
  logic clear_acknowledge_sync;
  logic snapshot_request_sync;

  sve_sync_bit #(.RESET_VALUE(1'b0)) u_sync_core_running (
    .clk      (pclk),
    .rst_n    (presetn),
    .data_in  (core_running),
    .data_out (listen)
  );

  sve_sync_bit #(.RESET_VALUE(1'b0)) u_sync_clear_acknowledge (
    .clk      (pclk),
    .rst_n    (presetn),
    .data_in  (clear_acknowledge),
    .data_out (clear_acknowledge_sync)
  );

  sve_sync_bit #(.RESET_VALUE(1'b0)) u_sync_snapshot_request (
    .clk      (pclk),
    .rst_n    (presetn),
    .data_in  (snapshot_request),
    .data_out (snapshot_request_sync)
  );

  // Tells the core that this side is out of reset and has seen the core running
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_running <= 1'b0;
    end else begin
      apb_running <= listen;
    end
  end

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------

  logic        access;
  logic        write_access;
  logic        core_write_refused;
  logic        mapped;
  logic        writable;
  logic [31:0] read_value;
  logic        ctrl_write;
  logic        clear_write;

  assign access       = apb_psel & ~apb_pready;
  assign write_access = access & apb_pwrite;

  always_comb begin
    mapped   = 1'b1;
    writable = 1'b0;
    case (apb_paddr)
      REG_CTRL,
      REG_CLEAR: writable = 1'b1;
      REG_ID,
      REG_STATUS,
      REG_CHIPS,
      REG_RECORDS,
      REG_FRAMING,
      REG_LAST_ID,
      REG_RANGE01,
      REG_RANGE2: writable = 1'b0;
      default: mapped = 1'b0;
    endcase
  end

  // CTRL and CLEAR act in clk_core, so they are refused while the core is seen in reset
  assign core_write_refused = writable & ~listen;
  assign ctrl_write         = write_access & (apb_paddr == REG_CTRL) & listen;
  assign clear_write        = write_access & (apb_paddr == REG_CLEAR) & apb_pwdata[0];

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic [15:0] chips;
  logic [15:0] records;
  logic [15:0] framing;
  logic [15:0] last_id;
  logic [11:0] range0;
  logic [11:0] range1;
  logic [11:0] range2;
  logic        engine_busy;
  logic        clear_wanted;
  logic        clear_pending;

  assign clear_pending = clear_wanted | clear_request | clear_acknowledge_sync;

  always_comb begin
    case (apb_paddr)
      REG_ID:      read_value = ID_VALUE;
      REG_CTRL:    read_value = {31'd0, ctrl_enable};
      REG_STATUS:  read_value = {29'd0, engine_busy, clear_pending, ~listen};
      REG_CHIPS:   read_value = {16'd0, chips};
      REG_RECORDS: read_value = {16'd0, records};
      REG_FRAMING: read_value = {16'd0, framing};
      REG_LAST_ID: read_value = {16'd0, last_id};
      REG_RANGE01: read_value = {4'd0, range1, 4'd0, range0};
      REG_RANGE2:  read_value = {20'd0, range2};
      default:     read_value = 32'd0;
    endcase
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready <= access;
      if (access) begin
        apb_pslverr <= ~mapped | (apb_pwrite & (~writable | core_write_refused));
        apb_prdata  <= apb_pwrite ? 32'd0 : read_value;
      end
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      ctrl_enable <= 1'b1;
    end else if (ctrl_write) begin
      ctrl_enable <= apb_pwdata[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Counter clear handshake
  // ---------------------------------------------------------------------------

  // A core reset drops any clear in progress, because the reset has already
  // cleared the counters and a request left high would clear them again.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      clear_wanted  <= 1'b0;
      clear_request <= 1'b0;
    end else if (!listen) begin
      clear_wanted  <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      if (clear_write) begin
        clear_wanted <= 1'b1;
      end else if (!clear_request && !clear_acknowledge_sync) begin
        clear_wanted <= 1'b0;
      end
      if (clear_acknowledge_sync) begin
        clear_request <= 1'b0;
      end else if (clear_wanted) begin
        clear_request <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status snapshot copy
  // ---------------------------------------------------------------------------

  logic snapshot_copy;

  assign snapshot_copy = snapshot_request_sync & ~snapshot_acknowledge;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= listen & snapshot_request_sync;
    end
  end

  // The core holds the snapshot from before its request rose until this
  // acknowledge has crossed back, so the copy is taken from stable data.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      chips       <= '0;
      records     <= '0;
      framing     <= '0;
      last_id     <= '0;
      range0      <= '0;
      range1      <= '0;
      range2      <= '0;
      engine_busy <= 1'b0;
    end else if (!listen) begin
      chips       <= '0;
      records     <= '0;
      framing     <= '0;
      last_id     <= '0;
      range0      <= '0;
      range1      <= '0;
      range2      <= '0;
      engine_busy <= 1'b0;
    end else if (snapshot_copy) begin
      chips       <= snapshot_chips;
      records     <= snapshot_records;
      framing     <= snapshot_framing;
      last_id     <= snapshot_last_id;
      range0      <= snapshot_range0;
      range1      <= snapshot_range1;
      range2      <= snapshot_range2;
      engine_busy <= snapshot_busy;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // A transfer stays in its access phase until pready
  assert property (@(posedge pclk) disable iff (!presetn) !(apb_pready && !(apb_psel && apb_penable)));

endmodule
