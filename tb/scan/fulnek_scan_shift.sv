// ==================================================================
// fulnek_scan_shift.sv
// Shift driver and checker for chains on one clock
// ==================================================================

module fulnek_scan_shift #(
    parameter int      CHAINS = 4,
    parameter int      FIRST  = 0,
    parameter string   CLOCK  = "clk",
    parameter realtime PERIOD = 40ns,
    parameter realtime PHASE  = 0ns
) (
    output logic              clock,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out,
    output logic              done,
    output int                failures
);

    int   length   [CHAINS];
    int   cycles;
    int   extra;
    bit   pattern  [];
    bit   observed [];
    int   shifts;

    // ==============================================================
    // Patterns
    // ==============================================================

    // Runs of zeros and ones from 1 to 16 bits long, drawn from a
    // 16-bit LFSR seeded per chain, so that a link between two chains
    // or a missing or extra stage shows as a shifted or foreign stream
    function automatic void make_pattern(int chain, int size);
        logic [15:0] lfsr;
        bit          value;
        int          run;
        int          t;

        lfsr  = 16'hACE1 ^ 16'(chain * 16'h3B17 + 1);
        value = chain[0];
        t     = 0;
                while (t < size) begin
            lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
            run  = 1 + int'(lfsr[3:0]);
            for (int i = 0; i < run && t < size; i++) begin
                pattern[(chain - FIRST) * (cycles + 1) + t] = value;
                t++;
            end
            value = !value;
        end
    endfunction

    initial begin
        if (!$value$plusargs("extra=%d", extra)) begin
            extra = 200;
        end
        cycles = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if (!$value$plusargs($sformatf("length_%0d=%%d", FIRST + c), length[c])) begin
                $display("SCAN FAIL: no +length_%0d given", FIRST + c);
                $finish;
            end
            if (length[c] + extra > cycles) begin
                cycles = length[c] + extra;
            end
        end
        pattern  = new[CHAINS * (cycles + 1)];
        observed = new[CHAINS * (cycles + 1)];
        for (int c = 0; c < CHAINS; c++) begin
            make_pattern(FIRST + c, cycles + 1);
        end
    end

    // ==============================================================
    // Clock, drive and capture
    // ==============================================================

    // Scan input changes and scan output is sampled on the falling
    // edge, half a period away from the shifting edge
    initial begin
        clock    = 1'b0;
        done     = 1'b0;
        failures = 0;
        shifts   = 0;
        #1ps;
        for (int c = 0; c < CHAINS; c++) begin
            scan_in[c] = pattern[c * (cycles + 1) + 0];
        end
        #(PHASE);
        while (shifts < cycles) begin
            #(PERIOD / 2) clock = 1'b1;
            shifts++;
            #(PERIOD / 2) clock = 1'b0;
            for (int c = 0; c < CHAINS; c++) begin
                observed[c * (cycles + 1) + shifts] = scan_out[c];
                scan_in[c] = pattern[c * (cycles + 1) + shifts];
            end
        end
        judge();
        done = 1'b1;
    end

    // ==============================================================
    // Judgement
    // ==============================================================

    // The output after shift k must be the input of shift k - length.
    // The smallest delay that explains the whole tail is reported too.
    function automatic bit delay_fits(int c, int delay);
        for (int k = (delay > 0) ? delay : 1; k <= cycles; k++) begin
            if (observed[c * (cycles + 1) + k] != pattern[c * (cycles + 1) + k - delay]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic void judge();
        int errors;
        int measured;
        int compared;
        int run;
        int longest [2];
        bit good;

        for (int c = 0; c < CHAINS; c++) begin
            errors   = 0;
            compared = 0;
            for (int k = length[c]; k <= cycles; k++) begin
                compared++;
                if (observed[c * (cycles + 1) + k] != pattern[c * (cycles + 1) + k - length[c]]) begin
                    errors++;
                end
            end

            // The compared part of the pattern must hold runs of both values
            longest = '{0, 0};
            run     = 0;
            for (int k = 0; k <= cycles - length[c]; k++) begin
                if (k > 0 && pattern[c * (cycles + 1) + k] == pattern[c * (cycles + 1) + k - 1]) begin
                    run++;
                end else begin
                    run = 1;
                end
                if (run > longest[pattern[c * (cycles + 1) + k]]) begin
                    longest[pattern[c * (cycles + 1) + k]] = run;
                end
            end

            measured = -1;
            for (int delay = 0; delay <= cycles - extra / 2; delay++) begin
                if (delay_fits(c, delay)) begin
                    measured = delay;
                    break;
                end
            end
            good = errors == 0 && compared >= extra && measured == length[c]
                   && longest[0] >= 8 && longest[1] >= 8;
            if (!good) begin
                failures++;
            end
            $display("chain %2d  %-4s  length %5d  measured %5d  compared %4d  runs %2d/%2d  mismatches %4d  %s",
                     FIRST + c, CLOCK, length[c], measured, compared, longest[0], longest[1], errors,
                     good ? "PASS" : "FAIL");
        end
    endfunction

endmodule
