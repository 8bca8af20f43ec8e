// Memory BIST read checker

module cdr_mbist_checker #(
  parameter WIDTH = 32
) (
  input             clk,
  input             rst_n,
  input             clear,
  input             read,
  input             expected,
  input [WIDTH-1:0] rdata,
  output            fail
);

  reg [1:0] read_delay;
  reg [1:0] expected_delay;
  reg       fail_flag;

  // Follow each read to its data, two cycles later
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= 2'b00;
      expected_delay <= 2'b00;
    end else begin
      read_delay <= {read_delay[0], read};
      expected_delay <= {expected_delay[0], expected};
    end
  end

  // Compare against the solid background
  wire mismatch = read_delay[1] & (rdata != {WIDTH{expected_delay[1]}});

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_flag <= 1'b0;
    end else if (clear) begin
      fail_flag <= 1'b0;
    end else if (mismatch) begin
      fail_flag <= 1'b1;
    end
  end

  assign fail = fail_flag;

endmodule
