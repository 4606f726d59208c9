// ==================================================================
// fulnek_lane_tb.sv
// Self-checking testbench of the lane partition
// ==================================================================

`timescale 1ns/1ps

module fulnek_lane_tb;

    // ==================================================================
    // Sizes and limits
    // ==================================================================
    localparam int SLICE_WORDS    = 1 << 18;
    localparam int COEFF_WORDS    = 1 << 20;
    localparam int MAX_SLICES     = 256;
    localparam int IN_CREDITS     = 8;
    localparam int OUT_CREDITS    = 8;
    localparam int WATCHDOG       = 20000;
    localparam int IDLE_TAIL      = 200;
    localparam int PARTNER_WINDOW = 1500;
    localparam int MAX_MISMATCHES = 8;
    localparam real RESET_MIN_NS  = 120.0;

    // ==================================================================
    // Lane ports
    // ==================================================================
    logic        clk;
    logic        rst_n;
    logic        scan_en;
    logic        test_mode;
    logic [3:0]  scan_in;
    logic [3:0]  scan_out;
    logic        slc_valid;
    logic        slc_stream;
    logic [11:0] slc_width;
    logic        slc_short;
    logic [23:0] slc_bytes;
    logic [1:0]  slc_done;
    logic        in_valid;
    logic        in_stream;
    logic [63:0] in_data;
    logic [1:0]  in_credit;
    logic        out_valid;
    logic        out_stream;
    logic [15:0] out_coeff;
    logic        out_last;
    logic [1:0]  out_credit;

    fulnek_lane dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .slc_valid  (slc_valid),
        .slc_stream (slc_stream),
        .slc_width  (slc_width),
        .slc_short  (slc_short),
        .slc_bytes  (slc_bytes),
        .slc_done   (slc_done),
        .in_valid   (in_valid),
        .in_stream  (in_stream),
        .in_data    (in_data),
        .in_credit  (in_credit),
        .out_valid  (out_valid),
        .out_stream (out_stream),
        .out_coeff  (out_coeff),
        .out_last   (out_last),
        .out_credit (out_credit)
    );

    int monitor_errors;
    int monitor_credit_stalls;

    fulnek_lane_tb_monitor u_monitor (
        .clk        (clk),
        .rst_n      (rst_n),
        .slc_valid  (slc_valid),
        .slc_stream (slc_stream),
        .slc_done   (slc_done),
        .in_valid   (in_valid),
        .in_stream  (in_stream),
        .in_credit  (in_credit),
        .out_valid  (out_valid),
        .out_stream (out_stream),
        .out_last   (out_last),
        .out_credit (out_credit),
        .errors     (monitor_errors),
        .stalls     (monitor_credit_stalls)
    );

    // ==================================================================
    // Run options
    // ==================================================================
    string case_name;
    string case_dir;
    real   period_ns;
    int    seed;
    int    stall_pct;
    int    holds;
    int    resets;
    int    together;
    int    tail_noise;
    int    late_tail;
    int    extra_words;
    int    figure;
    int    max_cycles;

    // ==================================================================
    // Case data
    // ==================================================================
    logic [63:0] slice_mem [SLICE_WORDS];
    logic [15:0] coeff_mem [COEFF_WORDS];
    logic [31:0] info_mem  [4];

    int slice_count;
    int total_coeffs;
    int total_bins;
    int slice_width  [MAX_SLICES];
    bit slice_short  [MAX_SLICES];
    int slice_stream [MAX_SLICES];
    int slice_bytes  [MAX_SLICES];
    int slice_data   [MAX_SLICES];
    int slice_coeff  [MAX_SLICES];
    int slice_total  [MAX_SLICES];
    int stream_list  [2][MAX_SLICES];
    int stream_len   [2];

    // ==================================================================
    // Per-stream state of the top model
    // ==================================================================
    int queue_pos     [2];
    bit busy          [2];
    int current       [2];
    int words_total   [2];
    int words_sent    [2];
    int words_freed   [2];
    int in_credits    [2];
    int coeff_index   [2];
    int mismatches    [2];
    int command_cycle [2];
    int held          [2];
    int start_wait    [2];
    int coeff_cycle   [2];
    int command_bytes [2];
    int tail_delay    [2];

    int  cycle;
    int  errors;
    int  progress_cycle;
    int  first_command;
    int  last_done;
    int  slices_done;
    int  coeffs_checked;
    int  early_finishes;
    int  long_holds;
    int  in_turn;
    int  in_hold       [2];
    int  out_hold      [2];
    int  partner_wait  [2];
    bit  long_hold     [2];
    int  pair_left;
    bit  pair_first;
    bit  started;
    bit  finished;
    int  tail_left;
    int  reset_asked;
    int  reset_served;
    int  resets_seen;
    int  reset_trigger;
    bit  post_reset_hold;
    int  post_reset_start;
    int  restart_coeffs;
    int  restart_cycle;
    int  spurious_stream;
    int  spurious_until;
    logic [31:0] rng_state;

    // ==================================================================
    // Helpers
    // ==================================================================
    function automatic logic [31:0] random_bits();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 17);
        rng_state = rng_state ^ (rng_state << 5);
        return rng_state;
    endfunction

    function automatic int random_below(input int limit);
        logic [31:0] bits;
        bits = random_bits();
        return (limit <= 1) ? 0 : int'(bits % 32'(limit));
    endfunction

    function automatic bit chance(input int percent);
        return random_below(100) < percent;
    endfunction

    task automatic fail(input string text);
        errors++;
        if (errors <= 40) begin
            $display("BENCH ERROR cycle %0d: %s", cycle, text);
        end
    endtask

    // Component, band, row and column of a coefficient in decode order
    function automatic string position(input int width, input bit short_slice, input int index);
        int    level [13] = '{4, 4, 4, 4, 3, 3, 3, 2, 2, 2, 1, 1, 1};
        string band_name [13] = '{"LL4", "HL4", "LH4", "HH4", "HL3", "LH3", "HH3",
                                  "HL2", "LH2", "HH2", "HL1", "LH1", "HH1"};
        string component_name [3] = '{"Y", "Cb", "Cr"};
        int    rows = short_slice ? 16 : 32;
        int    rest = index;
        int    component;
        int    band;
        int    component_width;
        int    band_width;

        for (component = 0; component < 2; component++) begin
            component_width = (component == 0) ? width : width / 2;
            if (rest < component_width * rows) begin
                break;
            end
            rest -= component_width * rows;
        end
        component_width = (component == 0) ? width : width / 2;

        for (band = 0; band < 12; band++) begin
            band_width = component_width >> level[band];
            if (rest < band_width * (rows >> level[band])) begin
                break;
            end
            rest -= band_width * (rows >> level[band]);
        end
        band_width = component_width >> level[band];
        if (band_width == 0) begin
            return "outside the slice";
        end

        return $sformatf("component %s band %0d (%s) row %0d column %0d",
                         component_name[component], band, band_name[band],
                         rest / band_width, rest % band_width);
    endfunction

    // ==================================================================
    // Case loading
    // ==================================================================
    function automatic bit file_exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            return 1'b0;
        end
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic load_case(output bit ok);
        string base;
        int    word;
        int    coeff;
        int    rows;

        ok   = 1'b0;
        base = {case_dir, "/", case_name};
        foreach (slice_mem[i]) slice_mem[i] = '1;
        foreach (coeff_mem[i]) coeff_mem[i] = '0;
        foreach (info_mem[i])  info_mem[i]  = '0;

        if (!file_exists({base, "/slices.hex"}) || !file_exists({base, "/coeffs.hex"}) ||
            !file_exists({base, "/info.hex"})) begin
            $display("BENCH ERROR: case files missing under %s", base);
            return;
        end
        $readmemh({base, "/slices.hex"}, slice_mem);
        $readmemh({base, "/coeffs.hex"}, coeff_mem);
        $readmemh({base, "/info.hex"}, info_mem);

        // Slice records
        slice_count   = 0;
        stream_len[0] = 0;
        stream_len[1] = 0;
        word  = 0;
        coeff = 0;
        while (slice_mem[word] != '1) begin
            if (slice_count == MAX_SLICES) begin
                $display("BENCH ERROR: more than %0d slices in %s", MAX_SLICES, base);
                return;
            end
            slice_width[slice_count]  = int'(slice_mem[word][11:0]);
            slice_short[slice_count]  = slice_mem[word][12];
            slice_stream[slice_count] = int'(slice_mem[word][13]);
            slice_bytes[slice_count]  = int'(slice_mem[word][47:24]);
            slice_data[slice_count]   = word + 1;
            rows                      = slice_short[slice_count] ? 16 : 32;
            slice_total[slice_count]  = 2 * slice_width[slice_count] * rows;
            slice_coeff[slice_count]  = coeff;
            if (slice_width[slice_count] < 256 || slice_width[slice_count] > 2048 ||
                slice_width[slice_count] % 32 != 0) begin
                $display("BENCH ERROR: slice %0d of %s has width %0d outside the format",
                         slice_count, base, slice_width[slice_count]);
                return;
            end
            stream_list[slice_stream[slice_count]][stream_len[slice_stream[slice_count]]] = slice_count;
            stream_len[slice_stream[slice_count]]++;
            coeff += slice_total[slice_count];
            word  += 1 + (slice_bytes[slice_count] + 7) / 8;
            slice_count++;
            if (word >= SLICE_WORDS || coeff > COEFF_WORDS) begin
                $display("BENCH ERROR: %s exceeds the testbench arrays", base);
                return;
            end
        end

        // Totals must agree with the records
        total_coeffs = int'(info_mem[1]);
        total_bins   = int'(info_mem[2]);
        if (slice_count == 0 || int'(info_mem[0]) != slice_count || total_coeffs != coeff) begin
            $display("BENCH ERROR: %s holds %0d slices and %0d coefficients, info.hex says %0d and %0d",
                     base, slice_count, coeff, info_mem[0], info_mem[1]);
            return;
        end
        ok = 1'b1;
    endtask

    // ==================================================================
    // Stream bookkeeping
    // ==================================================================
    task automatic restart_streams();
        for (int s = 0; s < 2; s++) begin
            queue_pos[s]     = 0;
            busy[s]          = 1'b0;
            current[s]       = 0;
            words_total[s]   = 0;
            words_sent[s]    = 0;
            words_freed[s]   = 0;
            in_credits[s]    = IN_CREDITS;
            coeff_index[s]   = 0;
            mismatches[s]    = 0;
            command_cycle[s] = 0;
            held[s]          = 0;
            start_wait[s]    = 0;
            coeff_cycle[s]   = 0;
            command_bytes[s] = 0;
            tail_delay[s]    = 0;
        end
        slices_done    = 0;
        coeffs_checked = 0;
        pair_left      = 0;
        for (int s = 0; s < 2; s++) begin
            in_hold[s]      = 0;
            out_hold[s]     = 0;
            partner_wait[s] = 0;
            long_hold[s]    = 1'b0;
        end
        restart_coeffs = 0;
    endtask

    function automatic bit pending(input int s);
        return queue_pos[s] < stream_len[s];
    endfunction

    // Stream that the first command after a restart goes to
    function automatic int lead_stream();
        return (stream_len[0] > 0) ? 0 : 1;
    endfunction

    // ==================================================================
    // Port drive
    // ==================================================================
    task automatic drive_quiet();
        slc_valid  <= 1'b0;
        in_valid   <= 1'b0;
        out_credit <= 2'b00;

        // Idle payloads carry noise, except in the figure run that gives power activity
        if (figure == 0) begin
            slc_stream <= 1'(random_below(2));
            slc_width  <= 12'(random_below(4096));
            slc_short  <= 1'(random_below(2));
            slc_bytes  <= 24'(random_bits());
            in_stream  <= 1'(random_below(2));
            in_data    <= {random_bits(), random_bits()};
        end
    endtask

    // Every transfer request asserted while the lane is held in reset
    task automatic drive_in_reset();
        slc_valid  <= 1'b1;
        slc_stream <= 1'(random_below(2));
        slc_width  <= 12'(256 + 32 * random_below(8));
        slc_short  <= 1'(random_below(2));
        slc_bytes  <= chance(50) ? 24'd0 : 24'(random_below(4096));
        in_valid   <= 1'b1;
        in_stream  <= 1'(random_below(2));
        in_data    <= {random_bits(), random_bits()};
        out_credit <= 2'b11;
    endtask

    task automatic send_command(input int s);
        int index;
        index = stream_list[s][queue_pos[s]];
        queue_pos[s]++;
        busy[s]          = 1'b1;
        current[s]       = index;
        command_bytes[s] = slice_bytes[index];
        if (extra_words > 0) begin
            command_bytes[s] = ((slice_bytes[index] + 7) / 8 + extra_words) * 8 - random_below(8);
        end
        words_total[s]   = (command_bytes[s] + 7) / 8;
        words_sent[s]    = 0;
        words_freed[s]   = 0;
        coeff_index[s]   = 0;
        mismatches[s]    = 0;
        command_cycle[s] = cycle;
        coeff_cycle[s]   = cycle;
        tail_delay[s]    = 300 + random_below(300);
        if (first_command < 0) begin
            first_command = cycle;
        end
        slc_valid  <= 1'b1;
        slc_stream <= 1'(s);
        slc_width  <= 12'(slice_width[index]);
        slc_short  <= slice_short[index];
        slc_bytes  <= 24'(command_bytes[s]);
    endtask

    task automatic send_word(input int s);
        logic [63:0] word;
        logic [63:0] beyond;
        int          tail_bytes;

        // Zero bytes appended to a slice decode exactly as the pad bits past its end
        if (words_sent[s] < (slice_bytes[current[s]] + 7) / 8) begin
            word = slice_mem[slice_data[current[s]] + words_sent[s]];
            if (extra_words > 0 && words_sent[s] == (slice_bytes[current[s]] + 7) / 8 - 1 &&
                slice_bytes[current[s]] % 8 != 0) begin
                word = word & ~(~64'd0 << (8 * (slice_bytes[current[s]] % 8)));
            end
        end else begin
            word = 64'd0;
        end

        // Bytes past the slice end carry whatever follows in memory
        tail_bytes = command_bytes[s] % 8;
        if (tail_noise != 0 && words_sent[s] == words_total[s] - 1 && tail_bytes != 0) begin
            beyond = ~64'd0 << (8 * tail_bytes);
            word   = word | (beyond & {random_bits(), random_bits()});
        end

        in_valid  <= 1'b1;
        in_stream <= 1'(s);
        in_data   <= word;
        words_sent[s]++;
        in_credits[s]--;
    endtask

    // ==================================================================
    // Output sampling
    // ==================================================================
    task automatic take_credits();
        for (int s = 0; s < 2; s++) begin
            if (in_credit[s]) begin
                progress_cycle = cycle;
                if (in_credits[s] < IN_CREDITS) begin
                    in_credits[s]++;
                end
                if (busy[s]) begin
                    words_freed[s]++;
                end
            end
        end
    endtask

    task automatic take_coefficient();
        int  s;
        int  index;
        int  expected;
        bit  last_expected;
        if (!out_valid) begin
            return;
        end
        progress_cycle = cycle;
        restart_coeffs++;
        s = int'(out_stream);
        partner_wait[s] = 0;
        held[s]++;
        if (!busy[s]) begin
            return;
        end
        index = current[s];
        if (coeff_index[s] >= slice_total[index]) begin
            fail($sformatf("slice %0d stream %0d: coefficient %0d beyond the %0d of the slice",
                           index, s, coeff_index[s], slice_total[index]));
            coeff_index[s]++;
            return;
        end

        expected      = int'(coeff_mem[slice_coeff[index] + coeff_index[s]]);
        last_expected = (coeff_index[s] == slice_total[index] - 1);
        if (out_coeff != 16'(expected)) begin
            mismatches[s]++;
            if (mismatches[s] <= MAX_MISMATCHES) begin
                fail($sformatf("case %s slice %0d stream %0d coefficient %0d (%s): expected %0d (0x%04h), seen %0d (0x%04h)",
                               case_name, index, s, coeff_index[s],
                               position(slice_width[index], slice_short[index], coeff_index[s]),
                               $signed(16'(expected)), 16'(expected), $signed(out_coeff), out_coeff));
            end else begin
                errors++;
            end
        end
        coeff_cycle[s] = cycle;
        if (last_expected && words_sent[s] < words_total[s]) begin
            early_finishes++;
        end
        if (out_last != last_expected) begin
            fail($sformatf("case %s slice %0d stream %0d coefficient %0d of %0d: out_last=%0b",
                           case_name, index, s, coeff_index[s], slice_total[index], out_last));
        end
        coeff_index[s]++;
        coeffs_checked++;
    endtask

    task automatic take_done();
        int index;
        for (int s = 0; s < 2; s++) begin
            if (slc_done[s] && busy[s]) begin
                progress_cycle = cycle;
                index = current[s];
                if (coeff_index[s] != slice_total[index]) begin
                    fail($sformatf("slice %0d stream %0d: slc_done after %0d of %0d coefficients",
                                   index, s, coeff_index[s], slice_total[index]));
                end
                if (words_sent[s] != words_total[s] || words_freed[s] != words_total[s]) begin
                    fail($sformatf("slice %0d stream %0d: slc_done with %0d of %0d words sent and %0d freed",
                                   index, s, words_sent[s], words_total[s], words_freed[s]));
                end
                if (mismatches[s] > MAX_MISMATCHES) begin
                    $display("BENCH ERROR: slice %0d stream %0d had %0d mismatching coefficients in all",
                             index, s, mismatches[s]);
                end
                busy[s]   = 1'b0;
                last_done = cycle;
                slices_done++;
                start_wait[s] = (figure != 0 || together != 0) ? 0 : random_below(1 + stall_pct);
            end
        end
    endtask

    // ==================================================================
    // Transfer decisions
    // ==================================================================
    // Holds stop one stream's input words or output credits for a while. A
    // few hold one stream's credits longer than the partner check below and
    // leave the other stream free meanwhile, so a stream that waits behind
    // its held partner is found.
    task automatic update_holds();
        for (int s = 0; s < 2; s++) begin
            if (in_hold[s] > 0) begin
                in_hold[s]--;
            end else if (holds != 0 && !long_hold[1 - s] && chance(1)) begin
                in_hold[s] = random_below(400);
            end
            if (out_hold[s] > 0) begin
                out_hold[s]--;
            end else if (holds != 0 && !long_hold[1 - s] && random_below(4000) == 0) begin
                out_hold[s]      = 2 * PARTNER_WINDOW;
                long_hold[s]     = 1'b1;
                long_holds++;
                in_hold[1 - s]   = 0;
                out_hold[1 - s]  = 0;
            end else if (holds != 0 && !long_hold[1 - s] && chance(1)) begin
                out_hold[s] = random_below(400);
            end
            if (out_hold[s] == 0) begin
                long_hold[s] = 1'b0;
            end
        end
    endtask

    // A stream whose partner is held keeps going, because the lane has one
    // output queue per stream
    task automatic check_partner();
        for (int s = 0; s < 2; s++) begin
            if (!busy[s] || coeff_index[s] >= slice_total[current[s]] || post_reset_hold || !long_hold[1 - s]) begin
                partner_wait[s] = 0;
            end else begin
                partner_wait[s]++;
            end
            if (partner_wait[s] > PARTNER_WINDOW) begin
                fail($sformatf("stream %0d made no progress for %0d cycles while stream %0d was held (slice %0d coefficient %0d)",
                               s, PARTNER_WINDOW, 1 - s, current[s], coeff_index[s]));
                partner_wait[s] = 0;
            end
        end
    endtask

    task automatic return_credits();
        logic [1:0] credit;
        credit = 2'b00;
        if (post_reset_hold) begin
            if ((held[lead_stream()] >= OUT_CREDITS && cycle - post_reset_start > 64) ||
                cycle - post_reset_start > 5000) begin
                post_reset_hold = 1'b0;
            end
        end
        for (int s = 0; s < 2; s++) begin
            if (held[s] > 0 && out_hold[s] == 0 && !post_reset_hold && !chance(stall_pct)) begin
                held[s]--;
                credit[s] = 1'b1;
            end
        end
        out_credit <= credit;
    endtask

    function automatic bit may_command(input int s);
        if (busy[s] || !pending(s) || start_wait[s] > 0) begin
            return 1'b0;
        end
        if (s == spurious_stream && cycle < spurious_until) begin
            return 1'b0;
        end
        if (together != 0) begin
            return pair_left > 0;
        end
        return 1'b1;
    endfunction

    task automatic choose_command();
        int first;
        for (int s = 0; s < 2; s++) begin
            if (start_wait[s] > 0 && !busy[s]) begin
                start_wait[s]--;
            end
        end

        // Paired starts: both streams idle, commands in consecutive cycles
        if (together != 0 && pair_left == 0 && !busy[0] && !busy[1] && (pending(0) || pending(1))) begin
            pair_left  = int'(pending(0)) + int'(pending(1));
            pair_first = 1'(random_below(2));
        end

        first = (together != 0) ? int'(pair_first) : random_below(2);
        for (int k = 0; k < 2; k++) begin
            int s;
            s = (first + k) % 2;
            if (may_command(s) && (figure != 0 || together != 0 || !chance(stall_pct))) begin
                send_command(s);
                if (together != 0) begin
                    pair_left--;
                end
                return;
            end
        end
    endtask

    // With late tails the last word of a slice waits until the stream has sent
    // every coefficient or has stalled for it, so a decoder that did not need
    // the word must still hold slc_done until the word is freed.
    function automatic bit may_send(input int s);
        if (!busy[s] || command_cycle[s] >= cycle || words_sent[s] >= words_total[s] || in_credits[s] == 0) begin
            return 1'b0;
        end
        if (late_tail != 0 && words_sent[s] == words_total[s] - 1) begin
            return coeff_index[s] >= slice_total[current[s]] ||
                   cycle - coeff_cycle[s] > tail_delay[s];
        end
        return 1'b1;
    endfunction

    task automatic choose_word();
        if (chance(stall_pct)) begin
            return;
        end
        for (int k = 0; k < 2; k++) begin
            int s;
            s = (in_turn + k) % 2;
            if (in_hold[s] == 0 && may_send(s)) begin
                send_word(s);
                in_turn = 1 - s;
                return;
            end
        end
    endtask

    // ==================================================================
    // Mid-slice resets
    // ==================================================================
    // Even resets cut a slice after a random share of its coefficients,
    // odd ones fall early, while the decoders are still priming.
    task automatic plan_reset();
        int share;
        if (resets_seen >= resets) begin
            reset_trigger = -1;
            return;
        end
        if (resets_seen % 2 == 0) begin
            share         = 10 + random_below(80);
            reset_trigger = 1 + (slice_total[stream_list[lead_stream()][0]] * share) / 100;
        end else begin
            reset_trigger = 0;
        end
    endtask

    function automatic bit reset_due();
        if (reset_trigger < 0 || reset_asked != reset_served) begin
            return 1'b0;
        end
        if (reset_trigger > 0) begin
            return restart_coeffs >= reset_trigger;
        end
        return cycle >= restart_cycle;
    endfunction

    // ==================================================================
    // Clock, reset and synchronizer
    // ==================================================================
    logic port_rst_n;
    logic sync_stage1;

    // Lane reset as the top's synchronizer gives it: asserted asynchronously, released on clk
    always @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            sync_stage1 <= 1'b0;
            rst_n       <= 1'b0;
        end else begin
            sync_stage1 <= 1'b1;
            rst_n       <= sync_stage1;
        end
    end

    task automatic pulse_port_reset(input real extra_ns);
        port_rst_n = 1'b0;
        #(RESET_MIN_NS + extra_ns);
        port_rst_n = 1'b1;
    endtask

    // ==================================================================
    // Main sequence
    // ==================================================================
    initial begin
        bit ok;

        clk         = 1'b0;
        port_rst_n  = 1'b1;
        sync_stage1 = 1'b0;
        rst_n       = 1'b0;
        scan_en     = 1'b0;
        test_mode   = 1'b0;
        scan_in     = 4'b0000;
        slc_valid   = 1'b0;
        slc_stream  = 1'b0;
        slc_width   = 12'd0;
        slc_short   = 1'b0;
        slc_bytes   = 24'd0;
        in_valid    = 1'b0;
        in_stream   = 1'b0;
        in_data     = 64'd0;
        out_credit  = 2'b00;

        if (!$value$plusargs("case=%s", case_name)) begin
            case_name = "";
        end
        if (!$value$plusargs("case_dir=%s", case_dir)) begin
            case_dir = "tests/cases";
        end
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 8.62;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("figure=%d", figure)) begin
            figure = 0;
        end
        if (!$value$plusargs("stall=%d", stall_pct)) begin
            stall_pct = (figure != 0) ? 0 : 10;
        end
        if (!$value$plusargs("holds=%d", holds)) begin
            holds = 0;
        end
        if (!$value$plusargs("resets=%d", resets)) begin
            resets = 0;
        end
        if (!$value$plusargs("together=%d", together)) begin
            together = 0;
        end
        if (!$value$plusargs("tail_noise=%d", tail_noise)) begin
            tail_noise = 0;
        end
        if (!$value$plusargs("late_tail=%d", late_tail)) begin
            late_tail = 0;
        end
        if (!$value$plusargs("extra_words=%d", extra_words)) begin
            extra_words = 0;
        end
        if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
            max_cycles = 4000000;
        end

        rng_state        = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
        if (rng_state == 32'd0) begin
            rng_state = 32'd1;
        end
        cycle            = 0;
        errors           = 0;
        progress_cycle   = 0;
        early_finishes   = 0;
        long_holds       = 0;
        first_command    = -1;
        last_done        = 0;
        in_turn          = 0;
        started          = 1'b0;
        finished         = 1'b0;
        tail_left        = IDLE_TAIL;
        reset_asked      = 0;
        reset_served     = 0;
        resets_seen      = 0;
        reset_trigger    = -1;
        post_reset_hold  = 1'b0;
        post_reset_start = 0;
        restart_cycle    = 0;
        spurious_stream  = -1;
        spurious_until   = 0;
        restart_streams();

        if (case_name == "") begin
            $display("BENCH ERROR: no +case=NAME given");
            $display("BENCH FAIL");
            $finish;
        end
        load_case(ok);
        if (!ok) begin
            $display("BENCH FAIL");
            $finish;
        end
        if (resets > 0 && slice_total[stream_list[lead_stream()][0]] < 16) begin
            $display("BENCH ERROR: case %s is too small for mid-slice resets", case_name);
            $display("BENCH FAIL");
            $finish;
        end
        $display("RUN case=%s seed=%0d period=%0.3f ns stall=%0d%% holds=%0d resets=%0d together=%0d tail_noise=%0d late_tail=%0d extra_words=%0d slices=%0d coefficients=%0d bins=%0d",
                 case_name, seed, period_ns, stall_pct, holds, resets, together, tail_noise, late_tail, extra_words,
                 slice_count, total_coeffs, total_bins);
        plan_reset();

        fork
            forever begin
                #(period_ns / 2.0) clk = ~clk;
            end
            begin
                // Power-on reset at the minimum length
                #(period_ns * 0.3);
                pulse_port_reset(0.0);

                // Mid-slice resets, asserted anywhere within a cycle
                forever begin
                    wait (reset_asked != reset_served);
                    #(period_ns * (0.05 + 0.9 * random_below(1000) / 1000.0));
                    pulse_port_reset((reset_served == 0) ? 0.0 : real'(random_below(100)));
                    reset_served++;
                end
            end
        join_none
    end

    // ==================================================================
    // Top model, one step per clock edge
    // ==================================================================
    always @(posedge clk) begin
        cycle++;
        if (cycle > max_cycles) begin
            fail($sformatf("run still going after %0d cycles", max_cycles));
            finish_run();
        end

        if (!rst_n) begin
            if (started) begin
                restart_streams();
            end

            // The lane leaves reset after this edge, so the first command goes out now
            if (sync_stage1) begin
                drive_quiet();
                started         = 1'b1;
                progress_cycle  = cycle;
                post_reset_hold = (resets_seen > 0);
                post_reset_start = cycle;
                if (resets_seen > 0 && slice_count > 1) begin
                    spurious_stream = 1 - lead_stream();
                    spurious_until  = cycle + 200;
                end
                send_command(lead_stream());
                if (together != 0 && pending(1 - lead_stream())) begin
                    pair_left  = 1;
                    pair_first = 1'(1 - lead_stream());
                end
                if (figure == 0 && together == 0) begin
                    start_wait[1 - lead_stream()] = random_below(1 + 4 * stall_pct);
                end
                restart_cycle = cycle + 2 + random_below(300);
            end else begin
                drive_in_reset();
            end
        end else if (started) begin
            drive_quiet();

            take_credits();
            take_coefficient();
            take_done();

            if (reset_due()) begin
                reset_asked++;
                resets_seen++;
                $display("RESET %0d requested at cycle %0d after %0d coefficients", resets_seen, cycle, restart_coeffs);
                plan_reset();
            end

            check_partner();
            update_holds();
            return_credits();
            if (!finished) begin
                choose_command();
                choose_word();
            end

            if (!finished && !busy[0] && !busy[1] && !pending(0) && !pending(1)) begin
                finished = 1'b1;
                if (resets_seen < resets) begin
                    fail($sformatf("case ended before reset %0d of %0d could be applied", resets_seen + 1, resets));
                end
            end
            if (finished) begin
                progress_cycle = cycle;
                tail_left--;
                if (tail_left == 0) begin
                    finish_run();
                end
            end

            if (cycle - progress_cycle > WATCHDOG) begin
                fail($sformatf("no progress for %0d cycles: stream 0 busy=%0b slice %0d coefficient %0d words %0d/%0d freed %0d, stream 1 busy=%0b slice %0d coefficient %0d words %0d/%0d freed %0d",
                               cycle - progress_cycle,
                               busy[0], current[0], coeff_index[0], words_sent[0], words_total[0], words_freed[0],
                               busy[1], current[1], coeff_index[1], words_sent[1], words_total[1], words_freed[1]));
                finish_run();
            end
        end
    end

    // ==================================================================
    // Verdict
    // ==================================================================
    task automatic finish_run();
        int cycles;
        int total;

        if (coeffs_checked != total_coeffs) begin
            fail($sformatf("%0d of %0d coefficients checked", coeffs_checked, total_coeffs));
        end
        if (slices_done != slice_count) begin
            fail($sformatf("%0d of %0d slices completed", slices_done, slice_count));
        end

        cycles = last_done - first_command;
        $display("FIGURE cycles %0d", cycles);
        if (figure != 0 && resets == 0 && cycles > 0) begin
            $display("FIGURE lane_bins_per_kcycle %0d", (longint'(total_bins) * 1000) / cycles);
        end

        $display("STATS credit_stall_cycles=%0d slices_decoded_before_last_word=%0d long_holds=%0d",
                 monitor_credit_stalls, early_finishes, long_holds);
        total = errors + monitor_errors;
        $display("SUMMARY case=%s seed=%0d slices=%0d coefficients=%0d cycles=%0d resets=%0d errors=%0d",
                 case_name, seed, slices_done, coeffs_checked, cycles, resets_seen, total);
        if (total == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

endmodule
