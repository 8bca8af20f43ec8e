// Memory BIST controller, March C-

module cdr_mbist (
  input         clk,
  input         rst_n,
  input         start,
  input         refuse,
  output        running,
  output        done,
  output        finished,
  output        refused,
  output [8:0]  fail,
  output        fail_any,
  output        bist_active,
  output        bist_en,
  output [8:0]  bist_men,
  output        bist_wen,
  output        bist_ren,
  output [9:0]  bist_addr,
  output        bist_data,
  input  [31:0] cap_bank0_rdata,
  input  [31:0] cap_bank1_rdata,
  input  [31:0] cap_bank2_rdata,
  input  [31:0] cap_bank3_rdata,
  input  [31:0] pilot_rdata,
  input  [63:0] llr_rdata,
  input  [63:0] msg0_rdata,
  input  [63:0] msg1_rdata,
  input  [31:0] result_rdata
);

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_ENTER = 3'd1;
  localparam [2:0] STATE_MARCH = 3'd2;
  localparam [2:0] STATE_DRAIN = 3'd3;
  localparam [2:0] STATE_LEAVE = 3'd4;

  // Last count of each eight-cycle settling phase
  localparam [2:0] SETTLE_CYCLES = 3'd7;

  reg [2:0] state;
  reg [2:0] wait_count;
  reg [2:0] element;
  reg [9:0] address;
  reg       second_op;
  reg       running_flag;
  reg       done_pulse;
  reg       finished_flag;
  reg       refused_flag;
  reg       active_out;
  reg       enable_out;
  reg [8:0] men_out;
  reg       wen_out;
  reg       ren_out;
  reg [9:0] addr_out;
  reg       data_out;

  // Decode the current march operation
  wire       paired_element = (element != 3'd0) && (element != 3'd5);
  wire       op_write = (element == 3'd0) || (paired_element && second_op);
  wire       op_data = op_write ? ((element == 3'd1) || (element == 3'd3)) : ((element == 3'd2) || (element == 3'd4));
  wire       descending = (element == 3'd3) || (element == 3'd4);
  wire       address_last = descending ? (address == 10'd0) : (address == 10'd1023);
  wire       element_end = address_last && (!paired_element || second_op);
  wire       march_end = element_end && (element == 3'd5);
  wire [9:0] address_next = descending ? address - 10'd1 : address + 10'd1;
  wire       next_descending = (element == 3'd2) || (element == 3'd3);

  // Select the memories that hold this address
  wire       in_512 = !address[9];
  wire       in_256 = address[9:8] == 2'b00;
  wire [8:0] address_in_range = {in_256, in_512, in_512, in_512, 5'b11111};

  // Sequence the test
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      wait_count <= 3'd0;
      element <= 3'd0;
      address <= 10'd0;
      second_op <= 1'b0;
      running_flag <= 1'b0;
      done_pulse <= 1'b0;
      finished_flag <= 1'b0;
      active_out <= 1'b0;
      enable_out <= 1'b0;
    end else begin
      done_pulse <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_ENTER;
            wait_count <= 3'd0;
            element <= 3'd0;
            address <= 10'd0;
            second_op <= 1'b0;
            running_flag <= 1'b1;
            finished_flag <= 1'b0;
            active_out <= 1'b1;
          end
        end
        STATE_ENTER: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd0) begin
            enable_out <= 1'b1;
          end
          if (wait_count == SETTLE_CYCLES) begin
            state <= STATE_MARCH;
          end
        end
        STATE_MARCH: begin
          if (march_end) begin
            state <= STATE_DRAIN;
            wait_count <= 3'd0;
          end else if (paired_element && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (element_end) begin
              element <= element + 3'd1;
              address <= next_descending ? 10'd1023 : 10'd0;
            end else begin
              address <= address_next;
            end
          end
        end
        STATE_DRAIN: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == SETTLE_CYCLES) begin
            state <= STATE_LEAVE;
            enable_out <= 1'b0;
          end
        end
        // Leave BIST, also from unused state codes
        default: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == SETTLE_CYCLES) begin
            state <= STATE_IDLE;
            running_flag <= 1'b0;
            done_pulse <= 1'b1;
            finished_flag <= 1'b1;
            active_out <= 1'b0;
          end
        end
      endcase
    end
  end

  // Register the memory port
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_out <= 9'd0;
      wen_out <= 1'b0;
      ren_out <= 1'b0;
      addr_out <= 10'd0;
      data_out <= 1'b0;
    end else if (state == STATE_MARCH) begin
      men_out <= address_in_range;
      wen_out <= op_write;
      ren_out <= !op_write;
      addr_out <= address;
      data_out <= op_data;
    end else begin
      men_out <= 9'd0;
      wen_out <= 1'b0;
      ren_out <= 1'b0;
    end
  end

  // Record a refused request until the next start
  wire clear = start && !running_flag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_flag <= 1'b0;
    end else if (clear) begin
      refused_flag <= 1'b0;
    end else if (refuse) begin
      refused_flag <= 1'b1;
    end
  end

  // Check every memory
  wire [8:0] read = men_out & {9{ren_out}};

  cdr_mbist_checker #(.WIDTH(32)) u_check_cap_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .read(read[0]),
    .expected(data_out),
    .rdata(cap_bank0_rdata),
    .fail(fail[0])
  );

  cdr_mbist_checker #(.WIDTH(32)) u_check_cap_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .read(read[1]),
    .expected(data_out),
    .rdata(cap_bank1_rdata),
    .fail(fail[1])
  );

  cdr_mbist_checker #(.WIDTH(32)) u_check_cap_bank2 (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .read(read[2]),
    .expected(data_out),
    .rdata(cap_bank2_rdata),
    .fail(fail[2])
  );

  cdr_mbist_checker #(.WIDTH(32)) u_check_cap_bank3 (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .read(read[3]),
    .expected(data_out),
    .rdata(cap_bank3_rdata),
    .fail(fail[3])
  );

  cdr_mbist_checker #(.WIDTH(32)) u_check_pilot (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .read(read[4]),
    .expected(data_out),
    .rdata(pilot_rdata),
    .fail(fail[4])
  );

  cdr_mbist_checker #(.WIDTH(64)) u_check_llr (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .read(read[5]),
    .expected(data_out),
    .rdata(llr_rdata),
    .fail(fail[5])
  );

  cdr_mbist_checker #(.WIDTH(64)) u_check_msg0 (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .read(read[6]),
    .expected(data_out),
    .rdata(msg0_rdata),
    .fail(fail[6])
  );

  cdr_mbist_checker #(.WIDTH(64)) u_check_msg1 (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .read(read[7]),
    .expected(data_out),
    .rdata(msg1_rdata),
    .fail(fail[7])
  );

  cdr_mbist_checker #(.WIDTH(32)) u_check_result (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .read(read[8]),
    .expected(data_out),
    .rdata(result_rdata),
    .fail(fail[8])
  );

  assign running = running_flag;
  assign done = done_pulse;
  assign finished = finished_flag;
  assign refused = refused_flag;
  assign fail_any = |fail;
  assign bist_active = active_out;
  assign bist_en = enable_out;
  assign bist_men = men_out;
  assign bist_wen = wen_out;
  assign bist_ren = ren_out;
  assign bist_addr = addr_out;
  assign bist_data = data_out;

  // Check that a grant never meets a running test
  assert property (@(posedge clk) disable iff (!rst_n) start |-> !running_flag)
    else $error("BIST start while BIST runs");

endmodule
