// Runs of the bench

// peak workload: FFT with pilots on pair 0, search on pair 1, decode at max_iter without early stop
task automatic run_workload();
  real fft_ns;
  real decode_ns;
  real unused_ns;
  real start_edge_ns;
  real done_ns;
  real peak_start_ns;
  real peak_end_ns;
  real search_ns;
  logic [31:0] data;
  logic [31:0] cycles;
  watchdog_ns = 1.4e7;
  load_vectors("workload");
  startup();
  spi_write(REG_IRQ_ENABLE, 32'h7);
  configure_case(0);

  // load a noisy SIC symbol, then put the beacon symbol into pair 1
  raw_capture(0, 0);
  fft_step(0, 1'b0, unused_ns);
  load_step(0, 1'b1, 1'b1);
  raw_capture(1, 1);
  fft_step(1, 1'b0, fft_ns);

  // start the three units together
  note("peak workload: FFT with pilots on pair 0, beacon search on pair 1, decode without early stop");
  spi_write(REG_COMMAND, command_word(CMD_WORKLOAD, 0, 1'b0, 1'b0, 1'b0));
  start_edge_ns = last_frame_edge_ns();

  // a BIST start in the middle of it must be refused
  spi_write(REG_COMMAND, BIST_START);
  spi_read(REG_BIST_STATUS, data);
  expect_equal("BIST_STATUS refused and running during the workload", data & 32'hC, 32'h4);
  spi_read(REG_STATUS, data);
  expect_equal("STATUS busy, refused and bist_running during the workload", data & 32'hD, 32'h5);
  wait_irq(IRQ_COMMAND, 1.0e7, "peak workload", done_ns);
  expect_register("STATUS busy after the workload", REG_STATUS, 32'h1, 32'h0);

  // beacon and decode against the model
  check_beacon(1, "workload search");
  spi_read(REG_SEARCH_CYCLES, cycles);
  $display("FIGURE beacon_search_cycles %0d", cycles[17:0]);
  $display("FIGURE correlator_lanes %0d", lanes);
  expect_true($sformatf("search cycles x lanes = %0d within 280000", int'(cycles[17:0]) * lanes),
              int'(cycles[17:0]) * lanes <= 280000);
  check_ldpc(0, F_LDPC_RESULT, F_SIC_WORD, "workload decode");

  // time a decode alone at max_iter without early stop; its length does not depend on the LLRs
  spi_write(REG_LDPC_CFG, case_field(0, F_LDPC_CFG) & 32'h3F);
  decode_step(decode_ns);
  expect_register("decode alone ran max_iter iterations", REG_LDPC_RESULT, 32'h3F, case_field(0, F_LDPC_CFG) & 32'h3F);

  // The window is where all three units are surely busy: after the command can have started them and
  // before the first of them can have ended, from the durations measured above less the latencies.
  search_ns = real'(cycles[17:0]) * period_ns;
  peak_start_ns = start_edge_ns + 40.0 * period_ns;
  peak_end_ns = fft_ns;
  if (decode_ns < peak_end_ns)
    peak_end_ns = decode_ns;
  peak_end_ns = start_edge_ns + peak_end_ns - 60.0 * period_ns;
  if (start_edge_ns + search_ns < peak_end_ns)
    peak_end_ns = start_edge_ns + search_ns;
  note($sformatf("peak window from FFT %0.1f us, decode %0.1f us, search %0.1f us", fft_ns / 1000.0,
                 decode_ns / 1000.0, search_ns / 1000.0));
  expect_true("peak window is not empty", peak_end_ns > peak_start_ns);
  $display("FIGURE peak_start_ns %0d", longint'(peak_start_ns));
  $display("FIGURE peak_end_ns %0d", longint'(peak_end_ns));
endtask

task automatic check_ldpc(input int index, input int result_field, input int word_field, input string label);
  logic [31:0] result;
  logic [31:0] word;
  spi_read_frame(REG_LDPC_RESULT, 2);
  result = spi_words[0];
  word = spi_words[1];
  note($sformatf("%s: LDPC_RESULT iterations %0d parity_ok %0d crc_ok %0d, SIC_WORD 0x%08h", label, result[5:0],
                 result[8], result[9], word));
  if (case_valid(index, result_field == F_LDPC_RESULT ? V_LDPC : V_SECOND_LDPC)) begin
    expect_equal({label, " LDPC_RESULT against the model"}, result & 32'h33F, case_field(index, result_field));
    expect_equal({label, " SIC_WORD against the model"}, word, case_field(index, word_field));
  end
  else
    fail({label, ": the vector file has no model result"});
endtask

// beacon search at offsets -64, 0 and +64 with window errors, on noise, and at the threshold boundary
task automatic run_beacon();
  real unused_ns;
  watchdog_ns = 9.0e6;
  load_vectors("beacon");
  startup();
  spi_write(REG_IRQ_ENABLE, 32'h7);
  configure_case(0);
  for (int index = 0; index < case_count; index++) begin
    logic [31:0] offset;
    offset = case_field(index, F_OFFSET);
    if (offset[31:16] != 16'h0000)
      note($sformatf("beacon case %0d: noise only", index));
    else
      note($sformatf("beacon case %0d: offset %0d, window error %0d samples", index, $signed(offset[7:0]),
                     case_field(index, F_WINDOW)));
    if (case_valid(index, V_BOUNDARY))
      configure_case(index);
    raw_capture(index, index % 2);
    fft_step(index % 2, 1'b0, unused_ns);
    search_step(index % 2);
    check_beacon(index, $sformatf("beacon case %0d", index));
    if (case_valid(index, V_BOUNDARY))
      check_threshold_boundary(index, index % 2);
  end
endtask

// search the same bins again one threshold step above the largest one that finds the beacon
task automatic check_threshold_boundary(input int index, input int pair);
  logic [31:0] setting;
  logic [31:0] result;
  setting = case_field(index, F_CORR_CFG);
  if (case_field(index, F_BEACON_RESULT) & 32'h100)
    note($sformatf("beacon case %0d is found at its boundary threshold %0d", index, setting[7:0]));
  else
    fail($sformatf("beacon case %0d: the vector file does not find it at threshold %0d", index, setting[7:0]));
  setting[7:0] = setting[7:0] + 8'd1;
  spi_write(REG_CORR_CFG, setting);
  note($sformatf("beacon case %0d searched again at threshold %0d", index, setting[7:0]));
  search_step(pair);
  spi_read(REG_BEACON_RESULT, result);
  expect_equal($sformatf("beacon case %0d BEACON_RESULT at threshold %0d against the model", index, setting[7:0]),
               result & 32'h1FF, case_field(index, F_SECOND_BEACON_RESULT));
  expect_equal($sformatf("beacon case %0d not found at threshold %0d", index, setting[7:0]), result & 32'h100,
               32'h0);
endtask

// seek on a noise-only channel, a full seek, and a seek that reaches beacon_limit
task automatic run_seek();
  longint first_pair;
  real done_ns;
  logic [31:0] data;
  logic [31:0] want;
  logic [31:0] offset;
  int channel;
  real land_ns;
  int start_delay;
  watchdog_ns = 2.4e7;
  load_vectors("seek");
  startup();
  spi_write(REG_IRQ_ENABLE, 32'h1);
  for (int index = 0; index < case_count; index++) begin
    channel = 3 + 70 * index;
    configure_case(index);
    spi_write(REG_CHANNEL, channel);
    spi_write(REG_RESULT + 16'(channel), 32'h5A5A_5A5A);
    spi_words[0] = command_word(CMD_SEEK, 0, 1'b0, 1'b0, 1'b0);
    // The last seek's command ends late in its pair, so that its acquisition starts a sample later.
    land_ns = index == case_count - 1 ? LATE_LAND_NS : LAND_MARGIN_NS;
    if (forced_land_ns >= 0.0)
      land_ns = forced_land_ns;
    land_margin_ns = land_ns;
    start_capture(REG_COMMAND, 1, int'(case_field(index, F_BASE)), int'(case_field(index, F_LENGTH)), first_pair);
    land_margin_ns = LAND_MARGIN_NS;
    note($sformatf("seek %0d on channel %0d: %0d samples from ADC pair %0d, command planned to end %0.1f ns after its Q launch",
                   index, channel, case_field(index, F_LENGTH), first_pair, land_ns));
    acquisition_delay(first_pair, spi_idle_since_ns, start_delay);
    wait_irq(IRQ_CHANNEL, real'(case_field(index, F_LENGTH) + 4096) * 2.0 * adc_period_ns, "seek", done_ns);
    expect_accepted("seek");
    spi_read(REG_RESULT + 16'(channel), data);
    note($sformatf("RESULT[%0d] = 0x%08h: locked %0d found %0d parity %0d crc %0d offset %0d mode %0d sideband %0d iterations %0d MER %0d",
                   channel, data, data[30], data[29], data[28], data[27], $signed(data[26:19]), data[18:16],
                   data[15:14], data[13:8], data[7:0]));
    offset = case_field(index, F_OFFSET);
    if (offset[31:16] != 16'h0000 && offset[0]) begin
      expect_equal("seek without a beacon in beacon_limit symbols writes the written and locked bits", data,
                   32'hC000_0000);
      spi_read_frame(REG_CAPTURE_RESULT, 2);
      note($sformatf("CAPTURE_RESULT 0x%08h CFO 0x%04h", spi_words[0], spi_words[1]));
      check_acquisition(index, start_delay);
    end
    else if (offset[31:16] != 16'h0000)
      expect_equal("noise-only seek writes only the written bit", data, 32'h8000_0000);
    else begin
      want = case_field(index, F_MODE);
      expect_equal("seek locked, found the beacon, parity and CRC good", data & 32'h7800_0000, 32'h7800_0000);
      expect_equal("seek offset equals the transmitted offset", (data >> 19) & 32'hFF, offset & 32'hFF);
      expect_equal("seek spectrum mode and sideband equal the transmitted ones", (data >> 14) & 32'h1F,
                   {27'd0, want[2:0], want[5:4]});
      spi_read(REG_SIC_WORD, data);
      expect_equal("SIC_WORD equals the first 32 information bits sent", data, case_field(index, F_INFO_WORD));
      check_seek_registers(index, start_delay);
    end
    if (case_valid(index, V_RESULT)) begin
      spi_read(REG_RESULT + 16'(channel), data);
      expect_equal("result word against the model", data, case_field(index, F_RESULT_WORD));
    end
  end
endtask

// pairs from the planned one to the first that the acquisition takes, by the rule of the specification
// The rule is given in core cycles from the rise of spi_cs_n that ends the seek command to the adc_clk edge
// that takes a pair's Q word, the edge after the one that launches it.
task automatic acquisition_delay(input longint planned_pair, input real command_end_ns, output int delay);
  real taken_ns;
  real dropped_ns;
  real word_ns;
  taken_ns = command_end_ns + ACQ_TAKEN_CYCLES * period_ns;
  dropped_ns = command_end_ns + ACQ_DROPPED_CYCLES * period_ns;
  for (longint pair = planned_pair; pair < planned_pair + 64; pair++) begin
    word_ns = adc_edge_at(2 * pair + 2);
    if (word_ns > dropped_ns && word_ns < taken_ns) begin
      fail($sformatf("pair %0d's Q word is taken %0.1f core cycles after the command, where the rule leaves its acquisition open",
                     pair, (word_ns - command_end_ns) / period_ns));
      delay = -1;
      return;
    end
    if (word_ns >= taken_ns) begin
      note($sformatf("acquisition must start at pair %0d, %0d after the planned one: its Q word is taken %0.1f core cycles after the command, the pair before's %0.1f",
                     pair, pair - planned_pair, (word_ns - command_end_ns) / period_ns,
                     (word_ns - 2.0 * adc_period_ns - command_end_ns) / period_ns));
      delay = int'(pair - planned_pair);
      return;
    end
  end
  fail("no pair within 64 of the planned one is taken");
  delay = -1;
endtask

// The stream starts with noise, and only the peak's ring index moves with the start of acquisition.
task automatic check_acquisition(input int index, input int start_delay);
  logic [31:0] value;
  int delay;
  if (case_valid(index, V_CAPTURE)) begin
    value = case_field(index, F_CAPTURE_RESULT);
    delay = (int'(value[11:0]) - int'(spi_words[0][11:0]) + 4096) % 4096;
    note($sformatf("acquisition started %0d samples after the planned pair", delay));
    expect_true($sformatf("peak index %0d is the model's %0d less the acquisition start of %0d samples",
                          spi_words[0][11:0], value[11:0], start_delay), delay == start_delay);
    expect_equal("CAPTURE_RESULT cp metric against the model", spi_words[0] & 32'hFFFF_0000, value & 32'hFFFF_0000);
    expect_equal("CFO against the model", spi_words[1] & 32'hFFFF, case_field(index, F_CFO));
  end
  else
    fail($sformatf("seek case %0d: the vector file has no capture result", index));
endtask

task automatic check_seek_registers(input int index, input int start_delay);
  logic [31:0] value;
  spi_read_frame(REG_CAPTURE_RESULT, 9);
  note($sformatf("CAPTURE_RESULT 0x%08h CFO 0x%04h BEACON 0x%03h METRIC %0d SPECTRUM 0x%02h LDPC 0x%03h SIC 0x%08h MER 0x%03h",
                 spi_words[0], spi_words[1], spi_words[2], spi_words[3], spi_words[5], spi_words[6], spi_words[7],
                 spi_words[8]));
  check_acquisition(index, start_delay);
  if (case_valid(index, V_BEACON)) begin
    expect_equal("BEACON_RESULT against the model", spi_words[2] & 32'h1FF, case_field(index, F_BEACON_RESULT));
    expect_equal("BEACON_METRIC against the model", spi_words[3] & 32'hFF_FFFF, case_field(index, F_BEACON_METRIC));
  end
  if (case_valid(index, V_SPECTRUM))
    expect_equal("SPECTRUM against the model", spi_words[5] & 32'h37, case_field(index, F_SPECTRUM));
  if (case_valid(index, V_LDPC)) begin
    expect_equal("LDPC_RESULT against the model", spi_words[6] & 32'h33F, case_field(index, F_LDPC_RESULT));
    expect_equal("SIC_WORD against the model", spi_words[7], case_field(index, F_SIC_WORD));
  end
  if (case_valid(index, V_MER)) begin
    value = spi_words[8];
    expect_equal("MER against the model", value & 32'h1FF, case_field(index, F_MER));
  end
endtask

// decode of a loaded SIC symbol, with and without early stop
task automatic run_ldpc();
  real unused_ns;
  logic [31:0] data;
  watchdog_ns = 9.0e6;
  load_vectors("ldpc");
  startup();
  spi_write(REG_IRQ_ENABLE, 32'h7);
  configure_case(0);
  raw_capture(0, 0);
  fft_step(0, 1'b0, unused_ns);
  load_step(0, 1'b1, 1'b1);
  decode_step(unused_ns);
  check_ldpc(0, F_LDPC_RESULT, F_SIC_WORD, "decode with early stop");
  spi_read(REG_LDPC_RESULT, data);
  expect_equal("decode converged with parity and CRC good", data & 32'h300, 32'h300);
  spi_read(REG_SIC_WORD, data);
  expect_equal("SIC_WORD equals the first 32 information bits sent", data, case_field(0, F_INFO_WORD));

  // reload the same bins and decode a fixed count of iterations
  spi_write(REG_LDPC_CFG, case_field(0, F_SECOND_LDPC_CFG));
  load_step(0, 1'b1, 1'b1);
  decode_step(unused_ns);
  check_ldpc(0, F_SECOND_LDPC_RESULT, F_SECOND_SIC_WORD, "decode without early stop");

  // load a symbol whose equalized values all saturate, so the MER sees no error
  configure_case(1);
  raw_capture(1, 1);
  fft_step(1, 1'b0, unused_ns);
  load_step(1, 1'b1, 1'b1);
  spi_read(REG_MER, data);
  note($sformatf("MER of an error-free SIC symbol: 0x%03h", data[8:0]));
  if (case_valid(1, V_MER))
    expect_equal("MER of an error-free SIC symbol against the model", data & 32'h1FF, case_field(1, F_MER));
  else
    fail("the vector file has no model MER for the error-free symbol");
  expect_equal("MER valid and 255 for an error-free SIC symbol", data & 32'h1FF, 32'h1FF);
endtask

// Seek that locks on a frame, then an ADC reset while the beacon search waits for symbols, after which the
// channel falls silent
task automatic run_lock_loss();
  longint first_pair;
  logic [31:0] status;
  logic [31:0] data;
  real deadline_ns;
  real reset_ns;
  real irq_ns;
  int channel;
  watchdog_ns = 6.0e6;
  load_vectors("seek");
  startup();
  spi_write(REG_IRQ_ENABLE, 32'h1);
  configure_case(1);
  channel = 17;
  spi_write(REG_CHANNEL, channel);
  spi_write(REG_RESULT + 16'(channel), 32'h5A5A_5A5A);
  spi_words[0] = command_word(CMD_SEEK, 0, 1'b0, 1'b0, 1'b0);
  start_capture(REG_COMMAND, 1, int'(case_field(1, F_BASE)), int'(case_field(1, F_LENGTH)), first_pair);
  note($sformatf("seek on channel %0d from ADC pair %0d", channel, first_pair));

  // poll until the capture has locked and the beacon search waits for symbols
  deadline_ns = $realtime + 4.0e6;
  do
    spi_read(REG_STATUS, status);
  while (!(status[1] && status[7:4] == 4'd3) && $realtime < deadline_ns);
  expect_equal("STATUS busy, locked, beacon search", status & 32'hF3, 32'h33);

  // silence the channel, reset the ADC domain and time irq from the reset write's last SCK edge
  adc_play(0, 0, 0);
  note("channel silent from now on, CONTROL.adc_reset set and cleared");
  spi_write(REG_CONTROL, 32'h1);
  reset_ns = last_frame_edge_ns();
  irq_ns = -1.0;
  fork
    spi_write(REG_CONTROL, 32'h0);
    begin
      deadline_ns = $realtime + 100.0e3;
      while (irq !== 1'b1 && $realtime < deadline_ns)
        #(10.0);
      if (irq === 1'b1)
        irq_ns = $realtime;
    end
  join
  if (irq_ns < 0.0)
    note("no irq within 100 us of the reset write");
  else
    note($sformatf("irq %0.1f ns after the last SCK edge of the reset write", irq_ns - reset_ns));
  expect_true($sformatf("irq within %0.1f ns of the reset write", LOCK_LOSS_IRQ_NS),
              irq_ns >= 0.0 && irq_ns - reset_ns <= LOCK_LOSS_IRQ_NS);

  // one result word, one interrupt, and the sequencer idle
  spi_read_frame(REG_STATUS, 2);
  note($sformatf("STATUS 0x%02h IRQ_STATUS 0x%01h", spi_words[0][7:0], spi_words[1][2:0]));
  expect_equal("STATUS idle and not locked", spi_words[0] & 32'hFF, 32'h0);
  expect_equal("IRQ_STATUS channel_done only", spi_words[1] & 32'h7, 32'h1);
  spi_read(REG_RESULT + 16'(channel), data);
  expect_equal("timeout result word", data, 32'h8000_0000);
endtask
