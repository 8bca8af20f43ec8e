// LDPC layered min-sum decoder

module cdr_ldpc (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [5:0]  cfg_max_iter,
    input  wire        cfg_early_stop,
    input  wire        start,

    input  wire        load_we,
    input  wire [8:0]  load_addr,
    input  wire [63:0] load_mask,
    input  wire [63:0] load_wdata,

    output wire        busy,
    output reg         done,
    output reg  [5:0]  res_iterations,
    output reg         res_parity_ok,
    output reg         res_crc_ok,
    output reg  [31:0] res_sic_word,

    output wire        llr_mem_en,
    output wire        llr_mem_we,
    output wire [8:0]  llr_mem_addr,
    output wire [63:0] llr_mem_wdata,
    output wire [63:0] llr_mem_mask,
    input  wire [63:0] llr_mem_rdata,

    output wire        msg0_mem_en,
    output wire        msg0_mem_we,
    output wire [8:0]  msg0_mem_addr,
    output wire [63:0] msg0_mem_wdata,
    input  wire [63:0] msg0_mem_rdata,

    output wire        msg1_mem_en,
    output wire        msg1_mem_we,
    output wire [8:0]  msg1_mem_addr,
    output wire [63:0] msg1_mem_wdata,
    input  wire [63:0] msg1_mem_rdata
);

    localparam DEPTH = 8;

    localparam STATE_IDLE = 3'd0;
    localparam STATE_DECODE = 3'd1;
    localparam STATE_DRAIN = 3'd2;
    localparam STATE_CHECK = 3'd3;
    localparam STATE_FINISH = 3'd4;

    reg  [2:0]  state;
    wire        idle;

    assign idle = (state == STATE_IDLE);
    assign busy = !idle;

    // settings taken at start
    reg  [5:0]  iteration_limit;
    reg         early_stop;

    // decode progress
    reg  [5:0]  iteration_count;
    reg         iteration_clean;
    reg         first_iteration;
    reg         prepare_first;
    reg         prepare_pending;
    reg  [7:0]  following_layer;
    reg  [1:0]  first_half_delay;
    reg  [1:0]  second_half_delay;
    reg  [7:0]  closing_layer;

    // next read: block row, layer and row position
    reg  [2:0]  row_index;
    reg  [4:0]  layer_index;
    reg  [2:0]  position;
    reg  [8:0]  candidate_address;
    reg  [2:0]  candidate_rotation;
    reg         candidate_last;
    wire [1:0]  current_tag;

    assign current_tag = layer_index[1:0];

    // write queue
    reg  [DEPTH-1:0]    entry_valid;
    reg  [DEPTH*2-1:0]  entry_tag;
    reg  [DEPTH*9-1:0]  entry_address;
    reg  [DEPTH*3-1:0]  entry_rotation;
    reg  [DEPTH*3-1:0]  entry_position;
    reg  [DEPTH*64-1:0] entry_q;
    reg  [DEPTH*8-1:0]  entry_signs;
    reg  [2:0]          allocate_pointer;
    reg  [2:0]          head_pointer;
    reg  [3:0]          entry_count;

    // queue exit, a word on its way to the RAM or to a forward
    reg         exit_valid;
    reg         exit_write;
    reg  [1:0]  exit_tag;
    reg  [8:0]  exit_address;
    reg  [63:0] exit_q;
    reg  [2:0]  exit_position;
    reg  [2:0]  exit_rotation;
    reg  [7:0]  exit_signs;

    // finished layer in the row processors
    reg         result_valid;
    reg  [1:0]  result_tag;
    reg  [7:0]  result_layer;
    reg         message_write_first;
    reg         message_write_second;

    // read pipeline
    reg         p1_valid;
    reg         p1_hit;
    reg  [2:0]  p1_entry;
    reg  [2:0]  p1_hit_entry;
    reg  [2:0]  p1_rotation;
    reg  [2:0]  p1_position;
    reg         p1_first;
    reg         p1_last;
    reg         p2_valid;
    reg         p2_hit;
    reg  [2:0]  p2_entry;
    reg  [2:0]  p2_rotation;
    reg  [2:0]  p2_position;
    reg         p2_first;
    reg         p2_last;
    reg         p3_valid;
    reg  [2:0]  p3_entry;
    reg  [2:0]  p3_position;
    reg         p3_first;
    reg         p3_last;
    reg         p4_finish;
    reg  [63:0] p3_word;

    // final check pass
    reg  [7:0]  check_count;
    reg         check_p1;
    reg         check_p2;
    reg         check_p3;
    reg  [6:0]  check_word_p1;
    reg  [6:0]  check_word_p2;
    reg  [6:0]  check_word_p3;
    reg  [7:0]  check_bits;
    reg  [15:0] crc;

    // advance of the read position
    wire        read_issue;
    wire        layer_end;
    wire        iteration_end;
    reg  [2:0]  next_row;
    reg  [4:0]  next_layer;
    reg  [2:0]  next_position;

    assign layer_end = read_issue && candidate_last;
    assign iteration_end = layer_end && row_index == 3'd7 && layer_index == 5'd31;

    always @* begin
        next_row = row_index;
        next_layer = layer_index;
        next_position = position;
        if (start && idle) begin
            next_row = 3'd0;
            next_layer = 5'd0;
            next_position = 3'd0;
        end else if (read_issue && candidate_last) begin
            next_position = 3'd0;
            next_layer = layer_index + 5'd1;
            if (layer_index == 5'd31) begin
                next_row = row_index + 3'd1;
            end
        end else if (read_issue) begin
            next_position = position + 3'd1;
        end
    end

    // base matrix, column and shift by row position
    reg  [11:0] table_entry;
    reg  [2:0]  table_degree;
    wire [7:0]  table_sum;

    always @* begin
        case ({next_row, next_position})
            6'o00: table_entry = {4'd0, 8'd34};
            6'o01: table_entry = {4'd1, 8'd0};
            6'o02: table_entry = {4'd8, 8'd149};
            6'o03: table_entry = {4'd9, 8'd134};
            6'o04: table_entry = {4'd11, 8'd129};
            6'o05: table_entry = {4'd12, 8'd96};
            6'o10: table_entry = {4'd1, 8'd0};
            6'o11: table_entry = {4'd2, 8'd0};
            6'o12: table_entry = {4'd9, 8'd229};
            6'o13: table_entry = {4'd10, 8'd223};
            6'o14: table_entry = {4'd12, 8'd211};
            6'o15: table_entry = {4'd13, 8'd171};
            6'o20: table_entry = {4'd2, 8'd0};
            6'o21: table_entry = {4'd3, 8'd0};
            6'o22: table_entry = {4'd10, 8'd101};
            6'o23: table_entry = {4'd11, 8'd218};
            6'o24: table_entry = {4'd13, 8'd10};
            6'o25: table_entry = {4'd14, 8'd74};
            6'o30: table_entry = {4'd3, 8'd0};
            6'o31: table_entry = {4'd4, 8'd0};
            6'o32: table_entry = {4'd11, 8'd14};
            6'o33: table_entry = {4'd12, 8'd80};
            6'o34: table_entry = {4'd14, 8'd163};
            6'o35: table_entry = {4'd15, 8'd241};
            6'o40: table_entry = {4'd0, 8'd0};
            6'o41: table_entry = {4'd4, 8'd0};
            6'o42: table_entry = {4'd5, 8'd0};
            6'o43: table_entry = {4'd8, 8'd96};
            6'o44: table_entry = {4'd12, 8'd72};
            6'o45: table_entry = {4'd13, 8'd145};
            6'o46: table_entry = {4'd15, 8'd83};
            6'o50: table_entry = {4'd5, 8'd0};
            6'o51: table_entry = {4'd6, 8'd0};
            6'o52: table_entry = {4'd8, 8'd191};
            6'o53: table_entry = {4'd9, 8'd180};
            6'o54: table_entry = {4'd13, 8'd76};
            6'o55: table_entry = {4'd14, 8'd55};
            6'o60: table_entry = {4'd6, 8'd0};
            6'o61: table_entry = {4'd7, 8'd0};
            6'o62: table_entry = {4'd9, 8'd172};
            6'o63: table_entry = {4'd10, 8'd106};
            6'o64: table_entry = {4'd14, 8'd182};
            6'o65: table_entry = {4'd15, 8'd96};
            6'o70: table_entry = {4'd0, 8'd34};
            6'o71: table_entry = {4'd7, 8'd0};
            6'o72: table_entry = {4'd8, 8'd95};
            6'o73: table_entry = {4'd10, 8'd29};
            6'o74: table_entry = {4'd11, 8'd240};
            6'o75: table_entry = {4'd15, 8'd205};
            default: table_entry = 12'd0;
        endcase
    end

    always @* begin
        case (next_row)
            3'd4: table_degree = 3'd7;
            default: table_degree = 3'd6;
        endcase
    end

    assign table_sum = table_entry[7:0] + {3'd0, next_layer};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_index <= 3'd0;
            layer_index <= 5'd0;
            position <= 3'd0;
            candidate_address <= 9'd0;
            candidate_rotation <= 3'd0;
            candidate_last <= 1'b0;
            following_layer <= 8'd1;
        end else begin
            row_index <= next_row;
            layer_index <= next_layer;
            position <= next_position;
            candidate_address <= {table_entry[11:8], table_sum[4:0]};
            candidate_rotation <= table_sum[7:5];
            candidate_last <= (next_position == table_degree - 3'd1);
            following_layer <= {next_row, next_layer} + 8'd1;
        end
    end

    // queue lookup for the next read
    reg  [DEPTH-1:0] hit_vector;
    reg  [DEPTH-1:0] final_vector;
    reg  [DEPTH-1:0] older_vector;
    reg  [2:0]       hit_index;
    wire             hit_final;
    wire             hit_pending;
    wire             exit_hit;
    wire             older_exit;
    integer          entry;

    always @* begin
        hit_index = 3'd0;
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin
            hit_vector[entry] = entry_valid[entry] && entry_address[entry*9 +: 9] == candidate_address;
            final_vector[entry] = entry_valid[entry] && result_valid && entry_tag[entry*2 +: 2] == result_tag;
            older_vector[entry] = entry_valid[entry] && entry_tag[entry*2 +: 2] != current_tag;
            if (hit_vector[entry]) begin
                hit_index = entry[2:0];
            end
        end
    end

    assign hit_final = |(hit_vector & final_vector);
    assign hit_pending = |(hit_vector & ~final_vector);
    assign exit_hit = exit_valid && exit_write && exit_address == candidate_address;
    assign older_exit = exit_valid && exit_write && exit_tag != current_tag;

    // port arbitration, reads first
    wire        head_final;
    wire        pop;
    wire        write_issue;
    wire        check_read;
    wire        llr_read;

    // Hold the last read of a layer until the layer before it has drained, because
    // finishing the layer replaces the row results that those queued words still need.
    // A read of the word in the exit register waits for its write, one cycle at most.
    // After a queue hit the exit register must be free for the forward, so its write goes first.
    assign read_issue = state == STATE_DECODE && !prepare_first && !prepare_pending && !entry_count[3]
                        && !hit_pending && !exit_hit && !(p1_hit && exit_valid && exit_write)
                        && !(candidate_last && (|older_vector || older_exit));
    assign llr_read = read_issue && !hit_final;
    assign write_issue = exit_valid && exit_write && !llr_read;
    assign head_final = final_vector[head_pointer];
    assign pop = (state == STATE_DECODE || state == STATE_DRAIN) && head_final && !p1_hit
                 && (!exit_valid || !exit_write || write_issue);
    assign check_read = state == STATE_CHECK && !check_count[7];

    // L_new of the exit word, in RAM lane order for a write
    wire [2:0]  exit_select;
    wire [2:0]  exit_amount;
    wire [63:0] update_word;
    wire [63:0] exit_word;
    wire [7:0]  update_signs;
    wire        write_flip;

    // A forwarded entry may have left the queue for the exit register in the cycle of its read.
    // Its slot still holds the data, because no read can take the slot before the forward.
    assign exit_select = p1_hit ? p1_hit_entry : head_pointer;

    // A forward goes straight into the new layer's row order, rotated by the difference of the shifts.
    assign exit_amount = (p2_hit ? p2_rotation : 3'd0) - exit_rotation;

    cdr_ldpc_shifter u_write_shifter (
        .data_in  (update_word),
        .amount   (exit_amount),
        .data_out (exit_word)
    );

    assign write_flip = |(update_signs ^ exit_signs);

    // rotate the read word into row order
    wire [63:0] rotated_word;
    wire [7:0]  read_signs;
    wire [7:0]  memory_signs;

    cdr_ldpc_shifter u_read_shifter (
        .data_in  (llr_mem_rdata),
        .amount   (p2_rotation),
        .data_out (rotated_word)
    );

    // sign bits of the words in flight
    genvar sign_lane;
    generate
        for (sign_lane = 0; sign_lane < 8; sign_lane = sign_lane + 1) begin : sign_bit
            assign update_signs[sign_lane] = update_word[sign_lane*8 + 7];
            assign read_signs[sign_lane] = p3_word[sign_lane*8 + 7];
            assign memory_signs[sign_lane] = llr_mem_rdata[sign_lane*8 + 7];
        end
    endgenerate

    // row processors
    wire [63:0]  q_word;
    wire [7:0]   check_vector;
    wire [255:0] new_messages;
    wire         load_first_half;
    wire         load_second_half;

    assign load_first_half = first_half_delay[1];
    assign load_second_half = second_half_delay[1];

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : row
            wire [22:0] old_message;
            wire [22:0] message_word;

            if (lane < 4) begin : first_ram
                assign message_word = msg0_mem_rdata[(lane % 2)*32 +: 23];
            end else begin : second_ram
                assign message_word = msg1_mem_rdata[(lane % 2)*32 +: 23];
            end

            assign old_message = first_iteration ? 23'd0 : message_word;
            assign new_messages[lane*32 + 23 +: 9] = 9'd0;

            cdr_ldpc_row u_row (
                .clk             (clk),
                .rst_n           (rst_n),
                .old_load        ((lane % 4) < 2 ? load_first_half : load_second_half),
                .old_message     (old_message),
                .early_position  (p2_position),
                .word_valid      (p3_valid),
                .word_first      (p3_first),
                .finish          (p4_finish),
                .word_position   (p3_position),
                .word_llr        (p3_word[lane*8 +: 8]),
                .word_q          (q_word[lane*8 +: 8]),
                .check_failed    (check_vector[lane]),
                .new_message     (new_messages[lane*32 +: 23]),
                .update_position (exit_position),
                .update_q        (exit_q[lane*8 +: 8]),
                .update_llr      (update_word[lane*8 +: 8])
            );
        end
    endgenerate

    // message RAM traffic
    wire        finish_layer;
    wire        first_half_slot;
    wire        second_half_slot;
    wire        message_read_first;
    wire        message_read_second;
    wire        message_write;
    wire        message_half;
    wire        message_enable;
    wire [8:0]  message_address;

    // Read the next layer's first message half with the last read of this layer and the second
    // half in the cycle after, so both reach the rows before the next layer's first word does.
    // Message writes stay off every cycle that may carry such a read, which keeps the write
    // data and address free of the port arbitration.
    assign finish_layer = p4_finish;
    assign first_half_slot = state == STATE_DECODE && (prepare_first || (layer_end && !iteration_end));
    assign second_half_slot = state == STATE_DECODE && prepare_pending;
    assign message_read_first = first_half_slot && !first_iteration;
    assign message_read_second = second_half_slot && !first_iteration;
    assign message_write = (message_write_first || message_write_second)
                           && !(state == STATE_DECODE && (prepare_first || prepare_pending || candidate_last));
    assign message_half = prepare_pending || (message_write && !message_write_first);
    assign message_enable = message_read_first || message_read_second || message_write;
    assign message_address = message_write ? {result_layer, message_half}
                           : ((prepare_first || prepare_pending) ? {row_index, layer_index, prepare_pending}
                           : {following_layer, 1'b0});

    assign msg0_mem_en = message_enable;
    assign msg0_mem_we = message_write;
    assign msg0_mem_addr = message_address;
    assign msg0_mem_wdata = message_half ? new_messages[127:64] : new_messages[63:0];
    assign msg1_mem_en = message_enable;
    assign msg1_mem_we = message_write;
    assign msg1_mem_addr = message_address;
    assign msg1_mem_wdata = message_half ? new_messages[255:192] : new_messages[191:128];

    // LLR RAM port, load port while idle
    assign llr_mem_en = idle ? load_we : (llr_read || write_issue || check_read);
    assign llr_mem_we = idle ? load_we : write_issue;
    assign llr_mem_addr = idle ? load_addr
                        : (write_issue ? exit_address : (check_read ? {2'b10, check_count[6:0]} : candidate_address));
    assign llr_mem_wdata = idle ? load_wdata : exit_word;
    assign llr_mem_mask = idle ? load_mask : {64{1'b1}};

    // write queue storage
    integer slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= {DEPTH{1'b0}};
            entry_tag <= {DEPTH*2{1'b0}};
            entry_address <= {DEPTH*9{1'b0}};
            entry_rotation <= {DEPTH*3{1'b0}};
            entry_position <= {DEPTH*3{1'b0}};
            entry_q <= {DEPTH*64{1'b0}};
            entry_signs <= {DEPTH*8{1'b0}};
            allocate_pointer <= 3'd0;
            head_pointer <= 3'd0;
            entry_count <= 4'd0;
        end else begin
            // Write each slot through a constant part-select. Yosys turns a part-select write at
            // a variable offset into an out-of-range read that Verilator does not model.
            for (slot = 0; slot < DEPTH; slot = slot + 1) begin
                if (read_issue && allocate_pointer == slot[2:0]) begin
                    entry_valid[slot] <= 1'b1;
                    entry_tag[slot*2 +: 2] <= current_tag;
                    entry_address[slot*9 +: 9] <= candidate_address;
                    entry_rotation[slot*3 +: 3] <= candidate_rotation;
                    entry_position[slot*3 +: 3] <= position;
                end
                if (pop && head_pointer == slot[2:0]) begin
                    entry_valid[slot] <= 1'b0;
                end
                if (p3_valid && p3_entry == slot[2:0]) begin
                    entry_q[slot*64 +: 64] <= q_word;
                    entry_signs[slot*8 +: 8] <= read_signs;
                end
            end

            if (read_issue) begin
                allocate_pointer <= allocate_pointer + 3'd1;
            end
            if (pop) begin
                head_pointer <= head_pointer + 3'd1;
            end
            if (read_issue && !pop) begin
                entry_count <= entry_count + 4'd1;
            end else if (pop && !read_issue) begin
                entry_count <= entry_count - 4'd1;
            end
        end
    end

    // exit register, loaded for a forward or a write
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exit_valid <= 1'b0;
            exit_write <= 1'b0;
            exit_tag <= 2'd0;
            exit_address <= 9'd0;
            exit_q <= 64'd0;
            exit_position <= 3'd0;
            exit_rotation <= 3'd0;
            exit_signs <= 8'd0;
        end else if (p1_hit || pop) begin
            exit_valid <= 1'b1;
            exit_write <= !p1_hit;
            exit_tag <= entry_tag[exit_select*2 +: 2];
            exit_address <= entry_address[exit_select*9 +: 9];
            exit_q <= entry_q[exit_select*64 +: 64];
            exit_position <= entry_position[exit_select*3 +: 3];
            exit_rotation <= entry_rotation[exit_select*3 +: 3];
            exit_signs <= entry_signs[exit_select*8 +: 8];
        end else if (write_issue || !exit_write) begin
            exit_valid <= 1'b0;
        end
    end

    // read pipeline registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p1_valid <= 1'b0;
            p1_hit <= 1'b0;
            p1_entry <= 3'd0;
            p1_hit_entry <= 3'd0;
            p1_rotation <= 3'd0;
            p1_position <= 3'd0;
            p1_first <= 1'b0;
            p1_last <= 1'b0;
            p2_valid <= 1'b0;
            p2_hit <= 1'b0;
            p2_entry <= 3'd0;
            p2_rotation <= 3'd0;
            p2_position <= 3'd0;
            p2_first <= 1'b0;
            p2_last <= 1'b0;
            p3_valid <= 1'b0;
            p3_entry <= 3'd0;
            p3_position <= 3'd0;
            p3_first <= 1'b0;
            p3_last <= 1'b0;
            p4_finish <= 1'b0;
            p3_word <= 64'd0;
        end else begin
            p1_valid <= read_issue;
            p1_hit <= read_issue && hit_final;
            p1_entry <= allocate_pointer;
            p1_hit_entry <= hit_index;
            p1_rotation <= candidate_rotation;
            p1_position <= position;
            p1_first <= (position == 3'd0);
            p1_last <= candidate_last;
            p2_valid <= p1_valid;
            p2_hit <= p1_hit;
            p2_entry <= p1_entry;
            p2_rotation <= p1_rotation;
            p2_position <= p1_position;
            p2_first <= p1_first;
            p2_last <= p1_last;
            p3_valid <= p2_valid;
            p3_entry <= p2_entry;
            p3_position <= p2_position;
            p3_first <= p2_first;
            p3_last <= p2_last;
            p4_finish <= p3_valid && p3_last;
            p3_word <= p2_hit ? exit_word : rotated_word;
        end
    end

    // finished layer and its message writes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            closing_layer <= 8'd0;
            result_valid <= 1'b0;
            result_tag <= 2'd0;
            result_layer <= 8'd0;
            message_write_first <= 1'b0;
            message_write_second <= 1'b0;
        end else begin
            if (layer_end) begin
                closing_layer <= {row_index, layer_index};
            end
            if (start && idle) begin
                result_valid <= 1'b0;
            end else if (finish_layer) begin
                result_valid <= 1'b1;
                result_tag <= closing_layer[1:0];
                result_layer <= closing_layer;
            end
            if (finish_layer) begin
                message_write_first <= 1'b1;
                message_write_second <= 1'b1;
            end else if (message_write && message_write_first) begin
                message_write_first <= 1'b0;
            end else if (message_write) begin
                message_write_second <= 1'b0;
            end
        end
    end

    // iteration control
    wire        drained;
    wire        stop;

    assign drained = !p1_valid && !p2_valid && !p3_valid && !p4_finish && entry_count == 4'd0 && !exit_valid
                     && !message_write_first && !message_write_second;
    assign stop = (early_stop && iteration_clean) || (iteration_count + 6'd1 >= iteration_limit);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            iteration_limit <= 6'd1;
            early_stop <= 1'b0;
            iteration_count <= 6'd0;
            first_iteration <= 1'b0;
            prepare_first <= 1'b0;
            prepare_pending <= 1'b0;
            first_half_delay <= 2'd0;
            second_half_delay <= 2'd0;
        end else begin
            first_half_delay <= {first_half_delay[0], first_half_slot};
            second_half_delay <= {second_half_delay[0], second_half_slot};
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state <= STATE_DECODE;
                        iteration_limit <= (cfg_max_iter == 6'd0) ? 6'd1 : cfg_max_iter;
                        early_stop <= cfg_early_stop;
                        iteration_count <= 6'd0;
                        first_iteration <= 1'b1;
                        prepare_first <= 1'b1;
                    end
                end
                STATE_DECODE: begin
                    prepare_first <= 1'b0;
                    if (iteration_end) begin
                        state <= STATE_DRAIN;
                        prepare_pending <= 1'b0;
                    end else if (layer_end || prepare_first) begin
                        prepare_pending <= 1'b1;
                    end else begin
                        prepare_pending <= 1'b0;
                    end
                end
                STATE_DRAIN: begin
                    if (drained) begin
                        iteration_count <= iteration_count + 6'd1;
                        if (stop) begin
                            state <= STATE_CHECK;
                        end else begin
                            state <= STATE_DECODE;
                            first_iteration <= 1'b0;
                            prepare_first <= 1'b1;
                        end
                    end
                end
                STATE_CHECK: begin
                    if (check_p3 && check_word_p3 == 7'd127) begin
                        state <= STATE_FINISH;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // clean iteration watch
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            iteration_clean <= 1'b0;
        end else if (start && idle) begin
            iteration_clean <= 1'b1;
        end else if (state == STATE_DRAIN && drained && !stop) begin
            iteration_clean <= 1'b1;
        end else if ((write_issue && write_flip) || |check_vector) begin
            iteration_clean <= 1'b0;
        end
    end

    // check pass over the sent information words
    reg  [15:0] crc_next;
    integer     bit_index;

    always @* begin
        crc_next = crc;
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
            crc_next = {crc_next[14:0], 1'b0} ^ ((crc_next[15] ^ check_bits[bit_index]) ? 16'h1021 : 16'h0000);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_count <= 8'd0;
            check_p1 <= 1'b0;
            check_p2 <= 1'b0;
            check_p3 <= 1'b0;
            check_word_p1 <= 7'd0;
            check_word_p2 <= 7'd0;
            check_word_p3 <= 7'd0;
            check_bits <= 8'd0;
            crc <= 16'hffff;
            res_sic_word <= 32'd0;
        end else begin
            if (start && idle) begin
                check_count <= 8'd0;
                crc <= 16'hffff;
            end else if (check_read) begin
                check_count <= check_count + 8'd1;
            end
            check_p1 <= check_read;
            check_p2 <= check_p1;
            check_p3 <= check_p2;
            check_word_p1 <= check_count[6:0];
            check_word_p2 <= check_word_p1;
            check_word_p3 <= check_word_p2;
            check_bits <= memory_signs;
            if (check_p3) begin
                crc <= crc_next;
            end
            if (check_p3 && check_word_p3[6:5] == 2'd0) begin
                res_sic_word[check_word_p3[4:0]] <= check_bits[0];
            end
        end
    end

    // results
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
            res_iterations <= 6'd0;
            res_parity_ok <= 1'b0;
            res_crc_ok <= 1'b0;
        end else begin
            done <= (state == STATE_FINISH);
            if (state == STATE_FINISH) begin
                res_iterations <= iteration_count;
                res_parity_ok <= iteration_clean;
                res_crc_ok <= (crc == 16'd0);
            end
        end
    end

    // assertion state
    reg  [6:0]   closing_history;
    reg  [13:0]  closing_tag_history;
    reg  [511:0] shadow_even;
    reg  [511:0] shadow_odd;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            closing_history <= 7'd0;
            closing_tag_history <= 14'd0;
            shadow_even <= 512'd0;
            shadow_odd <= 512'd0;
        end else begin
            closing_history <= {closing_history[5:0], layer_end};
            closing_tag_history <= {closing_tag_history[11:0], current_tag};
            if (read_issue && current_tag[0]) begin
                shadow_odd[candidate_address] <= 1'b1;
            end
            if (read_issue && !current_tag[0]) begin
                shadow_even[candidate_address] <= 1'b1;
            end
            if (write_issue && exit_tag[0]) begin
                shadow_odd[exit_address] <= 1'b0;
            end
            if (write_issue && !exit_tag[0]) begin
                shadow_even[exit_address] <= 1'b0;
            end
        end
    end

    // words still owed by a layer
    reg  [DEPTH-1:0] late_vector;
    reg  [DEPTH-1:0] stranded_vector;
    wire             stranded_exit;
    wire             owed_same;
    wire             owed_other;
    integer          owed_entry;

    always @* begin
        for (owed_entry = 0; owed_entry < DEPTH; owed_entry = owed_entry + 1) begin
            late_vector[owed_entry] = entry_valid[owed_entry] && !final_vector[owed_entry]
                                      && entry_tag[owed_entry*2 +: 2] == closing_tag_history[13:12];
            stranded_vector[owed_entry] = entry_valid[owed_entry]
                                          && entry_tag[owed_entry*2 +: 2] == closing_layer[1:0] - 2'd1;
        end
    end

    assign stranded_exit = exit_valid && exit_write && exit_tag == closing_layer[1:0] - 2'd1;
    assign owed_same = current_tag[0] ? shadow_odd[candidate_address] : shadow_even[candidate_address];
    assign owed_other = current_tag[0] ? shadow_even[candidate_address] : shadow_odd[candidate_address];

    // seven-cycle bound and stale reads
    assert property (@(posedge clk) disable iff (!rst_n) closing_history[6] |-> late_vector == {DEPTH{1'b0}})
        else $error("ldpc: updated word not readable 7 cycles after the last read of its layer");
    assert property (@(posedge clk) disable iff (!rst_n) read_issue |-> !owed_same)
        else $error("ldpc: read of a word still owed by an earlier layer of the same parity");
    assert property (@(posedge clk) disable iff (!rst_n) read_issue && owed_other |-> hit_final)
        else $error("ldpc: stale read, queued update not forwarded");
    assert property (@(posedge clk) disable iff (!rst_n) read_issue && !owed_other |-> hit_vector == {DEPTH{1'b0}})
        else $error("ldpc: forwarded a word that the RAM already holds");
    assert property (@(posedge clk) disable iff (!rst_n) check_read |-> shadow_even == 512'd0 && shadow_odd == 512'd0)
        else $error("ldpc: check pass started with updates still queued");

    // queue and row result hazards
    assert property (@(posedge clk) disable iff (!rst_n) $onehot0(hit_vector))
        else $error("ldpc: word queued twice");
    assert property (@(posedge clk) disable iff (!rst_n) read_issue |-> !entry_valid[allocate_pointer])
        else $error("ldpc: write queue overflow");
    assert property (@(posedge clk) disable iff (!rst_n) finish_layer |-> stranded_vector == {DEPTH{1'b0}} && !stranded_exit)
        else $error("ldpc: row results replaced while the layer before still has queued words");
    assert property (@(posedge clk) disable iff (!rst_n) finish_layer |-> !message_write_first && !message_write_second)
        else $error("ldpc: row results replaced before their message was written");
    assert property (@(posedge clk) disable iff (!rst_n) p1_hit |-> !(exit_valid && exit_write && !write_issue))
        else $error("ldpc: forward found the exit register holding an unwritten word");
    assert property (@(posedge clk) disable iff (!rst_n) p2_hit |-> exit_valid && !exit_write)
        else $error("ldpc: forward data missing from the exit register");
endmodule
