// Seek chip testbench
`timescale 1ns/1ps

module cdr_seek_tb;

  // register map
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CAPABILITY = 16'h001;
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
  localparam logic [15:0] REG_CFO = 16'h011;
  localparam logic [15:0] REG_BEACON_RESULT = 16'h012;
  localparam logic [15:0] REG_BEACON_METRIC = 16'h013;
  localparam logic [15:0] REG_SEARCH_CYCLES = 16'h014;
  localparam logic [15:0] REG_SPECTRUM = 16'h015;
  localparam logic [15:0] REG_LDPC_RESULT = 16'h016;
  localparam logic [15:0] REG_SIC_WORD = 16'h017;
  localparam logic [15:0] REG_MER = 16'h018;
  localparam logic [15:0] REG_BIST_STATUS = 16'h019;
  localparam logic [15:0] REG_RESULT = 16'h100;

  // commands
  localparam int CMD_SEEK = 1;
  localparam int CMD_RAW = 2;
  localparam int CMD_FFT = 3;
  localparam int CMD_SEARCH = 4;
  localparam int CMD_LOAD = 5;
  localparam int CMD_DECODE = 6;
  localparam int CMD_WORKLOAD = 7;

  // IRQ bits
  localparam int IRQ_CHANNEL = 0;
  localparam int IRQ_COMMAND = 1;
  localparam int IRQ_BIST = 2;

  // vector file layout
  localparam int VECTOR_WORDS = 32768;
  localparam logic [31:0] VECTOR_MAGIC = 32'hCD5E_7B01;
  localparam int CASE_TABLE = 16;
  localparam int CASE_WORDS = 32;
  localparam int F_BASE = 0;
  localparam int F_LENGTH = 1;
  localparam int F_SYMBOL_CFG = 2;
  localparam int F_FREQ = 3;
  localparam int F_ACQ_CFG = 4;
  localparam int F_CORR_CFG = 5;
  localparam int F_LDPC_CFG = 6;
  localparam int F_VALID = 7;
  localparam int F_BEACON_RESULT = 8;
  localparam int F_BEACON_METRIC = 9;
  localparam int F_CYCLES = 10;
  localparam int F_LDPC_RESULT = 17;
  localparam int F_SIC_WORD = 18;
  localparam int F_MER = 19;
  localparam int F_SPECTRUM = 20;
  localparam int F_CAPTURE_RESULT = 21;
  localparam int F_CFO = 22;
  localparam int F_RESULT_WORD = 23;
  localparam int F_OFFSET = 24;
  localparam int F_MODE = 25;
  localparam int F_WINDOW = 26;
  localparam int F_INFO_WORD = 27;
  localparam int F_SECOND_LDPC_CFG = 28;
  localparam int F_SECOND_LDPC_RESULT = 29;
  localparam int F_SECOND_SIC_WORD = 30;
  localparam int F_SECOND_BEACON_RESULT = 31;
  localparam int V_BEACON = 0;
  localparam int V_CYCLES = 1;
  localparam int V_LDPC = 2;
  localparam int V_MER = 3;
  localparam int V_SPECTRUM = 4;
  localparam int V_CAPTURE = 5;
  localparam int V_RESULT = 6;
  localparam int V_SECOND_LDPC = 7;
  localparam int V_BOUNDARY = 8;

  // pin timing
  localparam real ADC_LAUNCH_NS = 100.0;
  localparam real SPI_LEAD_NS = 100.0;
  localparam real SPI_GAP_NS = 200.0;
  localparam real SPI_TAIL_NS = 50.0;
  localparam real LAND_MARGIN_NS = 150.0;
  localparam real LATE_LAND_NS = 1000.0;
  // Acquisition start of a seek: a pair whose Q word is taken ACQ_TAKEN_CYCLES or more core cycles after
  // spi_cs_n rises is acquired, one taken ACQ_DROPPED_CYCLES or fewer cycles after is not.
  localparam real ACQ_DROPPED_CYCLES = 1021.0;
  localparam real ACQ_TAKEN_CYCLES = 1025.0;
  localparam logic [11:0] ADC_DECOY_WORD = 12'h7FF;
  // An ADC reset after lock with no unit operation under way: the write lands within 16 cycles of its last
  // SCK edge, the seek ends within 16 cycles of that, and irq follows within 2 more.
  localparam real LOCK_LOSS_IRQ_NS = 34.0 * 9.574;

  // pins
  logic clk;
  logic rst_n;
  logic adc_clk;
  logic [11:0] adc_data;
  logic adc_iq;
  logic spi_sck;
  logic spi_cs_n;
  logic spi_mosi;
  wire spi_miso;
  wire spi_miso_low;
  wire irq;
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [5:0] scan_in;
  wire [5:0] scan_out;
  logic test_mode;
  wire bist_done;
  wire bist_fail;

  cdr_seek_chip dut (
    .adc_data(adc_data),
    .adc_iq(adc_iq),
    .adc_clk(adc_clk),
    .clk(clk),
    .rst_n(rst_n),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .test_mode(test_mode),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // MISO low, for the monitor
  assign spi_miso_low = (spi_miso === 1'b0);

  // run settings
  real period_ns;
  real adc_period_ns;
  real spi_period_ns;
  real scan_period_ns;
  real watchdog_ns;
  string test_name;
  string vector_file;
  string case_folder;
  int unsigned seed;
  int unsigned random_state;
  int errors;
  int checks;
  int lanes;
  bit judging;
  bit run_selected;

  // test vectors
  logic [31:0] vectors [0:VECTOR_WORDS-1];
  int case_count;

  // ADC driver state
  longint adc_edge;
  real adc_next_edge_ns;
  bit adc_running;
  longint adc_stop_edge;
  longint segment_pair;
  int segment_base;
  int segment_length;
  longint adc_first_valid_launch;

  // SPI driver state
  real spi_idle_since_ns;
  // time from the planned ADC pair's Q launch to the last SCK rising edge of the command that starts a capture
  real land_margin_ns;
  // +land_ns sets that time for every seek, to map where the acquisition start moves by a sample
  real forced_land_ns;
  logic [31:0] spi_words [0:511];
  int miso_faults;

  `include "cdr_seek_tb_util.svh"
  `include "cdr_seek_tb_spi.svh"
  `include "cdr_seek_tb_adc.svh"
  `include "cdr_seek_tb_steps.svh"
  `include "cdr_seek_tb_runs.svh"
  `include "cdr_seek_tb_host.svh"
  `include "cdr_seek_tb_meet.svh"

  // main sequence
  initial begin
    errors = 0;
    checks = 0;
    lanes = 0;
    judging = 1'b0;
    run_selected = 1'b0;
    miso_faults = 0;
    spi_go = 1'b0;
    case_count = 0;
    watchdog_ns = 4.0e6;

    // read the plusargs
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 9.574;
    if (!$value$plusargs("adc_period_ns=%f", adc_period_ns)) adc_period_ns = 612.745;
    if (!$value$plusargs("test=%s", test_name)) test_name = "spi";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    if (!$value$plusargs("land_ns=%f", forced_land_ns)) forced_land_ns = -1.0;
    land_margin_ns = LAND_MARGIN_NS;
    spi_period_ns = 100.0;
    scan_period_ns = 40.0;
    random_state = seed * 32'h9E37_79B9 + 32'h1234_5677;
    if (random_state == 0) random_state = 1;
    drive_idle_pins();
    note($sformatf("run %s seed %0d core %0.3f ns adc %0.3f ns spi %0.1f ns scan %0.1f ns",
                   test_name, seed, period_ns, adc_period_ns, spi_period_ns, scan_period_ns));

    // Assert rst_n with a falling edge, so that flip-flops that start from a random state and see no
    // clock during reset still take their reset.
    #1.0;
    rst_n = 1'b0;

    // start the clocks and the pin models
    fork
      core_clock();
      scan_clock();
      adc_driver();
      spi_engine();
      miso_monitor();
      watchdog();
    join_none
    run_selected = 1'b1;
  end

  // one process per run keeps each compiled coroutine small
  initial begin
    #1.0;
    wait (run_selected);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    #1.0;
    wait (run_selected);
    if (test_name == "bist") begin
      run_bist();
      finish_run();
    end
  end

  initial begin
    #1.0;
    wait (run_selected);
    if (test_name == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin
    #1.0;
    wait (run_selected);
    if (test_name == "spi") begin
      run_spi();
      finish_run();
    end
  end

  initial begin
    #1.0;
    wait (run_selected);
    if (test_name == "beacon") begin
      run_beacon();
      finish_run();
    end
  end

  initial begin
    #1.0;
    wait (run_selected);
    if (test_name == "seek") begin
      run_seek();
      finish_run();
    end
  end

  initial begin
    #1.0;
    wait (run_selected);
    if (test_name == "ldpc") begin
      run_ldpc();
      finish_run();
    end
  end

  initial begin
    #1.0;
    wait (run_selected);
    if (test_name == "meet") begin
      run_meet();
      finish_run();
    end
  end

  initial begin
    #1.0;
    wait (run_selected);
    if (test_name == "lock_loss") begin
      run_lock_loss();
      finish_run();
    end
  end

  initial begin
    #1.0;
    wait (run_selected);
    if (test_name != "workload" && test_name != "bist" && test_name != "resets" && test_name != "spi" &&
        test_name != "beacon" && test_name != "seek" && test_name != "ldpc" && test_name != "meet" &&
        test_name != "lock_loss") begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

endmodule
