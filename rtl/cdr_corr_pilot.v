// Pilot power accumulation and spectrum decision
module cdr_corr_pilot (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [1:0]  cfg_size,
    input  wire [7:0]  cfg_band_threshold,
    input  wire        clear_start,
    input  wire        decide_start,
    input  wire        pilot_symbol,
    input  wire [7:0]  carrier_offset,
    input  wire [1:0]  bin_valid,
    input  wire [10:0] bin_index0,
    input  wire [10:0] bin_index1,
    input  wire [31:0] bin_value0,
    input  wire [31:0] bin_value1,
    output reg         clear_busy,
    output reg         clear_done,
    output reg         decide_busy,
    output reg         decide_done,
    output reg  [2:0]  res_mode,
    output reg  [1:0]  res_sideband,
    output reg         mem_en,
    output reg         mem_we,
    output reg  [9:0]  mem_addr,
    output reg  [31:0] mem_wdata,
    input  wire [31:0] mem_rdata
);

// Find the transmitted carrier and keep pilots only
reg [10:0] size_mask;

always @(*) begin
    case (cfg_size)
        2'd0: size_mask = 11'd511;
        2'd1: size_mask = 11'd1023;
        default: size_mask = 11'd2047;
    endcase
end

wire [10:0] offset_wide = {{3{carrier_offset[7]}}, carrier_offset};
wire [10:0] carrier0 = (bin_index0 - offset_wide) & size_mask;
wire [10:0] carrier1 = (bin_index1 - offset_wide) & size_mask;
wire        pilot0 = bin_valid[0] && carrier0[1:0] == {pilot_symbol, 1'b0};
wire        pilot1 = bin_valid[1] && carrier1[1:0] == {pilot_symbol, 1'b0};

// Two-entry queue of pilots waiting for the RAM
reg [19:0] queue_address;
reg [63:0] queue_value;
reg        write_pointer;
reg        read_pointer;
reg [1:0]  queue_count;

wire        push_first = pilot0 || pilot1;
wire        push_second = pilot0 && pilot1;
wire [9:0]  first_address = pilot0 ? carrier0[10:1] : carrier1[10:1];
wire [31:0] first_value = pilot0 ? bin_value0 : bin_value1;
wire [9:0]  head_address = read_pointer ? queue_address[19:10] : queue_address[9:0];
wire [31:0] head_value = read_pointer ? queue_value[63:32] : queue_value[31:0];
wire        queue_ready = queue_count != 2'd0;
wire        pop;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        queue_address <= 20'd0;
        queue_value <= 64'd0;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
        queue_count <= 2'd0;
    end else begin
        if (push_second) begin
            queue_address <= {carrier1[10:1], carrier0[10:1]};
            queue_value <= {bin_value1, bin_value0};
        end else if (push_first && write_pointer) begin
            queue_address[19:10] <= first_address;
            queue_value[63:32] <= first_value;
        end else if (push_first) begin
            queue_address[9:0] <= first_address;
            queue_value[31:0] <= first_value;
        end
        write_pointer <= push_second ? write_pointer : write_pointer ^ push_first;
        read_pointer <= read_pointer ^ pop;
        queue_count <= queue_count + {1'b0, push_first} + {1'b0, push_second} - {1'b0, pop};
    end
end

// Track the reads in flight, position 0 in the cycle the read is presented
reg [2:0]  stage_valid;
reg [29:0] stage_address;
reg [11:0] square_operand;
reg [11:0] operand_im;
reg        slot;

// Refuse a read of an address whose write is still on its way
wire hazard = (stage_valid[0] && stage_address[9:0] == head_address)
           || (stage_valid[1] && stage_address[19:10] == head_address);

// Reads go on one slot parity only, so each write lands three cycles later on the other parity.
wire write_next = stage_valid[2];
assign pop = !write_next && !slot && queue_ready && !hazard;
wire free_next = !write_next && !pop;

// Saturate a bin part to 12 bits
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

wire [11:0] head_re = narrow(head_value[31:16]);
wire [11:0] head_im = narrow(head_value[15:0]);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        slot <= 1'b0;
        stage_valid <= 3'd0;
        stage_address <= 30'd0;
        square_operand <= 12'd0;
        operand_im <= 12'd0;
    end else begin
        slot <= !slot;
        stage_valid <= {stage_valid[1:0], pop};
        stage_address <= {stage_address[19:0], head_address};
        if (pop) begin
            square_operand <= head_re;
            operand_im <= head_im;
        end else if (stage_valid[0]) begin
            square_operand <= operand_im;
        end
    end
end

// Square the real part, then the imaginary part a cycle later
wire signed [11:0] square_input = square_operand;
reg  [22:0]        square;
reg  [22:0]        square_re;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        square <= 23'd0;
        square_re <= 23'd0;
    end else begin
        square <= square_input * square_input;
        if (stage_valid[1]) begin
            square_re <= square;
        end
    end
end

// Add both squares to the old word with saturation
wire [32:0] new_word = {1'b0, mem_rdata} + {10'd0, square_re} + {10'd0, square};

// Clear and decide requests
reg        decide_issuing;
reg        decide_sweep;
reg [9:0]  clear_address;
reg [9:0]  decide_address;
reg [1:0]  decide_size;

wire clear_accept = clear_start && !clear_busy && !decide_busy;
wire decide_accept = decide_start && !decide_busy && !clear_busy && !clear_start;
wire clear_write = free_next && clear_busy;
wire decide_read = free_next && decide_issuing && !clear_busy;

reg [9:0] decide_last;
reg       decide_band_end;
reg [2:0] decide_band;

always @(*) begin
    case (decide_size)
        2'd0: begin
            decide_last = 10'd255;
            decide_band_end = &decide_address[4:0];
            decide_band = {~decide_address[7], decide_address[6:5]};
        end
        2'd1: begin
            decide_last = 10'd511;
            decide_band_end = &decide_address[5:0];
            decide_band = {~decide_address[8], decide_address[7:6]};
        end
        default: begin
            decide_last = 10'd1023;
            decide_band_end = &decide_address[6:0];
            decide_band = {~decide_address[9], decide_address[8:7]};
        end
    endcase
end

// Drive the RAM port
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        mem_en <= 1'b0;
        mem_we <= 1'b0;
        mem_addr <= 10'd0;
        mem_wdata <= 32'd0;
    end else begin
        mem_en <= write_next || pop || clear_write || decide_read;
        mem_we <= write_next || clear_write;
        if (write_next) begin
            mem_addr <= stage_address[29:20];
            mem_wdata <= new_word[32] ? 32'hFFFF_FFFF : new_word[31:0];
        end else if (pop) begin
            mem_addr <= head_address;
        end else if (clear_write) begin
            mem_addr <= clear_address;
            mem_wdata <= 32'd0;
        end else if (decide_read) begin
            mem_addr <= decide_address;
        end
    end
end

// Clear every word
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        clear_busy <= 1'b0;
        clear_done <= 1'b0;
        clear_address <= 10'd0;
    end else if (clear_accept) begin
        clear_busy <= 1'b1;
        clear_done <= 1'b0;
        clear_address <= 10'd0;
    end else if (clear_write) begin
        clear_address <= clear_address + 10'd1;
        clear_busy <= clear_address != 10'd1023;
        clear_done <= clear_address == 10'd1023;
    end else begin
        clear_done <= 1'b0;
    end
end

// Tag the decide reads to their data, three cycles behind the request
reg [2:0] tag_valid;
reg [2:0] tag_band_end;
reg [2:0] tag_final;
reg [8:0] tag_band;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        tag_valid <= 3'd0;
        tag_band_end <= 3'd0;
        tag_final <= 3'd0;
        tag_band <= 9'd0;
    end else begin
        tag_valid <= {tag_valid[1:0], decide_read};
        tag_band_end <= {tag_band_end[1:0], decide_band_end};
        tag_final <= {tag_final[1:0], decide_address == decide_last};
        tag_band <= {tag_band[5:0], decide_band};
    end
end

// Sum each subband
reg  [38:0] band_sum;
reg  [38:0] band_total;
reg         total_valid;
reg         total_final;
reg  [2:0]  total_band;
wire [38:0] band_next = band_sum + {7'd0, mem_rdata};

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        band_sum <= 39'd0;
        band_total <= 39'd0;
        total_valid <= 1'b0;
        total_final <= 1'b0;
        total_band <= 3'd0;
    end else if (decide_accept) begin
        band_sum <= 39'd0;
        total_valid <= 1'b0;
        total_final <= 1'b0;
    end else begin
        total_valid <= tag_valid[2] && tag_band_end[2];
        total_final <= tag_valid[2] && tag_final[2];
        if (tag_valid[2] && tag_band_end[2]) begin
            band_sum <= 39'd0;
            band_total <= band_next;
            total_band <= tag_band[8:6];
        end else if (tag_valid[2]) begin
            band_sum <= band_next;
        end
    end
end

// Find the strongest subband, then mark the occupied ones
reg  [38:0] strongest;
reg  [7:0]  occupied;
reg         sweep_done;
reg         scale_start;
reg         classify;
wire        scale_done;
wire [46:0] strongest_scaled;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        strongest <= 39'd0;
        occupied <= 8'd0;
        sweep_done <= 1'b0;
    end else if (decide_accept) begin
        strongest <= 39'd0;
        occupied <= 8'd0;
        sweep_done <= 1'b0;
    end else begin
        sweep_done <= total_final;
        if (total_valid && !decide_sweep && band_total > strongest) begin
            strongest <= band_total;
        end
        if (total_valid && decide_sweep) begin
            occupied[total_band] <= {band_total, 8'd0} > strongest_scaled;
        end
    end
end

cdr_corr_scale #(
    .WIDTH (39)
) u_scale (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (scale_start),
    .factor  (cfg_band_threshold),
    .value   (strongest),
    .done    (scale_done),
    .product (strongest_scaled)
);

// Sequence the two sweeps
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        decide_busy <= 1'b0;
        decide_done <= 1'b0;
        decide_issuing <= 1'b0;
        decide_sweep <= 1'b0;
        decide_address <= 10'd0;
        decide_size <= 2'd2;
        scale_start <= 1'b0;
        classify <= 1'b0;
    end else if (decide_accept) begin
        decide_busy <= 1'b1;
        decide_done <= 1'b0;
        decide_issuing <= 1'b1;
        decide_sweep <= 1'b0;
        decide_address <= 10'd0;
        decide_size <= cfg_size;
        scale_start <= 1'b0;
        classify <= 1'b0;
    end else begin
        decide_done <= 1'b0;
        scale_start <= sweep_done && !decide_sweep;
        classify <= sweep_done && decide_sweep;
        if (decide_read) begin
            decide_address <= decide_address + 10'd1;
            decide_issuing <= decide_address != decide_last;
        end
        if (scale_done) begin
            decide_issuing <= 1'b1;
            decide_sweep <= 1'b1;
            decide_address <= 10'd0;
        end
        if (classify) begin
            decide_busy <= 1'b0;
            decide_done <= 1'b1;
        end
    end
end

// Match the occupied subbands against the modes
wire [3:0] lower = occupied[3:0];
wire [3:0] upper = occupied[7:4];
wire       lower_full = lower == 4'b1111 || lower == 4'b0000;
wire       upper_full = upper == 4'b1111 || upper == 4'b0000;
wire       lower_hybrid = lower == 4'b0111 || lower == 4'b0000;
wire       upper_hybrid = upper == 4'b1110 || upper == 4'b0000;
wire       lower_narrow = lower == 4'b0001 || lower == 4'b0000;
wire       upper_narrow = upper == 4'b1000 || upper == 4'b0000;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        res_mode <= 3'd7;
        res_sideband <= 2'b00;
    end else if (classify) begin
        res_sideband <= {upper != 4'b0000, lower != 4'b0000};
        if (occupied == 8'd0) begin
            res_mode <= 3'd7;
        end else if (lower_full && upper_full) begin
            res_mode <= 3'd0;
        end else if (lower_hybrid && upper_hybrid) begin
            res_mode <= 3'd1;
        end else if (lower_narrow && upper_narrow) begin
            res_mode <= 3'd2;
        end else begin
            res_mode <= 3'd7;
        end
    end
end

// Checks
assert property (@(posedge clk) disable iff (!rst_n) {1'b0, queue_count} + {2'd0, push_first} + {2'd0, push_second} <= 3'd2 + {2'd0, pop})
    else $error("pilot queue overflow");

assert property (@(posedge clk) disable iff (!rst_n) {1'b0, write_next} + {1'b0, pop} + {1'b0, clear_write} + {1'b0, decide_read} <= 2'd1)
    else $error("pilot RAM port given twice");

endmodule
