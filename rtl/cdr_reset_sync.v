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
  assign rst_sync_n = scan_mode ? rst_n : second_stage;

endmodule
