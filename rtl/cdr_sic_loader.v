// SIC loader and QPSK demapper
module cdr_sic_loader (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [1:0]  cfg_size,
    input  wire        start,
    input  wire        first,
    input  wire        last,
    input  wire        pilot_symbol,
    input  wire [7:0]  carrier_offset,
    output reg         busy,
    output reg         done,
    output reg  [1:0]  pair_en,
    output wire [19:0] pair_addr,
    input  wire [63:0] pair_rdata,
    output reg         llr_we,
    output reg  [8:0]  llr_addr,
    output wire [63:0] llr_mask,
    output wire [63:0] llr_wdata,
    output reg         symbol_valid,
    output reg  [15:0] symbol_re,
    output reg  [15:0] symbol_im
);

localparam IDLE = 3'd0;
localparam LEVEL = 3'd1;
localparam LEVEL_WAIT = 3'd2;
localparam DATA = 3'd3;
localparam FILL = 3'd4;
localparam FILL_END = 3'd5;

// One data bin every 52 cycles, set by the two bit-serial divisions
localparam LAST_STEP = 6'd51;

reg [2:0]  state;
reg [5:0]  step;
reg [10:0] bin;
reg [10:0] size_mask;
reg [3:0]  size_log;
reg [10:0] offset;
reg        pilot_odd;
reg        fill_after;
reg [10:0] value_count;
reg [4:0]  shift;
reg [25:0] level_sum;
reg [2:0]  level_valid;
reg [2:0]  read_bank;
reg [8:0]  fill_address;
reg [9:0]  read_address;

reg signed [16:0] pilot_before_re;
reg signed [16:0] pilot_before_im;
reg signed [16:0] estimate_re;
reg signed [16:0] estimate_im;
reg signed [15:0] value_re;
reg signed [15:0] value_im;
reg signed [33:0] product;
reg signed [33:0] accumulator;
reg signed [32:0] weighted_re;
reg signed [32:0] weighted_im;
reg [31:0] power;
reg [7:0]  llr_re;
reg [7:0]  llr_im;
reg [34:0] remainder;
reg [15:0] quotient;
reg [4:0]  division_step;
reg        division_negative;
reg        division_saturated;

// Decode size and pilot grid at start
wire [1:0]  size_code = (cfg_size == 2'd3) ? 2'd2 : cfg_size;
wire [1:0]  pilot_phase = {pilot_odd, 1'b0};
wire        accept = start && !busy;

// Locate the pilots around the current bin
wire [1:0]  distance = bin[1:0] - pilot_phase;
wire [10:0] bin_before = (bin - {9'd0, distance}) & size_mask;
wire [10:0] bin_after = (bin_before + 11'd4) & size_mask;
wire        sign_before = ^(bin_before & 11'h6B5);
wire        sign_after = ^(bin_after & 11'h6B5);
wire [10:0] bin_next_plain = bin + 11'd1;
wire [10:0] bin_next = (bin_next_plain[1:0] == pilot_phase) ? (bin + 11'd2) : bin_next_plain;
wire        bin_last = (bin == size_mask);

// Map transmitted bins to received bins and banks
reg  [10:0] read_bin;

always @(*) begin
    if (state == LEVEL)
        read_bin = bin;
    else if (step == 6'd0)
        read_bin = bin_before;
    else if (step == 6'd1)
        read_bin = bin_after;
    else
        read_bin = bin;
end

wire [10:0] read_index = (read_bin + offset) & size_mask;
wire        read_parity = ^read_index;
wire        read_now = (state == LEVEL) || (state == DATA && step < 6'd3);

// Select the returning word by bank
wire [31:0] word_returned = read_bank[2] ? pair_rdata[63:32] : pair_rdata[31:0];
wire signed [15:0] returned_re = word_returned[31:16];
wire signed [15:0] returned_im = word_returned[15:0];
wire [15:0] magnitude_re = returned_re[15] ? (~word_returned[31:16] + 16'd1) : word_returned[31:16];
wire [15:0] magnitude_im = returned_im[15] ? (~word_returned[15:0] + 16'd1) : word_returned[15:0];

// Apply the pilot sign and interpolate linearly
wire signed [16:0] returned_re_wide = {returned_re[15], returned_re};
wire signed [16:0] returned_im_wide = {returned_im[15], returned_im};
wire signed [16:0] pilot_after_re = sign_after ? -returned_re_wide : returned_re_wide;
wire signed [16:0] pilot_after_im = sign_after ? -returned_im_wide : returned_im_wide;
wire signed [18:0] before_re_wide = {{2{pilot_before_re[16]}}, pilot_before_re};
wire signed [18:0] before_im_wide = {{2{pilot_before_im[16]}}, pilot_before_im};
wire signed [18:0] after_re_wide = {{2{pilot_after_re[16]}}, pilot_after_re};
wire signed [18:0] after_im_wide = {{2{pilot_after_im[16]}}, pilot_after_im};
wire signed [18:0] before_re_double = before_re_wide <<< 1;
wire signed [18:0] before_im_double = before_im_wide <<< 1;
wire signed [18:0] after_re_double = after_re_wide <<< 1;
wire signed [18:0] after_im_double = after_im_wide <<< 1;
wire signed [18:0] weighted_before_re = (distance == 2'd1) ? (before_re_double + before_re_wide)
    : ((distance == 2'd2) ? before_re_double : before_re_wide);
wire signed [18:0] weighted_before_im = (distance == 2'd1) ? (before_im_double + before_im_wide)
    : ((distance == 2'd2) ? before_im_double : before_im_wide);
wire signed [18:0] weighted_after_re = (distance == 2'd3) ? (after_re_double + after_re_wide)
    : ((distance == 2'd2) ? after_re_double : after_re_wide);
wire signed [18:0] weighted_after_im = (distance == 2'd3) ? (after_im_double + after_im_wide)
    : ((distance == 2'd2) ? after_im_double : after_im_wide);
wire signed [18:0] estimate_sum_re = weighted_before_re + weighted_after_re + 19'sd2;
wire signed [18:0] estimate_sum_im = weighted_before_im + weighted_after_im + 19'sd2;

// Share one multiplier over the six real products of a bin, with registered factors
reg signed [16:0] multiplier_left;
reg signed [16:0] multiplier_right;
reg signed [16:0] factor_left;
reg signed [16:0] factor_right;

always @(*) begin
    case (step)
        6'd6: begin
            multiplier_left = {value_re[15], value_re};
            multiplier_right = estimate_re;
        end
        6'd7: begin
            multiplier_left = {value_im[15], value_im};
            multiplier_right = estimate_im;
        end
        6'd8: begin
            multiplier_left = {value_im[15], value_im};
            multiplier_right = estimate_re;
        end
        6'd9: begin
            multiplier_left = {value_re[15], value_re};
            multiplier_right = estimate_im;
        end
        6'd10: begin
            multiplier_left = estimate_re;
            multiplier_right = estimate_re;
        end
        default: begin
            multiplier_left = estimate_im;
            multiplier_right = estimate_im;
        end
    endcase
end


// Scale the weighted value for the demapper, then round in the next cycle
wire signed [32:0] scale_input = (step == 6'd13) ? weighted_im : weighted_re;
wire signed [41:0] scale_extended = {scale_input, 9'd0};
wire signed [41:0] shifted = scale_extended >>> shift;
wire        shifted_high = !shifted[41] && (|shifted[40:17]);
wire        shifted_low = shifted[41] && !(&shifted[40:17]);
wire signed [17:0] clipped = shifted_high ? 18'sh1FFFF : (shifted_low ? 18'sh20000 : shifted[17:0]);
reg  signed [17:0] clipped_value;
wire signed [18:0] rounded_wide = {clipped_value[17], clipped_value} + 19'sd1;
wire signed [17:0] rounded = rounded_wide[18:1];
wire [15:0] scaled_value = (rounded > 18'sd32767) ? 16'sd32767 : ((rounded < -18'sd32767) ? -16'sd32767 : rounded[15:0]);
wire [7:0]  scaled_llr = demap(scaled_value);

function automatic [7:0] demap;
    input [15:0] value;
    reg [16:0] biased;
    reg [11:0] quotient_value;
    begin
        biased = {value[15], value} + 17'd32;
        quotient_value = {biased[16], biased[16:6]};
        if (!quotient_value[11] && quotient_value[10:0] > 11'd127)
            demap = 8'd127;
        else if (quotient_value[11] && quotient_value[10:0] < 11'h781)
            demap = 8'h81;
        else
            demap = quotient_value[7:0];
    end
endfunction

// Equalize by long division with the pilot power
wire signed [32:0] division_input = (step == 6'd15) ? weighted_re : weighted_im;
wire [32:0] division_magnitude = division_input[32] ? (~division_input + 33'd1) : division_input;
wire [34:0] division_minuend = (division_step >= 5'd4) ? {remainder[33:0], 1'b0} : remainder;
reg  [34:0] division_subtrahend;

always @(*) begin
    case (division_step)
        5'd0: division_subtrahend = {power, 3'd0};
        5'd1: division_subtrahend = {1'b0, power, 2'd0};
        5'd2: division_subtrahend = {2'd0, power, 1'b0};
        default: division_subtrahend = {3'd0, power};
    endcase
end

wire [35:0] division_trial = {1'b0, division_minuend} - {1'b0, division_subtrahend};
wire        division_fits = !division_trial[35];
wire [15:0] quotient_rounded = (quotient == 16'hFFFF) ? 16'h8000 : ((quotient + 16'd1) >> 1);
wire [15:0] equalized_magnitude = (division_saturated || quotient_rounded[15]) ? 16'h7FFF : quotient_rounded;
wire [15:0] equalized = (power == 32'd0) ? 16'd0 : (division_negative ? (~equalized_magnitude + 16'd1) : equalized_magnitude);

// Find the level shift from the pilot sum
function automatic [4:0] level_shift;
    input [25:0] level;
    input [3:0]  stages;
    integer position;
    integer top;
    integer candidate;
    begin
        top = 0;
        for (position = 0; position < 26; position = position + 1)
            if (level[position])
                top = position;
        candidate = 2 * top - 2 * stages + 2;
        if (level == 26'd0 || candidate < 0)
            level_shift = 5'd0;
        else if (candidate > 31)
            level_shift = 5'd31;
        else
            level_shift = candidate[4:0];
    end
endfunction

wire [4:0] shift_found = level_shift(level_sum, size_log);

// LLR word packing register
reg [63:0] word;

assign llr_mask = {64{1'b1}};
assign llr_wdata = word;
assign pair_addr = {read_address, read_address};

// Sequence the symbol
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        state <= IDLE;
        busy <= 1'b0;
        done <= 1'b0;
        step <= 6'd0;
        bin <= 11'd0;
        size_mask <= 11'd511;
        size_log <= 4'd9;
        offset <= 11'd0;
        pilot_odd <= 1'b0;
        fill_after <= 1'b0;
        value_count <= 11'd0;
        shift <= 5'd0;
        level_sum <= 26'd0;
        fill_address <= 9'd0;
    end else begin
        done <= 1'b0;
        case (state)
            IDLE: begin
                if (accept) begin
                    busy <= 1'b1;
                    size_mask <= 11'h7FF >> (2'd2 - size_code);
                    size_log <= 4'd9 + {2'd0, size_code};
                    offset <= {{3{carrier_offset[7]}}, carrier_offset};
                    pilot_odd <= pilot_symbol;
                    fill_after <= last;
                    step <= 6'd0;
                    level_sum <= 26'd0;
                    if (first) begin
                        value_count <= 11'd0;
                        bin <= {9'd0, pilot_symbol, 1'b0};
                        state <= LEVEL;
                    end else begin
                        bin <= pilot_symbol ? 11'd0 : 11'd1;
                        state <= DATA;
                    end
                end
            end
            LEVEL: begin
                if (level_valid[2])
                    level_sum <= level_sum + {10'd0, magnitude_re} + {10'd0, magnitude_im};
                if (((bin + 11'd4) & size_mask) < bin) begin
                    step <= 6'd0;
                    state <= LEVEL_WAIT;
                end else begin
                    bin <= bin + 11'd4;
                end
            end
            LEVEL_WAIT: begin
                if (level_valid[2])
                    level_sum <= level_sum + {10'd0, magnitude_re} + {10'd0, magnitude_im};
                step <= step + 6'd1;
                if (step == 6'd3) begin
                    shift <= shift_found;
                    step <= 6'd0;
                    bin <= pilot_odd ? 11'd0 : 11'd1;
                    state <= DATA;
                end
            end
            DATA: begin
                if (step == LAST_STEP) begin
                    value_count <= value_count + 11'd1;
                    step <= 6'd0;
                    if (bin_last && fill_after) begin
                        fill_address <= 9'd384;
                        state <= FILL;
                    end else if (bin_last) begin
                        busy <= 1'b0;
                        done <= 1'b1;
                        state <= IDLE;
                    end else begin
                        bin <= bin_next;
                    end
                end else begin
                    step <= step + 6'd1;
                end
            end
            FILL: begin
                fill_address <= fill_address + 9'd1;
                if (fill_address == 9'd511)
                    state <= FILL_END;
            end
            FILL_END: begin
                busy <= 1'b0;
                done <= 1'b1;
                state <= IDLE;
            end
            default: begin
                state <= IDLE;
            end
        endcase
    end
end

// Request reads, one bank at a time
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        pair_en <= 2'b00;
        read_address <= 10'd0;
        read_bank <= 3'b000;
        level_valid <= 3'b000;
    end else begin
        read_bank <= {read_bank[1:0], read_parity};
        level_valid <= {level_valid[1:0], state == LEVEL};
        if (read_now) begin
            pair_en <= read_parity ? 2'b10 : 2'b01;
            read_address <= read_index[10:1];
        end else begin
            pair_en <= 2'b00;
        end
    end
end

// Estimate the channel and form the weighted products
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        pilot_before_re <= 17'sd0;
        pilot_before_im <= 17'sd0;
        estimate_re <= 17'sd0;
        estimate_im <= 17'sd0;
        value_re <= 16'sd0;
        value_im <= 16'sd0;
        product <= 34'sd0;
        factor_left <= 17'sd0;
        factor_right <= 17'sd0;
        accumulator <= 34'sd0;
        weighted_re <= 33'sd0;
        weighted_im <= 33'sd0;
        power <= 32'd0;
        llr_re <= 8'd0;
        llr_im <= 8'd0;
        clipped_value <= 18'sd0;
    end else if (state == DATA) begin
        if (step == 6'd11 || step == 6'd13)
            clipped_value <= clipped;
        factor_left <= multiplier_left;
        factor_right <= multiplier_right;
        product <= factor_left * factor_right;
        case (step)
            6'd3: begin
                pilot_before_re <= sign_before ? -returned_re_wide : returned_re_wide;
                pilot_before_im <= sign_before ? -returned_im_wide : returned_im_wide;
            end
            6'd4: begin
                estimate_re <= estimate_sum_re[18:2];
                estimate_im <= estimate_sum_im[18:2];
            end
            6'd5: begin
                value_re <= returned_re;
                value_im <= returned_im;
            end
            6'd8: begin
                accumulator <= product;
            end
            6'd9: begin
                accumulator <= accumulator + product;
            end
            6'd10: begin
                weighted_re <= accumulator[32:0];
                accumulator <= product;
            end
            6'd11: begin
                accumulator <= accumulator - product;
            end
            6'd12: begin
                weighted_im <= accumulator[32:0];
                accumulator <= product;
                llr_re <= scaled_llr;
            end
            6'd13: begin
                accumulator <= accumulator + product;
            end
            6'd14: begin
                power <= accumulator[31:0];
                llr_im <= scaled_llr;
            end
            default: begin
                accumulator <= accumulator;
            end
        endcase
    end
end

// Divide the real then the imaginary part
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        remainder <= 35'd0;
        quotient <= 16'd0;
        division_step <= 5'd0;
        division_negative <= 1'b0;
        division_saturated <= 1'b0;
        symbol_re <= 16'd0;
        symbol_im <= 16'd0;
    end else if (state == DATA) begin
        if (step == 6'd15 || step == 6'd33) begin
            remainder <= {2'd0, division_magnitude};
            quotient <= 16'd0;
            division_step <= 5'd0;
            division_negative <= division_input[32];
            division_saturated <= 1'b0;
        end else if ((step > 6'd15 && step < 6'd33) || (step > 6'd33 && step < 6'd51)) begin
            division_step <= division_step + 5'd1;
            if (division_step == 5'd0) begin
                division_saturated <= division_fits;
            end else begin
                quotient <= {quotient[14:0], division_fits};
                remainder <= division_fits ? division_trial[34:0] : division_minuend;
            end
        end
        if (step == 6'd33)
            symbol_re <= equalized;
        if (step == 6'd51)
            symbol_im <= equalized;
    end
end

// Pack four QPSK values per LLR word
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        symbol_valid <= 1'b0;
        llr_we <= 1'b0;
        llr_addr <= 9'd0;
        word <= 64'd0;
    end else begin
        symbol_valid <= (state == DATA) && (step == LAST_STEP);
        llr_we <= 1'b0;
        if (state == DATA && step == LAST_STEP) begin
            word <= {llr_im, llr_re, word[63:16]};
            if (value_count[1:0] == 2'd3) begin
                llr_we <= 1'b1;
                llr_addr <= value_count[10:2];
            end
        end else if (state == FILL) begin
            llr_we <= 1'b1;
            llr_addr <= fill_address;
            word <= {8{8'h7F}};
        end
    end
end

// Check data words stay below the shortened columns
assert property (@(posedge clk) disable iff (!rst_n) !(llr_we && state != FILL && !$past(state == FILL))
    || (llr_addr < 9'd384))
    else $error("cdr_sic_loader: data word beyond the sent columns");

assert property (@(posedge clk) disable iff (!rst_n) !(state == DATA && step == 6'd5) || ($past(pair_en, 2) != 2'b00))
    else $error("cdr_sic_loader: bin value taken without its read");

assert property (@(posedge clk) disable iff (!rst_n) !(state == DATA && step == 6'd14) || !accumulator[33])
    else $error("cdr_sic_loader: pilot power came out negative");

endmodule
