// ADC model and capture timing

// sample of a pair: the active segment's vector word, else zero
function automatic logic [31:0] adc_sample(input longint pair);
  if (segment_pair >= 0 && pair >= segment_pair && pair < segment_pair + segment_length)
    return vectors[segment_base + int'(pair - segment_pair)];
  return 32'd0;
endfunction

// word launched on edge e: I of pair e/2 on even edges, Q on odd ones
task automatic adc_driver();
  logic [31:0] sample;
  forever begin
    if (!adc_running)
      wait (adc_running);
    if (adc_next_edge_ns > $realtime)
      #(adc_next_edge_ns - $realtime);
    adc_clk = 1'b1;
    adc_edge = adc_edge + 1;
    if (adc_edge == adc_stop_edge)
      adc_running = 1'b0;
    #(ADC_LAUNCH_NS);
    sample = adc_sample(adc_edge >> 1);
    adc_iq = adc_edge[0];
    adc_data = adc_edge[0] ? sample[11:0] : sample[27:16];
    #(adc_period_ns / 2.0 - ADC_LAUNCH_NS);
    adc_clk = 1'b0;
    adc_next_edge_ns = adc_next_edge_ns + adc_period_ns;
  end
endtask

// time of a future rising edge while the clock runs
function automatic real adc_edge_time(input longint edge_index);
  return adc_next_edge_ns + real'(edge_index - adc_edge - 1) * adc_period_ns;
endfunction

// time of any rising edge, past or future, while the clock runs
// adc_next_edge_ns moves on at the falling edge, so while adc_clk is high it still holds the current edge,
// and adc_edge_time comes out one period early.
function automatic real adc_edge_at(input longint edge_index);
  return adc_edge_time(edge_index) + (adc_clk ? adc_period_ns : 0.0);
endfunction

task automatic adc_start(input real first_edge_ns);
  adc_next_edge_ns = first_edge_ns;
  adc_stop_edge = -1;
  adc_running = 1'b1;
endtask

// stop after the given edge and wait until the clock is low
task automatic adc_stop_after(input longint edge_index);
  adc_stop_edge = edge_index;
  wait (!adc_running);
  wait (!adc_clk);
endtask

// complete pairs captured since the ADC domain left reset
function automatic longint adc_pairs_since_release();
  longint first_pair;
  longint last_complete;
  first_pair = adc_first_valid_launch >>> 1;
  last_complete = (adc_edge - 2) >>> 1;
  return (last_complete >= first_pair) ? last_complete - first_pair + 1 : 0;
endfunction

// play vector samples [base, base + length) from the given pair on
task automatic adc_play(input longint pair, input int base, input int length);
  segment_base = base;
  segment_length = length;
  segment_pair = pair;
endtask

task automatic adc_wait_pair_done(input longint pair);
  wait (adc_edge >= 2 * pair + 3);
endtask

// Start a capturing command so that it lands between the capture edges of the I and the Q word of
// the pair that carries sample 0. The window is wide enough for either pairing latency of the ADC
// domain and for the write's landing time of up to 16 core cycles plus the sequencer's start.
task automatic start_capture(input logic [15:0] address, input int count, input int base, input int length,
                             output longint first_pair);
  longint pair;
  real last_edge_ns;
  real earliest_ns;
  earliest_ns = $realtime + 50.0;
  if (spi_idle_since_ns + SPI_GAP_NS > earliest_ns)
    earliest_ns = spi_idle_since_ns + SPI_GAP_NS;
  pair = (adc_edge >> 1) + 1;
  last_edge_ns = adc_edge_time(2 * pair + 1) + land_margin_ns;
  while (last_edge_ns - spi_write_span_ns(count) < earliest_ns) begin
    pair = pair + 1;
    last_edge_ns = adc_edge_time(2 * pair + 1) + land_margin_ns;
  end
  adc_play(pair, base, length);
  first_pair = pair;
  spi_write_timed(address, count, last_edge_ns);
endtask

// release rst_n just before an odd edge, so that the ADC domain's first word is an I
task automatic chip_reset(input real hold_ns);
  longint edge_index;
  judging = 1'b0;
  rst_n = 1'b0;
  spi_deselected_clocks(8);
  #(hold_ns);
  edge_index = adc_edge + 3;
  if (edge_index % 2 == 0)
    edge_index = edge_index + 1;
  #(adc_edge_time(edge_index) - 300.0 - $realtime);
  rst_n = 1'b1;
  adc_first_valid_launch = edge_index + 1;
  spi_idle_since_ns = $realtime;
  judging = 1'b1;
  note($sformatf("rst_n released, ADC words valid from edge %0d", edge_index + 1));
endtask
