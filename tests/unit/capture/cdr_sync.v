// Synchronizer stand-in for the capture bench

module cdr_sync #(
  parameter WIDTH = 1
) (
  input              clk,
  input              rst_n,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] stages [0:1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages[0] <= {WIDTH{1'b0}};
      stages[1] <= {WIDTH{1'b0}};
    end else begin
      stages[0] <= d;
      stages[1] <= stages[0];
    end
  end

  assign q = stages[1];

endmodule
