// Capture ADC word pairing

module cdr_capture_adc (
  input             adc_clk,
  input             adc_rst_n,
  input      [11:0] adc_data,
  input             adc_iq,
  output reg [23:0] holding,
  output reg        flag
);

  reg [11:0] in_phase;
  reg        in_phase_valid;

  // Pair I then Q
  // A second I replaces the first, and a Q with no I before it is dropped, so the pairing realigns on the next I.
  always @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      in_phase <= 12'd0;
      in_phase_valid <= 1'b0;
      holding <= 24'd0;
      flag <= 1'b0;
    end else if (!adc_iq) begin
      in_phase <= adc_data;
      in_phase_valid <= 1'b1;
    end else if (in_phase_valid) begin
      holding <= {in_phase, adc_data};
      flag <= ~flag;
      in_phase_valid <= 1'b0;
    end
  end

endmodule
