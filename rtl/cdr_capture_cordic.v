// Capture CORDIC rotator and vectoring

module cdr_capture_cordic (
  input             clk,
  input             rst_n,
  input             start,
  input             vectoring,
  input      [19:0] x_in,
  input      [19:0] y_in,
  input      [19:0] z_in,
  output reg [19:0] x,
  output reg [19:0] y,
  output reg [19:0] z,
  output reg        done
);

  reg       running;
  reg       mode;
  reg [4:0] count;

  // Arctangent table
  // Angles are in units of 2^-20 cycle, rounded from atan(2^-i) / (2 pi).
  reg [19:0] angle;
  always @(*) begin
    case (count[3:0])
      4'd0:  angle = 20'd131072;
      4'd1:  angle = 20'd77376;
      4'd2:  angle = 20'd40884;
      4'd3:  angle = 20'd20753;
      4'd4:  angle = 20'd10417;
      4'd5:  angle = 20'd5213;
      4'd6:  angle = 20'd2607;
      4'd7:  angle = 20'd1304;
      4'd8:  angle = 20'd652;
      4'd9:  angle = 20'd326;
      4'd10: angle = 20'd163;
      4'd11: angle = 20'd81;
      4'd12: angle = 20'd41;
      4'd13: angle = 20'd20;
      4'd14: angle = 20'd10;
      default: angle = 20'd5;
    endcase
  end

  // Gain compensation steps
  // Counts 16 to 19 multiply both parts by 1.25, 0.96875, 1 + 2^-9 and 1 + 2^-10, which with the
  // micro-rotation gain of 1.64676 makes an overall gain of 2 within 1.6e-5.
  wire       scaling = count[4];
  wire [4:0] count_next = start ? 5'd0 : count + 5'd1;
  reg  [3:0] shift_next;
  reg  [3:0] shift;
  always @(*) begin
    if (!count_next[4]) begin
      shift_next = count_next[3:0];
    end else begin
      case (count_next[1:0])
        2'd0: shift_next = 4'd2;
        2'd1: shift_next = 4'd5;
        2'd2: shift_next = 4'd9;
        default: shift_next = 4'd10;
      endcase
    end
  end

  // Register the shift a step ahead to keep the count's fanout off the barrel shifter path
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 4'd0;
    end else if (start || running) begin
      shift <= shift_next;
    end
  end

  wire [19:0] x_shifted = $signed(x) >>> shift;
  wire [19:0] y_shifted = $signed(y) >>> shift;

  // Choose direction
  // Rotation turns the vector by -z_in, vectoring returns its angle in z.
  wire counterclockwise = mode ? y[19] : z[19];
  wire z_subtract = mode ? counterclockwise : !counterclockwise;
  wire x_subtract = scaling ? (count[1:0] == 2'd1) : counterclockwise;
  wire y_subtract = scaling ? (count[1:0] == 2'd1) : !counterclockwise;

  wire [19:0] x_operand = scaling ? x_shifted : y_shifted;
  wire [19:0] y_operand = scaling ? y_shifted : x_shifted;

  wire [19:0] x_next = x + (x_operand ^ {20{x_subtract}}) + {19'd0, x_subtract};
  wire [19:0] y_next = y + (y_operand ^ {20{y_subtract}}) + {19'd0, y_subtract};
  wire [19:0] z_next = z + (angle ^ {20{z_subtract}}) + {19'd0, z_subtract};

  wire last = mode ? (count == 5'd15) : (count == 5'd19);

  // Fold into the convergence range
  // The half turn negates by ones' complement, an error of one part in 2^6 of an ADC step that
  // saves two 20-bit incrementers.
  wire rotate_half = vectoring ? x_in[19] : (z_in[19] ^ z_in[18]);
  wire [19:0] z_start = vectoring ? {x_in[19], 19'd0} : {z_in[19] ^ rotate_half, z_in[18:0]};

  // Iterate
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= 20'd0;
      y <= 20'd0;
      z <= 20'd0;
      mode <= 1'b0;
      running <= 1'b0;
      count <= 5'd0;
      done <= 1'b0;
    end else if (start) begin
      x <= rotate_half ? ~x_in : x_in;
      y <= rotate_half ? ~y_in : y_in;
      z <= z_start;
      mode <= vectoring;
      running <= 1'b1;
      count <= 5'd0;
      done <= 1'b0;
    end else if (running) begin
      x <= x_next;
      y <= y_next;
      if (!scaling) begin
        z <= z_next;
      end
      count <= count + 5'd1;
      running <= !last;
      done <= last;
    end else begin
      done <= 1'b0;
    end
  end

  // Datapath range
  // The inputs are bounded so that no micro-rotation or scaling step can leave the 20-bit range.
  assert property (@(posedge clk) disable iff (!rst_n)
    running |-> ($signed(x) > -20'sd450000 && $signed(x) < 20'sd450000 &&
                 $signed(y) > -20'sd450000 && $signed(y) < 20'sd450000))
    else $error("CORDIC datapath out of range");

endmodule
