// Beacon search over 129 carrier offsets
module cdr_corr_search #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [1:0]  cfg_size,
    input  wire [7:0]  cfg_beacon_threshold,
    input  wire        search_start,
    output reg         search_busy,
    output reg         search_done,
    output reg         res_found,
    output reg  [7:0]  res_offset,
    output reg  [23:0] res_metric,
    output reg  [17:0] res_search_cycles,
    output reg  [1:0]  pair_en,
    output reg  [19:0] pair_addr,
    input  wire [63:0] pair_rdata
);

localparam PASSES = (129 + LANES - 1) / LANES;
localparam [6:0] LAST_PASS = PASSES - 1;
localparam [3:0] LAST_LANE = LANES - 1;

wire accept = search_start && !search_busy;

// Size of the accepted search
reg [1:0] size;

function [10:0] last_of;
    input [1:0] code;
    begin
        case (code)
            2'd0: last_of = 11'd511;
            2'd1: last_of = 11'd1023;
            default: last_of = 11'd2047;
        endcase
    end
endfunction

wire [10:0] last_index = last_of(size);
wire [10:0] first_index = last_of(cfg_size) - (LANES - 1);

// Read sequence
reg        issuing;
reg        preload;
reg [10:0] read_index;
reg [6:0]  pass_index;

wire pass_end = !preload && read_index == last_index;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        issuing <= 1'b0;
        preload <= 1'b0;
        read_index <= 11'd0;
        pass_index <= 7'd0;
    end else if (accept) begin
        issuing <= 1'b1;
        preload <= 1'b1;
        read_index <= first_index;
        pass_index <= 7'd0;
    end else if (issuing) begin
        if (preload && read_index == last_index) begin
            preload <= 1'b0;
            read_index <= 11'd0;
        end else if (pass_end) begin
            read_index <= 11'd0;
            pass_index <= pass_index + 7'd1;
            issuing <= pass_index != LAST_PASS;
        end else begin
            read_index <= read_index + 11'd1;
        end
    end
end

// Present the read and its tag
reg       tag0_step;
reg       tag0_last;
reg       tag0_mark;
reg       tag0_bank;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        pair_en <= 2'b00;
        pair_addr <= 20'd0;
        tag0_step <= 1'b0;
        tag0_last <= 1'b0;
        tag0_mark <= 1'b0;
        tag0_bank <= 1'b0;
    end else begin
        pair_en <= 2'b00;
        tag0_step <= 1'b0;
        tag0_last <= 1'b0;
        tag0_mark <= 1'b0;
        if (issuing) begin
            pair_en <= (^read_index) ? 2'b10 : 2'b01;
            pair_addr <= {read_index[10:1], read_index[10:1]};
            tag0_step <= !preload;
            tag0_last <= pass_end;
            tag0_mark <= !preload && read_index == LANES;
            tag0_bank <= ^read_index;
        end
    end
end

// Delay the tag alongside the data
reg [6:1] step_pipe;
reg [9:1] last_pipe;
reg [4:1] mark_pipe;
reg [2:1] bank_pipe;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        step_pipe <= 6'd0;
        last_pipe <= 9'd0;
        mark_pipe <= 4'd0;
        bank_pipe <= 2'd0;
    end else begin
        step_pipe <= {step_pipe[5:1], tag0_step};
        last_pipe <= {last_pipe[8:1], tag0_last};
        mark_pipe <= {mark_pipe[3:1], tag0_mark};
        bank_pipe <= {bank_pipe[1], tag0_bank};
    end
end

// Saturate the selected bin to 12 bits
function [11:0] narrow;
    input [15:0] value;
    begin
        if (!value[15] && value[14:11] != 4'b0000) begin
            narrow = 12'h7FF;
        end else if (value[15] && value[14:11] != 4'b1111) begin
            narrow = 12'h800;
        end else begin
            narrow = value[11:0];
        end
    end
endfunction

wire [31:0] word = bank_pipe[2] ? pair_rdata[63:32] : pair_rdata[31:0];
wire [11:0] word_re = narrow(word[31:16]);
wire [11:0] word_im = narrow(word[15:0]);

reg signed [11:0] current_re;
reg signed [11:0] current_im;
reg signed [11:0] previous_re;
reg signed [11:0] previous_im;

// The read stream has no gaps, so the pipeline registers run freely and only the tags qualify them.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        current_re <= 12'sd0;
        current_im <= 12'sd0;
        previous_re <= 12'sd0;
        previous_im <= 12'sd0;
    end else begin
        current_re <= word_re;
        current_im <= word_im;
        previous_re <= current_re;
        previous_im <= current_im;
    end
end

// Multiply each carrier by the conjugate of its predecessor over two stages
wire [23:0] product_rr;
wire [23:0] product_ii;
wire [23:0] product_ir;
wire [23:0] product_ri;

cdr_corr_multiply u_multiply_rr (
    .clk          (clk),
    .rst_n        (rst_n),
    .multiplicand (current_re),
    .multiplier   (previous_re),
    .product      (product_rr)
);

cdr_corr_multiply u_multiply_ii (
    .clk          (clk),
    .rst_n        (rst_n),
    .multiplicand (current_im),
    .multiplier   (previous_im),
    .product      (product_ii)
);

cdr_corr_multiply u_multiply_ir (
    .clk          (clk),
    .rst_n        (rst_n),
    .multiplicand (current_im),
    .multiplier   (previous_re),
    .product      (product_ir)
);

cdr_corr_multiply u_multiply_ri (
    .clk          (clk),
    .rst_n        (rst_n),
    .multiplicand (current_re),
    .multiplier   (previous_im),
    .product      (product_ri)
);

// Combine, scale by the size's shift and saturate to 12 bits
wire signed [24:0] combined_re = $signed({product_rr[23], product_rr}) + $signed({product_ii[23], product_ii});
wire signed [24:0] combined_im = $signed({product_ir[23], product_ir}) - $signed({product_ri[23], product_ri});

reg signed [24:0] scaled_re;
reg signed [24:0] scaled_im;

// Shift more at the smaller sizes because their bins are larger by the square root of the size ratio.
always @(*) begin
    case (size)
        2'd0: begin
            scaled_re = combined_re >>> 5;
            scaled_im = combined_im >>> 5;
        end
        2'd1: begin
            scaled_re = combined_re >>> 4;
            scaled_im = combined_im >>> 4;
        end
        default: begin
            scaled_re = combined_re >>> 3;
            scaled_im = combined_im >>> 3;
        end
    endcase
end

function [11:0] clamp;
    input [24:0] value;
    begin
        if (!value[24] && value[23:11] != 13'd0) begin
            clamp = 12'h7FF;
        end else if (value[24] && value[23:11] != 13'h1FFF) begin
            clamp = 12'h800;
        end else begin
            clamp = value[11:0];
        end
    end
endfunction

wire [11:0] carrier_re = clamp(scaled_re);
wire [11:0] carrier_im = clamp(scaled_im);

// Shift line of carrier products, entry 0 newest
reg [12*LANES-1:0] line_re;
reg [12*LANES-1:0] line_im;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        line_re <= {(12 * LANES){1'b0}};
        line_im <= {(12 * LANES){1'b0}};
    end else begin
        line_re <= {line_re[12*(LANES-1)-1:0], carrier_re};
        line_im <= {line_im[12*(LANES-1)-1:0], carrier_im};
    end
end

// Broadcast reference, one cycle ahead because every lane registers it again
wire [5:0] coefficient_re;
wire [5:0] coefficient_im;

cdr_corr_reference u_reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .size           (size),
    .restart        (accept),
    .step           (step_pipe[4]),
    .mark           (mark_pipe[4]),
    .resume         (last_pipe[4]),
    .coefficient_re (coefficient_re),
    .coefficient_im (coefficient_im)
);

// Lanes, lane i at offset m0 - i
wire [29*LANES-1:0] total_re;
wire [29*LANES-1:0] total_im;

genvar lane;
generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
        cdr_corr_lane u_lane (
            .clk          (clk),
            .rst_n        (rst_n),
            .sample_valid (step_pipe[6]),
            .sample_last  (last_pipe[6]),
            .carrier_re   (line_re[12*lane +: 12]),
            .carrier_im   (line_im[12*lane +: 12]),
            .reference_re (coefficient_re),
            .reference_im (coefficient_im),
            .total_re     (total_re[29*lane +: 29]),
            .total_im     (total_im[29*lane +: 29])
        );
    end
endgenerate

// Scan the lane totals after each pass
reg        scanning;
reg [3:0]  scan_lane;
reg [6:0]  scan_pass;
reg [7:0]  scan_offset;
wire       dump = last_pipe[9];
wire       scan_final = scan_pass == LAST_PASS && scan_lane == LAST_LANE;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        scanning <= 1'b0;
        scan_lane <= 4'd0;
        scan_pass <= 7'd0;
        scan_offset <= 8'd64;
    end else if (accept) begin
        scanning <= 1'b0;
        scan_lane <= 4'd0;
        scan_pass <= 7'd0;
        scan_offset <= 8'd64;
    end else if (dump) begin
        scanning <= 1'b1;
        scan_lane <= 4'd0;
    end else if (scanning) begin
        scan_offset <= scan_offset - 8'd1;
        if (scan_lane == LANES - 1) begin
            scanning <= 1'b0;
            scan_pass <= scan_pass + 7'd1;
        end else begin
            scan_lane <= scan_lane + 4'd1;
        end
    end
end

// Compute the metric of each lane total
reg               select_valid;
reg               select_final;
reg [7:0]         select_offset;
reg signed [23:0] select_re;
reg signed [23:0] select_im;
reg               absolute_valid;
reg               absolute_final;
reg [7:0]         absolute_offset;
reg [23:0]        absolute_re;
reg [23:0]        absolute_im;
reg               order_valid;
reg               order_final;
reg [7:0]         order_offset;
reg [23:0]        order_high;
reg [23:0]        order_low;
reg               metric_valid;
reg               metric_final;
reg [7:0]         metric_offset;
reg [23:0]        metric;

// Drop the five lowest bits of the totals, which the metric does not need
wire [28:0] selected_re = total_re[29*scan_lane +: 29];
wire [28:0] selected_im = total_im[29*scan_lane +: 29];

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        select_valid <= 1'b0;
        select_final <= 1'b0;
        select_offset <= 8'd0;
        select_re <= 24'sd0;
        select_im <= 24'sd0;
    end else begin
        select_valid <= scanning && ($signed(scan_offset) >= -8'sd64);
        select_final <= scanning && scan_final;
        if (scanning) begin
            select_offset <= scan_offset;
            select_re <= selected_re[28:5];
            select_im <= selected_im[28:5];
        end
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        absolute_valid <= 1'b0;
        absolute_final <= 1'b0;
        absolute_offset <= 8'd0;
        absolute_re <= 24'd0;
        absolute_im <= 24'd0;
    end else begin
        absolute_valid <= select_valid;
        absolute_final <= select_final;
        absolute_offset <= select_offset;
        absolute_re <= select_re[23] ? -select_re : select_re;
        absolute_im <= select_im[23] ? -select_im : select_im;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        order_valid <= 1'b0;
        order_final <= 1'b0;
        order_offset <= 8'd0;
        order_high <= 24'd0;
        order_low <= 24'd0;
    end else begin
        order_valid <= absolute_valid;
        order_final <= absolute_final;
        order_offset <= absolute_offset;
        if (absolute_re > absolute_im) begin
            order_high <= absolute_re;
            order_low <= absolute_im;
        end else begin
            order_high <= absolute_im;
            order_low <= absolute_re;
        end
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        metric_valid <= 1'b0;
        metric_final <= 1'b0;
        metric_offset <= 8'd0;
        metric <= 24'd0;
    end else begin
        metric_valid <= order_valid;
        metric_final <= order_final;
        metric_offset <= order_offset;
        metric <= order_high + {1'b0, order_low[23:1]};
    end
end

// Track the peak and the sum of all metrics
reg [23:0] peak;
reg [7:0]  peak_offset;
reg [31:0] metric_sum;
reg        tracked;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        peak <= 24'd0;
        peak_offset <= 8'd64;
        metric_sum <= 32'd0;
        tracked <= 1'b0;
    end else if (accept) begin
        peak <= 24'd0;
        peak_offset <= 8'd64;
        metric_sum <= 32'd0;
        tracked <= 1'b0;
    end else begin
        tracked <= metric_final;
        if (metric_valid) begin
            metric_sum <= metric_sum + {8'd0, metric};
            if (metric > peak) begin
                peak <= metric;
                peak_offset <= metric_offset;
            end
        end
    end
end

// Compare the peak with the threshold times the mean of the others
reg  [31:0] others;
reg         scale_start;
wire        scale_done;
wire [39:0] scaled_others;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        others <= 32'd0;
        scale_start <= 1'b0;
    end else begin
        scale_start <= tracked;
        if (tracked) begin
            others <= metric_sum - {8'd0, peak};
        end
    end
end

cdr_corr_scale #(
    .WIDTH (32)
) u_scale (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (scale_start),
    .factor  (cfg_beacon_threshold),
    .value   (others),
    .done    (scale_done),
    .product (scaled_others)
);

// Count the cycles and report the results
reg [17:0] cycle_count;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        search_busy <= 1'b0;
        search_done <= 1'b0;
        size <= 2'd2;
        cycle_count <= 18'd0;
        res_found <= 1'b0;
        res_offset <= 8'd0;
        res_metric <= 24'd0;
        res_search_cycles <= 18'd0;
    end else if (accept) begin
        search_busy <= 1'b1;
        search_done <= 1'b0;
        size <= cfg_size;
        cycle_count <= 18'd1;
    end else if (search_busy && scale_done) begin
        search_busy <= 1'b0;
        search_done <= 1'b1;
        res_found <= {5'd0, peak, 11'd0} > scaled_others;
        res_offset <= peak_offset;
        res_metric <= peak;
        res_search_cycles <= cycle_count + 18'd1;
    end else begin
        search_done <= 1'b0;
        if (search_busy) begin
            cycle_count <= cycle_count + 18'd1;
        end
    end
end

// Checks
assert property (@(posedge clk) disable iff (!rst_n) pair_en != 2'b11)
    else $error("correlator search enabled both banks");

assert property (@(posedge clk) disable iff (!rst_n) dump |-> !scanning)
    else $error("correlator lane totals dumped before the previous scan ended");

endmodule
