// Bench utilities

// report progress
task automatic note(input string text);
  $display("%12.1f ns  %s", $realtime, text);
endtask

task automatic fail(input string text);
  errors = errors + 1;
  $display("%12.1f ns  MISMATCH %s", $realtime, text);
endtask

// compare one value and report it
task automatic expect_equal(input string label, input logic [31:0] got, input logic [31:0] want);
  checks = checks + 1;
  if (got !== want)
    fail($sformatf("%s: read 0x%08h, expected 0x%08h", label, got, want));
  else
    note($sformatf("check %s: 0x%08h as expected", label, got));
endtask

task automatic expect_true(input string label, input bit condition);
  checks = checks + 1;
  if (!condition)
    fail(label);
  else
    note($sformatf("check %s: holds", label));
endtask

// xorshift generator, seeded from the run's seed
function automatic int unsigned next_random();
  random_state = random_state ^ (random_state << 13);
  random_state = random_state ^ (random_state >> 17);
  random_state = random_state ^ (random_state << 5);
  return random_state;
endfunction

function automatic real random_ns(input real span_ns);
  return span_ns * real'(next_random() % 10000) / 10000.0;
endfunction

task automatic drive_idle_pins();
  clk = 1'b0;
  rst_n = 1'b1;
  adc_clk = 1'b0;
  adc_data = 12'd0;
  adc_iq = 1'b0;
  spi_sck = 1'b0;
  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
  scan_clk = 1'b0;
  scan_mode = 1'b0;
  scan_en = 1'b0;
  scan_in = 6'd0;
  test_mode = 1'b0;
  adc_edge = 0;
  adc_next_edge_ns = 0.0;
  adc_running = 1'b0;
  adc_stop_edge = -1;
  segment_pair = -1;
  segment_base = 0;
  segment_length = 0;
  adc_first_valid_launch = 0;
  spi_idle_since_ns = 0.0;
endtask

// clocks
task automatic core_clock();
  #(random_ns(period_ns));
  forever begin
    #(period_ns / 2.0);
    clk = ~clk;
  end
endtask

task automatic scan_clock();
  #(random_ns(scan_period_ns));
  forever begin
    #(scan_period_ns / 2.0);
    scan_clk = ~scan_clk;
  end
endtask

task automatic watchdog();
  forever begin
    #1000.0;
    if ($realtime > watchdog_ns) begin
      fail($sformatf("watchdog expired at %0.1f ns", watchdog_ns));
      finish_run();
    end
  end
endtask

task automatic finish_run();
  note($sformatf("%0d checks, %0d mismatches", checks, errors));
  if (errors == 0 && checks > 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL");
  $finish;

  // hold the caller so that nothing prints after the verdict
  wait (1'b0);
endtask

task automatic wait_ns(input real span_ns);
  #(span_ns);
endtask

task automatic wait_cycles(input int count);
  repeat (count) @(posedge clk);
endtask

// vector files
task automatic load_vectors(input string name);
  vector_file = {case_folder, "/", name, ".hex"};
  for (int index = 0; index < VECTOR_WORDS; index++)
    vectors[index] = 32'd0;
  $readmemh(vector_file, vectors);
  if (vectors[0] !== VECTOR_MAGIC) begin
    fail($sformatf("%s is missing or has no header", vector_file));
    finish_run();
  end
  case_count = int'(vectors[1]);
  note($sformatf("read %s: %0d cases", vector_file, case_count));
endtask

function automatic logic [31:0] case_field(input int index, input int field);
  return vectors[CASE_TABLE + index * CASE_WORDS + field];
endfunction

function automatic bit case_valid(input int index, input int flag);
  logic [31:0] valid;
  valid = case_field(index, F_VALID);
  return valid[flag];
endfunction
