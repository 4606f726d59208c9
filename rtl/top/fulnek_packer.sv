// ==================================================================
// fulnek_packer.sv
// Coefficient packing and write combining for two lanes
// ==================================================================

module fulnek_packer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Slice start
    input  logic        cmd_valid,
    input  logic [1:0]  cmd_stream,

    // Coefficients from two lanes
    input  logic [1:0]  coeff_valid,
    input  logic [1:0]  coeff_stream,
    input  logic [31:0] coeff_value,
    input  logic [1:0]  coeff_last,
    output logic [3:0]  coeff_credit,

    // Write master
    output logic [3:0]  burst_ready,
    output logic [63:0] burst_flags,
    input  logic        read_request,
    input  logic [1:0]  read_stream,
    input  logic [3:0]  read_beat,
    output logic        read_grant,
    input  logic        burst_done,
    input  logic [1:0]  burst_stream,
    output logic [63:0] read_data,

    // Stream drained
    output logic [3:0]  stream_idle
);

    // Credits are returned while the ring keeps room for everything that
    // the lane may still send: 8 coefficients in flight and 3 in assembly
    localparam logic [6:0] CREDIT_LIMIT = 7'd61;

    logic [3:0]  arrival;
    logic [3:0]  complete;
    logic [3:0]  zero_word;
    logic [15:0] value      [4];

    logic [1:0]  asm_count  [4];
    logic [3:0]  asm_zero;
    logic [3:0]  wait_valid;
    logic [63:0] wait_data  [4];
    logic [6:0]  wait_slot  [4];
    logic [6:0]  write_ptr  [4];
    logic [2:0]  read_group [4];
    logic [6:0]  used       [4];
    logic [3:0]  owed       [4];
    logic [3:0]  last_seen;
    logic [15:0] flags      [4][4];

    logic        write_any;
    logic [1:0]  write_sel;
    logic [1:0]  write_start;
    logic [3:0]  write_grant;

    logic        sram_enable;
    logic [7:0]  sram_addr;
    logic [63:0] sram_read_data;
    logic        read_issued;
    logic        capture_clk;

    function automatic logic [1:0] rotate_pick (
        input logic [3:0] request,
        input logic [1:0] start
    );
        logic [1:0] index;
        rotate_pick = start;
        for (int k = 3; k >= 0; k--) begin
            index = start + 2'(k);
            if (request[index]) begin
                rotate_pick = index;
            end
        end
    endfunction

    // ==============================================================
    // Word-complete writes to the SRAM, round robin
    // ==============================================================

    assign write_any = wait_valid != '0;
    assign write_sel = rotate_pick(wait_valid, write_start);

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            write_grant[j] = write_any && (write_sel == 2'(j));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_start <= '0;
        end else if (write_any) begin
            write_start <= write_sel + 2'd1;
        end
    end

    // ==============================================================
    // Per-stream assembly, ring and credits
    // ==============================================================

    for (genvar j = 0; j < 4; j++) begin : g_stream
        localparam int LANE = j / 2;

        logic        value_zero;
        logic        wait_clk;
        logic        wait_load;
        logic [63:0] wait_word;
        logic [6:0]  wait_index;
        logic [47:0] slots;
        logic [2:0] ready_group;
        logic       credit_pulse;

        assign value[j]      = coeff_value[16*LANE +: 16];
        assign arrival[j]    = coeff_valid[LANE] && (coeff_stream[LANE] == 1'(j % 2));
        assign value_zero    = value[j] == '0;
        assign complete[j]   = arrival[j] && (asm_count[j] == 2'd3);
        assign zero_word[j]  = asm_zero[j] && value_zero;
        assign wait_load     = complete[j] && !zero_word[j];

        // Assembly slots 0 to 2; the fourth coefficient completes the word
        for (genvar k = 0; k < 3; k++) begin : g_slot
            logic        slot_clk;
            logic [15:0] slot_value;

            fulnek_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (arrival[j] && (asm_count[j] == 2'(k))),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always_ff @(posedge slot_clk or negedge rst_n) begin
                if (!rst_n) begin
                    slot_value <= '0;
                end else begin
                    slot_value <= value[j];
                end
            end

            assign slots[16*k +: 16] = slot_value;
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                asm_count[j] <= '0;
                asm_zero[j]  <= 1'b1;
            end else if (arrival[j]) begin
                asm_count[j] <= asm_count[j] + 2'd1;
                asm_zero[j]  <= ((asm_count[j] == 2'd0) || asm_zero[j]) && value_zero;
            end
        end

        // Word waiting for the SRAM port
        fulnek_clock_gate u_wait_gate (
            .clk         (clk),
            .enable      (wait_load),
            .test_enable (scan_en),
            .gated_clk   (wait_clk)
        );

        always_ff @(posedge wait_clk or negedge rst_n) begin
            if (!rst_n) begin
                wait_word  <= '0;
                wait_index <= '0;
            end else begin
                wait_word  <= {value[j], slots};
                wait_index <= write_ptr[j];
            end
        end

        assign wait_data[j] = wait_word;
        assign wait_slot[j] = wait_index;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                wait_valid[j] <= 1'b0;
            end else if (wait_load) begin
                wait_valid[j] <= 1'b1;
            end else if (write_grant[j]) begin
                wait_valid[j] <= 1'b0;
            end
        end

        // A stream completes a word at most every fourth cycle and the
        // round robin serves it within four, so the register is free
        always_ff @(posedge clk) begin
            if (rst_n && wait_load) begin
                wait_free : assert (!wait_valid[j] || write_grant[j]);
            end
        end

        // Zero flags of each 16-word group, shifted in as words complete
        for (genvar g = 0; g < 4; g++) begin : g_group
            logic        flag_clk;
            logic [15:0] shift;

            fulnek_clock_gate u_flag_gate (
                .clk         (clk),
                .enable      (complete[j] && (write_ptr[j][5:4] == 2'(g))),
                .test_enable (scan_en),
                .gated_clk   (flag_clk)
            );

            always_ff @(posedge flag_clk or negedge rst_n) begin
                if (!rst_n) begin
                    shift <= '0;
                end else begin
                    shift <= {zero_word[j], shift[15:1]};
                end
            end

            assign flags[j][g] = shift;
        end

        // Ring pointers
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                write_ptr[j]  <= '0;
                read_group[j] <= '0;
            end else begin
                if (complete[j]) begin
                    write_ptr[j] <= write_ptr[j] + 7'd1;
                end
                if (burst_done && (burst_stream == 2'(j))) begin
                    read_group[j] <= read_group[j] + 3'd1;
                end
            end
        end

        assign ready_group     = wait_valid[j] ? wait_slot[j][6:4] : write_ptr[j][6:4];
        assign used[j]         = write_ptr[j] - {read_group[j], 4'b0000};
        assign burst_ready[j]  = ready_group != read_group[j];
        assign burst_flags[16*j +: 16] = flags[j][read_group[j][1:0]];

        // Coefficient credits
        assign credit_pulse    = (owed[j] != '0) && (used[j] <= CREDIT_LIMIT);
        assign coeff_credit[j] = credit_pulse;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                owed[j] <= '0;
            end else begin
                owed[j] <= owed[j] + 4'(arrival[j]) - 4'(credit_pulse);
            end
        end

        // Slice end
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                last_seen[j] <= 1'b0;
            end else if (cmd_valid && (cmd_stream == 2'(j))) begin
                last_seen[j] <= 1'b0;
            end else if (arrival[j] && coeff_last[LANE]) begin
                last_seen[j] <= 1'b1;
            end
        end

        assign stream_idle[j] = last_seen[j]
            && (asm_count[j] == '0)
            && !wait_valid[j]
            && (used[j] == '0);
    end

    // ==============================================================
    // SRAM port: waiting words first, write master reads otherwise
    // ==============================================================

    assign read_grant  = read_request && !write_any;
    assign sram_enable = write_any || read_request;

    always_comb begin
        if (write_any) begin
            sram_addr = {write_sel, wait_slot[write_sel][5:0]};
        end else begin
            sram_addr = {read_stream, read_group[read_stream][1:0], read_beat};
        end
    end

    fulnek_sram_256x64 u_sram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (write_any),
        .addr       (sram_addr),
        .write_data (wait_data[write_sel]),
        .read_data  (sram_read_data)
    );

    // ==============================================================
    // Read data capture, no logic before the flops
    // ==============================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
        end else begin
            read_issued <= read_grant;
        end
    end

    fulnek_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_issued),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else begin
            read_data <= sram_read_data;
        end
    end

endmodule
