// SPI slave, SPI clock domain

module cdr_spi (
  input             spi_sck,
  input             spi_rst_n,
  input             rst_n,
  input             spi_mosi,
  output            spi_miso,
  output reg        request_toggle,
  output reg        request_write,
  output reg [15:0] request_address,
  output reg [31:0] request_data,
  input             acknowledge_toggle,
  input      [31:0] read_word
);

  localparam [2:0] PHASE_COMMAND = 3'd0;
  localparam [2:0] PHASE_ADDRESS = 3'd1;
  localparam [2:0] PHASE_TURNAROUND = 3'd2;
  localparam [2:0] PHASE_DATA = 3'd3;
  localparam [2:0] PHASE_IGNORE = 3'd4;

  localparam [7:0] COMMAND_WRITE = 8'h02;
  localparam [7:0] COMMAND_READ = 8'h03;

  reg  [2:0]  phase;
  reg  [4:0]  bit_count;
  reg  [31:0] shift;
  reg         read_frame;
  reg         address_used;
  reg         miso_bit;
  wire        acknowledge_sync;

  // Decode the frame position
  wire [31:0] shift_next = {shift[30:0], spi_mosi};
  wire        command_end = (phase == PHASE_COMMAND) && (bit_count == 5'd7);
  wire        address_end = (phase == PHASE_ADDRESS) && (bit_count == 5'd15);
  wire        turnaround_end = (phase == PHASE_TURNAROUND) && (bit_count == 5'd7);
  wire        word_end = (phase == PHASE_DATA) && (bit_count == 5'd31);
  wire        field_end = command_end || address_end || turnaround_end || word_end;

  // Request each read word one word ahead of its shift-out
  wire        issue_read = read_frame && (address_end || turnaround_end || word_end);
  wire        issue_write = !read_frame && word_end;
  wire        issue = issue_read || issue_write;
  wire        load_word = read_frame && (turnaround_end || word_end);
  wire        word_acknowledged = acknowledge_sync == request_toggle;

  // Bring the acknowledge toggle into the SPI domain
  cdr_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk(spi_sck),
    .rst_n(rst_n),
    .d(acknowledge_toggle),
    .q(acknowledge_sync)
  );

  // Track the frame
  always @(posedge spi_sck or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      phase <= PHASE_COMMAND;
      bit_count <= 5'd0;
      shift <= 32'd0;
      read_frame <= 1'b0;
      address_used <= 1'b0;
    end else begin
      if (field_end) begin
        bit_count <= 5'd0;
      end else begin
        bit_count <= bit_count + 5'd1;
      end

      // Load the read word at the end of the turnaround byte and of every data word
      if (load_word) begin
        shift <= word_acknowledged ? read_word : 32'hFFFF_FFFF;
      end else begin
        shift <= shift_next;
      end

      case (phase)
        PHASE_COMMAND: begin
          if (command_end) begin
            if (shift_next[7:0] == COMMAND_WRITE) begin
              phase <= PHASE_ADDRESS;
              read_frame <= 1'b0;
            end else if (shift_next[7:0] == COMMAND_READ) begin
              phase <= PHASE_ADDRESS;
              read_frame <= 1'b1;
            end else begin
              phase <= PHASE_IGNORE;
            end
          end
        end
        PHASE_ADDRESS: begin
          if (address_end) begin
            phase <= read_frame ? PHASE_TURNAROUND : PHASE_DATA;
          end
        end
        PHASE_TURNAROUND: begin
          if (turnaround_end) begin
            phase <= PHASE_DATA;
          end
        end
        default: begin
          phase <= phase;
        end
      endcase

      if (issue) begin
        address_used <= 1'b1;
      end
    end
  end

  // Hold each request for the core across frames, so that spi_cs_n rising after the last bit cannot
  // cut a write short
  always @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= 16'd0;
      request_data <= 32'd0;
    end else begin
      if (address_end) begin
        request_address <= shift_next[15:0];
      end else if (issue && address_used) begin
        request_address <= request_address + 16'd1;
      end

      if (issue) begin
        request_toggle <= !request_toggle;
        request_write <= !read_frame;
      end

      if (issue_write) begin
        request_data <= shift_next;
      end
    end
  end

  // Launch MISO on the falling edge. This is the only falling-edge flip-flop of the chip.
  always @(negedge spi_sck or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      miso_bit <= 1'b0;
    end else begin
      miso_bit <= read_frame && (phase == PHASE_DATA) && shift[31];
    end
  end

  assign spi_miso = miso_bit;

endmodule
