// Scan shift checker

module scan_checker #(
    parameter int CHAINS = 1
) (
    input  logic              clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    int length [CHAINS];
    bit invert [CHAINS];
    int extra;
    int seed;
    int cycles;
    bit sent [];
    bit seen [];
    int failures;

    // Read the chains' lengths and inversions
    initial begin
        string name;
        int value;

        extra = 64;
        seed = 1;
        void'($value$plusargs("extra=%d", extra));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, length[chain]) || length[chain] < 0) begin
                $display("scan: no length for chain %0d", chain);
                $display("SCAN FAIL");
                $finish;
            end
            name = $sformatf("invert%0d=%%d", chain);
            value = 0;
            void'($value$plusargs(name, value));
            invert[chain] = value[0];
            if (length[chain] + extra > cycles) begin
                cycles = length[chain] + extra;
            end
        end
        sent = new[CHAINS * cycles];
        seen = new[CHAINS * cycles];
        foreach (sent[index]) begin
            sent[index] = 1'($urandom);
        end
        scan_in = '0;
    end

    // Shift the pattern in and record what comes out
    initial begin
        @(negedge clk);
        $display("scan: shifting %0d chains for %0d clocks", CHAINS, cycles);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = sent[chain * cycles + cycle];
            end
            @(posedge clk);
            #1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain * cycles + cycle] = scan_out[chain];
            end
            if (cycle % 1000 == 999) begin
                $display("scan: %0d clocks", cycle + 1);
            end
            @(negedge clk);
        end
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            check_chain(chain);
        end
        if (failures == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL");
        end
        $finish;
    end

    // Compare one chain, and on a miss look for the length that fits
    task automatic check_chain(input int chain);
        int base;
        int compared;
        int first_miss;
        int found_length;
        bit found_invert;

        if (length[chain] == 0) begin
            $display("scan: chain %0d not checked", chain);
            failures++;
            return;
        end
        base = chain * cycles;
        compared = 0;
        first_miss = -1;
        for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
            compared++;
            if (seen[base + cycle] != (sent[base + cycle - length[chain] + 1] ^ invert[chain]) && first_miss < 0) begin
                first_miss = cycle;
            end
        end
        if (first_miss < 0) begin
            $display("scan: chain %0d passed, length %0d, %0s, %0d bits compared",
                     chain, length[chain], invert[chain] ? "inverting" : "not inverting", compared);
            return;
        end
        failures++;
        found_length = 0;
        for (int trial = 1; trial + extra <= cycles && found_length == 0; trial++) begin
            for (int polarity = 0; polarity < 2 && found_length == 0; polarity++) begin
                bit fits;
                fits = 1;
                for (int cycle = trial - 1; cycle < cycles && fits; cycle++) begin
                    fits = seen[base + cycle] == (sent[base + cycle - trial + 1] ^ 1'(polarity));
                end
                if (fits) begin
                    found_length = trial;
                    found_invert = 1'(polarity);
                end
            end
        end
        if (found_length > 0) begin
            $display("scan: chain %0d FAILED, expected length %0d %0s, the pattern came out after %0d clocks %0s",
                     chain, length[chain], invert[chain] ? "inverting" : "not inverting",
                     found_length, found_invert ? "inverted" : "not inverted");
        end else begin
            $display("scan: chain %0d FAILED, expected length %0d, first miss after clock %0d, and no length fits",
                     chain, length[chain], first_miss + 1);
        end
    endtask

endmodule
