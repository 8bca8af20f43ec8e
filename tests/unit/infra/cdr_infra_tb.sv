// Memory wrapper and BIST testbench
`timescale 1ns/1ps

module cdr_infra_tb;

  localparam real PERIOD_NS = 9.574;
  localparam integer MEMORIES = 9;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg scan_en = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Functional bundles driven by the bench
  reg  [MEMORIES-1:0] func_enable = '0;
  reg  [MEMORIES-1:0] mem_en = '0;
  reg  [MEMORIES-1:0] mem_we = '0;
  reg  [9:0]          mem_addr [MEMORIES];
  reg  [63:0]         mem_wdata [MEMORIES];
  reg  [63:0]         llr_mask = '1;
  wire [63:0]         mem_rdata [MEMORIES];

  // BIST bundle, from the controller or from the bench
  reg                 bench_bist = 1'b0;
  reg                 bench_active = 1'b0;
  reg                 bench_enable = 1'b0;
  reg                 bench_men = 1'b0;
  reg                 bench_men_others = 1'b0;
  wire                mbist_active;
  wire                mbist_enable;
  wire [8:0]          mbist_men;
  wire                mbist_wen;
  wire                mbist_ren;
  wire [9:0]          mbist_addr;
  wire                mbist_data;
  wire                bist_active = bench_bist ? bench_active : mbist_active;
  wire                bist_enable = bench_bist ? bench_enable : mbist_enable;
  wire [8:0]          bist_men = bench_bist ? {{8{bench_men_others}}, bench_men} : mbist_men;
  wire                bist_wen = bench_bist ? 1'b1 : mbist_wen;
  wire                bist_ren = bench_bist ? 1'b0 : mbist_ren;
  wire [9:0]          bist_addr = bench_bist ? 10'd0 : mbist_addr;
  wire                bist_data = bench_bist ? 1'b0 : mbist_data;

  reg                 mbist_start = 1'b0;
  reg                 mbist_refuse = 1'b0;
  wire                mbist_running;
  wire                mbist_done;
  wire                mbist_finished;
  wire                mbist_refused;
  wire [8:0]          mbist_fail;
  wire                mbist_fail_any;

  // Memories in status order
  cdr_sram_1024x32 u_cap_bank0 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .func_enable(func_enable[0]),
    .mem_en(mem_en[0]), .mem_we(mem_we[0]), .mem_addr(mem_addr[0][9:0]), .mem_wdata(mem_wdata[0][31:0]), .mem_rdata(mem_rdata[0][31:0]),
    .bist_active(bist_active), .bist_en(bist_enable), .bist_men(bist_men[0]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr[9:0]), .bist_wdata({32{bist_data}}));
  cdr_sram_1024x32 u_cap_bank1 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .func_enable(func_enable[1]),
    .mem_en(mem_en[1]), .mem_we(mem_we[1]), .mem_addr(mem_addr[1][9:0]), .mem_wdata(mem_wdata[1][31:0]), .mem_rdata(mem_rdata[1][31:0]),
    .bist_active(bist_active), .bist_en(bist_enable), .bist_men(bist_men[1]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr[9:0]), .bist_wdata({32{bist_data}}));
  cdr_sram_1024x32 u_cap_bank2 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .func_enable(func_enable[2]),
    .mem_en(mem_en[2]), .mem_we(mem_we[2]), .mem_addr(mem_addr[2][9:0]), .mem_wdata(mem_wdata[2][31:0]), .mem_rdata(mem_rdata[2][31:0]),
    .bist_active(bist_active), .bist_en(bist_enable), .bist_men(bist_men[2]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr[9:0]), .bist_wdata({32{bist_data}}));
  cdr_sram_1024x32 u_cap_bank3 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .func_enable(func_enable[3]),
    .mem_en(mem_en[3]), .mem_we(mem_we[3]), .mem_addr(mem_addr[3][9:0]), .mem_wdata(mem_wdata[3][31:0]), .mem_rdata(mem_rdata[3][31:0]),
    .bist_active(bist_active), .bist_en(bist_enable), .bist_men(bist_men[3]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr[9:0]), .bist_wdata({32{bist_data}}));
  cdr_sram_1024x32 u_pilot_ram (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .func_enable(func_enable[4]),
    .mem_en(mem_en[4]), .mem_we(mem_we[4]), .mem_addr(mem_addr[4][9:0]), .mem_wdata(mem_wdata[4][31:0]), .mem_rdata(mem_rdata[4][31:0]),
    .bist_active(bist_active), .bist_en(bist_enable), .bist_men(bist_men[4]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr[9:0]), .bist_wdata({32{bist_data}}));
  cdr_sram_512x64 u_llr_ram (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .func_enable(func_enable[5]),
    .mem_en(mem_en[5]), .mem_we(mem_we[5]), .mem_addr(mem_addr[5][8:0]), .mem_wdata(mem_wdata[5]), .mem_mask(llr_mask), .mem_rdata(mem_rdata[5]),
    .bist_active(bist_active), .bist_en(bist_enable), .bist_men(bist_men[5]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr[8:0]), .bist_wdata({64{bist_data}}));
  cdr_sram_512x64 u_msg_ram0 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .func_enable(func_enable[6]),
    .mem_en(mem_en[6]), .mem_we(mem_we[6]), .mem_addr(mem_addr[6][8:0]), .mem_wdata(mem_wdata[6]), .mem_mask({64{1'b1}}), .mem_rdata(mem_rdata[6]),
    .bist_active(bist_active), .bist_en(bist_enable), .bist_men(bist_men[6]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr[8:0]), .bist_wdata({64{bist_data}}));
  cdr_sram_512x64 u_msg_ram1 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .func_enable(func_enable[7]),
    .mem_en(mem_en[7]), .mem_we(mem_we[7]), .mem_addr(mem_addr[7][8:0]), .mem_wdata(mem_wdata[7]), .mem_mask({64{1'b1}}), .mem_rdata(mem_rdata[7]),
    .bist_active(bist_active), .bist_en(bist_enable), .bist_men(bist_men[7]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr[8:0]), .bist_wdata({64{bist_data}}));
  cdr_sram_256x32 u_result_ram (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .func_enable(func_enable[8]),
    .mem_en(mem_en[8]), .mem_we(mem_we[8]), .mem_addr(mem_addr[8][7:0]), .mem_wdata(mem_wdata[8][31:0]), .mem_rdata(mem_rdata[8][31:0]),
    .bist_active(bist_active), .bist_en(bist_enable), .bist_men(bist_men[8]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr[7:0]), .bist_wdata({32{bist_data}}));

  assign mem_rdata[0][63:32] = '0;
  assign mem_rdata[1][63:32] = '0;
  assign mem_rdata[2][63:32] = '0;
  assign mem_rdata[3][63:32] = '0;
  assign mem_rdata[4][63:32] = '0;
  assign mem_rdata[8][63:32] = '0;

  cdr_mbist u_mbist (
    .clk(clk), .rst_n(rst_n), .start(mbist_start), .refuse(mbist_refuse),
    .running(mbist_running), .done(mbist_done), .finished(mbist_finished), .refused(mbist_refused),
    .fail(mbist_fail), .fail_any(mbist_fail_any),
    .bist_active(mbist_active), .bist_en(mbist_enable), .bist_men(mbist_men), .bist_wen(mbist_wen), .bist_ren(mbist_ren),
    .bist_addr(mbist_addr), .bist_data(mbist_data),
    .cap_bank0_rdata(mem_rdata[0][31:0]), .cap_bank1_rdata(mem_rdata[1][31:0]), .cap_bank2_rdata(mem_rdata[2][31:0]),
    .cap_bank3_rdata(mem_rdata[3][31:0]), .pilot_rdata(mem_rdata[4][31:0]), .llr_rdata(mem_rdata[5]),
    .msg0_rdata(mem_rdata[6]), .msg1_rdata(mem_rdata[7]), .result_rdata(mem_rdata[8][31:0]));

  // Count output register loads
  integer loads [MEMORIES];

  initial begin
    for (int m = 0; m < MEMORIES; m++) begin
      loads[m] = 0;
    end
  end

  always @(posedge u_cap_bank0.read_clk) loads[0] = loads[0] + 1;
  always @(posedge u_cap_bank1.read_clk) loads[1] = loads[1] + 1;
  always @(posedge u_cap_bank2.read_clk) loads[2] = loads[2] + 1;
  always @(posedge u_cap_bank3.read_clk) loads[3] = loads[3] + 1;
  always @(posedge u_pilot_ram.read_clk) loads[4] = loads[4] + 1;
  always @(posedge u_llr_ram.read_clk) loads[5] = loads[5] + 1;
  always @(posedge u_msg_ram0.read_clk) loads[6] = loads[6] + 1;
  always @(posedge u_msg_ram1.read_clk) loads[7] = loads[7] + 1;
  always @(posedge u_result_ram.read_clk) loads[8] = loads[8] + 1;

  // Watch the enable rule at every macro's pins, apart from the wrapper's own assertion
  wire [MEMORIES-1:0] pin_bist_en = {u_result_ram.u_macro.A_BIST_EN, u_msg_ram1.u_macro.A_BIST_EN, u_msg_ram0.u_macro.A_BIST_EN,
    u_llr_ram.u_macro.A_BIST_EN, u_pilot_ram.u_macro.A_BIST_EN, u_cap_bank3.u_macro.A_BIST_EN, u_cap_bank2.u_macro.A_BIST_EN,
    u_cap_bank1.u_macro.A_BIST_EN, u_cap_bank0.u_macro.A_BIST_EN};
  wire [MEMORIES-1:0] pin_access = {
    u_result_ram.u_macro.A_MEN | u_result_ram.u_macro.A_BIST_MEN, u_msg_ram1.u_macro.A_MEN | u_msg_ram1.u_macro.A_BIST_MEN,
    u_msg_ram0.u_macro.A_MEN | u_msg_ram0.u_macro.A_BIST_MEN, u_llr_ram.u_macro.A_MEN | u_llr_ram.u_macro.A_BIST_MEN,
    u_pilot_ram.u_macro.A_MEN | u_pilot_ram.u_macro.A_BIST_MEN, u_cap_bank3.u_macro.A_MEN | u_cap_bank3.u_macro.A_BIST_MEN,
    u_cap_bank2.u_macro.A_MEN | u_cap_bank2.u_macro.A_BIST_MEN, u_cap_bank1.u_macro.A_MEN | u_cap_bank1.u_macro.A_BIST_MEN,
    u_cap_bank0.u_macro.A_MEN | u_cap_bank0.u_macro.A_BIST_MEN};
  reg [MEMORIES-1:0] last_bist_en = '0;
  reg [MEMORIES-1:0] last_access = '0;
  integer rule_errors = 0;
  integer enable_edges = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      for (int m = 0; m < MEMORIES; m++) begin
        if (pin_bist_en[m] != last_bist_en[m]) begin
          enable_edges = enable_edges + 1;
          if (last_access[m] || pin_access[m]) begin
            rule_errors = rule_errors + 1;
            errors = errors + 1;
            $display("RULE memory %0d accessed next to an A_BIST_EN edge at %0t", m, $time);
          end
        end
      end
    end
    last_bist_en = pin_bist_en;
    last_access = pin_access;
  end

  // Memory shapes
  function automatic integer depth_of(input integer m);
    depth_of = (m <= 4) ? 1024 : (m <= 7) ? 512 : 256;
  endfunction

  function automatic [63:0] width_mask(input integer m);
    width_mask = (m == 5 || m == 6 || m == 7) ? {64{1'b1}} : {32'd0, {32{1'b1}}};
  endfunction

  // Bench-side copy of every memory
  reg [63:0] shadow [MEMORIES][1024];
  integer errors = 0;
  integer checks = 0;
  integer seed = 1;

  task automatic fail_check(input [8*64-1:0] what, input integer m, input [63:0] got, input [63:0] expected);
    errors = errors + 1;
    if (errors <= 10) begin
      $display("MISMATCH %0s memory %0d: got %h expected %h at %0t", what, m, got, expected, $time);
    end
  endtask

  // Peek into the behavioural macro models
  function automatic [63:0] macro_word(input integer m, input integer a);
    case (m)
      0: macro_word = {32'd0, u_cap_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]};
      1: macro_word = {32'd0, u_cap_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]};
      2: macro_word = {32'd0, u_cap_bank2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]};
      3: macro_word = {32'd0, u_cap_bank3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]};
      4: macro_word = {32'd0, u_pilot_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]};
      5: macro_word = u_llr_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a];
      6: macro_word = u_msg_ram0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a];
      7: macro_word = u_msg_ram1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a];
      default: macro_word = {32'd0, u_result_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]};
    endcase
  endfunction

  // Reset the bench and the design
  task automatic apply_reset();
    rst_n = 1'b0;
    mem_en = '0;
    mem_we = '0;
    func_enable = '0;
    for (int m = 0; m < MEMORIES; m++) begin
      mem_addr[m] = '0;
      mem_wdata[m] = '0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  // Random traffic on every functional port with a two-cycle read check
  task automatic run_traffic(input integer cycles);
    reg [1:0]  pending_read [MEMORIES];
    reg [63:0] pending_data [MEMORIES][2];
    reg [63:0] held_data [MEMORIES];
    reg [MEMORIES-1:0] held_valid;
    integer    reads [MEMORIES];
    integer    loads_before [MEMORIES];
    integer    choice;
    integer    address;
    reg [63:0] data;
    reg [63:0] mask;
    for (int m = 0; m < MEMORIES; m++) begin
      pending_read[m] = 2'b00;
      held_valid[m] = 1'b0;
      reads[m] = 0;
      loads_before[m] = loads[m];
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int m = 0; m < MEMORIES; m++) begin
        // Check data two cycles after its read, and held after that
        if (pending_read[m][1]) begin
          held_data[m] = pending_data[m][1];
          held_valid[m] = 1'b1;
        end
        if (held_valid[m]) begin
          checks = checks + 1;
          if (mem_rdata[m] !== held_data[m]) begin
            fail_check("read", m, mem_rdata[m], held_data[m]);
          end
        end
        pending_read[m] = {pending_read[m][0], 1'b0};
        pending_data[m][1] = pending_data[m][0];

        // Pick the next operation, often on the address just written
        choice = $urandom(seed) % 8;
        seed = seed + 1;
        if (choice < 3 || (choice < 5 && mem_we[m])) begin
          address = mem_en[m] ? mem_addr[m] : ($urandom % depth_of(m));
        end else begin
          address = $urandom % depth_of(m);
        end
        mem_addr[m] = address[9:0];
        mem_en[m] = (choice != 7);
        mem_we[m] = (choice == 1 || choice == 3 || choice == 6);
        func_enable[m] = mem_en[m] | ($urandom % 2 == 0);
        data = {$urandom, $urandom} & width_mask(m);
        mem_wdata[m] = data;
        mask = (m == 5) ? {$urandom, $urandom} : {64{1'b1}};
        if (m == 5) begin
          llr_mask = mask;
        end
        if (mem_en[m] && mem_we[m]) begin
          shadow[m][address] = (shadow[m][address] & ~mask) | (data & mask);
        end else if (mem_en[m]) begin
          pending_read[m][0] = 1'b1;
          pending_data[m][0] = shadow[m][address];
          reads[m] = reads[m] + 1;
        end
      end
    end
    @(negedge clk);
    mem_en = '0;
    mem_we = '0;

    // Check that the output register loaded only after reads
    repeat (3) @(negedge clk);
    for (int m = 0; m < MEMORIES; m++) begin
      checks = checks + 1;
      if (loads[m] - loads_before[m] != reads[m]) begin
        fail_check("register loads", m, 64'(loads[m] - loads_before[m]), 64'(reads[m]));
      end
    end
    $display("output register loads match %0d reads on memory 0", reads[0]);
  endtask

  // Fill every memory with known data through its functional port
  task automatic fill_all(input [63:0] base);
    reg [63:0] data;
    for (int a = 0; a < 1024; a++) begin
      @(negedge clk);
      llr_mask = '1;
      for (int m = 0; m < MEMORIES; m++) begin
        data = ({$urandom, $urandom} ^ base) & width_mask(m);
        mem_en[m] = (a < depth_of(m));
        mem_we[m] = 1'b1;
        func_enable[m] = 1'b1;
        mem_addr[m] = a[9:0];
        mem_wdata[m] = data;
        if (a < depth_of(m)) begin
          shadow[m][a] = data;
        end
      end
    end
    @(negedge clk);
    mem_en = '0;
    mem_we = '0;
    func_enable = '0;
  endtask

  // Compare every macro with the shadow copy
  task automatic compare_contents(input [8*16-1:0] label);
    integer wrong;
    wrong = 0;
    for (int m = 0; m < MEMORIES; m++) begin
      for (int a = 0; a < depth_of(m); a++) begin
        checks = checks + 1;
        if (macro_word(m, a) !== shadow[m][a]) begin
          wrong = wrong + 1;
          if (wrong <= 4) begin
            fail_check(label, m, macro_word(m, a), shadow[m][a]);
          end else begin
            errors = errors + 1;
          end
        end
      end
    end
    $display("contents %0s: %0d words differ", label, wrong);
  endtask

  // Toggle BIST enable under functional writes and check that none lands near an edge
  task automatic run_enable_rule();
    integer blocked;
    blocked = 0;
    bench_bist = 1'b1;
    bench_active = 1'b1;
    for (int round = 0; round < 4; round++) begin
      for (int step = 0; step < 12; step++) begin
        @(negedge clk);
        if (step == 4) begin
          bench_enable = ~bench_enable;
        end
        mem_en[0] = 1'b1;
        mem_we[0] = 1'b1;
        func_enable[0] = 1'b1;
        mem_addr[0] = 10'(round * 16 + step);
        mem_wdata[0] = 64'(32'hA5000000 + round * 16 + step);
        bench_men = 1'b1;
        #0.1;
        if (u_cap_bank0.access_blocked) begin
          blocked = blocked + 1;
          if (step != 4 && step != 5) begin
            fail_check("blocked step", 0, 64'(step), 64'd0);
          end
        end else if (u_cap_bank0.bist_enable_pin) begin
          shadow[0][0] = 64'd0;
        end else begin
          shadow[0][round * 16 + step] = 64'(32'hA5000000 + round * 16 + step);
        end
      end
    end
    @(negedge clk);
    mem_en = '0;
    mem_we = '0;
    bench_men = 1'b0;
    bench_enable = 1'b0;
    repeat (3) @(negedge clk);
    bench_active = 1'b0;
    bench_bist = 1'b0;
    checks = checks + 1;
    if (blocked != 8) begin
      fail_check("blocked cycles", 0, 64'(blocked), 64'd8);
    end
    $display("enable rule: %0d blocked cycles around 4 A_BIST_EN edges", blocked);
  endtask

  // Toggle BIST enable at random under random requests on both ports of every memory
  task automatic run_enable_storm(input integer cycles);
    integer edges_before;
    edges_before = enable_edges;
    bench_bist = 1'b1;
    bench_active = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if ($urandom % 4 == 0) begin
        bench_enable = ~bench_enable;
      end
      bench_men = $urandom % 2;
      bench_men_others = $urandom % 2;
      for (int m = 0; m < MEMORIES; m++) begin
        mem_en[m] = ($urandom % 4 != 0);
        mem_we[m] = $urandom % 2;
        func_enable[m] = 1'b1;
        mem_addr[m] = 10'($urandom % depth_of(m));
        mem_wdata[m] = {$urandom, $urandom} & width_mask(m);
      end
    end
    @(negedge clk);
    mem_en = '0;
    mem_we = '0;
    bench_men = 1'b0;
    bench_men_others = 1'b0;
    bench_enable = 1'b0;
    repeat (3) @(negedge clk);
    bench_active = 1'b0;
    bench_bist = 1'b0;
    checks = checks + 1;
    $display("enable storm: %0d A_BIST_EN edges at the pins, %0d rule errors", enable_edges - edges_before, rule_errors);
  endtask

  // Run March C- and count edges from the one that takes start to the one that raises done
  task automatic run_mbist(output integer cycles);
    @(negedge clk);
    mbist_start = 1'b1;
    @(posedge clk);
    #0.1;
    mbist_start = 1'b0;
    cycles = 0;
    while (!mbist_done && cycles < 20000) begin
      @(posedge clk);
      #0.1;
      cycles = cycles + 1;
    end
    if (!mbist_done) begin
      fail_check("mbist timeout", 0, 64'(cycles), 64'd0);
    end
    @(negedge clk);
  endtask

  // Stick one read data bit of one macro, or release it
  task automatic stick_bit(input integer m, input bit level, input bit on);
    if (on) begin
      case (m)
        0: force u_cap_bank0.macro_dout[3] = level;
        1: force u_cap_bank1.macro_dout[31] = level;
        2: force u_cap_bank2.macro_dout[0] = level;
        3: force u_cap_bank3.macro_dout[16] = level;
        4: force u_pilot_ram.macro_dout[9] = level;
        5: force u_llr_ram.macro_dout[63] = level;
        6: force u_msg_ram0.macro_dout[17] = level;
        7: force u_msg_ram1.macro_dout[40] = level;
        default: force u_result_ram.macro_dout[22] = level;
      endcase
    end else begin
      case (m)
        0: release u_cap_bank0.macro_dout[3];
        1: release u_cap_bank1.macro_dout[31];
        2: release u_cap_bank2.macro_dout[0];
        3: release u_cap_bank3.macro_dout[16];
        4: release u_pilot_ram.macro_dout[9];
        5: release u_llr_ram.macro_dout[63];
        6: release u_msg_ram0.macro_dout[17];
        7: release u_msg_ram1.macro_dout[40];
        default: release u_result_ram.macro_dout[22];
      endcase
    end
  endtask

  integer cycles;
  string  test;

  initial begin
    for (int m = 0; m < MEMORIES; m++) begin
      for (int a = 0; a < 1024; a++) begin
        shadow[m][a] = '0;
      end
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "wrappers";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("infra bench: test %0s", test);
    apply_reset();

    if (test == "wrappers") begin
      $display("filling memories");
      fill_all(64'h0);
      compare_contents("after fill");
      $display("random traffic");
      run_traffic(20000);
      compare_contents("after traffic");
    end else if (test == "rule" || test == "rule_broken") begin
      fill_all(64'h0);
      if (test == "rule_broken") begin
        $display("forcing an access onto the macro pins around each edge");
        force u_cap_bank0.access_blocked = 1'b0;
      end
      run_enable_rule();
      compare_contents("after rule");
      run_enable_storm(5000);
    end else if (test == "mbist") begin
      $display("BIST straight after reset");
      run_mbist(cycles);
      $display("FIGURE mbist_cycles %0d", cycles);
      checks = checks + 1;
      if (mbist_fail !== 9'd0 || !mbist_finished || mbist_running) begin
        fail_check("clean BIST", 0, 64'(mbist_fail), 64'd0);
      end
      $display("filling memories with random data");
      fill_all(64'h5555_5555_5555_5555);
      mbist_refuse = 1'b1;
      @(negedge clk);
      mbist_refuse = 1'b0;
      checks = checks + 1;
      if (!mbist_refused) begin
        fail_check("refused flag", 0, 0, 1);
      end
      run_mbist(cycles);
      checks = checks + 1;
      if (mbist_refused) begin
        fail_check("refused cleared", 0, 1, 0);
      end
      checks = checks + 1;
      if (mbist_fail !== 9'd0 || mbist_fail_any !== 1'b0) begin
        fail_check("BIST flags", 0, 64'(mbist_fail), 64'h0);
      end
      $display("BIST flags %b, finished %0d", mbist_fail, mbist_finished);
      for (int m = 0; m < MEMORIES; m++) begin
        for (int a = 0; a < 1024; a++) begin
          shadow[m][a] = '0;
        end
      end
      compare_contents("after BIST");
    end else if (test == "mbist_fault") begin
      for (int m = 0; m < MEMORIES; m++) begin
        $display("sticking one read data bit of memory %0d at %0d", m, m % 2);
        stick_bit(m, m % 2, 1'b1);
        run_mbist(cycles);
        stick_bit(m, m % 2, 1'b0);
        checks = checks + 1;
        if (mbist_fail !== 9'(1 << m) || mbist_fail_any !== 1'b1 || !mbist_finished) begin
          fail_check("BIST flags", m, 64'(mbist_fail), 64'(1 << m));
        end
        $display("BIST flags %b", mbist_fail);
      end
      $display("BIST without the fault");
      run_mbist(cycles);
      checks = checks + 1;
      if (mbist_fail !== 9'd0 || mbist_fail_any !== 1'b0) begin
        fail_check("BIST flags cleared", 0, 64'(mbist_fail), 64'h0);
      end
    end else begin
      $display("unknown test %0s", test);
      errors = errors + 1;
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #5ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
