// -----------------------------------------------------------------------------
// sve_reset_sync.sv  Reset with asynchronous assert, synchronous release
// -----------------------------------------------------------------------------

module sve_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic release_stage1_reg;
  logic release_stage2_reg;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_stage1_reg <= 1'b0;
      release_stage2_reg <= 1'b0;
    end else begin
      release_stage1_reg <= 1'b1;
      release_stage2_reg <= release_stage1_reg;
    end
  end

  // Scan mode takes the pin directly so that the tester controls every reset
  assign rst_out_n = scan_mode ? rst_in_n : release_stage2_reg;

endmodule
