// Reset synchronizer

module cdr_reset_sync (
  input  clk,
  input  rst_n,
  input  scan_mode,
  output rst_sync_n
);

  reg first_stage;
  reg second_stage;

  // Assert at once, release two edges later
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Hand the pin straight through in scan mode so that the tester controls every reset
  // The bypass is a kit mux cell, as in the clock muxes, because synthesis builds a mux written as logic with a
  // term rst_n AND second_stage, through which the raw reset reaches every flip-flop of the domain outside scan mode.
  sg13g2_mux2_1 u_bypass (
    .A0(second_stage),
    .A1(rst_n),
    .S(scan_mode),
    .X(rst_sync_n)
  );

endmodule
