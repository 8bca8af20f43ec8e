// Capture front end

module cdr_capture (
  input          clk,
  input          rst_n,
  input          adc_clk,
  input          adc_rst_n,
  input  [11:0]  adc_data,
  input          adc_iq,
  input  [1:0]   cfg_size,
  input  [9:0]   cfg_cp_len,
  input  [15:0]  cfg_freq,
  input  [15:0]  cfg_acq_limit,
  input  [7:0]   cfg_cp_threshold,
  input          acq_start,
  input          raw_start,
  input          raw_pair,
  input          stop,
  input  [1:0]   pair_free,
  output         busy,
  output reg     locked,
  output reg     acq_timeout,
  output reg     symbol_done,
  output reg     symbol_pair,
  output reg     symbol_dropped,
  output reg     raw_done,
  output [11:0]  res_peak_index,
  output [15:0]  res_cfo,
  output [15:0]  res_cp_metric,
  output [3:0]   bank_en,
  output [3:0]   bank_we,
  output [39:0]  bank_addr,
  output [127:0] bank_wdata,
  input  [127:0] bank_rdata
);

  localparam IDLE = 2'd0;
  localparam ACQUIRE = 2'd1;
  localparam TRACK = 2'd2;
  localparam RAW = 2'd3;

  localparam ENGINE_IDLE = 3'd0;
  localparam ENGINE_START = 3'd1;
  localparam ENGINE_ROTATE = 3'd2;
  localparam ENGINE_STORE = 3'd3;
  localparam ENGINE_CORRELATE = 3'd4;
  localparam ENGINE_NORMALIZE = 3'd5;
  localparam ENGINE_VECTOR = 3'd6;

  // ADC domain
  wire [23:0] holding;
  wire        adc_flag;

  cdr_capture_adc u_adc (
    .adc_clk   (adc_clk),
    .adc_rst_n (adc_rst_n),
    .adc_data  (adc_data),
    .adc_iq    (adc_iq),
    .holding   (holding),
    .flag      (adc_flag)
  );

  // Synchronize flag and ADC reset
  wire flag_sync;
  wire adc_ready;

  cdr_sync #(.WIDTH(1)) u_flag_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (adc_flag),
    .q     (flag_sync)
  );

  cdr_sync #(.WIDTH(1)) u_adc_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (adc_rst_n),
    .q     (adc_ready)
  );

  // Symbol geometry
  // Size code 3 is reserved and runs as 2,048.
  reg [11:0] size;
  reg [3:0]  size_log2;
  always @(*) begin
    case (cfg_size)
      2'd0: begin size = 12'd512; size_log2 = 4'd9; end
      2'd1: begin size = 12'd1024; size_log2 = 4'd10; end
      default: begin size = 12'd2048; size_log2 = 4'd11; end
    endcase
  end

  wire [11:0] cp_len = {2'b00, cfg_cp_len};
  wire [11:0] period = size + cp_len;
  wire [3:0]  backoff = (cfg_cp_len[9:3] > 7'd8) ? 4'd8 : cfg_cp_len[6:3];
  wire [11:0] peak_position = size - 12'd1 + {8'd0, backoff};

  reg  [1:0] state;
  reg  [2:0] engine;
  wire       idle = (state == IDLE);
  wire       engine_idle = (engine == ENGINE_IDLE);

  // Accept commands
  reg  [15:0] timeout_count;
  wire start_acquire = idle && acq_start && !stop;
  wire start_raw = idle && raw_start && !acq_start && !stop;
  wire adc_in_reset = !adc_ready;
  wire timeout_hit = (state == ACQUIRE) && (timeout_count == 16'd0);
  wire halt = stop || timeout_hit;
  wire restart = !idle && adc_in_reset && !halt;
  wire abort = halt || restart;

  // Qualify the crossing
  // A flag change is not taken while the ADC domain is in reset, for three cycles after it, and
  // for three cycles after a start. The flag falls with that reset, and a gated clock may have
  // left the synchronizer stale.
  reg       flag_delayed;
  reg       last_seen;
  reg [1:0] blank;
  wire      pending = (flag_delayed != last_seen);
  wire      blocked = adc_in_reset || (blank != 2'd0);
  wire      take = pending && !blocked && !idle && engine_idle && !abort;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_delayed <= 1'b0;
      last_seen <= 1'b0;
      blank <= 2'd3;
    end else begin
      flag_delayed <= flag_sync;
      if (adc_in_reset || start_acquire || start_raw) begin
        blank <= 2'd3;
      end else if (blank != 2'd0) begin
        blank <= blank - 2'd1;
      end
      if (blocked || idle || take) begin
        last_seen <= flag_delayed;
      end
    end
  end

  // Take sample
  reg [11:0] sample_re;
  reg [11:0] sample_im;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_re <= 12'd0;
      sample_im <= 12'd0;
    end else if (take) begin
      sample_re <= holding[23:12];
      sample_im <= holding[11:0];
    end
  end

  // Acquisition timeout
  reg [9:0] timeout_prescale;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_prescale <= 10'd0;
      timeout_count <= 16'd0;
    end else if (start_acquire || (restart && state == TRACK)) begin
      timeout_prescale <= 10'd0;
      timeout_count <= cfg_acq_limit;
    end else if (state == ACQUIRE) begin
      timeout_prescale <= timeout_prescale + 10'd1;
      if (timeout_prescale == 10'd1023 && timeout_count != 16'd0) begin
        timeout_count <= timeout_count - 16'd1;
      end
    end
  end

  // Shared CORDIC
  reg  [23:0] phase;
  reg  [15:0] cfo;
  wire [23:0] phase_step = {cfg_freq, 8'd0} + {{8{cfo[15]}}, cfo};
  reg  [29:0] peak_re;
  reg  [29:0] peak_im;
  wire        peak_fits = (peak_re[29:17] == {13{peak_re[29]}}) && (peak_im[29:17] == {13{peak_im[29]}});
  wire        rotate_start = (engine == ENGINE_START) && !abort;
  wire        vector_start = (engine == ENGINE_NORMALIZE) && !abort && peak_fits;
  wire [19:0] cordic_x;
  wire [19:0] cordic_y;
  wire [19:0] cordic_z;
  wire        cordic_done;

  cdr_capture_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (rotate_start || vector_start),
    .vectoring (vector_start),
    .x_in      (vector_start ? peak_re[19:0] : {{2{sample_re[11]}}, sample_re, 6'd0}),
    .y_in      (vector_start ? peak_im[19:0] : {{2{sample_im[11]}}, sample_im, 6'd0}),
    .z_in      (phase[23:4]),
    .x         (cordic_x),
    .y         (cordic_y),
    .z         (cordic_z),
    .done      (cordic_done)
  );

  // Round rotated sample
  // The rotator gain is 2 on an input scaled by 2^6, so dropping four bits leaves eight times the
  // ADC word. The CORDIC holds its result until the next start, which keeps the store data stable
  // in the access cycle without a register of its own.
  wire [19:0] rounded_re = cordic_x + 20'd8;
  wire [19:0] rounded_im = cordic_y + 20'd8;
  wire [31:0] rotated = {rounded_re[19:4], rounded_im[19:4]};

  // Read return
  reg  [1:0] read_count;
  reg  [1:0] return_count;
  reg  [1:0] read_pending;
  reg  [1:0] read_bank_first;
  reg  [1:0] read_bank_second;
  reg        seen_size;
  reg        seen_cp;
  reg        seen_period;
  wire       returning = read_pending[1] && (state == ACQUIRE) && !abort;
  wire [2:0] history_load = returning ? (3'b001 << return_count) : 3'b000;
  wire       history_valid = (return_count == 2'd0) ? seen_size :
                             (return_count == 2'd1) ? seen_cp : seen_period;
  wire       store_acquire;

  // CP correlator
  wire        cp_done;
  wire [29:0] correlation_re;
  wire [29:0] correlation_im;
  wire [28:0] metric;
  wire [9:0]  ratio;
  wire        acquisition_clear = start_acquire || (restart && state != RAW);

  cdr_capture_cp u_cp (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (acquisition_clear || stop),
    .load_current   (store_acquire),
    .current        (rotated),
    .load_history   (history_load),
    .history_valid  (history_valid),
    .history        (bank_rdata[32 * read_bank_second +: 32]),
    .start          (store_acquire),
    .done           (cp_done),
    .correlation_re (correlation_re),
    .correlation_im (correlation_im),
    .metric         (metric),
    .ratio          (ratio)
  );

  // Search and symbol state
  reg  [11:0] ring_index;
  reg         searching;
  reg  [11:0] search_count;
  reg  [28:0] peak_metric;
  reg  [9:0]  peak_ratio;
  reg  [11:0] peak_index;
  reg  [11:0] position;
  reg         symbol_started;
  reg         symbol_writing;
  reg         symbol_parity;
  reg         raw_target;

  wire [11:0] position_next = (position == period - 12'd1) ? 12'd0 : position + 12'd1;
  wire        decide = (state == ACQUIRE) && (engine == ENGINE_CORRELATE) && cp_done && !abort;
  wire        window_full = (ring_index == period - 12'd1);
  wire        crossing = !searching && (seen_period || window_full) && (ratio > {2'b00, cfg_cp_threshold});
  wire        higher = searching && (metric > peak_metric);
  wire        search_end = searching && (search_count == period - 12'd1);

  // Symbol slot of this sample
  wire        starts_now = (position_next == 12'd0);
  wire        active_now = symbol_started || starts_now;
  wire        writing_now = starts_now ? pair_free[symbol_parity] : symbol_writing;
  wire        ends_now = active_now && (position_next == size - 12'd1);
  wire        in_store = (engine == ENGINE_STORE) && !abort;
  assign      store_acquire = in_store && (state == ACQUIRE);
  wire        store_track = in_store && (state == TRACK) && active_now && (position_next < size) && writing_now;
  wire        store_raw = in_store && (state == RAW);
  wire        store = store_acquire || store_track || store_raw;

  // Bit-reverse within the symbol size
  wire [11:0] store_position = (state == TRACK) ? position_next : position;
  reg  [10:0] reversed;
  integer bit_index;
  always @(*) begin
    for (bit_index = 0; bit_index < 11; bit_index = bit_index + 1) begin
      reversed[bit_index] = store_position[10 - bit_index];
    end
  end
  wire [10:0] symbol_index = reversed >> (4'd11 - size_log2);

  // Choose access
  // Reads of r(n-N), r(n-L) and r(n-L-N) go out in the first three engine cycles and the store
  // of r(n) follows the rotation, so the port never carries two accesses in one cycle.
  reg  [11:0] read_offset;
  always @(*) begin
    case (read_count)
      2'd0: read_offset = size;
      2'd1: read_offset = cp_len;
      default: read_offset = period;
    endcase
  end
  wire        issue_read = (state == ACQUIRE) && !abort && (read_count != 2'd3) &&
                           ((engine == ENGINE_START) || (engine == ENGINE_ROTATE));
  wire [11:0] store_index = (state == ACQUIRE) ? ring_index :
                            {(state == RAW) ? raw_target : symbol_parity, symbol_index};
  wire [11:0] target_index = store ? store_index : (ring_index - read_offset);

  // Register access
  reg         access_en;
  reg         access_we;
  reg         access_read;
  reg  [11:0] access_index;
  wire [1:0]  access_bank = {access_index[11], ^access_index[10:0]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_en <= 1'b0;
      access_we <= 1'b0;
      access_read <= 1'b0;
      access_index <= 12'd0;
      read_pending <= 2'd0;
      read_bank_first <= 2'd0;
      read_bank_second <= 2'd0;
    end else begin
      access_en <= store || issue_read;
      access_we <= store;
      access_read <= issue_read;
      if (store || issue_read) begin
        access_index <= target_index;
      end
      read_pending <= {read_pending[0], access_read};
      read_bank_first <= access_bank;
      read_bank_second <= read_bank_first;
    end
  end

  assign bank_en = {4{access_en}} & (4'b0001 << access_bank);
  assign bank_we = {4{access_we}} & (4'b0001 << access_bank);
  assign bank_addr = {4{access_index[10:1]}};
  assign bank_wdata = {4{rotated}};

  // Frequency estimate
  // The angle of the peak correlation in 2^-20 cycle, divided by N/16 with rounding, is the
  // offset in 2^-24 cycle per sample.
  wire [4:0]  cfo_shift = {1'b0, size_log2} - 5'd4;
  wire [20:0] angle_rounded = {cordic_z[19], cordic_z} + (21'd1 << (cfo_shift - 5'd1));
  wire [20:0] angle_shifted = $signed(angle_rounded) >>> cfo_shift;

  // Sequence engine and unit state
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      engine <= ENGINE_IDLE;
      locked <= 1'b0;
      acq_timeout <= 1'b0;
      symbol_done <= 1'b0;
      symbol_pair <= 1'b0;
      symbol_dropped <= 1'b0;
      raw_done <= 1'b0;
      phase <= 24'd0;
      cfo <= 16'd0;
      read_count <= 2'd0;
      return_count <= 2'd0;
      ring_index <= 12'd0;
      seen_size <= 1'b0;
      seen_cp <= 1'b0;
      seen_period <= 1'b0;
      searching <= 1'b0;
      search_count <= 12'd0;
      peak_metric <= 29'd0;
      peak_re <= 30'd0;
      peak_im <= 30'd0;
      peak_ratio <= 10'd0;
      peak_index <= 12'd0;
      position <= 12'd0;
      symbol_started <= 1'b0;
      symbol_writing <= 1'b0;
      symbol_parity <= 1'b0;
      raw_target <= 1'b0;
    end else begin
      acq_timeout <= 1'b0;
      symbol_done <= 1'b0;
      symbol_dropped <= 1'b0;
      raw_done <= 1'b0;

      if (halt) begin
        // Stop or time out
        state <= IDLE;
        engine <= ENGINE_IDLE;
        acq_timeout <= timeout_hit && !stop;
      end else if (acquisition_clear || start_raw || (restart && state == RAW)) begin
        // Start or restart
        engine <= ENGINE_IDLE;
        phase <= 24'd0;
        position <= 12'd0;
        if (start_raw || state == RAW) begin
          state <= RAW;
        end else begin
          state <= ACQUIRE;
        end
        if (!(restart && state == RAW)) begin
          locked <= 1'b0;
          cfo <= 16'd0;
          ring_index <= 12'd0;
          seen_size <= 1'b0;
          seen_cp <= 1'b0;
          seen_period <= 1'b0;
          searching <= 1'b0;
        end
        if (start_raw) begin
          raw_target <= raw_pair;
        end
      end else begin
        // Count returned reads
        if (take) begin
          return_count <= 2'd0;
        end else if (returning) begin
          return_count <= return_count + 2'd1;
        end
        if (issue_read) begin
          read_count <= read_count + 2'd1;
        end

        case (engine)
          ENGINE_IDLE: begin
            if (take) begin
              engine <= ENGINE_START;
              read_count <= 2'd0;
            end
          end

          ENGINE_START: begin
            phase <= phase + phase_step;
            engine <= ENGINE_ROTATE;
          end

          ENGINE_ROTATE: begin
            if (cordic_done) begin
              engine <= ENGINE_STORE;
            end
          end

          ENGINE_STORE: begin
            if (state == ACQUIRE) begin
              engine <= ENGINE_CORRELATE;
            end else if (state == RAW) begin
              position <= position + 12'd1;
              engine <= ENGINE_IDLE;
              if (position == size - 12'd1) begin
                raw_done <= 1'b1;
                state <= IDLE;
              end
            end else begin
              position <= position_next;
              engine <= ENGINE_IDLE;
              if (starts_now) begin
                symbol_started <= 1'b1;
                symbol_writing <= pair_free[symbol_parity];
              end
              if (ends_now) begin
                symbol_done <= writing_now;
                symbol_dropped <= !writing_now;
                symbol_pair <= symbol_parity;
                symbol_parity <= !symbol_parity;
              end
            end
          end

          ENGINE_CORRELATE: begin
            if (decide) begin
              ring_index <= ring_index + 12'd1;
              seen_size <= seen_size || (ring_index == size - 12'd1);
              seen_cp <= seen_cp || (ring_index == cp_len - 12'd1);
              seen_period <= seen_period || window_full;
              if (crossing) begin
                search_count <= 12'd1;
              end else if (searching) begin
                search_count <= search_count + 12'd1;
              end
              if (crossing || higher) begin
                searching <= 1'b1;
                peak_metric <= metric;
                peak_re <= correlation_re;
                peak_im <= correlation_im;
                peak_ratio <= ratio;
                peak_index <= ring_index;
                position <= peak_position;
              end else begin
                position <= position_next;
              end
              engine <= search_end ? ENGINE_NORMALIZE : ENGINE_IDLE;
            end
          end

          ENGINE_NORMALIZE: begin
            // Shift the peak correlation into the CORDIC range
            if (peak_fits) begin
              engine <= ENGINE_VECTOR;
            end else begin
              peak_re <= $signed(peak_re) >>> 1;
              peak_im <= $signed(peak_im) >>> 1;
            end
          end

          ENGINE_VECTOR: begin
            if (cordic_done) begin
              cfo <= angle_shifted[15:0];
              locked <= 1'b1;
              state <= TRACK;
              symbol_started <= 1'b0;
              symbol_parity <= 1'b0;
              engine <= ENGINE_IDLE;
            end
          end

          default: begin
            engine <= ENGINE_IDLE;
          end
        endcase
      end
    end
  end

  assign busy = !idle;
  assign res_peak_index = locked ? peak_index : 12'd0;
  assign res_cfo = cfo;
  assign res_cp_metric = locked ? {6'd0, peak_ratio} : 16'd0;

  // Sample overrun
  // The engine needs fewer cycles than the shortest sample period, so no sample may wait on it.
  assert property (@(posedge clk) disable iff (!rst_n)
    (pending && !blocked && !idle) |-> engine_idle)
    else $error("capture sample arrived while the engine was busy");

  // One access a cycle
  assert property (@(posedge clk) disable iff (!rst_n)
    !(store && issue_read))
    else $error("capture read and store in one cycle");

  // Symbol outcome
  assert property (@(posedge clk) disable iff (!rst_n)
    !(symbol_done && symbol_dropped))
    else $error("capture symbol both done and dropped");

endmodule
