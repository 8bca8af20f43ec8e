// Rotator arithmetic bench
`timescale 1ns/1ps

module r36_cordic_tb;

  localparam int READINGS = 6;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        vectoring = 1'b0;
  logic [19:0] x_in = 20'd0;
  logic [19:0] y_in = 20'd0;
  logic [19:0] z_in = 20'd0;
  wire  [19:0] x;
  wire  [19:0] y;
  wire  [19:0] z;
  wire         done;

  cdr_capture_cordic dut (.*);

  always #5 clk = ~clk;

  int signed angles [16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5};

  // Readings of the section: 0 is the one written down, the others are the ones a reader could also take
  //   1 a rotation step at z = 0 turns counterclockwise
  //   2 a vectoring step at y = 0 turns counterclockwise
  //   3 the gain steps come before the micro-rotations
  //   4 the gain steps are rounded products (x * 1.25 and so on) rather than shifted adds
  //   5 the gain steps run in the order 1 + 2^-9, 1 + 2^-10, 1.25, 0.96875
  int unsigned mismatches [READINGS];
  int unsigned zero_angle_steps = 0;
  int unsigned zero_y_steps = 0;

  function automatic logic signed [19:0] shifted(input logic signed [19:0] value, input int amount);
    return value >>> amount;
  endfunction

  function automatic void gain(input int reading, inout logic signed [19:0] gx, inout logic signed [19:0] gy);
    int shifts [4];
    int signs [4];
    shifts = '{2, 5, 9, 10};
    signs = '{1, -1, 1, 1};
    if (reading == 5) begin
      shifts = '{9, 10, 2, 5};
      signs = '{1, 1, 1, -1};
    end
    for (int index = 0; index < 4; index++) begin
      if (reading == 4) begin
        real factor;
        factor = 1.0 + real'(signs[index]) / real'(1 << shifts[index]);
        gx = 20'($rtoi(real'(gx) * factor + ((gx < 0) ? -0.5 : 0.5)));
        gy = 20'($rtoi(real'(gy) * factor + ((gy < 0) ? -0.5 : 0.5)));
      end else if (signs[index] > 0) begin
        gx = gx + shifted(gx, shifts[index]);
        gy = gy + shifted(gy, shifts[index]);
      end else begin
        gx = gx - shifted(gx, shifts[index]);
        gy = gy - shifted(gy, shifts[index]);
      end
    end
  endfunction

  function automatic logic [59:0] model(input int reading, input bit vector_mode, input logic signed [19:0] x_start,
                                        input logic signed [19:0] y_start, input logic signed [19:0] z_start,
                                        input bit count_zeros);
    logic signed [19:0] mx;
    logic signed [19:0] my;
    logic signed [19:0] mz;
    logic signed [19:0] x_shift;
    logic signed [19:0] y_shift;
    bit clockwise;
    mx = x_start;
    my = y_start;
    mz = z_start;

    // fold into the convergence range
    if (vector_mode) begin
      mz = 20'sd0;
      if (mx < 0) begin
        mx = ~mx;
        my = ~my;
        mz = 20'h80000;
      end
    end else if (mz[19] != mz[18]) begin
      mx = ~mx;
      my = ~my;
      mz[19] = ~mz[19];
    end
    if (!vector_mode && reading == 3) gain(reading, mx, my);

    // micro-rotations
    for (int step = 0; step < 16; step++) begin
      x_shift = shifted(mx, step);
      y_shift = shifted(my, step);
      if (vector_mode) begin
        if (count_zeros && my == 0) zero_y_steps++;
        clockwise = (reading == 2) ? (my > 0) : (my >= 0);
      end else begin
        if (count_zeros && mz == 0) zero_angle_steps++;
        clockwise = (reading == 1) ? (mz > 0) : (mz >= 0);
      end
      if (clockwise) begin
        mx = mx + y_shift;
        my = my - x_shift;
        mz = vector_mode ? mz + 20'(angles[step]) : mz - 20'(angles[step]);
      end else begin
        mx = mx - y_shift;
        my = my + x_shift;
        mz = vector_mode ? mz - 20'(angles[step]) : mz + 20'(angles[step]);
      end
    end
    if (!vector_mode && reading != 3) gain(reading, mx, my);
    return {mx, my, mz};
  endfunction

  task automatic run_case(input bit vector_mode, input logic [19:0] x_value, input logic [19:0] y_value,
                          input logic [19:0] z_value);
    logic [59:0] want;
    @(negedge clk);
    vectoring = vector_mode;
    x_in = x_value;
    y_in = y_value;
    z_in = z_value;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    while (!done) @(negedge clk);
    for (int reading = 0; reading < READINGS; reading++) begin
      want = model(reading, vector_mode, x_value, y_value, z_value, reading == 0);
      if ({x, y, z} != want) mismatches[reading]++;
    end
  endtask

  function automatic logic [19:0] adc_word(input int unsigned value);
    logic [11:0] word;
    word = value[11:0];
    return {{2{word[11]}}, word, 6'd0};
  endfunction

  initial begin
    int unsigned cases;
    int unsigned random_state;
    int unsigned seed;
    logic [19:0] angle_sum;
    if (!$value$plusargs("cases=%d", cases)) cases = 20000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = seed * 32'h9E37_79B9 + 32'h1234_5677;
    for (int reading = 0; reading < READINGS; reading++) mismatches[reading] = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // rotations whose angle reaches exactly 0 at some step
    for (int first = 0; first < 16; first++) begin
      angle_sum = 20'd0;
      for (int step = 0; step <= first; step++) angle_sum = angle_sum + 20'(angles[step]);
      for (int trial = 0; trial < 16; trial++) begin
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        run_case(1'b0, adc_word(random_state), adc_word(random_state >> 12), (trial == 0) ? 20'd0 : angle_sum);
      end
    end
    $display("progress: directed rotations done");

    // vectoring with y = 0 at the start, and random rotations and vectoring
    for (int index = 0; index < int'(cases); index++) begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      if (index % 8 == 0) begin
        run_case(1'b1, {{3{random_state[17]}}, random_state[16:0]}, 20'd0, 20'd0);
      end else if (index % 8 == 1) begin
        run_case(1'b1, {{3{random_state[17]}}, random_state[16:0]},
                 {{3{random_state[31]}}, random_state[30:14]}, 20'd0);
      end else begin
        run_case(1'b0, adc_word(random_state), adc_word(random_state >> 12), random_state[31:12]);
      end
    end
    $display("CORDIC cases %0d, rotation steps at z = 0: %0d, vectoring steps at y = 0: %0d", cases + 256,
             zero_angle_steps, zero_y_steps);
    for (int reading = 0; reading < READINGS; reading++) begin
      $display("CORDIC reading %0d: %0d cases differ from the RTL", reading, mismatches[reading]);
    end
    $finish;
  end

endmodule
