// Chip timing bench for the document figures
`timescale 1ns/1ps

module r36_chip_tb;

  localparam real PERIOD_NS = 9.574;
  localparam real HALF_PERIOD_NS = 4.787;
  localparam real SCK_HALF_NS = 50.0;
  localparam real SPI_LEAD_NS = 100.0;
  localparam real ADC_LAUNCH_NS = 100.0;

  localparam logic [15:0] REG_CONTROL = 16'h002;
  localparam logic [15:0] REG_COMMAND = 16'h003;
  localparam logic [15:0] REG_STATUS = 16'h004;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h005;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h006;
  localparam logic [15:0] REG_CHANNEL = 16'h007;
  localparam logic [15:0] REG_SYMBOL_CFG = 16'h008;
  localparam logic [15:0] REG_FREQ_OFFSET = 16'h009;
  localparam logic [15:0] REG_ACQ_CFG = 16'h00A;
  localparam logic [15:0] REG_CORR_CFG = 16'h00B;
  localparam logic [15:0] REG_LDPC_CFG = 16'h00C;
  localparam logic [15:0] REG_CAPTURE_RESULT = 16'h010;
  localparam logic [15:0] REG_LDPC_RESULT = 16'h016;
  localparam logic [15:0] REG_RESULT = 16'h100;

  localparam int CASE_TABLE = 16;
  localparam int CASE_WORDS = 32;
  localparam int F_BASE = 0;
  localparam int F_LENGTH = 1;
  localparam int F_SYMBOL_CFG = 2;
  localparam int F_FREQ = 3;
  localparam int F_ACQ_CFG = 4;
  localparam int F_CORR_CFG = 5;
  localparam int F_LDPC_CFG = 6;
  localparam int F_CAPTURE_RESULT = 21;
  localparam int F_CFO = 22;
  localparam int F_RESULT_WORD = 23;

  // Pins
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        adc_clk = 1'b0;
  logic [11:0] adc_data = 12'd0;
  logic        adc_iq = 1'b0;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         irq;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [5:0]  scan_in = 6'd0;
  wire  [5:0]  scan_out;
  logic        test_mode = 1'b0;
  wire         bist_done;
  wire         bist_fail;

  cdr_seek_chip dut (
    .adc_data(adc_data), .adc_iq(adc_iq), .adc_clk(adc_clk), .clk(clk), .rst_n(rst_n),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso), .irq(irq),
    .scan_clk(scan_clk), .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .test_mode(test_mode), .bist_done(bist_done), .bist_fail(bist_fail)
  );

  // Run settings
  string       run_name;
  int unsigned seed;
  int unsigned random_state;
  int          repeats;
  real         adc_period_ns;
  bit          clocks_on = 1'b0;
  int          failures = 0;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic real uniform(input real low, input real high);
    return low + (high - low) * real'(next_random() % 1000000) / 1000000.0;
  endfunction

  task automatic fail(input string text);
    failures++;
    $display("FAIL %s", text);
  endtask

  function automatic real cycles_between(input real from_ns, input real to_ns);
    return (to_ns - from_ns) / PERIOD_NS;
  endfunction

  // Core clock with a random phase
  longint core_edges = 0;

  initial begin
    wait (clocks_on);
    #(uniform(0.0, PERIOD_NS));
    forever begin
      #(HALF_PERIOD_NS);
      clk = ~clk;
    end
  end

  always @(posedge clk) core_edges <= core_edges + 1;

  // ADC with a random phase
  // Pair p's I word is captured at rising edge 2p + 1 and its Q word at edge 2p + 2.
  real         adc_edges_ns[$];
  int          adc_mode = 0;
  longint      stream_pair = 0;
  int          stream_base = 0;
  int          stream_length = 0;
  logic [31:0] vectors [0:32767];

  function automatic logic [31:0] adc_sample(input longint pair);
    if (adc_mode == 1) begin
      if (pair >= stream_pair && pair < stream_pair + stream_length) begin
        return vectors[stream_base + int'(pair - stream_pair)];
      end
      return 32'd0;
    end
    return {4'd0, pair[11:0], 4'd0, 12'h5A5};
  endfunction

  initial begin
    longint edge_index;
    logic [31:0] sample;
    wait (clocks_on);
    #(uniform(0.0, adc_period_ns));
    forever begin
      adc_clk = 1'b1;
      edge_index = longint'(adc_edges_ns.size());
      adc_edges_ns.push_back($realtime);
      #(ADC_LAUNCH_NS);
      sample = adc_sample(edge_index >> 1);
      adc_iq = edge_index[0];
      adc_data = edge_index[0] ? sample[11:0] : sample[27:16];
      #(adc_period_ns / 2.0 - ADC_LAUNCH_NS);
      adc_clk = 1'b0;
      #(adc_period_ns / 2.0);
    end
  end

  function automatic longint adc_edge_count();
    return longint'(adc_edges_ns.size());
  endfunction

  // time of a rising ADC edge, past or planned
  function automatic real adc_edge_ns(input longint edge_index);
    longint last;
    last = longint'(adc_edges_ns.size()) - 1;
    if (edge_index <= last) return adc_edges_ns[edge_index];
    return adc_edges_ns[last] + real'(edge_index - last) * adc_period_ns;
  endfunction

  function automatic real q_capture_ns(input longint pair);
    return adc_edge_ns(2 * pair + 2);
  endfunction

  // SPI host in mode 0
  logic [31:0] frame_words [0:15];
  real         last_sck_ns;
  real         cs_rise_ns;
  real         idle_since_ns = 0.0;
  bit          hold_last_edge = 1'b0;
  bit          release_last_edge = 1'b0;

  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input int words,
                           input bit reading, input real start_ns, input real lead_ns, input real tail_ns);
    int header_bits;
    int total_bits;
    int word_index;
    int bit_index;
    if (start_ns < idle_since_ns + 200.0) start_ns = idle_since_ns + 200.0;
    if (start_ns > $realtime) #(start_ns - $realtime);
    header_bits = reading ? 32 : 24;
    total_bits = header_bits + 32 * words;
    spi_cs_n = 1'b0;
    #(lead_ns - SCK_HALF_NS);
    for (int position = 0; position < total_bits; position++) begin
      word_index = (position - header_bits) / 32;
      bit_index = 31 - (position - header_bits) % 32;
      if (position < 8) spi_mosi = command[7 - position];
      else if (position < 24) spi_mosi = address[23 - position];
      else if (position < header_bits || reading) spi_mosi = 1'b0;
      else spi_mosi = frame_words[word_index][bit_index];
      #(SCK_HALF_NS);
      if (position == total_bits - 1 && hold_last_edge) begin
        wait (release_last_edge);
        hold_last_edge = 1'b0;
        release_last_edge = 1'b0;
      end
      spi_sck = 1'b1;
      last_sck_ns = $realtime;
      if (reading && position >= header_bits) frame_words[word_index][bit_index] = spi_miso;
      #(SCK_HALF_NS);
      spi_sck = 1'b0;
    end
    #(tail_ns);
    spi_cs_n = 1'b1;
    cs_rise_ns = $realtime;
    spi_mosi = 1'b0;
    idle_since_ns = $realtime;
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    frame_words[0] = data;
    spi_frame(8'h02, address, 1, 1'b0, $realtime + uniform(0.0, 3.0 * PERIOD_NS), SPI_LEAD_NS + uniform(0.0, 10.0),
              uniform(0.0, 30.0));
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    spi_frame(8'h03, address, 1, 1'b1, $realtime + uniform(0.0, 3.0 * PERIOD_NS), SPI_LEAD_NS + uniform(0.0, 10.0),
              uniform(0.0, 30.0));
    data = frame_words[0];
  endtask

  task automatic spi_read_burst(input logic [15:0] address, input int words);
    spi_frame(8'h03, address, words, 1'b1, $realtime + uniform(0.0, 3.0 * PERIOD_NS), SPI_LEAD_NS, 10.0);
  endtask

  // write one word so that the last rising SCK edge comes at last_edge_ns
  task automatic spi_write_timed(input logic [15:0] address, input logic [31:0] data, input real last_edge_ns,
                                 input real tail_ns);
    real start_ns;
    frame_words[0] = data;
    start_ns = last_edge_ns - SPI_LEAD_NS - 55.0 * 2.0 * SCK_HALF_NS;
    if (start_ns < $realtime || start_ns < idle_since_ns + 200.0) fail("timed write planned too late");
    spi_frame(8'h02, address, 1, 1'b0, start_ns, SPI_LEAD_NS, tail_ns);
  endtask

  task automatic wait_irq(input real limit_ns, output real rise_ns);
    real deadline_ns;
    deadline_ns = $realtime + limit_ns;
    while (irq !== 1'b1 && $realtime < deadline_ns) #(PERIOD_NS);
    if (irq !== 1'b1) begin
      fail($sformatf("no irq within %0.0f ns", limit_ns));
      rise_ns = -1.0;
    end else begin
      rise_ns = irq_rise_ns;
    end
  endtask

  task automatic clear_irq();
    spi_write(REG_IRQ_STATUS, 32'h7);
    if (irq !== 1'b0) fail("irq still high after the clear");
  endtask

  real irq_rise_ns = -1.0;
  always @(posedge irq) irq_rise_ns = $realtime;

  // Unit pulses, seen at the falling clock edge, each kept as the rising core edge that set it
  wire fft_start = dut.u_core.fft_start;
  wire fft_done = dut.u_core.fft_done;
  wire search_start = dut.u_core.correlator_search_start;
  wire search_done = dut.u_core.correlator_search_done;
  wire decide_start = dut.u_core.correlator_decide_start;
  wire decide_done = dut.u_core.correlator_decide_done;
  wire load_start = dut.u_core.loader_start;
  wire load_done = dut.u_core.loader_done;
  wire decode_start = dut.u_core.ldpc_start;
  wire decode_done = dut.u_core.ldpc_done;
  wire raw_start = dut.u_core.capture_raw_start;
  wire raw_done = dut.u_core.capture_raw_done;
  wire acq_start = dut.u_core.capture_acq_start;
  wire capture_stop = dut.u_core.capture_stop;
  wire symbol_done = dut.u_core.capture_symbol_done;
  wire command_start = dut.u_core.command_start;
  wire command_done = dut.u_core.command_done;
  wire channel_done = dut.u_core.channel_done;
  wire [3:0] sequencer_state = dut.u_core.sequencer_state;
  wire capture_take = dut.u_core.capture_clock_enable && dut.u_core.u_capture.take;
  wire [23:0] capture_holding = dut.u_core.u_capture.holding;
  wire capture_idle = dut.u_core.u_capture.idle;
  wire capture_adc_in_reset = dut.u_core.u_capture.adc_in_reset;
  wire capture_locked = dut.u_core.capture_locked;

  real edge_fft_start, edge_fft_done, edge_search_start, edge_search_done, edge_decide_start, edge_decide_done;
  real edge_load_start, edge_load_done, edge_decode_start, edge_decode_done, edge_raw_start, edge_raw_done;
  real edge_acq_start, edge_stop, edge_command_start, edge_command_done, edge_channel_done;
  real edge_first_take, edge_last_take;
  logic [11:0] first_take_pair;
  logic [11:0] last_take_pair;
  int          takes_since_start = 0;
  bit          watch_first_take = 1'b0;

  // Seek step gaps: start pulse rise after the pulse that enables it
  real edge_symbol_done = -1.0;
  real edge_last_load_done = -1.0;
  bit  last_load_pending = 1'b0;
  int  gap_symbol_fft[$];
  int  gap_fft_search[$];
  int  gap_fft_load[$];
  int  gap_load_decode[$];
  int  gap_sample_symbol[$];
  real edge_sample_take = -1.0;

  function automatic int edge_gap(input real from_edge_ns, input real to_edge_ns);
    return int'((to_edge_ns - from_edge_ns) / PERIOD_NS);
  endfunction

  always @(negedge clk) begin
    real edge_now;
    edge_now = $realtime - HALF_PERIOD_NS;
    if (fft_start) begin
      edge_fft_start = edge_now;
      if (edge_symbol_done >= 0.0) gap_symbol_fft.push_back(edge_gap(edge_symbol_done, edge_now));
      edge_symbol_done = -1.0;
    end
    if (fft_done) edge_fft_done = edge_now;
    if (search_start) begin
      edge_search_start = edge_now;
      if (sequencer_state == 4'd3) gap_fft_search.push_back(edge_gap(edge_fft_done, edge_now));
    end
    if (search_done) edge_search_done = edge_now;
    if (decide_start) edge_decide_start = edge_now;
    if (decide_done) edge_decide_done = edge_now;
    if (load_start) begin
      edge_load_start = edge_now;
      if (sequencer_state == 4'd4) gap_fft_load.push_back(edge_gap(edge_fft_done, edge_now));
    end
    if (load_done) begin
      edge_load_done = edge_now;
      if (sequencer_state == 4'd4 && dut.u_core.loader_last) begin
        edge_last_load_done = edge_now;
        last_load_pending = 1'b1;
      end
    end
    if (decode_start) begin
      edge_decode_start = edge_now;
      if (last_load_pending) gap_load_decode.push_back(edge_gap(edge_last_load_done, edge_now));
      last_load_pending = 1'b0;
    end
    if (decode_done) edge_decode_done = edge_now;
    if (raw_start) begin
      edge_raw_start = edge_now;
      watch_first_take = 1'b1;
      takes_since_start = 0;
    end
    if (raw_done) edge_raw_done = edge_now;
    if (acq_start) begin
      edge_acq_start = edge_now;
      watch_first_take = 1'b1;
      takes_since_start = 0;
    end
    if (capture_stop) edge_stop = edge_now;
    if (symbol_done) begin
      edge_symbol_done = edge_now;
      if (edge_sample_take >= 0.0) gap_sample_symbol.push_back(edge_gap(edge_sample_take, edge_now));
    end
    if (command_start) edge_command_start = edge_now;
    if (command_done) edge_command_done = edge_now;
    if (channel_done) edge_channel_done = edge_now;
  end

  // Sequencer state of the last cycle, and its changes during a seek
  int  state_last_cycle = 0;
  bit  show_states = 1'b0;

  always @(negedge clk) begin
    if (show_states && sequencer_state != state_last_cycle) begin
      $display("STATE %0d from core edge %0d", sequencer_state, core_edges - 1);
    end
    state_last_cycle = sequencer_state;
  end

  // Samples taken by the capture front end, named by the pair number that the ADC words carry
  always @(posedge clk) begin
    if (capture_take) begin
      edge_sample_take = $realtime;
      takes_since_start++;
      last_take_pair = capture_holding[23:12];
      edge_last_take = $realtime;
      if (watch_first_take) begin
        watch_first_take = 1'b0;
        first_take_pair = capture_holding[23:12];
        edge_first_take = $realtime;
      end
    end
  end

  // Result register inputs, compared with their value at the unit's start while it runs
  wire [11:0] field_peak_index = dut.u_core.capture_peak_index;
  wire [15:0] field_cp_metric = dut.u_core.capture_cp_metric;
  wire [15:0] field_cfo = dut.u_core.capture_cfo;
  wire [8:0]  field_beacon = {dut.u_core.correlator_found, dut.u_core.correlator_offset};
  wire [23:0] field_beacon_metric = dut.u_core.correlator_metric;
  wire [17:0] field_search_cycles = dut.u_core.correlator_search_cycles;
  wire [4:0]  field_spectrum = {dut.u_core.correlator_sideband, dut.u_core.correlator_mode};
  wire [7:0]  field_ldpc = {dut.u_core.ldpc_crc_ok, dut.u_core.ldpc_parity_ok, dut.u_core.ldpc_iterations};
  wire [31:0] field_sic_word = dut.u_core.ldpc_sic_word;
  wire [8:0]  field_mer = {dut.u_core.mer_valid, dut.u_core.mer_value};
  string field_names [10] = '{"CAPTURE_RESULT.peak", "CAPTURE_RESULT.metric", "CFO", "BEACON_RESULT",
                              "BEACON_METRIC", "SEARCH_CYCLES", "SPECTRUM", "LDPC_RESULT", "SIC_WORD", "MER"};
  logic [31:0] start_values [10];
  real         change_edges [10];
  bit          watch_fields = 1'b0;

  function automatic logic [31:0] field_value(input int index);
    case (index)
      0: return {20'd0, field_peak_index};
      1: return {16'd0, field_cp_metric};
      2: return {16'd0, field_cfo};
      3: return {23'd0, field_beacon};
      4: return {8'd0, field_beacon_metric};
      5: return {14'd0, field_search_cycles};
      6: return {27'd0, field_spectrum};
      7: return {24'd0, field_ldpc};
      8: return field_sic_word;
      default: return {23'd0, field_mer};
    endcase
  endfunction

  task automatic keep_start_values();
    for (int index = 0; index < 10; index++) begin
      start_values[index] = field_value(index);
      change_edges[index] = -1.0;
    end
  endtask

  // Keep the core edge of each field's first change
  always @(negedge clk) begin
    if (watch_fields) begin
      for (int index = 0; index < 10; index++) begin
        if (change_edges[index] < 0.0 && field_value(index) != start_values[index]) begin
          change_edges[index] = $realtime - HALF_PERIOD_NS;
        end
      end
    end
  end

  // Fields that changed before the given edge
  function automatic string changed_before(input real end_edge_ns);
    string text;
    text = "";
    for (int index = 0; index < 10; index++) begin
      if (change_edges[index] >= 0.0 && change_edges[index] < end_edge_ns - 1.0) begin
        text = {text, (text == "") ? "" : ",", field_names[index]};
      end
    end
    return (text == "") ? "none" : text;
  endfunction

  // Chip reset with the ADC and core clocks running
  task automatic chip_reset();
    rst_n = 1'b0;
    #(uniform(200.0, 400.0));
    rst_n = 1'b1;
    idle_since_ns = $realtime;
    #(uniform(100.0, 200.0));
  endtask

  // Step commands: start, end and irq against the last SCK edge of the COMMAND write
  task automatic step(input string label, input logic [31:0] command, input int unit_code, input real limit_ns);
    real sck_ns;
    real irq_ns;
    real start_edge;
    real done_edge;
    logic [31:0] mid_value;
    edge_fft_start = -1.0; edge_fft_done = -1.0; edge_search_start = -1.0; edge_search_done = -1.0;
    edge_load_start = -1.0; edge_load_done = -1.0; edge_decode_start = -1.0; edge_decode_done = -1.0;
    edge_raw_start = -1.0; edge_raw_done = -1.0; edge_command_start = -1.0; edge_command_done = -1.0;
    spi_write(REG_COMMAND, command);
    sck_ns = last_sck_ns;
    wait (edge_command_start >= 0.0);
    case (unit_code)
      3: begin wait (edge_fft_start >= 0.0); start_edge = edge_fft_start; end
      4: begin wait (edge_search_start >= 0.0); start_edge = edge_search_start; end
      5: begin wait (edge_load_start >= 0.0); start_edge = edge_load_start; end
      default: begin wait (edge_decode_start >= 0.0); start_edge = edge_decode_start; end
    endcase
    keep_start_values();
    watch_fields = 1'b1;

    // read LDPC_RESULT once while a long decode runs
    mid_value = 32'hFFFF_FFFF;
    if (unit_code == 6 && command[2:0] == 3'd6 && limit_ns > 5.0e5) begin
      #(2.0e5);
      spi_read(REG_LDPC_RESULT, mid_value);
    end
    case (unit_code)
      3: begin wait (edge_fft_done > start_edge); done_edge = edge_fft_done; end
      4: begin wait (edge_search_done > start_edge); done_edge = edge_search_done; end
      5: begin wait (edge_load_done > start_edge); done_edge = edge_load_done; end
      default: begin wait (edge_decode_done > start_edge); done_edge = edge_decode_done; end
    endcase
    @(negedge clk);
    watch_fields = 1'b0;
    wait_irq(limit_ns, irq_ns);
    if (command[2:0] == 3'd7) begin
      done_edge = edge_fft_done;
      if (edge_search_done > done_edge) done_edge = edge_search_done;
      if (edge_decode_done > done_edge) done_edge = edge_decode_done;
    end
    $write("STEP %s sck_to_landing %0.3f sck_to_start %0.3f start_to_done %0d", label,
           cycles_between(sck_ns, edge_command_start), cycles_between(sck_ns, start_edge),
           edge_gap(start_edge, done_edge));
    $write(" done_to_command_done %0d done_to_irq %0d sck_to_irq %0.3f", edge_gap(done_edge, edge_command_done),
           edge_gap(done_edge, irq_ns), cycles_between(sck_ns, irq_ns));
    $display(" changed_before_done %s changed_at_done %s mid_ldpc_result %08h", changed_before(done_edge),
             changed_before(done_edge + PERIOD_NS), mid_value);
    clear_irq();
  endtask

  task automatic run_steps();
    spi_write(REG_IRQ_ENABLE, 32'h7);
    for (int round = 0; round < repeats; round++) begin
      $display("progress: steps round %0d of %0d", round + 1, repeats);
      spi_write(REG_LDPC_CFG, 32'h001);
      step("decode_1", {23'd0, 9'h006}, 6, 1.0e5);
      step("fft", {23'd0, 9'h003 | (round[0] << 4)}, 3, 5.0e5);
      step("fft_pilots", {23'd0, 9'h083 | (round[0] << 4)}, 3, 5.0e5);
      step("load_first_last", {23'd0, 9'h065 | (round[0] << 4)}, 5, 1.5e6);
      step("search", {23'd0, 9'h004 | (round[0] << 4)}, 4, 2.0e6);
      spi_write(REG_LDPC_CFG, 32'h014);
      step("decode_20", {23'd0, 9'h006}, 6, 1.0e6);
      step("peak_20", {23'd0, 9'h007 | (round[0] << 4)}, 4, 2.0e6);
    end
  endtask

  task automatic run_decode_63();
    spi_write(REG_IRQ_ENABLE, 32'h7);
    spi_write(REG_LDPC_CFG, 32'h03F);
    for (int round = 0; round < repeats; round++) begin
      $display("progress: decode at 63 iterations, %0d of %0d", round + 1, repeats);
      step("decode_63", {23'd0, 9'h006}, 6, 3.0e6);
    end
  endtask

  // Pair number of the sample that the capture took, from its 12 carried bits and a nearby pair
  function automatic longint pair_near(input logic [11:0] carried, input longint near);
    longint difference;
    difference = (longint'(carried) - near) % 4096;
    if (difference >= 2048) difference -= 4096;
    if (difference < -2048) difference += 4096;
    return near + difference;
  endfunction

  // First pair whose Q word is captured at or after a given time
  function automatic longint pair_for_edge(input real earliest_ns);
    longint pair;
    pair = (adc_edge_count() >> 1) + 2;
    while (q_capture_ns(pair) < earliest_ns) pair++;
    return pair;
  endfunction

  // Seek start: the first pair taken, against the seek command's last SCK edge and the rise of spi_cs_n
  task automatic run_seek_start();
    longint pair;
    longint taken;
    real last_edge_ns;
    real delay_cycles;
    real tail_ns;
    real irq_ns;
    spi_write(REG_IRQ_ENABLE, 32'h1);
    spi_write(REG_SYMBOL_CFG, {20'd0, 10'd64, 2'd0});
    spi_write(REG_ACQ_CFG, 32'h0440_0001);
    for (int round = 0; round < repeats; round++) begin
      delay_cycles = (round % 4 < 2) ? uniform(1028.0, 1040.0) : uniform(1032.5, 1034.5);
      tail_ns = (round % 2 == 0) ? uniform(0.0, 100.0) : uniform(2000.0, 8000.0);
      pair = pair_for_edge($realtime + 8000.0 + delay_cycles * PERIOD_NS);
      last_edge_ns = q_capture_ns(pair) - delay_cycles * PERIOD_NS;
      spi_write_timed(REG_COMMAND, 32'h1, last_edge_ns, tail_ns);
      wait_irq(1.0e5, irq_ns);
      taken = pair_near(first_take_pair, pair);
      $write("SEEK_START taken_after_sck %0.3f dropped_after_sck %0.3f",
             cycles_between(last_sck_ns, q_capture_ns(taken)), cycles_between(last_sck_ns, q_capture_ns(taken - 1)));
      $display(" taken_after_cs %0.3f dropped_after_cs %0.3f cs_after_sck %0.3f pairs_after_plan %0d",
               cycles_between(cs_rise_ns, q_capture_ns(taken)), cycles_between(cs_rise_ns, q_capture_ns(taken - 1)),
               cycles_between(last_sck_ns, cs_rise_ns), taken - pair);
      clear_irq();
    end
  endtask

  // Raw capture: the first pair taken and irq after the Q word of the N-th pair
  task automatic run_raw();
    longint pair;
    longint taken;
    longint last;
    real last_edge_ns;
    real delay_cycles;
    real irq_ns;
    spi_write(REG_IRQ_ENABLE, 32'h2);
    spi_write(REG_SYMBOL_CFG, {20'd0, 10'd64, 2'd0});
    for (int round = 0; round < repeats; round++) begin
      delay_cycles = (round % 2 == 0) ? uniform(2.0, 12.0) : uniform(5.5, 7.5);
      pair = pair_for_edge($realtime + 8000.0 + delay_cycles * PERIOD_NS);
      last_edge_ns = q_capture_ns(pair) - delay_cycles * PERIOD_NS;
      spi_write_timed(REG_COMMAND, {27'd0, round[0], 4'h2}, last_edge_ns, uniform(0.0, 3000.0));
      wait_irq(1.0e6, irq_ns);
      taken = pair_near(first_take_pair, pair);
      last = pair_near(last_take_pair, taken + 511);
      $write("RAW taken_after_sck %0.3f dropped_after_sck %0.3f takes %0d last_pair_offset %0d",
             cycles_between(last_sck_ns, q_capture_ns(taken)), cycles_between(last_sck_ns, q_capture_ns(taken - 1)),
             takes_since_start, last - taken);
      $display(" irq_after_last_q %0.3f done_to_irq %0d", cycles_between(q_capture_ns(last), irq_ns),
               edge_gap(edge_raw_done, irq_ns));
      clear_irq();
    end
  endtask

  // First frame after rst_n: spi_cs_n high until it falls a given time after rst_n rises
  task automatic run_first_frame();
    real delay_ns;
    real release_ns;
    real armed_ns;
    logic [31:0] value;
    logic [31:0] data;
    for (int round = 0; round < repeats; round++) begin
      delay_ns = (round % 4 == 0) ? uniform(100.0, 130.0) : uniform(0.0, 130.0);
      value = {24'd0, 8'(next_random())};
      rst_n = 1'b0;
      spi_cs_n = 1'b1;
      #(uniform(100.0, 300.0));
      rst_n = 1'b1;
      release_ns = $realtime;
      armed_ns = -1.0;
      fork
        begin
          wait (dut.u_core.spi_armed === 1'b1);
          armed_ns = $realtime;
        end
        begin
          #(delay_ns);
          idle_since_ns = 0.0;
          frame_words[0] = value;
          spi_frame(8'h02, REG_CHANNEL, 1, 1'b0, $realtime, SPI_LEAD_NS, 20.0);
        end
      join
      #(300.0);
      spi_read(REG_CHANNEL, data);
      $display("FIRST_FRAME cs_fall_after_rst_ns %0.3f armed_after_rst_ns %0.3f armed_cycles %0.3f taken %0d",
               delay_ns, armed_ns - release_ns, cycles_between(release_ns, armed_ns), data == value);
    end
  endtask

  // Seeks on the bench's vector cases
  function automatic logic [31:0] case_field(input int index, input int field);
    return vectors[CASE_TABLE + index * CASE_WORDS + field];
  endfunction

  task automatic configure_case(input int index);
    spi_write(REG_SYMBOL_CFG, case_field(index, F_SYMBOL_CFG));
    spi_write(REG_FREQ_OFFSET, case_field(index, F_FREQ));
    spi_write(REG_ACQ_CFG, case_field(index, F_ACQ_CFG));
    spi_write(REG_CORR_CFG, case_field(index, F_CORR_CFG));
    spi_write(REG_LDPC_CFG, case_field(index, F_LDPC_CFG));
  endtask

  // Start a seek on a case, with the stream's first pair captured across the command's last SCK edge
  task automatic start_stream_seek(input int index, input real tail_ns, output longint first_pair);
    real last_edge_ns;
    first_pair = pair_for_edge($realtime + 8000.0);
    last_edge_ns = adc_edge_ns(2 * first_pair + 1) + uniform(1.0, adc_period_ns - 1.0);
    stream_base = int'(case_field(index, F_BASE));
    stream_length = int'(case_field(index, F_LENGTH));
    stream_pair = first_pair;
    adc_mode = 1;
    spi_write_timed(REG_COMMAND, 32'h1, last_edge_ns, tail_ns);
  endtask

  // Seek start on the pins: the peak index read against the model's gives the pairs before sample 0
  task automatic run_seek_pins();
    longint first_pair;
    longint taken;
    int delay;
    real irq_ns;
    real sck_ns;
    real cs_ns;
    logic [31:0] model;
    logic [31:0] model_cfo;
    spi_write(REG_IRQ_ENABLE, 32'h1);
    configure_case(2);
    model_cfo = case_field(2, F_CFO);
    for (int round = 0; round < repeats; round++) begin
      $display("progress: seek on the pins, %0d of %0d", round + 1, repeats);
      start_stream_seek(2, uniform(2000.0, 8000.0), first_pair);
      sck_ns = last_sck_ns;
      cs_ns = cs_rise_ns;
      wait_irq(4.0e6, irq_ns);
      spi_read_burst(REG_CAPTURE_RESULT, 2);
      model = case_field(2, F_CAPTURE_RESULT);
      delay = (int'(model[11:0]) - int'(frame_words[0][11:0]) + 4096) % 4096;
      taken = first_pair + delay;
      if (frame_words[0][31:16] !== model[31:16]) fail("CAPTURE_RESULT metric differs from the model");
      if (frame_words[1][15:0] !== model_cfo[15:0]) fail("CFO differs from the model");
      $write("SEEK_PINS peak %0d model_peak %0d pairs_before_sample0 %0d", frame_words[0][11:0], model[11:0],
             delay);
      $write(" taken_after_sck %0.3f dropped_after_sck %0.3f", cycles_between(sck_ns, q_capture_ns(taken)),
             cycles_between(sck_ns, q_capture_ns(taken - 1)));
      $display(" taken_after_cs %0.3f dropped_after_cs %0.3f cs_after_sck %0.3f",
               cycles_between(cs_ns, q_capture_ns(taken)), cycles_between(cs_ns, q_capture_ns(taken - 1)),
               cycles_between(sck_ns, cs_ns));
      adc_mode = 0;
      clear_irq();
      #(uniform(1000.0, 5000.0));
    end
  endtask

  // Full seeks: step gaps, and an ADC reset landing in or after the spectrum decision
  task automatic run_seek_reset();
    longint first_pair;
    real irq_ns;
    int landing_state;
    int wait_cycles;
    int mode;
    logic [31:0] words [0:8];
    logic [31:0] result;
    logic [31:0] status;
    logic [31:0] before_capture;
    logic [31:0] before_cfo;
    logic        before_locked;
    bit          reached;
    int          forced_mode;
    real         landing_ns;
    spi_write(REG_IRQ_ENABLE, 32'h1);
    configure_case(1);
    if (!$value$plusargs("mode=%d", forced_mode)) forced_mode = -1;
    for (int round = 0; round < repeats; round++) begin
      // Modes: 0 no reset, 1 in state 6, 2 around the end of state 6, 3 after the seek
      mode = (forced_mode >= 0) ? forced_mode : round % 4;
      show_states = (round < 4 && forced_mode < 0);
      $display("progress: full seek %0d of %0d", round + 1, repeats);
      edge_acq_start = -1.0;
      edge_stop = -1.0;
      start_stream_seek(1, uniform(0.0, 100.0), first_pair);

      // watch the result registers from the start of acquisition to the stop of the capture
      fork
        begin
          while (edge_acq_start < 0.0) @(negedge clk);
          keep_start_values();
          watch_fields = 1'b1;
          while (edge_stop < 0.0) @(negedge clk);
          watch_fields = 1'b0;
          $display("SEEK_FIELDS changed_before_capture_stop %s", changed_before(edge_stop));
        end
      join_none

      // hold the reset write before its last rising SCK edge until the chosen moment
      landing_state = -1;
      reached = 1'b0;
      if (mode != 0) begin
        frame_words[0] = 32'h1;
        hold_last_edge = 1'b1;
        fork
          spi_frame(8'h02, REG_CONTROL, 1, 1'b0, $realtime, SPI_LEAD_NS, 20.0);
          begin
            wait (sequencer_state == 4'd6);
            before_capture = {field_cp_metric, 4'd0, field_peak_index};
            before_cfo = {16'd0, field_cfo};
            before_locked = capture_locked;
            // State 6 of this case lasts 600 cycles, so mode 2 lands around its end and in states 7 and 8
            if (mode == 1) wait_cycles = int'(uniform(0.0, 560.0));
            else if (mode == 2) wait_cycles = int'(uniform(590.0, 600.0));
            else wait_cycles = 0;
            if (mode == 3) wait (channel_done === 1'b1);
            repeat (wait_cycles) @(posedge clk);
            #(uniform(0.0, PERIOD_NS));
            release_last_edge = 1'b1;
            @(posedge dut.u_core.control_adc_reset);
            landing_ns = $realtime;
            landing_state = state_last_cycle;
            fork : reach_watch
              begin
                wait (capture_adc_in_reset === 1'b1);
                reached = !capture_idle;
              end
              begin
                repeat (8) @(posedge clk);
              end
            join_any
            disable reach_watch;
          end
        join
        spi_write(REG_CONTROL, 32'h0);
      end
      if (mode != 3) wait_irq(2.0e7, irq_ns);
      #(2000.0);
      spi_read_burst(REG_STATUS, 1);
      status = frame_words[0];
      spi_read_burst(REG_CAPTURE_RESULT, 9);
      for (int index = 0; index < 9; index++) words[index] = frame_words[index];
      spi_read(REG_RESULT, result);
      $write("SEEK_RESET mode %0d landing_state %0d landing_to_stop %0d reached_running_capture %0d", mode,
             landing_state, (mode == 0) ? 0 : edge_gap(landing_ns, edge_stop), reached);
      $write(" status %02h capture_result %08h cfo %04h", status[7:0], words[0], words[1][15:0]);
      $display(" capture_result_before %08h cfo_before %04h locked_before %0d result %08h model_result %08h",
               before_capture, before_cfo[15:0], before_locked, result, case_field(1, F_RESULT_WORD));
      adc_mode = 0;
      clear_irq();
      #(uniform(1000.0, 5000.0));
    end
    foreach (gap_symbol_fft[index]) $display("GAP symbol_done_to_fft_start %0d", gap_symbol_fft[index]);
    foreach (gap_fft_search[index]) $display("GAP fft_done_to_search_start %0d", gap_fft_search[index]);
    foreach (gap_fft_load[index]) $display("GAP fft_done_to_load_start %0d", gap_fft_load[index]);
    foreach (gap_load_decode[index]) $display("GAP last_load_done_to_decode_start %0d", gap_load_decode[index]);
    foreach (gap_sample_symbol[index]) $display("GAP last_sample_to_symbol_done %0d", gap_sample_symbol[index]);
  endtask

  initial begin
    string vector_file;
    if (!$value$plusargs("run=%s", run_name)) run_name = "steps";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("repeats=%d", repeats)) repeats = 4;
    if (!$value$plusargs("vectors=%s", vector_file)) vector_file = "tests/cases/seek.hex";
    random_state = seed * 32'h9E37_79B9 + 32'h1234_5677;
    if (random_state == 0) random_state = 1;
    adc_period_ns = 612.745 + uniform(-3.0, 3.0);
    $readmemh(vector_file, vectors);
    $display("run %s seed %0d repeats %0d adc period %0.3f ns", run_name, seed, repeats, adc_period_ns);
    clocks_on = 1'b1;
    #(uniform(2000.0, 3000.0));
    chip_reset();
    case (run_name)
      "steps": run_steps();
      "decode_63": run_decode_63();
      "seek_start": run_seek_start();
      "raw": run_raw();
      "first_frame": run_first_frame();
      "seek_pins": run_seek_pins();
      "seek_reset": run_seek_reset();
      default: fail({"unknown run ", run_name});
    endcase
    $display("done %s: %0d failures", run_name, failures);
    $finish;
  end

endmodule
