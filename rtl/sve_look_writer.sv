// -----------------------------------------------------------------------------
// sve_look_writer.sv  Byte-masked look writes and look energies
// -----------------------------------------------------------------------------

module sve_look_writer (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   intensity_valid,
  input  logic        [7:0]      intensity_value,
  input  logic        [3:0]      intensity_index,
  input  logic        [1:0]      intensity_look,
  input  logic        [5:0]      intensity_range,
  input  logic                   intensity_bank,

  input  logic                   flush,
  input  logic                   flush_bank,

  output logic        [3:0]      write_enable,
  output logic        [3:0][8:0] write_address,
  output logic        [3:0][31:0] write_data,
  output logic        [3:0][31:0] write_mask,

  output logic                   chip_ready,
  output logic        [3:0][17:0] energy,

  output logic                   busy
);

  logic       live;
  logic       first_of_look;
  logic       last_of_chip;

  assign live          = intensity_valid & ~(flush & (intensity_bank == flush_bank));
  assign first_of_look = (intensity_range == 6'd0) && (intensity_index == 4'd0);
  assign last_of_chip  = (intensity_look == 2'd3) && (intensity_range == 6'd63) && (intensity_index == 4'd15);

  // ---------------------------------------------------------------------------
  // Write registers, one set beside each macro
  // ---------------------------------------------------------------------------

  // The byte and its lane enable are held once and fanned out to the four
  // lanes, because every write carries a single pixel.
  logic [3:0]      write_pending;
  logic [3:0][8:0] write_word;
  logic [3:0][7:0] write_byte;
  logic [3:0][3:0] write_lane;
  logic            last_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= '0;
      last_pending  <= 1'b0;
      chip_ready    <= 1'b0;
    end else begin
      for (int look = 0; look < 4; look++) begin
        write_pending[look] <= live && (intensity_look == 2'(look));
      end
      last_pending <= live & last_of_chip;
      chip_ready   <= last_pending;
    end
  end

  always_ff @(posedge clk) begin
    for (int look = 0; look < 4; look++) begin
      if (live && intensity_look == 2'(look)) begin
        write_word[look] <= {intensity_bank, intensity_range, intensity_index[3:2]};
        write_byte[look] <= intensity_value;
        write_lane[look] <= 4'b0001 << intensity_index[1:0];
      end
    end
  end

  always_comb begin
    for (int look = 0; look < 4; look++) begin
      write_enable[look]  = write_pending[look];
      write_address[look] = write_word[look];
      write_data[look]    = {4{write_byte[look]}};
      for (int lane = 0; lane < 4; lane++) begin
        write_mask[look][8*lane +: 8] = {8{write_lane[look][lane]}};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Look energies
  // ---------------------------------------------------------------------------

  // Each sum restarts on the first pixel out of its look, so a cut chip
  // leaves nothing behind for the next one.
  always_ff @(posedge clk) begin
    for (int look = 0; look < 4; look++) begin
      if (live && intensity_look == 2'(look)) begin
        energy[look] <= (first_of_look ? 18'd0 : energy[look]) + 18'(intensity_value);
      end
    end
  end

  assign busy = (|write_pending) | last_pending | chip_ready;

endmodule
