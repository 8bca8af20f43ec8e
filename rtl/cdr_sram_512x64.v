// SRAM wrapper, 512 x 64

module cdr_sram_512x64 (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         func_enable,
  input         mem_en,
  input         mem_we,
  input  [8:0]  mem_addr,
  input  [63:0] mem_wdata,
  input  [63:0] mem_mask,
  output [63:0] mem_rdata,
  input         bist_active,
  input         bist_en,
  input         bist_men,
  input         bist_wen,
  input         bist_ren,
  input  [8:0]  bist_addr,
  input  [63:0] bist_wdata
);

  wire        macro_clk;
  wire        read_clk;
  wire [63:0] macro_dout;
  reg         bist_enable_pin;
  reg         bist_switched;
  reg         read_pending;
  reg  [63:0] read_data;

  // Open the macro clock for its unit or for BIST
  cdr_clock_gate u_macro_gate (
    .clk(clk),
    .enable(func_enable | bist_active),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  // Block accesses around each A_BIST_EN edge
  wire bist_switching = bist_en ^ bist_enable_pin;
  wire access_blocked = bist_switching | bist_switched;
  wire macro_men = mem_en & ~access_blocked;
  wire macro_bist_men = bist_men & ~access_blocked;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_pin <= 1'b0;
      bist_switched <= 1'b0;
    end else begin
      bist_enable_pin <= bist_en;
      bist_switched <= bist_switching;
    end
  end

  // Track reads on whichever port is live
  wire read_issued = bist_enable_pin ? (macro_bist_men & bist_ren) : (macro_men & ~mem_we);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_issued;
    end
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(macro_clk),
    .A_MEN(macro_men),
    .A_WEN(mem_we),
    .A_REN(~mem_we),
    .A_ADDR(mem_addr),
    .A_DIN(mem_wdata),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM(mem_mask),
    .A_BIST_CLK(macro_clk),
    .A_BIST_EN(bist_enable_pin),
    .A_BIST_MEN(macro_bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_wdata),
    .A_BIST_BM({64{1'b1}})
  );

  // Load the output register the cycle after a read through its own gate, so that nothing stands between A_DOUT and the flip-flop
  cdr_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 64'd0;
    end else begin
      read_data <= macro_dout;
    end
  end

  assign mem_rdata = read_data;

  // Check the enable rule at the macro pins
  assert property (@(posedge clk) disable iff (!rst_n)
    $changed(bist_enable_pin) |-> !macro_men && !macro_bist_men && !$past(macro_men) && !$past(macro_bist_men))
    else $error("u_macro accessed in the cycle before or after A_BIST_EN changed");

  // Check that no access meets a closed clock gate
  assert property (@(posedge clk) disable iff (!rst_n)
    (macro_men | macro_bist_men) |-> (func_enable | bist_active))
    else $error("u_macro accessed while its clock gate was closed");

endmodule
