// MER estimator
module cdr_mer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        symbol_valid,
    input  wire [15:0] symbol_re,
    input  wire [15:0] symbol_im,
    input  wire        finish,
    output reg  [7:0]  res_mer,
    output reg         res_valid
);

localparam IDLE = 4'd0;
localparam SQUARE_RE = 4'd1;
localparam ADD_RE = 4'd2;
localparam SQUARE_IM = 4'd3;
localparam ADD_IM = 4'd4;
localparam SQUARE_SIGNAL = 4'd5;
localparam COPY = 4'd6;
localparam PRODUCT = 4'd7;
localparam SUBTRACT = 4'd8;
localparam NORMALIZE = 4'd9;
localparam SCALE = 4'd10;
localparam ROUND = 4'd11;
localparam RESULT = 4'd12;

reg [3:0]  state;
reg [4:0]  bit_index;
reg        finish_pending;
reg [27:0] signal_sum;
reg [42:0] energy_sum;
reg [11:0] value_count;
reg [15:0] magnitude_im;
reg [55:0] work;
reg [55:0] square;
reg [5:0]  work_shift;
reg [5:0]  square_shift;
reg [55:0] operand;
reg        selected_bit;
reg        doubling;
reg        subtracting;

// Take magnitudes of the incoming value
wire [15:0] absolute_re = symbol_re[15] ? (~symbol_re + 16'd1) : symbol_re;
wire [15:0] absolute_im = symbol_im[15] ? (~symbol_im + 16'd1) : symbol_im;
wire        take_value = (state == IDLE) && symbol_valid && (value_count != 12'd4095);

// Add with operands loaded at the start of each step group, to keep selection off the adder path
wire [55:0] operand_a = doubling ? {work[54:0], 1'b0} : work;
wire [55:0] operand_b = selected_bit ? operand : 56'd0;
// Select the upper half by the lower carry, which halves the carry chain
wire [28:0] sum_low = {1'b0, operand_a[27:0]} + {1'b0, operand_b[27:0]} + {28'd0, subtracting};
wire [27:0] sum_high_plain = operand_a[55:28] + operand_b[55:28];
wire [27:0] sum_high_carry = operand_a[55:28] + operand_b[55:28] + 28'd1;
wire [55:0] adder_sum = {sum_low[28] ? sum_high_carry : sum_high_plain, sum_low[27:0]};

// Pick the next multiplier bit a cycle ahead
wire [4:0] next_index = bit_index - 5'd1;
wire [15:0] count_bits = {4'd0, value_count};
wire [15:0] scale_bits = 16'd771;
reg        next_bit;

always @(*) begin
    case (state)
        PRODUCT: next_bit = count_bits[next_index[3:0]];
        SCALE: next_bit = scale_bits[next_index[3:0]];
        default: next_bit = operand[{1'b0, next_index}];
    endcase
end

wire       last_bit = (bit_index == 5'd0);

// Convert normalized values to log2 in 1/64 steps
wire [6:0]  work_log = log_table(work[54:49]);
wire [6:0]  square_log = log_table(square[54:49]);
wire signed [13:0] work_term = {1'b0, work_shift, 6'd0} - {7'd0, work_log};
wire signed [13:0] square_term = {1'b0, square_shift, 6'd0} - {7'd0, square_log};
wire signed [13:0] log_delta = work_term - square_term;

// Scale to 0.25 dB steps by 771/4096 on the same adder
wire signed [12:0] mer_value = work[24:12];

function automatic [6:0] log_table;
    input [5:0] fraction;
    begin
        case (fraction)
            6'd0: log_table = 7'd1;
            6'd1: log_table = 7'd2;
            6'd2: log_table = 7'd4;
            6'd3: log_table = 7'd5;
            6'd4: log_table = 7'd6;
            6'd5: log_table = 7'd8;
            6'd6: log_table = 7'd9;
            6'd7: log_table = 7'd10;
            6'd8: log_table = 7'd12;
            6'd9: log_table = 7'd13;
            6'd10: log_table = 7'd14;
            6'd11: log_table = 7'd15;
            6'd12: log_table = 7'd16;
            6'd13: log_table = 7'd18;
            6'd14: log_table = 7'd19;
            6'd15: log_table = 7'd20;
            6'd16: log_table = 7'd21;
            6'd17: log_table = 7'd22;
            6'd18: log_table = 7'd23;
            6'd19: log_table = 7'd25;
            6'd20: log_table = 7'd26;
            6'd21: log_table = 7'd27;
            6'd22: log_table = 7'd28;
            6'd23: log_table = 7'd29;
            6'd24: log_table = 7'd30;
            6'd25: log_table = 7'd31;
            6'd26: log_table = 7'd32;
            6'd27: log_table = 7'd33;
            6'd28: log_table = 7'd34;
            6'd29: log_table = 7'd35;
            6'd30: log_table = 7'd36;
            6'd31: log_table = 7'd37;
            6'd32: log_table = 7'd38;
            6'd33: log_table = 7'd39;
            6'd34: log_table = 7'd40;
            6'd35: log_table = 7'd41;
            6'd36: log_table = 7'd42;
            6'd37: log_table = 7'd43;
            6'd38: log_table = 7'd43;
            6'd39: log_table = 7'd44;
            6'd40: log_table = 7'd45;
            6'd41: log_table = 7'd46;
            6'd42: log_table = 7'd47;
            6'd43: log_table = 7'd48;
            6'd44: log_table = 7'd49;
            6'd45: log_table = 7'd50;
            6'd46: log_table = 7'd50;
            6'd47: log_table = 7'd51;
            6'd48: log_table = 7'd52;
            6'd49: log_table = 7'd53;
            6'd50: log_table = 7'd54;
            6'd51: log_table = 7'd55;
            6'd52: log_table = 7'd55;
            6'd53: log_table = 7'd56;
            6'd54: log_table = 7'd57;
            6'd55: log_table = 7'd58;
            6'd56: log_table = 7'd58;
            6'd57: log_table = 7'd59;
            6'd58: log_table = 7'd60;
            6'd59: log_table = 7'd61;
            6'd60: log_table = 7'd61;
            6'd61: log_table = 7'd62;
            6'd62: log_table = 7'd63;
            default: log_table = 7'd64;
        endcase
    end
endfunction

// Run accumulation and the final computation
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        state <= IDLE;
        bit_index <= 5'd0;
        finish_pending <= 1'b0;
        signal_sum <= 28'd0;
        energy_sum <= 43'd0;
        value_count <= 12'd0;
        magnitude_im <= 16'd0;
        work <= 56'd0;
        square <= 56'd0;
        work_shift <= 6'd0;
        square_shift <= 6'd0;
        operand <= 56'd0;
        selected_bit <= 1'b0;
        doubling <= 1'b0;
        subtracting <= 1'b0;
        res_mer <= 8'd0;
        res_valid <= 1'b0;
    end else if (clear) begin
        state <= IDLE;
        finish_pending <= 1'b0;
        signal_sum <= 28'd0;
        energy_sum <= 43'd0;
        value_count <= 12'd0;
        subtracting <= 1'b0;
        res_valid <= 1'b0;
    end else begin
        if (finish) begin
            finish_pending <= 1'b1;
            res_valid <= 1'b0;
        end
        case (state)
            IDLE: begin
                if (take_value) begin
                    magnitude_im <= absolute_im;
                    signal_sum <= signal_sum + {12'd0, absolute_re} + {12'd0, absolute_im};
                    value_count <= value_count + 12'd1;
                    work <= 56'd0;
                    operand <= {40'd0, absolute_re};
                    bit_index <= 5'd15;
                    selected_bit <= absolute_re[15];
                    doubling <= 1'b1;
                    state <= SQUARE_RE;
                end else if (finish_pending && (value_count == 12'd0 || signal_sum == 28'd0)) begin
                    finish_pending <= 1'b0;
                    res_mer <= 8'd0;
                    res_valid <= 1'b1;
                end else if (finish_pending) begin
                    finish_pending <= 1'b0;
                    work <= 56'd0;
                    operand <= {28'd0, signal_sum};
                    bit_index <= 5'd27;
                    selected_bit <= signal_sum[27];
                    doubling <= 1'b1;
                    state <= SQUARE_SIGNAL;
                end
            end
            SQUARE_RE, SQUARE_IM: begin
                work <= adder_sum;
                bit_index <= next_index;
                selected_bit <= next_bit;
                if (last_bit) begin
                    operand <= {13'd0, energy_sum};
                    selected_bit <= 1'b1;
                    doubling <= 1'b0;
                    state <= (state == SQUARE_RE) ? ADD_RE : ADD_IM;
                end
            end
            ADD_RE: begin
                energy_sum <= adder_sum[42:0];
                work <= 56'd0;
                operand <= {40'd0, magnitude_im};
                bit_index <= 5'd15;
                selected_bit <= magnitude_im[15];
                doubling <= 1'b1;
                state <= SQUARE_IM;
            end
            ADD_IM: begin
                energy_sum <= adder_sum[42:0];
                state <= IDLE;
            end
            SQUARE_SIGNAL: begin
                work <= adder_sum;
                bit_index <= next_index;
                selected_bit <= next_bit;
                if (last_bit)
                    state <= COPY;
            end
            COPY: begin
                square <= work;
                work <= 56'd0;
                operand <= {12'd0, energy_sum, 1'b0};
                bit_index <= 5'd11;
                selected_bit <= value_count[11];
                state <= PRODUCT;
            end
            PRODUCT: begin
                work <= adder_sum;
                bit_index <= next_index;
                selected_bit <= next_bit;
                if (last_bit) begin
                    operand <= ~square;
                    selected_bit <= 1'b1;
                    doubling <= 1'b0;
                    subtracting <= 1'b1;
                    state <= SUBTRACT;
                end
            end
            SUBTRACT: begin
                work <= adder_sum;
                subtracting <= 1'b0;
                work_shift <= 6'd0;
                square_shift <= 6'd0;
                state <= NORMALIZE;
            end
            NORMALIZE: begin
                if (work == 56'd0) begin
                    res_mer <= 8'd255;
                    res_valid <= 1'b1;
                    state <= IDLE;
                end else if (work[55] && square[55]) begin
                    work <= 56'd0;
                    operand <= {{42{log_delta[13]}}, log_delta};
                    bit_index <= 5'd9;
                    selected_bit <= 1'b1;
                    doubling <= 1'b1;
                    state <= SCALE;
                end else begin
                    if (!work[55]) begin
                        work <= {work[54:0], 1'b0};
                        work_shift <= work_shift + 6'd1;
                    end
                    if (!square[55]) begin
                        square <= {square[54:0], 1'b0};
                        square_shift <= square_shift + 6'd1;
                    end
                end
            end
            SCALE: begin
                work <= adder_sum;
                bit_index <= next_index;
                selected_bit <= next_bit;
                if (last_bit) begin
                    operand <= 56'd2048;
                    selected_bit <= 1'b1;
                    doubling <= 1'b0;
                    state <= ROUND;
                end
            end
            ROUND: begin
                work <= adder_sum;
                state <= RESULT;
            end
            RESULT: begin
                if (mer_value[12])
                    res_mer <= 8'd0;
                else if (|mer_value[11:8])
                    res_mer <= 8'd255;
                else
                    res_mer <= mer_value[7:0];
                res_valid <= 1'b1;
                state <= IDLE;
            end
            default: begin
                state <= IDLE;
            end
        endcase
    end
end

// Check value spacing and finish ordering
assert property (@(posedge clk) disable iff (!rst_n) !(symbol_valid && !clear) || (state == IDLE))
    else $error("cdr_mer: value arrived while the previous one is still being squared");

assert property (@(posedge clk) disable iff (!rst_n) !(state == SUBTRACT) || (adder_sum[55] == 1'b0 || adder_sum == 56'd0))
    else $error("cdr_mer: error power came out negative");

endmodule
