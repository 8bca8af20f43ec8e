// In-place radix-2 FFT
module cdr_fft (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [1:0]  cfg_size,
    input  wire        start,
    input  wire        pilot_enable,
    output reg         busy,
    output reg         done,
    output reg  [1:0]  pair_en,
    output reg  [1:0]  pair_we,
    output reg  [19:0] pair_addr,
    output reg  [63:0] pair_wdata,
    input  wire [63:0] pair_rdata,
    output wire [1:0]  bin_valid,
    output wire [10:0] bin_index0,
    output wire [10:0] bin_index1,
    output wire [31:0] bin_value0,
    output wire [31:0] bin_value1
);

// Sequence state
reg        phase;
reg        requesting;
reg [3:0]  stage;
reg [3:0]  last_stage;
reg [9:0]  count;
reg [9:0]  last_count;
reg        pilot_output;
reg        write_final;
reg        write_output;

// Slot pipeline, one butterfly every two cycles
reg        slot0_valid;
reg        slot0_upper_bank;
reg [9:0]  slot0_address_even;
reg [9:0]  slot0_address_odd;
reg [9:0]  slot0_exponent;
reg        slot0_output;
reg        slot0_final;
reg        slot1_valid;
reg        slot1_upper_bank;
reg [9:0]  slot1_address_even;
reg [9:0]  slot1_address_odd;
reg [9:0]  slot1_exponent;
reg        slot1_output;
reg        slot1_final;
reg        slot2_valid;
reg        slot2_upper_bank;
reg [9:0]  slot2_address_even;
reg [9:0]  slot2_address_odd;
reg        slot2_output;
reg        slot2_final;
reg        slot3_valid;
reg [9:0]  slot3_address_even;
reg [9:0]  slot3_address_odd;
reg        slot3_output;
reg        slot3_final;

// Datapath registers
reg signed [15:0] multiplicand_a;
reg signed [15:0] multiplicand_b;
reg [31:0]        upper_operand;
reg signed [15:0] twiddle_re;
reg signed [15:0] twiddle_im;
reg signed [15:0] twiddle_im_next;
reg signed [31:0] product_a;
reg signed [31:0] product_b;
reg [15:0]        sum_re;
reg [15:0]        difference_re;

// Decode size at start
wire [1:0] size_code = (cfg_size == 2'd3) ? 2'd2 : cfg_size;
wire       accept = start && !busy;

// Locate butterfly from stage and count
wire [10:0] low_mask = (11'd1 << stage) - 11'd1;
wire [10:0] count_wide = {1'b0, count};
wire [10:0] upper_index = ((count_wide & ~low_mask) << 1) | (count_wide & low_mask);
wire [10:0] lower_index = upper_index | (11'd1 << stage);
wire        upper_bank = ^upper_index;
wire [9:0]  request_address_even = upper_bank ? lower_index[10:1] : upper_index[10:1];
wire [9:0]  request_address_odd = upper_bank ? upper_index[10:1] : lower_index[10:1];
wire [9:0]  request_exponent = count & low_mask[9:0];
wire [9:0]  request_exponent_shifted = request_exponent << (4'd10 - stage);
wire        stage_end = (count == last_count);
wire        final_butterfly = stage_end && (stage == last_stage);

// Fold twiddle angle into the quarter wave
wire [9:0]  cosine_mirror = ~slot1_exponent + 10'd1;
wire [9:0]  cosine_index = (slot1_exponent > 10'd512) ? cosine_mirror : slot1_exponent;
wire [9:0]  sine_index = (slot0_exponent > 10'd512) ? (slot0_exponent - 10'd512) : (10'd512 - slot0_exponent);
wire [9:0]  rom_index = phase ? sine_index : cosine_index;
wire [14:0] rom_value;

cdr_fft_twiddle u_twiddle (
    .index (rom_index),
    .value (rom_value)
);

wire signed [15:0] rom_positive = {1'b0, rom_value};
wire signed [15:0] rom_negative = -rom_positive;

// Select operands by bank
wire [31:0] word_even = pair_rdata[31:0];
wire [31:0] word_odd = pair_rdata[63:32];
wire signed [15:0] upper_re = upper_operand[31:16];
wire signed [15:0] upper_im = upper_operand[15:0];

// Share two multipliers over the real and imaginary halves
wire [31:0] lower_word = slot1_upper_bank ? word_even : word_odd;
wire signed [32:0] product_a_wide = {product_a[31], product_a};
wire signed [32:0] product_b_wide = {product_b[31], product_b};
wire signed [32:0] rotated = phase ? (product_a_wide + product_b_wide) : (product_a_wide - product_b_wide);

// Scale by one half with rounding
wire signed [15:0] upper_part = phase ? upper_im : upper_re;
wire signed [33:0] upper_scaled = {{3{upper_part[15]}}, upper_part, 15'd0} + 34'sd32768;
wire signed [33:0] rotated_wide = {rotated[32], rotated};
wire signed [33:0] sum_full = upper_scaled + rotated_wide;
wire signed [33:0] difference_full = upper_scaled - rotated_wide;
wire [15:0] sum_value = saturate(sum_full[33:16]);
wire [15:0] difference_value = saturate(difference_full[33:16]);

function automatic [15:0] saturate;
    input [17:0] value;
    begin
        if (value[17] && !(&value[16:15]))
            saturate = 16'h8000;
        else if (!value[17] && (|value[16:15]))
            saturate = 16'h7FFF;
        else
            saturate = value[15:0];
    end
endfunction

// Sequence butterflies
// Stages follow each other without a drain. The last three butterflies of a stage and the first
// three of the next touch disjoint indices for every size, and the assertions below check it.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        busy <= 1'b0;
        done <= 1'b0;
        phase <= 1'b0;
        requesting <= 1'b0;
        stage <= 4'd0;
        last_stage <= 4'd8;
        count <= 10'd0;
        last_count <= 10'd255;
        pilot_output <= 1'b0;
    end else begin
        done <= 1'b0;
        if (accept) begin
            busy <= 1'b1;
            phase <= 1'b1;
            requesting <= 1'b1;
            stage <= 4'd0;
            last_stage <= 4'd8 + {2'd0, size_code};
            count <= 10'd0;
            last_count <= 10'h3FF >> (2'd2 - size_code);
            pilot_output <= pilot_enable;
        end else if (busy) begin
            phase <= ~phase;
            if (phase && requesting) begin
                if (final_butterfly) begin
                    requesting <= 1'b0;
                end
                if (stage_end) begin
                    count <= 10'd0;
                    stage <= stage + 4'd1;
                end else begin
                    count <= count + 10'd1;
                end
            end
            if (phase && write_final) begin
                busy <= 1'b0;
                done <= 1'b1;
            end
        end
    end
end

// Advance slots at the end of each write cycle
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        slot0_valid <= 1'b0;
        slot0_upper_bank <= 1'b0;
        slot0_address_even <= 10'd0;
        slot0_address_odd <= 10'd0;
        slot0_exponent <= 10'd0;
        slot0_output <= 1'b0;
        slot0_final <= 1'b0;
        slot1_valid <= 1'b0;
        slot1_upper_bank <= 1'b0;
        slot1_address_even <= 10'd0;
        slot1_address_odd <= 10'd0;
        slot1_exponent <= 10'd0;
        slot1_output <= 1'b0;
        slot1_final <= 1'b0;
        slot2_valid <= 1'b0;
        slot2_upper_bank <= 1'b0;
        slot2_address_even <= 10'd0;
        slot2_address_odd <= 10'd0;
        slot2_output <= 1'b0;
        slot2_final <= 1'b0;
        slot3_valid <= 1'b0;
        slot3_address_even <= 10'd0;
        slot3_address_odd <= 10'd0;
        slot3_output <= 1'b0;
        slot3_final <= 1'b0;
    end else if (accept) begin
        slot0_valid <= 1'b0;
        slot1_valid <= 1'b0;
        slot2_valid <= 1'b0;
        slot3_valid <= 1'b0;
    end else if (busy && phase) begin
        slot0_valid <= requesting;
        slot0_upper_bank <= upper_bank;
        slot0_address_even <= request_address_even;
        slot0_address_odd <= request_address_odd;
        slot0_exponent <= request_exponent_shifted;
        slot0_output <= (stage == last_stage) && pilot_output;
        slot0_final <= final_butterfly;
        slot1_valid <= slot0_valid;
        slot1_upper_bank <= slot0_upper_bank;
        slot1_address_even <= slot0_address_even;
        slot1_address_odd <= slot0_address_odd;
        slot1_exponent <= slot0_exponent;
        slot1_output <= slot0_output;
        slot1_final <= slot0_final;
        slot2_valid <= slot1_valid;
        slot2_upper_bank <= slot1_upper_bank;
        slot2_address_even <= slot1_address_even;
        slot2_address_odd <= slot1_address_odd;
        slot2_output <= slot1_output;
        slot2_final <= slot1_final;
        slot3_valid <= slot2_valid;
        slot3_address_even <= slot2_address_even;
        slot3_address_odd <= slot2_address_odd;
        slot3_output <= slot2_output;
        slot3_final <= slot2_final;
    end
end

// Drive reads in even cycles and writes in odd cycles
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        pair_en <= 2'b00;
        pair_we <= 2'b00;
        pair_addr <= 20'd0;
        write_final <= 1'b0;
        write_output <= 1'b0;
    end else if (busy && phase && requesting && !accept) begin
        pair_en <= 2'b11;
        pair_we <= 2'b00;
        pair_addr <= {request_address_odd, request_address_even};
        write_final <= 1'b0;
        write_output <= 1'b0;
    end else if (busy && !phase && slot3_valid && !accept) begin
        pair_en <= 2'b11;
        pair_we <= 2'b11;
        pair_addr <= {slot3_address_odd, slot3_address_even};
        write_final <= slot3_final;
        write_output <= slot3_output;
    end else begin
        pair_en <= 2'b00;
        pair_we <= 2'b00;
        write_final <= 1'b0;
        write_output <= 1'b0;
    end
end

// Capture the lower operand as multiplicands, then swap them for the imaginary products
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        multiplicand_a <= 16'sd0;
        multiplicand_b <= 16'sd0;
        upper_operand <= 32'd0;
    end else if (!phase) begin
        if (slot1_valid) begin
            multiplicand_a <= lower_word[31:16];
            multiplicand_b <= lower_word[15:0];
        end
    end else begin
        multiplicand_a <= multiplicand_b;
        multiplicand_b <= multiplicand_a;
        if (slot1_valid)
            upper_operand <= slot1_upper_bank ? word_odd : word_even;
    end
end

// Look up cosine and sine
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        twiddle_re <= 16'sd0;
        twiddle_im <= 16'sd0;
        twiddle_im_next <= 16'sd0;
    end else if (phase) begin
        twiddle_im_next <= rom_negative;
    end else begin
        twiddle_re <= (slot1_exponent > 10'd512) ? rom_negative : rom_positive;
        twiddle_im <= twiddle_im_next;
    end
end

// Multiply
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        product_a <= 32'sd0;
        product_b <= 32'sd0;
    end else begin
        product_a <= multiplicand_a * twiddle_re;
        product_b <= multiplicand_b * twiddle_im;
    end
end

// Collect results for the write
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        sum_re <= 16'd0;
        difference_re <= 16'd0;
        pair_wdata <= 64'd0;
    end else if (!phase) begin
        sum_re <= sum_value;
        difference_re <= difference_value;
    end else if (slot2_valid) begin
        pair_wdata <= slot2_upper_bank
            ? {sum_re, sum_value, difference_re, difference_value}
            : {difference_re, difference_value, sum_re, sum_value};
    end
end

// Present final-stage bins
assign bin_valid = {2{write_output}};
assign bin_index0 = {pair_addr[9:0], ^pair_addr[9:0]};
assign bin_index1 = {pair_addr[19:10], ~(^pair_addr[19:10])};
assign bin_value0 = pair_wdata[31:0];
assign bin_value1 = pair_wdata[63:32];

// Check read latency and in-flight writes
assert property (@(posedge clk) disable iff (!rst_n) !(slot1_valid && !phase)
    || ($past(pair_en, 2) == 2'b11 && $past(pair_we, 2) == 2'b00))
    else $error("cdr_fft: operand capture not two cycles after its read");

assert property (@(posedge clk) disable iff (!rst_n) !(pair_en[0] && !pair_we[0])
    || !((slot1_valid && slot1_address_even == pair_addr[9:0])
    || (slot2_valid && slot2_address_even == pair_addr[9:0])
    || (slot3_valid && slot3_address_even == pair_addr[9:0])))
    else $error("cdr_fft: even bank read overtakes a pending write");

assert property (@(posedge clk) disable iff (!rst_n) !(pair_en[1] && !pair_we[1])
    || !((slot1_valid && slot1_address_odd == pair_addr[19:10])
    || (slot2_valid && slot2_address_odd == pair_addr[19:10])
    || (slot3_valid && slot3_address_odd == pair_addr[19:10])))
    else $error("cdr_fft: odd bank read overtakes a pending write");

assert property (@(posedge clk) disable iff (!rst_n) !(pair_en != 2'b00)
    || (busy && (pair_we == 2'b00) == !phase && pair_en == 2'b11))
    else $error("cdr_fft: bank access outside its cycle");

endmodule
