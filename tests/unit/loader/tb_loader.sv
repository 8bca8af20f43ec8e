// SIC loader and MER unit testbench
module tb_loader;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [1:0]  cfg_size = 2'd0;
    logic        start = 1'b0;
    logic        first = 1'b0;
    logic        last = 1'b0;
    logic        pilot_symbol = 1'b0;
    logic [7:0]  carrier_offset = 8'd0;
    logic        busy;
    logic        done;
    logic [1:0]  pair_en;
    logic [19:0] pair_addr;
    logic [63:0] pair_rdata;
    logic        llr_we;
    logic [8:0]  llr_addr;
    logic [63:0] llr_mask;
    logic [63:0] llr_wdata;
    logic        symbol_valid;
    logic [15:0] symbol_re;
    logic [15:0] symbol_im;
    logic        mer_clear = 1'b0;
    logic        mer_finish = 1'b0;
    logic [7:0]  res_mer;
    logic        res_valid;

    always #5 clk = ~clk;

    cdr_sic_loader dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .cfg_size       (cfg_size),
        .start          (start),
        .first          (first),
        .last           (last),
        .pilot_symbol   (pilot_symbol),
        .carrier_offset (carrier_offset),
        .busy           (busy),
        .done           (done),
        .pair_en        (pair_en),
        .pair_addr      (pair_addr),
        .pair_rdata     (pair_rdata),
        .llr_we         (llr_we),
        .llr_addr       (llr_addr),
        .llr_mask       (llr_mask),
        .llr_wdata      (llr_wdata),
        .symbol_valid   (symbol_valid),
        .symbol_re      (symbol_re),
        .symbol_im      (symbol_im)
    );

    cdr_mer u_mer (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (mer_clear),
        .symbol_valid (symbol_valid),
        .symbol_re    (symbol_re),
        .symbol_im    (symbol_im),
        .finish       (mer_finish),
        .res_mer      (res_mer),
        .res_valid    (res_valid)
    );

    bank_model u_bank_even (
        .clk   (clk),
        .en    (pair_en[0]),
        .we    (1'b0),
        .addr  (pair_addr[9:0]),
        .wdata (32'd0),
        .rdata (pair_rdata[31:0])
    );

    bank_model u_bank_odd (
        .clk   (clk),
        .en    (pair_en[1]),
        .we    (1'b0),
        .addr  (pair_addr[19:10]),
        .wdata (32'd0),
        .rdata (pair_rdata[63:32])
    );

    logic [8:0]  expected_address [0:1023];
    logic [63:0] expected_word [0:1023];
    logic [15:0] expected_re [0:2047];
    logic [15:0] expected_im [0:2047];
    integer      write_count;
    integer      value_count;
    integer      errors;
    integer      passed = 0;
    integer      failed = 0;
    string       directory;
    bit          corrupt;

    // Compare LLR writes and corrected values as they appear
    always @(posedge clk) begin
        if (rst_n && llr_we) begin
            if (llr_mask !== {64{1'b1}} || llr_addr !== expected_address[write_count] || llr_wdata !== expected_word[write_count]) begin
                if (errors < 5)
                    $display("  write %0d: got %03x %016x, expected %03x %016x", write_count, llr_addr, llr_wdata, expected_address[write_count], expected_word[write_count]);
                errors += 1;
            end
            write_count += 1;
        end
        if (rst_n && symbol_valid) begin
            if (symbol_re !== expected_re[value_count] || symbol_im !== expected_im[value_count]) begin
                if (errors < 5)
                    $display("  value %0d: got %04x %04x, expected %04x %04x", value_count, symbol_re, symbol_im, expected_re[value_count], expected_im[value_count]);
                errors += 1;
            end
            value_count += 1;
        end
        if (rst_n && pair_en == 2'b11) begin
            $display("  both banks read in one cycle");
            errors += 1;
        end
    end

    task automatic read_expected(input string prefix, input integer writes, input integer values);
        integer file;
        integer k;
        integer scanned;
        logic [8:0]  address;
        logic [63:0] word;
        logic [15:0] re;
        logic [15:0] im;
        file = $fopen({prefix, "_llr.hex"}, "r");
        for (k = 0; k < writes; k++) begin
            scanned = $fscanf(file, "%h %h\n", address, word);
            expected_address[k] = address;
            expected_word[k] = word;
            if (corrupt && k == 5)
                expected_word[k] = word ^ 64'h0000_0000_0001_0000;
        end
        $fclose(file);
        file = $fopen({prefix, "_values.hex"}, "r");
        for (k = 0; k < values; k++) begin
            scanned = $fscanf(file, "%h %h\n", re, im);
            expected_re[k] = re;
            expected_im[k] = im;
        end
        $fclose(file);
    endtask

    integer manifest;
    integer scanned;
    integer case_index;
    integer symbol;
    integer size_code;
    integer first_flag;
    integer last_flag;
    integer pilot;
    integer offset;
    integer writes;
    integer values;
    integer end_of_case;
    integer expected_mer;
    integer cycles;
    integer symbols_run;
    string  prefix;

    initial begin
        if (!$value$plusargs("vectors=%s", directory))
            directory = "build/unit_fft/loader_vectors";
        corrupt = $test$plusargs("corrupt");
        manifest = $fopen({directory, "/symbols.txt"}, "r");
        if (manifest == 0) begin
            $display("FAIL cannot open %s/symbols.txt", directory);
            $display("0 passed, 1 failed");
            $fatal(1);
        end
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        symbols_run = 0;
        errors = 0;

        while (!$feof(manifest)) begin
            scanned = $fscanf(manifest, "%d %d %d %d %d %d %d %d %d %d %d\n", case_index, symbol, size_code, first_flag, last_flag, pilot, offset, writes, values, end_of_case, expected_mer);
            if (scanned != 11)
                break;
            prefix = $sformatf("%s/case%0d_symbol%0d", directory, case_index, symbol);
            $readmemh({prefix, "_even.hex"}, u_bank_even.memory);
            $readmemh({prefix, "_odd.hex"}, u_bank_odd.memory);
            read_expected(prefix, writes, values);
            write_count = 0;
            value_count = 0;
            if (first_flag != 0) begin
                errors = 0;
                @(negedge clk);
                mer_clear = 1'b1;
                @(negedge clk);
                mer_clear = 1'b0;
            end

            // Abort the first symbol of case 2 by a reset, then start in the first cycle after release
            if (case_index == 2 && symbol == 1) begin
                @(negedge clk);
                cfg_size = size_code[1:0];
                first = 1'b1;
                pilot_symbol = pilot[0];
                carrier_offset = offset[7:0];
                start = 1'b1;
                @(negedge clk);
                start = 1'b0;
                repeat (3000) @(negedge clk);
                rst_n = 1'b0;
                @(negedge clk);
                if (busy || done || pair_en !== 2'b00 || llr_we || symbol_valid) begin
                    $display("  outputs not idle during reset");
                    errors += 1;
                end
                mer_clear = 1'b1;
                @(negedge clk);
                rst_n = 1'b1;
                mer_clear = 1'b0;
                write_count = 0;
                value_count = 0;
            end

            // Run one symbol
            @(negedge clk);
            cfg_size = size_code[1:0];
            first = first_flag[0];
            last = last_flag[0];
            pilot_symbol = pilot[0];
            carrier_offset = offset[7:0];
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;
            cycles = 1;
            while (!done && cycles < 200000) begin
                // a second start while busy must be ignored
                start = (cycles == 500);
                @(negedge clk);
                cycles += 1;
            end
            start = 1'b0;
            @(negedge clk);
            if (!done && busy)
                errors += 1;
            if (write_count != writes || value_count != values) begin
                $display("  case %0d symbol %0d: %0d writes and %0d values, expected %0d and %0d", case_index, symbol, write_count, value_count, writes, values);
                errors += 1;
            end
            $display("case %0d symbol %0d: N=%0d, %0d cycles from start to done", case_index, symbol, 512 << size_code, cycles);
            symbols_run += 1;

            // Finish MER after the last symbol of a case
            if (end_of_case != 0) begin
                mer_finish = 1'b1;
                @(negedge clk);
                mer_finish = 1'b0;
                cycles = 0;
                while (!res_valid && cycles < 1000) begin
                    @(negedge clk);
                    cycles += 1;
                end
                if (!res_valid || res_mer != expected_mer[7:0]) begin
                    $display("  case %0d: MER %0d after %0d cycles, expected %0d", case_index, res_mer, cycles, expected_mer);
                    errors += 1;
                end else begin
                    $display("  case %0d: MER %0d (%0d.%02d dB) after %0d cycles", case_index, res_mer, res_mer / 4, 25 * (res_mer % 4), cycles);
                end
                if (errors == 0) begin
                    passed += 1;
                    $display("PASS case %0d", case_index);
                end else begin
                    failed += 1;
                    $display("FAIL case %0d: %0d mismatches", case_index, errors);
                end
            end
        end
        $fclose(manifest);
        if (symbols_run == 0)
            failed += 1;
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
