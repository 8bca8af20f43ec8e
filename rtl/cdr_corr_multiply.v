// Two-stage signed 12 x 12 multiplier
module cdr_corr_multiply (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [11:0] multiplicand,
    input  wire [11:0] multiplier,
    output reg  [23:0] product
);

// Split the multiplier into a signed high part and an unsigned low part
wire signed [11:0] operand = multiplicand;
wire signed [5:0]  high_part = multiplier[11:6];
wire signed [6:0]  low_part = {1'b0, multiplier[5:0]};

reg signed [17:0] partial_high;
reg signed [18:0] partial_low;

// Form the two partial products
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        partial_high <= 18'sd0;
        partial_low <= 19'sd0;
    end else begin
        partial_high <= operand * high_part;
        partial_low <= operand * low_part;
    end
end

// Add them with the high part weighted by 64
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        product <= 24'd0;
    end else begin
        product <= {partial_high, 6'd0} + {{5{partial_low[18]}}, partial_low};
    end
end

endmodule
