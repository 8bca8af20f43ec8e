// Requests that meet

// Offsets are counted from the cycle in which the synchronized test_mode edge is seen to the cycle in
// which the COMMAND write lands. Both pins pass a two-flop synchronizer, and the write takes one cycle more
// to land, so a last SCK edge and a test_mode rise in the same core cycle give offset +1.
localparam int MEET_FIRST_OFFSET = -3;
localparam int MEET_LAST_OFFSET = 3;
localparam int MEET_CHANNEL = 91;

// one COMMAND write against a test_mode rise, both placed in the middle of a core cycle
task automatic meet_trial(input int code, input int offset);
  real edge_ns;
  real write_edge_ns;
  real rise_ns;
  real start_ns;
  real done_ns;
  int write_cycle;
  bit command_wins;
  logic [31:0] status;
  logic [31:0] irq_status;
  logic [31:0] bist_status;
  logic [31:0] result;
  string label;
  command_wins = offset <= 1;
  label = offset > 0 ? $sformatf("code %0d at offset +%0d", code, offset) : $sformatf("code %0d at offset %0d", code, offset);
  if (code == CMD_SEEK)
    spi_write(REG_RESULT + 16'(MEET_CHANNEL), 32'h5A5A_5A5A);

  // plan the write's last SCK edge and the test_mode rise on core cycles
  @(posedge clk);
  edge_ns = $realtime;
  start_ns = spi_idle_since_ns + SPI_GAP_NS;
  if (start_ns < $realtime + 50.0)
    start_ns = $realtime + 50.0;
  write_cycle = int'((start_ns + spi_write_span_ns(1) - edge_ns) / period_ns) + 1;
  write_edge_ns = edge_ns + (real'(write_cycle) + 0.5) * period_ns;
  rise_ns = edge_ns + (real'(write_cycle + 1 - offset) + 0.5) * period_ns;
  spi_words[0] = command_word(code, 0, 1'b0, 1'b0, 1'b0);
  fork
    spi_write_timed(REG_COMMAND, 1, write_edge_ns);
    begin
      #(rise_ns - $realtime);
      test_mode = 1'b1;
    end
  join

  // the first interrupt settles the outcome, and nothing may still run after it
  done_ns = $realtime + 400.0e3;
  while (irq !== 1'b1 && $realtime < done_ns)
    #(100.0);
  expect_true({label, ": irq raised"}, irq === 1'b1);
  spi_read_frame(REG_STATUS, 2);
  status = spi_words[0];
  irq_status = spi_words[1];
  spi_read(REG_BIST_STATUS, bist_status);
  note($sformatf("%s: STATUS 0x%02h IRQ_STATUS 0x%01h BIST_STATUS 0x%01h", label, status[7:0], irq_status[2:0],
                 bist_status[3:0]));
  if (command_wins) begin
    expect_equal({label, ": the command ran and only its interrupt is set"}, irq_status & 32'h7,
                 code == CMD_SEEK ? 32'h1 : 32'h2);
    expect_equal({label, ": BIST_STATUS refused, not running"}, bist_status & 32'hC, 32'h4);
  end
  else begin
    expect_equal({label, ": BIST ran and only bist_done is set"}, irq_status & 32'h7, 32'h4);
    expect_equal({label, ": BIST_STATUS done, not refused, not running"}, bist_status & 32'hD, 32'h1);
  end
  expect_equal({label, ": STATUS idle, refused, BIST not running"}, status & 32'hFD, 32'h4);
  if (code == CMD_SEEK) begin
    spi_read(REG_RESULT + 16'(MEET_CHANNEL), result);
    expect_equal({label, command_wins ? ": timeout result word written" : ": result table cleared by BIST"}, result,
                 command_wins ? 32'h8000_0000 : 32'h0);
  end

  // clear the interrupt and drop test_mode for the next trial
  spi_write(REG_IRQ_STATUS, 32'h7);
  test_mode = 1'b0;
endtask

// COMMAND codes 1 and 6 swept across a test_mode rise
task automatic run_meet();
  watchdog_ns = 4.0e6;
  startup();
  spi_write(REG_IRQ_ENABLE, 32'h7);
  spi_write(REG_CHANNEL, MEET_CHANNEL);

  // keep both commands short: one unit of acq_limit on a silent ADC, one decode iteration
  spi_write(REG_ACQ_CFG, 32'h0440_0001);
  spi_write(REG_LDPC_CFG, 32'h001);
  note("COMMAND writes swept across a test_mode rise: the command wins up to offset +1, BIST from +2");
  for (int offset = MEET_FIRST_OFFSET; offset <= MEET_LAST_OFFSET; offset++)
    meet_trial(CMD_SEEK, offset);
  for (int offset = MEET_FIRST_OFFSET; offset <= MEET_LAST_OFFSET; offset++)
    meet_trial(CMD_DECODE, offset);
endtask
