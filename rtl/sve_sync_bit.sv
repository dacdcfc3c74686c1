// -----------------------------------------------------------------------------
// sve_sync_bit.sv  Two-flop synchronizer for one level
// -----------------------------------------------------------------------------

module sve_sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic sync_stage1_reg;
  logic sync_stage2_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1_reg <= RESET_VALUE;
      sync_stage2_reg <= RESET_VALUE;
    end else begin
      sync_stage1_reg <= data_in;
      sync_stage2_reg <= sync_stage1_reg;
    end
  end

  assign data_out = sync_stage2_reg;

endmodule
