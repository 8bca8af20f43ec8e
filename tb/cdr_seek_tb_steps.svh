// Host steps shared by the runs

function automatic logic [31:0] command_word(input int code, input int pair, input bit first, input bit last,
                                             input bit pilot);
  return 32'(code) | (32'(pair) << 4) | (32'(first) << 5) | (32'(last) << 6) | (32'(pilot) << 7);
endfunction

localparam logic [31:0] BIST_START = 32'h0000_0100;

function automatic int symbol_size(input logic [31:0] symbol_cfg);
  return 512 << symbol_cfg[1:0];
endfunction

// time of the last SCK rising edge of the frame just closed
function automatic real last_frame_edge_ns();
  return spi_idle_since_ns - SPI_TAIL_NS - spi_period_ns / 2.0;
endfunction

// reset the chip and read its identity
task automatic startup();
  logic [31:0] data;
  adc_start($realtime + 50.0 + random_ns(adc_period_ns));
  chip_reset(2000.0);
  expect_register("ID after reset", REG_ID, 32'hFFFF_FFFF, 32'hCD5E_0001);
  spi_read(REG_CAPABILITY, data);
  lanes = int'(data[3:0]);
  note($sformatf("CAPABILITY reads 0x%08h: %0d correlator lanes", data, lanes));
  expect_true($sformatf("lane count %0d lies in 2..8", lanes), lanes >= 2 && lanes <= 8);
endtask

// write SYMBOL_CFG .. LDPC_CFG of a vector case in one frame
task automatic configure_case(input int index);
  spi_words[0] = case_field(index, F_SYMBOL_CFG);
  spi_words[1] = case_field(index, F_FREQ);
  spi_words[2] = case_field(index, F_ACQ_CFG);
  spi_words[3] = case_field(index, F_CORR_CFG);
  spi_words[4] = case_field(index, F_LDPC_CFG);
  spi_write_frame(REG_SYMBOL_CFG, 5, $realtime);
  note($sformatf("case %0d configured: SYMBOL_CFG 0x%03h FREQ_OFFSET 0x%04h ACQ_CFG 0x%08h CORR_CFG 0x%04h LDPC_CFG 0x%03h",
                 index, case_field(index, F_SYMBOL_CFG), case_field(index, F_FREQ), case_field(index, F_ACQ_CFG),
                 case_field(index, F_CORR_CFG), case_field(index, F_LDPC_CFG)));
endtask

// wait for irq, check the expected IRQ_STATUS bit and clear every set bit
task automatic wait_irq(input int irq_bit, input real timeout_ns, input string label, output real done_ns);
  real deadline_ns;
  logic [31:0] status;
  deadline_ns = $realtime + timeout_ns;
  while (irq !== 1'b1 && $realtime < deadline_ns)
    #(100.0);
  done_ns = $realtime;
  if (irq !== 1'b1) begin
    fail($sformatf("%s: no interrupt within %0.1f us", label, timeout_ns / 1000.0));
    return;
  end
  note($sformatf("%s: irq raised", label));
  spi_read(REG_IRQ_STATUS, status);
  expect_true($sformatf("%s sets IRQ_STATUS bit %0d (0x%01h)", label, irq_bit, status[2:0]), status[irq_bit] === 1'b1);
  spi_write(REG_IRQ_STATUS, status & 32'h7);
  spi_read(REG_IRQ_STATUS, status);
  expect_equal($sformatf("IRQ_STATUS after clearing (%s)", label), status & 32'h7, 32'h0);
  expect_true($sformatf("irq low after clearing (%s)", label), irq === 1'b0);
endtask

task automatic expect_accepted(input string label);
  logic [31:0] status;
  spi_read(REG_STATUS, status);
  expect_equal($sformatf("STATUS busy and refused after %s", label), status & 32'h5, 32'h0);
endtask

// one step command from start to command_done
task automatic step(input logic [31:0] word, input real timeout_ns, input string label, output real duration_ns);
  real sent_ns;
  real done_ns;
  note($sformatf("%s: COMMAND 0x%03h", label, word));
  spi_write(REG_COMMAND, word);
  sent_ns = last_frame_edge_ns();
  wait_irq(IRQ_COMMAND, timeout_ns, label, done_ns);
  duration_ns = done_ns - sent_ns;
  note($sformatf("%s took %0.1f us from the command's last SCK edge to irq", label, duration_ns / 1000.0));
  expect_accepted(label);
endtask

task automatic fft_step(input int pair, input bit pilot_enable, output real duration_ns);
  step(command_word(CMD_FFT, pair, 1'b0, 1'b0, pilot_enable), 2.0e6, $sformatf("FFT on pair %0d", pair), duration_ns);
endtask

task automatic search_step(input int pair);
  real duration_ns;
  step(command_word(CMD_SEARCH, pair, 1'b0, 1'b0, 1'b0), 3.0e6, $sformatf("beacon search on pair %0d", pair),
       duration_ns);
endtask

task automatic load_step(input int pair, input bit first, input bit last);
  real duration_ns;
  step(command_word(CMD_LOAD, pair, first, last, 1'b0), 2.0e6, $sformatf("SIC load from pair %0d", pair),
       duration_ns);
endtask

task automatic decode_step(output real duration_ns);
  step(command_word(CMD_DECODE, 0, 1'b0, 1'b0, 1'b0), 5.0e6, "decode", duration_ns);
endtask

// raw capture of a case's samples, started on a planned pair
task automatic raw_capture(input int index, input int pair);
  longint first_pair;
  real done_ns;
  int size;
  size = symbol_size(case_field(index, F_SYMBOL_CFG));
  spi_words[0] = command_word(CMD_RAW, pair, 1'b0, 1'b0, 1'b0);
  start_capture(REG_COMMAND, 1, int'(case_field(index, F_BASE)), size, first_pair);
  note($sformatf("raw capture of case %0d into pair %0d: %0d samples from ADC pair %0d", index, pair, size,
                 first_pair));
  wait_irq(IRQ_COMMAND, real'(size + 64) * 2.0 * adc_period_ns, "raw capture", done_ns);
  expect_accepted("raw capture");
endtask

// compare BEACON_RESULT, BEACON_METRIC and SEARCH_CYCLES with a case
task automatic check_beacon(input int index, input string label);
  logic [31:0] result;
  logic [31:0] metric;
  logic [31:0] cycles;
  logic [31:0] offset;
  spi_read_frame(REG_BEACON_RESULT, 3);
  result = spi_words[0];
  metric = spi_words[1];
  cycles = spi_words[2];
  offset = case_field(index, F_OFFSET);
  note($sformatf("%s: BEACON_RESULT 0x%03h (found %0d, offset %0d), BEACON_METRIC %0d, SEARCH_CYCLES %0d", label,
                 result[8:0], result[8], $signed(result[7:0]), metric[23:0], cycles[17:0]));
  if (case_valid(index, V_BEACON)) begin
    expect_equal({label, " BEACON_RESULT against the model"}, result & 32'h1FF,
                 case_field(index, F_BEACON_RESULT));
    expect_equal({label, " BEACON_METRIC against the model"}, metric & 32'hFF_FFFF,
                 case_field(index, F_BEACON_METRIC));
  end
  if (case_valid(index, V_CYCLES))
    expect_equal($sformatf("%s SEARCH_CYCLES against the model at %0d lanes", label, lanes), cycles & 32'h3_FFFF,
                 case_field(index, F_CYCLES + lanes - 2));
  if (offset[31:16] == 16'h0000)
    expect_equal({label, " offset found equals the transmitted offset"}, result & 32'h1FF,
                 32'h100 | (offset & 32'hFF));
endtask
