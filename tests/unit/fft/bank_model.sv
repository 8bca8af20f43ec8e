// Capture bank model
module bank_model (
    input  logic        clk,
    input  logic        en,
    input  logic        we,
    input  logic [9:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata
);

    logic [31:0] memory [0:1023];
    logic [31:0] pending;
    logic        pending_valid;

    // Deliver read data two cycles after the request, as the wrapper does
    always @(posedge clk) begin
        pending_valid <= en && !we;
        if (en && we)
            memory[addr] <= wdata;
        if (en && !we)
            pending <= memory[addr];
        if (pending_valid)
            rdata <= pending;
    end

endmodule
