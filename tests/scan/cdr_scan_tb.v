// Scan shift bench

`timescale 1ns/1ps

module cdr_scan_tb;

  localparam CHAINS = 6;
  localparam PERIOD = 40.0;
  localparam EXTRA = 200;

  reg scan_clk = 1'b0;
  reg scan_mode = 1'b1;
  reg scan_en = 1'b1;
  reg rst_n = 1'b0;
  reg [5:0] scan_in = 6'd0;
  wire [5:0] scan_out;
  wire spi_miso;
  wire irq;
  wire bist_done;
  wire bist_fail;

  cdr_seek_chip u_chip (
    .adc_data(12'd0),
    .adc_iq(1'b0),
    .adc_clk(1'b0),
    .clk(1'b0),
    .rst_n(rst_n),
    .spi_sck(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .irq(irq),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .test_mode(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  integer delay [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  reg [31:0] lfsr [0:CHAINS-1];
  reg sent [0:CHAINS-1][0:8191];
  reg received [0:CHAINS-1][0:8191];
  integer offset;
  integer misses;
  integer chain;
  integer cycle;
  integer cycles;
  integer longest;
  integer value;
  integer passed;
  integer failed;
  reg expected;

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      delay[chain] = -1;
      invert[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      compared[chain] = 0;
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end

    // Read shift delays
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if ($value$plusargs($sformatf("cycles%0d=%%d", chain), value))
        delay[chain] = value;
      if ($value$plusargs($sformatf("invert%0d=%%d", chain), value))
        invert[chain] = value;
      if (delay[chain] < 1) begin
        $display("scan: no +cycles%0d plusarg", chain);
        $display("0 passed, 1 failed");
        $finish;
      end
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (delay[chain] > longest)
        longest = delay[chain];
    cycles = longest + EXTRA;
    if (cycles > 8192) begin
      $display("scan: chains longer than the bench holds");
      $display("0 passed, 1 failed");
      $finish;
    end

    // Reset in scan mode
    $display("scan: reset with scan_mode and scan_en high, scan_clk %0.1f ns", PERIOD);
    repeat (3) @(posedge scan_clk);
    #(PERIOD / 4) rst_n = 1'b1;

    // Shift a random pattern through every chain
    // Inputs change a quarter period after the rising edge, because a falling-edge flip-flop may head a chain.
    $display("scan: shifting %0d cycles", cycles);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(posedge scan_clk);
      #(PERIOD / 4);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end

      // Sample just before the next rising edge
      #(PERIOD / 2);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        received[chain][cycle] = scan_out[chain];
        if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
          if (unknown[chain] < 3)
            $display("scan: chain %0d reads %b at cycle %0d", chain, scan_out[chain], cycle);
          unknown[chain] = unknown[chain] + 1;
        end else if (cycle >= delay[chain]) begin
          expected = sent[chain][cycle - delay[chain]] ^ invert[chain][0];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3)
              $display("MISMATCH chain %0d cycle %0d read %b expected %b", chain, cycle, scan_out[chain], expected);
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end
      if (cycle % 500 == 499)
        $display("scan: %0d cycles shifted", cycle + 1);
    end

    // Report each chain
    passed = 0;
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] == 0 && unknown[chain] == 0 && compared[chain] >= EXTRA) begin
        $display("PASS  chain %0d: %0d bits out, each %0d cycles after it went in", chain, compared[chain],
          delay[chain]);
        passed = passed + 1;
      end else begin
        $display("FAIL  chain %0d: shift of %0d cycles, %0d of %0d bits wrong, %0d unknown", chain, delay[chain],
          mismatches[chain], compared[chain], unknown[chain]);
        failed = failed + 1;

        // Look for the delay that the chain really has
        for (offset = delay[chain] - 16; offset <= delay[chain] + 16; offset = offset + 1) begin
          misses = 0;
          for (cycle = offset; cycle < cycles; cycle = cycle + 1)
            if (received[chain][cycle] !== (sent[chain][cycle - offset] ^ invert[chain][0]))
              misses = misses + 1;
          if (misses == 0)
            $display("scan: chain %0d shifts in %0d cycles", chain, offset);
        end
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
