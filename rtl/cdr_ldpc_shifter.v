// LDPC LLR rotator

module cdr_ldpc_shifter (
    input  wire [63:0] data_in,
    input  wire [2:0]  amount,
    output wire [63:0] data_out
);

    // output lane i takes input lane (i + amount) mod 8
    wire [63:0] by_one;
    wire [63:0] by_two;

    assign by_one = amount[0] ? {data_in[7:0], data_in[63:8]} : data_in;
    assign by_two = amount[1] ? {by_one[15:0], by_one[63:16]} : by_one;
    assign data_out = amount[2] ? {by_two[31:0], by_two[63:32]} : by_two;

endmodule
