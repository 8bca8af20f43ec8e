// Behavioural 512x64 RAM behind the wrapper timing

module ldpc_ram_model (
    input  logic        clk,
    input  logic        en,
    input  logic        we,
    input  logic [8:0]  addr,
    input  logic [63:0] wdata,
    input  logic [63:0] mask,
    output logic [63:0] rdata
);

    logic [63:0] memory [0:511];
    logic        read_pending;
    logic [8:0]  read_address;

    // read data two cycles after the request, held until the next read
    always @(posedge clk) begin
        read_pending <= en && !we;
        read_address <= addr;
        if (read_pending) begin
            rdata <= memory[read_address];
        end
        if (en && we) begin
            memory[addr] <= (memory[addr] & ~mask) | (wdata & mask);
        end
    end

endmodule
