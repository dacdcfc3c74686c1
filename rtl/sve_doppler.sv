// -----------------------------------------------------------------------------
// sve_doppler.sv  Centroid shift from the four look energies
// -----------------------------------------------------------------------------

module sve_doppler (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   start,
  input  logic        [3:0][17:0] energy,

  output logic                   centroid_valid,
  output logic signed [15:0]     centroid,

  output logic                   busy
);

  localparam logic [16:0] CENTRE = 17'd24576;

  // One restoring step: bring in the next dividend bit, subtract if it fits
  function automatic logic [20:0] divide_step(input logic [19:0] remainder,
                                              input logic        dividend_bit,
                                              input logic [19:0] denominator);
    logic [20:0] trial;
    logic [20:0] difference;
    trial      = {remainder, dividend_bit};
    difference = trial - 21'(denominator);
    if (trial >= 21'(denominator)) begin
      return {1'b1, difference[19:0]};
    end
    return {1'b0, trial[19:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1, sums
  // ---------------------------------------------------------------------------

  // The quotient num * 2^14 / den is below 3 * 2^14, so num / 4 is already
  // smaller than den and 16 steps give the whole quotient.
  logic        [19:0] doppler_s1_denominator;
  logic        [20:0] numerator;
  logic        [19:0] denominator;

  assign denominator = 20'(energy[0]) + 20'(energy[1]) + 20'(energy[2]) + 20'(energy[3]);
  assign numerator   = 21'(energy[1]) + (21'(energy[2]) << 1) + 21'(energy[3]) + (21'(energy[3]) << 1);

  // ---------------------------------------------------------------------------
  // Stage 2, restoring divide, two steps a cycle
  // ---------------------------------------------------------------------------

  logic        [19:0] doppler_s2_remainder;
  logic        [15:0] doppler_s2_quotient;
  logic               dividing;
  logic        [2:0]  step_count;
  logic               rounding;

  logic        [20:0] first_step;
  logic        [20:0] second_after_keep;
  logic        [20:0] second_after_subtract;
  logic        [20:0] second_step;

  // The second step is formed for both outcomes of the first, so its
  // subtract does not wait behind the first step's select.
  assign first_step            = divide_step(doppler_s2_remainder, doppler_s2_quotient[15], doppler_s1_denominator);
  assign second_after_keep     = divide_step({doppler_s2_remainder[18:0], doppler_s2_quotient[15]},
                                             doppler_s2_quotient[14], doppler_s1_denominator);
  assign second_after_subtract = divide_step(20'({doppler_s2_remainder, doppler_s2_quotient[15]} - 21'(doppler_s1_denominator)),
                                             doppler_s2_quotient[14], doppler_s1_denominator);
  assign second_step           = first_step[20] ? second_after_subtract : second_after_keep;

  // ---------------------------------------------------------------------------
  // Stage 3, round half to even, remove the offset
  // ---------------------------------------------------------------------------

  logic signed [15:0] doppler_s3_centroid;
  logic        [20:0] twice_remainder;
  logic               round_up;
  logic        [16:0] centred;

  assign twice_remainder = {doppler_s2_remainder, 1'b0};
  assign round_up        = (twice_remainder > 21'(doppler_s1_denominator))
                         || (twice_remainder == 21'(doppler_s1_denominator) && doppler_s2_quotient[0]);
  assign centred         = 17'(doppler_s2_quotient) - CENTRE + 17'(round_up);

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing       <= 1'b0;
      step_count     <= '0;
      rounding       <= 1'b0;
      centroid_valid <= 1'b0;
    end else begin
      centroid_valid <= rounding;
      rounding       <= dividing && step_count == 3'd7;
      if (start) begin
        dividing   <= 1'b1;
        step_count <= '0;
      end else if (dividing) begin
        dividing   <= (step_count != 3'd7);
        step_count <= step_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      doppler_s1_denominator <= denominator;
      doppler_s2_remainder   <= 20'(numerator[20:2]);
      doppler_s2_quotient    <= {numerator[1:0], 14'd0};
    end else if (dividing) begin
      doppler_s2_remainder <= second_step[19:0];
      doppler_s2_quotient  <= {doppler_s2_quotient[13:0], first_step[20], second_step[20]};
    end
    if (rounding) begin
      doppler_s3_centroid <= (doppler_s1_denominator == 20'd0) ? 16'sd0 : 16'(centred);
    end
  end

  assign centroid = doppler_s3_centroid;

  assign busy = dividing | rounding | centroid_valid;

endmodule
