// FFT unit testbench
module tb_fft;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [1:0]  cfg_size = 2'd0;
    logic        start = 1'b0;
    logic        pilot_enable = 1'b0;
    logic        busy;
    logic        done;
    logic [1:0]  pair_en;
    logic [1:0]  pair_we;
    logic [19:0] pair_addr;
    logic [63:0] pair_wdata;
    logic [63:0] pair_rdata;
    logic [1:0]  bin_valid;
    logic [10:0] bin_index0;
    logic [10:0] bin_index1;
    logic [31:0] bin_value0;
    logic [31:0] bin_value1;

    always #5 clk = ~clk;

    cdr_fft dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .cfg_size     (cfg_size),
        .start        (start),
        .pilot_enable (pilot_enable),
        .busy         (busy),
        .done         (done),
        .pair_en      (pair_en),
        .pair_we      (pair_we),
        .pair_addr    (pair_addr),
        .pair_wdata   (pair_wdata),
        .pair_rdata   (pair_rdata),
        .bin_valid    (bin_valid),
        .bin_index0   (bin_index0),
        .bin_index1   (bin_index1),
        .bin_value0   (bin_value0),
        .bin_value1   (bin_value1)
    );

    bank_model u_bank_even (
        .clk   (clk),
        .en    (pair_en[0]),
        .we    (pair_we[0]),
        .addr  (pair_addr[9:0]),
        .wdata (pair_wdata[31:0]),
        .rdata (pair_rdata[31:0])
    );

    bank_model u_bank_odd (
        .clk   (clk),
        .en    (pair_en[1]),
        .we    (pair_we[1]),
        .addr  (pair_addr[19:10]),
        .wdata (pair_wdata[63:32]),
        .rdata (pair_rdata[63:32])
    );

    logic [31:0] expected_even [0:1023];
    logic [31:0] expected_odd [0:1023];
    integer      bin_seen [0:2047];
    integer      bin_errors;
    integer      bin_count;
    integer      passed = 0;
    integer      failed = 0;
    string       directory;
    bit          corrupt;

    function automatic logic [31:0] expected_bin(input integer index);
        if ($countones(index) % 2 == 0)
            return expected_even[index >> 1];
        return expected_odd[index >> 1];
    endfunction

    // Collect final-stage bins
    always @(posedge clk) begin
        if (rst_n) begin
            if (bin_valid[0]) begin
                bin_count += 1;
                bin_seen[bin_index0] += 1;
                if (bin_value0 !== expected_bin(bin_index0) || !pair_en[0] || !pair_we[0] || bin_value0 !== pair_wdata[31:0])
                    bin_errors += 1;
            end
            if (bin_valid[1]) begin
                bin_count += 1;
                bin_seen[bin_index1] += 1;
                if (bin_value1 !== expected_bin(bin_index1) || !pair_en[1] || !pair_we[1] || bin_value1 !== pair_wdata[63:32])
                    bin_errors += 1;
            end
        end
    end

    task automatic run_case(input integer index, input integer size_code, input integer pilot, input string name, input bit disturb);
        integer size;
        integer cycles;
        integer errors;
        integer k;
        size = 512 << size_code;
        $readmemh($sformatf("%s/case%0d_in_even.hex", directory, index), u_bank_even.memory);
        $readmemh($sformatf("%s/case%0d_in_odd.hex", directory, index), u_bank_odd.memory);
        $readmemh($sformatf("%s/case%0d_out_even.hex", directory, index), expected_even);
        $readmemh($sformatf("%s/case%0d_out_odd.hex", directory, index), expected_odd);
        if (corrupt)
            expected_odd[index] = expected_odd[index] ^ 32'h0001_0000;
        for (k = 0; k < 2048; k++)
            bin_seen[k] = 0;
        bin_errors = 0;
        bin_count = 0;
        errors = 0;

        // Start and count cycles to done
        @(negedge clk);
        cfg_size = size_code[1:0];
        pilot_enable = pilot[0];
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        cycles = 1;
        if (!busy)
            errors += 1;
        while (!done && cycles < 40000) begin
            if (disturb && cycles == 1000) begin
                // a second start while busy must be ignored
                cfg_size = 2'd0;
                start = 1'b1;
            end else begin
                start = 1'b0;
            end
            @(negedge clk);
            cycles += 1;
        end
        start = 1'b0;
        if (!done)
            errors += 1;
        @(negedge clk);
        if (done || busy)
            errors += 1;

        // Compare both banks with the model
        for (k = 0; k < 1024; k++) begin
            if (u_bank_even.memory[k] !== expected_even[k])
                errors += 1;
            if (u_bank_odd.memory[k] !== expected_odd[k])
                errors += 1;
        end

        // Check every bin was presented once
        if (pilot != 0) begin
            for (k = 0; k < size; k++)
                if (bin_seen[k] != 1)
                    errors += 1;
            if (bin_count != size)
                errors += 1;
        end else if (bin_count != 0) begin
            errors += 1;
        end
        errors += bin_errors;

        if (errors == 0) begin
            passed += 1;
            $display("PASS case %0d %s: N=%0d, %0d cycles from start to done", index, name, size, cycles);
        end else begin
            failed += 1;
            $display("FAIL case %0d %s: N=%0d, %0d mismatches, %0d bin errors, %0d bins", index, name, size, errors, bin_errors, bin_count);
        end
    endtask

    // Check that the port stays quiet while idle
    always @(posedge clk) begin
        if (rst_n && !busy && pair_en !== 2'b00) begin
            $error("bank access while idle");
            failed += 1;
        end
    end

    integer manifest;
    integer case_size;
    integer case_pilot;
    string  case_name;
    integer case_index;
    integer scanned;

    initial begin
        if (!$value$plusargs("vectors=%s", directory))
            directory = "build/unit_fft/vectors";
        corrupt = $test$plusargs("corrupt");
        manifest = $fopen({directory, "/cases.txt"}, "r");
        if (manifest == 0) begin
            $display("FAIL cannot open %s/cases.txt", directory);
            $display("0 passed, 1 failed");
            $fatal(1);
        end
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // Reset in mid-transform, then a start in the first cycle after release
        @(negedge clk);
        cfg_size = 2'd2;
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (5000) @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        if (busy || done || pair_en !== 2'b00) begin
            $display("FAIL outputs not idle during reset");
            failed += 1;
        end else begin
            $display("PASS reset in mid-transform leaves the port idle");
            passed += 1;
        end
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        rst_n = 1'b1;
        if (busy) begin
            $display("FAIL start accepted during reset");
            failed += 1;
        end else begin
            $display("PASS start ignored during reset");
            passed += 1;
        end

        case_index = 0;
        while (!$feof(manifest)) begin
            scanned = $fscanf(manifest, "%d %d %s\n", case_size, case_pilot, case_name);
            if (scanned != 3)
                break;
            $display("running case %0d %s", case_index, case_name);
            run_case(case_index, case_size, case_pilot, case_name, case_index == 7);
            case_index += 1;
        end
        $fclose(manifest);
        if (case_index == 0)
            failed += 1;
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
