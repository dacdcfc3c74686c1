// -----------------------------------------------------------------------------
// sve_sram_model.sv  Behavioural two-port 512x32 SRAM with bit mask
// -----------------------------------------------------------------------------

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory [0:511];
  string       path;

  realtime     a_stamp   = -1.0;
  logic [8:0]  a_address = '0;
  logic        a_read    = 1'b0;
  logic        a_write   = 1'b0;

  realtime     b_stamp   = -1.0;
  logic [8:0]  b_address = '0;
  logic        b_read    = 1'b0;
  logic        b_write   = 1'b0;

  // The testbench tells the macros apart by a part of this path (look0, surf).
  // In a flattened netlist the instance names carry the hierarchy in escaped
  // form, so only a substring match is reliable.
  initial begin
    path = $sformatf("%m");
    sve_sram_monitor_pkg::register_instance(path);
  end

  // ---------------------------------------------------------------------------
  // Port A
  // ---------------------------------------------------------------------------

  always @(posedge A_CLK) begin
    if (A_DLY !== 1'b1)
      sve_sram_monitor_pkg::note_error(path, "A_DLY is not tied to 1");
    if (A_BIST_EN !== 1'b0)
      sve_sram_monitor_pkg::note_error(path, "A_BIST_EN is used");

    a_stamp   = $realtime;
    a_address = A_ADDR;
    a_read    = A_BIST_EN == 1'b0 && A_MEN && A_REN;
    a_write   = A_BIST_EN == 1'b0 && A_MEN && A_WEN;

    if (b_stamp == a_stamp && b_address == a_address && ((a_write && (b_read || b_write)) || (a_read && b_write)))
      sve_sram_monitor_pkg::note_error(path, $sformatf("ports A and B collide at word %0d", a_address));

    if (a_write) begin
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      sve_sram_monitor_pkg::note_write(path, A_ADDR, A_DIN, A_BM);
    end

    // Write-through shows the updated word
    if (a_read && a_write)
      A_DOUT <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
    else if (a_read)
      A_DOUT <= memory[A_ADDR];
  end

  // ---------------------------------------------------------------------------
  // Port B
  // ---------------------------------------------------------------------------

  always @(posedge B_CLK) begin
    if (B_DLY !== 1'b1)
      sve_sram_monitor_pkg::note_error(path, "B_DLY is not tied to 1");
    if (B_BIST_EN !== 1'b0)
      sve_sram_monitor_pkg::note_error(path, "B_BIST_EN is used");

    b_stamp   = $realtime;
    b_address = B_ADDR;
    b_read    = B_BIST_EN == 1'b0 && B_MEN && B_REN;
    b_write   = B_BIST_EN == 1'b0 && B_MEN && B_WEN;

    if (a_stamp == b_stamp && a_address == b_address && ((b_write && (a_read || a_write)) || (b_read && a_write)))
      sve_sram_monitor_pkg::note_error(path, $sformatf("ports A and B collide at word %0d", b_address));

    if (b_write) begin
      memory[B_ADDR] <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
      sve_sram_monitor_pkg::note_write(path, B_ADDR, B_DIN, B_BM);
    end

    if (b_read && b_write)
      B_DOUT <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
    else if (b_read)
      B_DOUT <= memory[B_ADDR];
  end

endmodule
