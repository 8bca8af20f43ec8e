// Chip top smoke testbench
`timescale 1ns/1ps

module cdr_infra_chip_tb;

  reg        clk = 1'b0;
  reg        rst_n = 1'b0;
  reg        adc_clk = 1'b0;
  reg [11:0] adc_data = 12'd0;
  reg        adc_iq = 1'b0;
  reg        spi_sck = 1'b0;
  reg        spi_cs_n = 1'b1;
  reg        spi_mosi = 1'b0;
  reg        scan_clk = 1'b0;
  reg        scan_mode = 1'b0;
  reg        scan_en = 1'b0;
  reg [5:0]  scan_in = 6'd0;
  reg        test_mode = 1'b0;
  wire       spi_miso;
  wire       irq;
  wire [5:0] scan_out;
  wire       bist_done;
  wire       bist_fail;

  always #4.787 clk = ~clk;
  always #306.3725 adc_clk = ~adc_clk;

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

  integer errors = 0;
  reg [31:0] word;

  task automatic check(input bit good, input string what);
    if (good) begin
      $display("ok   %s", what);
    end else begin
      errors = errors + 1;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // Shift one byte at 10 MHz in mode 0
  task automatic spi_byte(input [7:0] out, output [7:0] in);
    for (int i = 7; i >= 0; i--) begin
      spi_mosi = out[i];
      #50;
      spi_sck = 1'b1;
      in[i] = spi_miso;
      #50;
      spi_sck = 1'b0;
    end
  endtask

  task automatic spi_write(input [15:0] address, input [31:0] data);
    reg [7:0] unused;
    spi_cs_n = 1'b0;
    #150;
    spi_byte(8'h02, unused);
    spi_byte(address[15:8], unused);
    spi_byte(address[7:0], unused);
    for (int b = 3; b >= 0; b--) begin
      spi_byte(data[8*b +: 8], unused);
    end
    #100;
    spi_cs_n = 1'b1;
    #300;
  endtask

  task automatic spi_read(input [15:0] address, output [31:0] data);
    reg [7:0] unused;
    reg [7:0] in;
    spi_cs_n = 1'b0;
    #150;
    if (spi_miso === 1'bz) begin
      errors = errors + 1;
      $display("FAIL spi_miso not driven with spi_cs_n low at %0t", $time);
    end
    spi_byte(8'h03, unused);
    spi_byte(address[15:8], unused);
    spi_byte(address[7:0], unused);
    spi_byte(8'h00, unused);
    for (int b = 3; b >= 0; b--) begin
      spi_byte(8'h00, in);
      data[8*b +: 8] = in;
    end
    #100;
    spi_cs_n = 1'b1;
    #300;
  endtask

  task automatic wait_bist_done();
    fork
      wait (bist_done === 1'b1);
      #300us;
    join_any
    disable fork;
  endtask

  initial begin
    $display("chip smoke: reset");
    #200;
    rst_n = 1'b1;
    #500;
    check(spi_miso === 1'bz, "spi_miso released while spi_cs_n is high");
    check(bist_done === 1'b0 && bist_fail === 1'b0 && irq === 1'b0, "status pins low after reset");

    $display("chip smoke: registers and result table over SPI");
    spi_read(16'h000, word);
    check(word == 32'hCD5E_0001, $sformatf("ID reads %h", word));
    spi_write(16'h105, 32'h1234_5678);
    spi_read(16'h105, word);
    check(word == 32'h1234_5678, $sformatf("RESULT[5] reads %h", word));

    $display("chip smoke: BIST from the test_mode pin");
    test_mode = 1'b1;
    wait_bist_done();
    check(bist_done === 1'b1 && bist_fail === 1'b0, "bist_done high and bist_fail low");
    spi_read(16'h019, word);
    check(word[3:0] == 4'b0001 && word[16:8] == 9'd0, $sformatf("BIST_STATUS reads %h", word));
    spi_read(16'h105, word);
    check(word == 32'd0, $sformatf("RESULT[5] cleared, reads %h", word));

    $display("chip smoke: BIST from COMMAND, with a second start refused");
    spi_write(16'h105, 32'hA5A5_A5A5);
    spi_write(16'h003, 32'h0000_0100);
    spi_write(16'h003, 32'h0000_0100);
    spi_read(16'h019, word);
    check(word[3:2] == 2'b11 && word[0] == 1'b0, $sformatf("BIST_STATUS while running reads %h", word));
    check(bist_done === 1'b0, "bist_done low while running");
    wait_bist_done();
    spi_read(16'h019, word);
    check(word[3:0] == 4'b0101, $sformatf("BIST_STATUS after the run reads %h", word));
    spi_read(16'h105, word);
    check(word == 32'd0, $sformatf("RESULT[5] cleared again, reads %h", word));

    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
