// Serial multiply by an 8-bit factor
module cdr_corr_scale #(
    parameter WIDTH = 32
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               start,
    input  wire [7:0]         factor,
    input  wire [WIDTH-1:0]   value,
    output reg                done,
    output wire [WIDTH+7:0]   product
);

reg [WIDTH:0]   upper;
reg [7:0]       lower;
reg [WIDTH-1:0] addend;
reg [3:0]       count;
reg             running;

// Add the value for the lowest factor bit left, then shift the pair right
wire [WIDTH:0] sum = upper + {1'b0, addend};

// Select the next addend a cycle early to keep the bit fanout off the adder path
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        upper <= {(WIDTH + 1){1'b0}};
        lower <= 8'd0;
        addend <= {WIDTH{1'b0}};
        count <= 4'd0;
        running <= 1'b0;
        done <= 1'b0;
    end else if (start) begin
        upper <= {(WIDTH + 1){1'b0}};
        lower <= factor;
        addend <= factor[0] ? value : {WIDTH{1'b0}};
        count <= 4'd8;
        running <= 1'b1;
        done <= 1'b0;
    end else if (running) begin
        upper <= {1'b0, sum[WIDTH:1]};
        lower <= {sum[0], lower[7:1]};
        addend <= lower[1] ? value : {WIDTH{1'b0}};
        count <= count - 4'd1;
        running <= count != 4'd1;
        done <= count == 4'd1;
    end else begin
        done <= 1'b0;
    end
end

assign product = {upper[WIDTH-1:0], lower};

endmodule
