// Beacon reference generator
module cdr_corr_reference (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [1:0] size,
    input  wire       restart,
    input  wire       step,
    input  wire       mark,
    input  wire       resume,
    output reg  [5:0] coefficient_re,
    output reg  [5:0] coefficient_im
);

localparam [15:0] SEED = 16'hACE1;

reg [15:0] state;
reg [10:0] position;
reg [15:0] mark_state;
reg [10:0] mark_position;

// Advance the register by six bits
function [15:0] advance;
    input [15:0] value;
    integer bit_index;
    begin
        advance = value;
        for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin
            advance = {advance[14:0], advance[15] ^ advance[13] ^ advance[12] ^ advance[10]};
        end
    end
endfunction

// Look up round(31 cos(2 pi n / 64)) for n = 0..16
function [5:0] quarter;
    input [4:0] index;
    begin
        case (index)
            5'd0: quarter = 6'd31;
            5'd1: quarter = 6'd31;
            5'd2: quarter = 6'd30;
            5'd3: quarter = 6'd30;
            5'd4: quarter = 6'd29;
            5'd5: quarter = 6'd27;
            5'd6: quarter = 6'd26;
            5'd7: quarter = 6'd24;
            5'd8: quarter = 6'd22;
            5'd9: quarter = 6'd20;
            5'd10: quarter = 6'd17;
            5'd11: quarter = 6'd15;
            5'd12: quarter = 6'd12;
            5'd13: quarter = 6'd9;
            5'd14: quarter = 6'd6;
            5'd15: quarter = 6'd3;
            default: quarter = 6'd0;
        endcase
    end
endfunction

// Select the size's last position and its closing step
reg [10:0] last_position;
reg [5:0]  closing_step;

always @(*) begin
    case (size)
        2'd0: last_position = 11'd511;
        2'd1: last_position = 11'd1023;
        default: last_position = 11'd2047;
    endcase
end

// Position 0 takes the step that makes the phase return to zero after N bins.
always @(*) begin
    case (size)
        2'd0: closing_step = 6'd56;
        2'd1: closing_step = 6'd14;
        default: closing_step = 6'd52;
    endcase
end

// Map the phase step to its coefficient
wire [5:0] phase_step = (position == 11'd0) ? closing_step : state[5:0];
wire [3:0] residue = phase_step[3:0];
wire [5:0] near = quarter({1'b0, residue});
wire [5:0] far = quarter(5'd16 - {1'b0, residue});

reg [5:0] cosine;
reg [5:0] sine;

always @(*) begin
    case (phase_step[5:4])
        2'd0: begin
            cosine = near;
            sine = far;
        end
        2'd1: begin
            cosine = -far;
            sine = near;
        end
        2'd2: begin
            cosine = -near;
            sine = -far;
        end
        default: begin
            cosine = far;
            sine = -near;
        end
    endcase
end

// Step the sequence, wrapping at position N - 1
wire [15:0] next_state = advance(state);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        state <= SEED;
        position <= 11'd0;
    end else if (restart) begin
        state <= SEED;
        position <= 11'd0;
    end else if (step && resume) begin
        state <= mark_state;
        position <= mark_position;
    end else if (step && position == last_position) begin
        state <= SEED;
        position <= 11'd0;
    end else if (step) begin
        state <= next_state;
        position <= position + 11'd1;
    end
end

// Keep the start of the next pass
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        mark_state <= SEED;
        mark_position <= 11'd0;
    end else if (step && mark) begin
        mark_state <= state;
        mark_position <= position;
    end
end

// Register the coefficient
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        coefficient_re <= 6'd0;
        coefficient_im <= 6'd0;
    end else if (step) begin
        coefficient_re <= cosine;
        coefficient_im <= sine;
    end
end

endmodule
