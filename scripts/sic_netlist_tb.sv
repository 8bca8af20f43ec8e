// SIC_WORD payload cases on the load cone

module sic_netlist_tb;
    logic        clock = 1'b0;
    logic        reset_n = 1'b0;
    logic        scan_data = 1'b0;
    logic        check_p3 = 1'b0;
    logic [6:0]  check_word_p3 = 7'd0;
    logic [7:0]  check_bits = 8'd0;
    wire  [31:0] res_sic_word;

    logic [63:0] vector [0:1025];
    string       names [$];
    int          passed = 0;
    int          failed = 0;

    sic_cone dut (
        .CLK           (clock),
        .RESET_B       (reset_n),
        .SCE           (1'b0),
        .SCD           (scan_data),
        .check_p3      (check_p3),
        .check_word_p3 (check_word_p3),
        .check_bits    (check_bits),
        .res_sic_word  (res_sic_word)
    );

    always #4.787 clock = ~clock;

    // Change the scan data every cycle, which SCE low must keep out
    always @(posedge clock) scan_data <= $urandom_range(1);

    // Sign bits of posterior word 256 + word, as the check pass reads them
    function automatic logic [7:0] signs(int word);
        logic [63:0] posterior = vector[512 + 256 + word];
        for (int lane = 0; lane < 8; lane++) begin
            signs[lane] = posterior[8 * lane + 7];
        end
    endfunction

    // Cycles outside the pass, with check_p3 low and the other registers moving
    // The register outputs change together on the falling edge, so that no rising edge races them.
    task automatic idle(int cycles);
        repeat (cycles) begin
            @(negedge clock);
            check_p3 = 1'b0;
            check_word_p3 = 7'($urandom_range(3));
            check_bits = 8'($urandom);
        end
    endtask

    task automatic run_case(string directory, string name);
        logic [31:0] want;
        logic [31:0] model_word;
        string       problem = "";

        $readmemh({directory, "/", name, ".hex"}, vector);
        want = vector[1025][31:0];
        model_word = vector[1024][47:16];
        if (vector[1025][32] !== 1'b1) begin
            problem = "no payload in the vector file";
        end else if (model_word !== want) begin
            problem = $sformatf("vector SIC_WORD %08x differs from payload bits 0 to 31 %08x", model_word, want);
        end

        // Reset
        @(negedge clock);
        reset_n = 1'b0;
        idle(2);
        if (res_sic_word !== 32'd0 && problem == "") begin
            problem = $sformatf("SIC_WORD %08x in reset", res_sic_word);
        end
        reset_n = 1'b1;
        idle(4);
        if (res_sic_word !== 32'd0 && problem == "") begin
            problem = $sformatf("SIC_WORD %08x after reset, before the pass", res_sic_word);
        end

        // Play the check pass over words 256 to 383
        for (int word = 0; word < 128; word++) begin
            @(negedge clock);
            check_p3 = 1'b1;
            check_word_p3 = 7'(word);
            check_bits = signs(word);
        end
        idle(4);

        if (problem == "" && res_sic_word !== want) begin
            problem = $sformatf("SIC_WORD %08x, payload bits 0 to 31 %08x", res_sic_word, want);
        end
        if (problem == "") begin
            passed++;
            $display("  PASS %s: SIC_WORD %08x", name, res_sic_word);
        end else begin
            failed++;
            $display("  FAIL %s: %s", name, problem);
        end
    endtask

    initial begin
        string directory;
        string line;
        int    handle;

        if (!$value$plusargs("vectors=%s", directory)) begin
            $display("FAIL no +vectors=DIRECTORY");
            $display("0 passed, 1 failed");
            $fatal(1, "sic netlist bench failed");
        end
        handle = $fopen({directory, "/cases.txt"}, "r");
        if (handle == 0) begin
            $display("FAIL cannot open %s/cases.txt", directory);
            $display("0 passed, 1 failed");
            $fatal(1, "sic netlist bench failed");
        end
        while ($fgets(line, handle) != 0) begin
            if (line.len() > 8 && line.substr(0, 7) == "payload_") begin
                names.push_back(line.substr(0, line.len() - 2));
            end
        end
        $fclose(handle);
        $display("sic netlist bench: %0d payload cases from %s", names.size(), directory);

        foreach (names[index]) begin
            run_case(directory, names[index]);
        end

        if (names.size() == 0) begin
            $display("  FAIL no payload case");
            failed++;
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "sic netlist bench failed");
        end
        $finish;
    end
endmodule
