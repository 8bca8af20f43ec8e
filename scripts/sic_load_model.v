// SIC_WORD load, behavioural

// Load order of release 2.2, or of release 2.1 with SIC_ORDER_2_1 defined
module sic_cone (CLK, RESET_B, SCE, SCD, check_p3, check_word_p3, check_bits, res_sic_word);
    input CLK;
    input RESET_B;
    input SCE;
    input SCD;
    input check_p3;
    input [6:0] check_word_p3;
    input [7:0] check_bits;
    output reg [31:0] res_sic_word;

    always @(posedge CLK or negedge RESET_B) begin
        if (!RESET_B) begin
            res_sic_word <= 32'd0;
`ifdef SIC_ORDER_2_1
        end else if (check_p3 && check_word_p3[6:5] == 2'd0) begin
            res_sic_word[check_word_p3[4:0]] <= check_bits[0];
`else
        end else if (check_p3 && check_word_p3[6:2] == 5'd0) begin
            res_sic_word[8*check_word_p3[1:0] +: 8] <= check_bits;
`endif
        end
    end
endmodule
