// Correlator lane
module cdr_corr_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sample_valid,
    input  wire        sample_last,
    input  wire [11:0] carrier_re,
    input  wire [11:0] carrier_im,
    input  wire [5:0]  reference_re,
    input  wire [5:0]  reference_im,
    output reg  [28:0] total_re,
    output reg  [28:0] total_im
);

reg               product_valid;
reg               product_last;
reg signed [16:0] product_rr;
reg signed [16:0] product_ii;
reg signed [16:0] product_ir;
reg signed [16:0] product_ri;
reg               term_valid;
reg               term_last;
reg signed [17:0] term_re;
reg signed [17:0] term_im;
reg signed [28:0] sum_re;
reg signed [28:0] sum_im;

wire signed [11:0] data_re = carrier_re;
wire signed [11:0] data_im = carrier_im;
reg signed [5:0]  weight_re;
reg signed [5:0]  weight_im;

// Keep a local copy of the broadcast reference
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        weight_re <= 6'sd0;
        weight_im <= 6'sd0;
    end else begin
        weight_re <= reference_re;
        weight_im <= reference_im;
    end
end

// Multiply by the conjugate reference
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        product_valid <= 1'b0;
        product_last <= 1'b0;
        product_rr <= 17'sd0;
        product_ii <= 17'sd0;
        product_ir <= 17'sd0;
        product_ri <= 17'sd0;
    end else begin
        product_valid <= sample_valid;
        product_last <= sample_last;
        product_rr <= data_re * weight_re;
        product_ii <= data_im * weight_im;
        product_ir <= data_im * weight_re;
        product_ri <= data_re * weight_im;
    end
end

// Combine real and imaginary parts
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        term_valid <= 1'b0;
        term_last <= 1'b0;
        term_re <= 18'sd0;
        term_im <= 18'sd0;
    end else begin
        term_valid <= product_valid;
        term_last <= product_last;
        term_re <= product_rr + product_ii;
        term_im <= product_ir - product_ri;
    end
end

// Accumulate one pass and hand the total over at its end
wire signed [28:0] next_re = sum_re + {{11{term_re[17]}}, term_re};
wire signed [28:0] next_im = sum_im + {{11{term_im[17]}}, term_im};

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        sum_re <= 29'sd0;
        sum_im <= 29'sd0;
        total_re <= 29'd0;
        total_im <= 29'd0;
    end else if (term_valid) begin
        if (term_last) begin
            sum_re <= 29'sd0;
            sum_im <= 29'sd0;
            total_re <= next_re;
            total_im <= next_im;
        end else begin
            sum_re <= next_re;
            sum_im <= next_im;
        end
    end
end

endmodule
