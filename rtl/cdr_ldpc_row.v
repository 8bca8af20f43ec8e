// LDPC row processor

module cdr_ldpc_row (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        old_load,
    input  wire [22:0] old_message,

    input  wire [2:0]  early_position,

    input  wire        word_valid,
    input  wire        word_first,
    input  wire        finish,
    input  wire [2:0]  word_position,
    input  wire [7:0]  word_llr,
    output wire [7:0]  word_q,
    output wire        check_failed,

    output wire [22:0] new_message,

    input  wire [2:0]  update_position,
    input  wire [7:0]  update_q,
    output wire [7:0]  update_llr
);

    // old message fields
    reg  [5:0] old_first;
    reg  [5:0] old_second;
    reg  [2:0] old_index;
    reg  [7:0] old_signs;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            old_first <= 6'd0;
            old_second <= 6'd0;
            old_index <= 3'd0;
            old_signs <= 8'd0;
        end else if (old_load) begin
            old_first <= old_message[5:0];
            old_second <= old_message[11:6];
            old_index <= old_message[14:12];
            old_signs <= old_message[22:15];
        end
    end

    // old check message, looked up a stage ahead of its word
    wire [5:0] old_magnitude;
    reg  [6:0] old_value;

    assign old_magnitude = (early_position == old_index) ? old_second : old_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            old_value <= 7'd0;
        end else begin
            old_value <= old_signs[early_position] ? -{1'b0, old_magnitude} : {1'b0, old_magnitude};
        end
    end

    // Q = L - R_old, saturated to +-127
    wire [8:0] difference;
    wire       difference_high;
    wire       difference_low;
    wire [7:0] q;

    assign difference = {word_llr[7], word_llr} - {{2{old_value[6]}}, old_value};
    assign difference_high = !difference[8] && difference[7];
    assign difference_low = difference[8] && (!difference[7] || difference[7:0] == 8'h80);
    assign q = difference_high ? 8'h7f : (difference_low ? 8'h81 : difference[7:0]);
    assign word_q = q;

    // magnitude limited to 63, and sign
    wire [6:0] q_absolute;
    wire [5:0] q_magnitude;
    wire       q_sign;

    assign q_sign = q[7];
    assign q_absolute = q_sign ? (~q[6:0] + 7'd1) : q[6:0];
    assign q_magnitude = q_absolute[6] ? 6'd63 : q_absolute[5:0];

    // working minima
    reg  [5:0] work_first;
    reg  [5:0] work_second;
    reg  [2:0] work_index;
    reg  [7:0] work_signs;
    reg        work_parity;

    wire [5:0] base_first;
    wire [5:0] base_second;
    wire [2:0] base_index;
    wire [7:0] base_signs;
    wire       base_parity;

    assign base_first = word_first ? 6'd63 : work_first;
    assign base_second = word_first ? 6'd63 : work_second;
    assign base_index = word_first ? 3'd0 : work_index;
    assign base_signs = word_first ? 8'd0 : work_signs;
    assign base_parity = word_first ? 1'b0 : work_parity;

    // insert this magnitude
    wire       below_first;
    wire       below_second;
    wire [5:0] next_first;
    wire [5:0] next_second;
    wire [2:0] next_index;
    wire [7:0] next_signs;
    wire       next_parity;

    assign below_first = q_magnitude < base_first;
    assign below_second = q_magnitude < base_second;
    assign next_first = below_first ? q_magnitude : base_first;
    assign next_second = below_first ? base_first : (below_second ? q_magnitude : base_second);
    assign next_index = below_first ? word_position : base_index;
    assign next_signs = base_signs | ({7'd0, q_sign} << word_position);
    assign next_parity = base_parity ^ word_llr[7];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            work_first <= 6'd0;
            work_second <= 6'd0;
            work_index <= 3'd0;
            work_signs <= 8'd0;
            work_parity <= 1'b0;
        end else if (word_valid) begin
            work_first <= next_first;
            work_second <= next_second;
            work_index <= next_index;
            work_signs <= next_signs;
            work_parity <= next_parity;
        end
    end

    // finish the layer a cycle after its last word, scaling by 3/4
    reg  [5:0] result_first;
    reg  [5:0] result_second;
    reg  [2:0] result_index;
    reg  [7:0] result_signs;
    reg        result_check;
    wire       sign_parity;

    assign sign_parity = ^work_signs;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_first <= 6'd0;
            result_second <= 6'd0;
            result_index <= 3'd0;
            result_signs <= 8'd0;
            result_check <= 1'b0;
        end else begin
            result_check <= finish && work_parity;
            if (finish) begin
                result_first <= work_first - {2'b00, work_first[5:2]};
                result_second <= work_second - {2'b00, work_second[5:2]};
                result_index <= work_index;
                result_signs <= work_signs ^ {8{sign_parity}};
            end
        end
    end

    assign check_failed = result_check;
    assign new_message = {result_signs, result_index, result_second, result_first};

    // L_new = Q + R_new, saturated to +-127
    wire [5:0] new_magnitude;
    wire [8:0] new_value;
    wire [8:0] sum;
    wire       sum_high;
    wire       sum_low;

    assign new_magnitude = (update_position == result_index) ? result_second : result_first;
    assign new_value = result_signs[update_position] ? -{3'b000, new_magnitude} : {3'b000, new_magnitude};
    assign sum = {update_q[7], update_q} + new_value;
    assign sum_high = !sum[8] && sum[7];
    assign sum_low = sum[8] && (!sum[7] || sum[7:0] == 8'h80);
    assign update_llr = sum_high ? 8'h7f : (sum_low ? 8'h81 : sum[7:0]);

endmodule
