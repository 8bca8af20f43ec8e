// Capture cyclic-prefix correlator

module cdr_capture_cp (
  input             clk,
  input             rst_n,
  input             clear,
  input             load_current,
  input      [31:0] current,
  input      [2:0]  load_history,
  input             history_valid,
  input      [31:0] history,
  input             start,
  output reg        done,
  output reg [29:0] correlation_re,
  output reg [29:0] correlation_im,
  output reg [28:0] metric,
  output     [9:0]  ratio
);

  reg [29:0] energy;

  // Operands
  // Each is the top ten bits of a 16-bit part: current r(n), then r(n-N), r(n-L) and r(n-L-N).
  reg [9:0] a_re;
  reg [9:0] a_im;
  reg [9:0] b_re;
  reg [9:0] b_im;
  reg [9:0] c_re;
  reg [9:0] c_im;
  reg [9:0] d_re;
  reg [9:0] d_im;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_re <= 10'd0;
      a_im <= 10'd0;
      b_re <= 10'd0;
      b_im <= 10'd0;
      c_re <= 10'd0;
      c_im <= 10'd0;
      d_re <= 10'd0;
      d_im <= 10'd0;
    end else begin
      if (load_current) begin
        a_re <= current[31:22];
        a_im <= current[15:6];
      end
      if (load_history[0]) begin
        b_re <= history_valid ? history[31:22] : 10'd0;
        b_im <= history_valid ? history[15:6] : 10'd0;
      end
      if (load_history[1]) begin
        c_re <= history_valid ? history[31:22] : 10'd0;
        c_im <= history_valid ? history[15:6] : 10'd0;
      end
      if (load_history[2]) begin
        d_re <= history_valid ? history[31:22] : 10'd0;
        d_im <= history_valid ? history[15:6] : 10'd0;
      end
    end
  end

  // Sequence
  // Steps 0 to 15 pick operands, 1 to 16 multiply, 2 to 17 accumulate, 18 and 19 form the
  // metric, 20 to 29 divide, and done follows step 29.
  reg       running;
  reg [4:0] step;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 5'd0;
      done <= 1'b0;
    end else if (clear) begin
      running <= 1'b0;
      step <= 5'd0;
      done <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      step <= 5'd0;
      done <= 1'b0;
    end else if (running) begin
      step <= step + 5'd1;
      running <= (step != 5'd29);
      done <= (step == 5'd29);
    end else begin
      done <= 1'b0;
    end
  end

  // Pick product operands
  reg [9:0] left;
  reg [9:0] right;
  always @(*) begin
    case (step[3:0])
      4'd0:  begin left = a_re; right = b_re; end
      4'd1:  begin left = a_im; right = b_im; end
      4'd2:  begin left = c_re; right = d_re; end
      4'd3:  begin left = c_im; right = d_im; end
      4'd4:  begin left = a_im; right = b_re; end
      4'd5:  begin left = a_re; right = b_im; end
      4'd6:  begin left = c_im; right = d_re; end
      4'd7:  begin left = c_re; right = d_im; end
      4'd8:  begin left = a_re; right = a_re; end
      4'd9:  begin left = a_im; right = a_im; end
      4'd10: begin left = b_re; right = b_re; end
      4'd11: begin left = b_im; right = b_im; end
      4'd12: begin left = c_re; right = c_re; end
      4'd13: begin left = c_im; right = c_im; end
      4'd14: begin left = d_re; right = d_re; end
      default: begin left = d_im; right = d_im; end
    endcase
  end

  // Products 0 to 3 go to the real part, 4 to 7 to the imaginary part and 8 to 15 to the energy.
  // Products 2, 3, 5, 6 and 12 to 15 are subtracted.
  wire picking = running && !step[4];
  wire pick_subtract = (step[3:0] == 4'd2) || (step[3:0] == 4'd3) || (step[3:0] == 4'd5) ||
                       (step[3:0] == 4'd6) || (step[3] && step[2]);
  wire [1:0] pick_target = step[3] ? 2'd2 : {1'b0, step[2]};

  reg [9:0]  left_q;
  reg [9:0]  right_q;
  reg        multiply_valid;
  reg        multiply_subtract;
  reg [1:0]  multiply_target;
  reg [19:0] product;
  reg        product_valid;
  reg        product_subtract;
  reg [1:0]  product_target;

  // Multiply
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_q <= 10'd0;
      right_q <= 10'd0;
      multiply_valid <= 1'b0;
      multiply_subtract <= 1'b0;
      multiply_target <= 2'd0;
      product <= 20'd0;
      product_valid <= 1'b0;
      product_subtract <= 1'b0;
      product_target <= 2'd0;
    end else begin
      left_q <= left;
      right_q <= right;
      multiply_valid <= picking && !clear;
      multiply_subtract <= pick_subtract;
      multiply_target <= pick_target;
      product <= $signed(left_q) * $signed(right_q);
      product_valid <= multiply_valid && !clear;
      product_subtract <= multiply_subtract;
      product_target <= multiply_target;
    end
  end

  // Share one adder
  // The adder accumulates products in steps 2 to 17, adds the metric halves in step 19 and
  // subtracts the energy for each quotient bit in steps 20 to 29.
  wire [29:0] product_wide = {{10{product[19]}}, product};
  wire [28:0] magnitude_re = correlation_re[29] ? ~correlation_re[28:0] : correlation_re[28:0];
  wire [28:0] magnitude_im = correlation_im[29] ? ~correlation_im[28:0] : correlation_im[28:0];
  wire        forming = running && (step == 5'd19);
  wire        dividing = running && (step >= 5'd20);
  reg         re_larger;
  reg  [30:0] remainder;
  reg  [9:0]  quotient;
  reg  [29:0] accumulator;
  always @(*) begin
    case (product_target)
      2'd0: accumulator = correlation_re;
      2'd1: accumulator = correlation_im;
      default: accumulator = energy;
    endcase
  end

  wire [28:0] larger = re_larger ? magnitude_re : magnitude_im;
  wire [28:0] smaller = re_larger ? magnitude_im : magnitude_re;
  wire [31:0] adder_a = forming ? {3'b000, larger} : dividing ? {1'b0, remainder} : {2'b00, accumulator};
  wire [31:0] adder_b = forming ? {4'b0000, smaller[28:1]} : dividing ? {2'b00, energy} : {2'b00, product_wide};
  wire        adder_subtract = !forming && (dividing || product_subtract);
  wire [31:0] sum = adder_a + (adder_b ^ {32{adder_subtract}}) + {31'd0, adder_subtract};

  // Accumulate, form the metric and divide
  // The sums are exact moving sums, so wrap-around in an intermediate step cancels out. The
  // magnitude of a negative part is taken as its ones' complement.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlation_re <= 30'd0;
      correlation_im <= 30'd0;
      energy <= 30'd0;
      re_larger <= 1'b0;
      metric <= 29'd0;
      remainder <= 31'd0;
      quotient <= 10'd0;
    end else if (clear) begin
      correlation_re <= 30'd0;
      correlation_im <= 30'd0;
      energy <= 30'd0;
    end else begin
      if (product_valid) begin
        case (product_target)
          2'd0: correlation_re <= sum[29:0];
          2'd1: correlation_im <= sum[29:0];
          default: energy <= sum[29:0];
        endcase
      end
      if (running && step == 5'd18) begin
        re_larger <= (magnitude_re > magnitude_im);
      end
      if (forming) begin
        metric <= sum[28:0];
        remainder <= {2'b00, sum[28:0]};
        quotient <= 10'd0;
      end
      if (dividing) begin
        remainder <= sum[31] ? {remainder[29:0], 1'b0} : {sum[29:0], 1'b0};
        quotient <= {quotient[8:0], !sum[31]};
      end
    end
  end

  assign ratio = (energy == 30'd0) ? 10'd0 : quotient;

  // Quotient range
  // The metric is at most 0.56 of the energy, so ten quotient bits never overflow.
  assert property (@(posedge clk) disable iff (!rst_n)
    (running && step == 5'd20) |-> ({2'b00, metric} < {energy, 1'b0}) || (energy == 30'd0))
    else $error("CP metric above twice the energy");

endmodule
