// LDPC decoder unit bench

module tb_ldpc;

    logic        clk;
    logic        rst_n;
    logic [5:0]  cfg_max_iter;
    logic        cfg_early_stop;
    logic        start;
    logic        load_we;
    logic [8:0]  load_addr;
    logic [63:0] load_mask;
    logic [63:0] load_wdata;
    logic        busy;
    logic        done;
    logic [5:0]  res_iterations;
    logic        res_parity_ok;
    logic        res_crc_ok;
    logic [31:0] res_sic_word;
    logic        llr_mem_en;
    logic        llr_mem_we;
    logic [8:0]  llr_mem_addr;
    logic [63:0] llr_mem_wdata;
    logic [63:0] llr_mem_mask;
    logic [63:0] llr_mem_rdata;
    logic        msg0_mem_en;
    logic        msg0_mem_we;
    logic [8:0]  msg0_mem_addr;
    logic [63:0] msg0_mem_wdata;
    logic [63:0] msg0_mem_rdata;
    logic        msg1_mem_en;
    logic        msg1_mem_we;
    logic [8:0]  msg1_mem_addr;
    logic [63:0] msg1_mem_wdata;
    logic [63:0] msg1_mem_rdata;

    initial begin
        clk = 1'b0;
        forever #5 clk = !clk;
    end

    cdr_ldpc dut (.*);

    ldpc_ram_model u_llr_ram (
        .clk(clk), .en(llr_mem_en), .we(llr_mem_we), .addr(llr_mem_addr),
        .wdata(llr_mem_wdata), .mask(llr_mem_mask), .rdata(llr_mem_rdata)
    );
    ldpc_ram_model u_msg_ram0 (
        .clk(clk), .en(msg0_mem_en), .we(msg0_mem_we), .addr(msg0_mem_addr),
        .wdata(msg0_mem_wdata), .mask({64{1'b1}}), .rdata(msg0_mem_rdata)
    );
    ldpc_ram_model u_msg_ram1 (
        .clk(clk), .en(msg1_mem_en), .we(msg1_mem_we), .addr(msg1_mem_addr),
        .wdata(msg1_mem_wdata), .mask({64{1'b1}}), .rdata(msg1_mem_rdata)
    );

    // activity counters
    longint cycle_count;
    longint decode_cycles;
    longint forward_hits;
    longint stall_cycles;
    longint pending_holds;
    longint exit_holds;
    longint forward_writes;

    // a read that only a queued word holds back
    wire ready_to_read = dut.state == 3'd1 && !dut.prepare_first && !dut.prepare_pending && !dut.entry_count[3]
                         && !(dut.p1_hit && dut.exit_valid && dut.exit_write)
                         && !(dut.candidate_last && (|dut.older_vector || dut.older_exit));

    always @(posedge clk) begin
        cycle_count <= cycle_count + 1;
        if (dut.state == 3'd1 || dut.state == 3'd2) begin
            decode_cycles <= decode_cycles + 1;
        end
        if (dut.read_issue && dut.hit_final) begin
            forward_hits <= forward_hits + 1;
        end
        if (dut.state == 3'd1 && !dut.prepare_first && !dut.prepare_pending && !dut.read_issue && !dut.write_issue) begin
            stall_cycles <= stall_cycles + 1;
        end
        if (ready_to_read && dut.hit_pending && !dut.exit_hit) begin
            pending_holds <= pending_holds + 1;
        end
        if (ready_to_read && dut.exit_hit && !dut.hit_pending) begin
            exit_holds <= exit_holds + 1;
        end
        if (dut.p1_hit && dut.write_issue) begin
            forward_writes <= forward_writes + 1;
        end
    end

    // port rules
    always @(posedge clk) begin
        if (rst_n && !busy && (msg0_mem_en || msg1_mem_en)) begin
            $error("message RAM accessed while idle");
        end
        if (rst_n && busy && llr_mem_en && llr_mem_we && llr_mem_mask != {64{1'b1}}) begin
            $error("partial LLR write while decoding");
        end
    end

    logic [63:0] vector [0:1024];
    string       names [$];
    int          passed = 0;
    int          failed = 0;
    longint      total_forward_hits = 0;
    longint      total_pending_holds = 0;
    longint      total_exit_holds = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("  FAIL %s", what);
        end
    endtask

    task automatic run_case(input string directory, input string name);
        logic [5:0]  max_iter;
        logic        early_stop;
        logic [5:0]  want_iterations;
        logic        want_parity;
        logic        want_crc;
        logic [31:0] want_sic;
        int          wrong_words;
        int          wrong_bits;
        longint      start_cycle;
        longint      done_cycle;
        longint      start_decode;
        longint      start_hits;
        longint      start_stalls;
        longint      start_pending;
        longint      start_exit;
        logic [63:0] got;
        logic [63:0] want;

        $readmemh({directory, "/", name, ".hex"}, vector);

        // a self-check run spoils one expected posterior, which must fail
        if ($test$plusargs("corrupt") && name == "clean") begin
            vector[512 + 77] = vector[512 + 77] ^ 64'h80;
        end
        max_iter = vector[1024][5:0];
        early_stop = vector[1024][6];
        want_iterations = vector[1024][13:8];
        want_parity = vector[1024][14];
        want_crc = vector[1024][15];
        want_sic = vector[1024][47:16];

        // scramble the message RAMs, the first iteration must not read them
        for (int word = 0; word < 512; word++) begin
            u_msg_ram0.memory[word] = {$urandom, $urandom};
            u_msg_ram1.memory[word] = {$urandom, $urandom};
        end

        // load through the load port
        @(negedge clk);
        for (int word = 0; word < 512; word++) begin
            load_we = 1'b1;
            load_addr = word[8:0];
            load_mask = {64{1'b1}};
            load_wdata = vector[word];
            @(negedge clk);
        end
        load_we = 1'b0;

        // start and wait
        cfg_max_iter = max_iter;
        cfg_early_stop = early_stop;
        start = 1'b1;
        start_cycle = cycle_count;
        start_decode = decode_cycles;
        start_hits = forward_hits;
        start_stalls = stall_cycles;
        start_pending = pending_holds;
        start_exit = exit_holds;
        @(negedge clk);
        start = 1'b0;
        check(busy, {name, ": busy after start"});

        // a start and a load while busy are ignored
        repeat (50) @(negedge clk);
        start = 1'b1;
        load_we = 1'b1;
        load_addr = 9'd300;
        load_mask = {64{1'b1}};
        load_wdata = 64'h8181818181818181;
        @(negedge clk);
        start = 1'b0;
        load_we = 1'b0;

        while (!done) begin
            @(negedge clk);
            if (cycle_count - start_cycle > 2000000) begin
                $display("  FAIL %s: no done", name);
                failed++;
                return;
            end
        end
        done_cycle = cycle_count;
        check(!busy, {name, ": idle with done"});

        // results
        check(res_iterations == want_iterations,
              $sformatf("%s: iterations %0d, model %0d", name, res_iterations, want_iterations));
        check(res_parity_ok == want_parity, $sformatf("%s: parity_ok %0d, model %0d", name, res_parity_ok, want_parity));
        check(res_crc_ok == want_crc, $sformatf("%s: crc_ok %0d, model %0d", name, res_crc_ok, want_crc));
        check(res_sic_word == want_sic, $sformatf("%s: sic_word %08x, model %08x", name, res_sic_word, want_sic));

        // posteriors and hard decisions
        wrong_words = 0;
        wrong_bits = 0;
        for (int word = 0; word < 512; word++) begin
            got = u_llr_ram.memory[word];
            want = vector[512 + word];
            if (got != want) begin
                wrong_words++;
            end
            for (int lane = 0; lane < 8; lane++) begin
                if (got[lane*8 + 7] != want[lane*8 + 7]) begin
                    wrong_bits++;
                end
            end
        end
        check(wrong_bits == 0, $sformatf("%s: %0d decoded bits differ from the model", name, wrong_bits));
        check(wrong_words == 0, $sformatf("%s: %0d posterior words differ from the model", name, wrong_words));

        // results held until the next start
        repeat (20) @(negedge clk);
        check(res_iterations == want_iterations && res_sic_word == want_sic && !busy, {name, ": results held"});

        total_forward_hits += forward_hits - start_hits;
        total_pending_holds += pending_holds - start_pending;
        total_exit_holds += exit_holds - start_exit;
        $display("case %-20s iterations %2d parity_ok %0d crc_ok %0d sic_word %08x cycles %0d per_iteration %0d",
                 name, res_iterations, res_parity_ok, res_crc_ok, res_sic_word, done_cycle - start_cycle,
                 (decode_cycles - start_decode) / longint'(res_iterations));
        $display("     forwards %0d, idle port cycles %0d, holds for a word not yet final %0d, %s %0d",
                 forward_hits - start_hits, stall_cycles - start_stalls, pending_holds - start_pending,
                 "holds for the exit register", exit_holds - start_exit);
    endtask

    initial begin
        string directory;
        string line;
        int    handle;

        if (!$value$plusargs("vectors=%s", directory)) begin
            directory = "tests/cases/ldpc_unit";
        end
        handle = $fopen({directory, "/cases.txt"}, "r");
        if (handle == 0) begin
            $display("FAIL cannot open %s/cases.txt", directory);
            $display("0 passed, 1 failed");
            $finish;
        end
        while ($fgets(line, handle) != 0) begin
            if (line.len() > 1 && line.substr(0, 1) != "//") begin
                names.push_back(line.substr(0, line.len() - 2));
            end
        end
        $fclose(handle);

        rst_n = 1'b0;
        cfg_max_iter = 6'd0;
        cfg_early_stop = 1'b0;
        start = 1'b0;
        load_we = 1'b0;
        load_addr = 9'd0;
        load_mask = 64'd0;
        load_wdata = 64'd0;
        cycle_count = 0;
        decode_cycles = 0;
        forward_hits = 0;
        stall_cycles = 0;
        pending_holds = 0;
        exit_holds = 0;
        forward_writes = 0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        foreach (names[index]) begin
            run_case(directory, names[index]);
        end

        // consecutive block rows share columns, so forwarding must occur
        check(total_forward_hits > 0, "forwarding hits seen");
        $display("forwards in all cases %0d, holds for a word not yet final %0d, holds for the exit register %0d",
                 total_forward_hits, total_pending_holds, total_exit_holds);
        $display("exit register writes forced ahead of a forward %0d", forward_writes);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "ldpc unit bench failed");
        end
        $finish;
    end

endmodule
