// ==================================================================
// fulnek_dispatch.sv
// Picture header parse and slice assignment to streams
// ==================================================================

module fulnek_dispatch (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Picture to dispatch
    input  logic        picture_valid,
    input  logic        picture_slot,
    input  logic [31:3] picture_header,
    input  logic [31:7] picture_output,
    output logic        picture_done,
    output logic        picture_error,

    // Header and slice table reads
    output logic        req_valid,
    output logic [31:3] req_addr,
    input  logic        req_grant,
    input  logic        beat_valid,
    input  logic [55:0] beat_data,

    // Read errors, mapped to pictures
    input  logic        read_error_valid,
    input  logic [1:0]  read_error_dest,
    input  logic [1:0]  read_error_stream,
    output logic        error_valid,
    output logic        error_slot,

    // Slices in flight
    output logic        slice_start,
    output logic        slice_start_slot,
    output logic        slice_end,
    output logic        slice_end_slot,

    // Slice command
    output logic        cmd_valid,
    output logic [2:0]  cmd_stream,
    output logic [11:0] cmd_width,
    output logic        cmd_short,
    output logic [23:0] cmd_bytes,
    output logic [21:0] cmd_words,
    output logic [31:3] cmd_addr,
    output logic [31:7] cmd_out,
    output logic        cmd_slot,

    // Stream completion
    input  logic [7:0]  stream_done,
    input  logic [7:0]  stream_idle
);

    typedef enum logic [2:0] {
        IDLE,
        HEADER,
        TABLE,
        ENTRY,
        ASSIGN,
        ISSUED
    } state_t;

    state_t      state;
    logic [31:3] header;
    logic [31:3] table_addr;
    logic [6:0]  slice_index;
    logic [6:0]  last_index;
    logic        last_short;
    logic        last_slice;

    logic [15:0] width;
    logic [15:0] height;
    logic        header_ok;

    logic [7:0]  busy;
    logic [7:0]  done_seen;
    logic [7:0]  stream_slot;
    logic [7:0]  finishing;
    logic [2:0]  finish_stream;
    logic [2:0]  free_stream;
    logic        assign_now;

    logic        picture_clk;
    logic        entry_clk;
    logic        table_clk;

    // Lowest set bit
    function automatic logic [2:0] lowest (
        input logic [7:0] request
    );
        lowest = '0;
        for (int i = 7; i >= 0; i--) begin
            if (request[i]) begin
                lowest = 3'(i);
            end
        end
    endfunction

    // ==============================================================
    // Header checks (format limits)
    // ==============================================================

    assign width  = beat_data[15:0];
    assign height = beat_data[31:16];

    assign header_ok = (width >= 16'd256)
        && (width <= 16'd2048)
        && (width[4:0] == '0)
        && (height >= 16'd16)
        && (height <= 16'd4096)
        && (height[3:0] == '0);

    assign last_slice = slice_index == last_index;

    // ==============================================================
    // Sequencer
    // ==============================================================

    assign free_stream = lowest(~busy);
    assign assign_now  = (state == ASSIGN) && (busy != 8'hFF);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            req_valid  <= 1'b0;
            cmd_valid  <= 1'b0;
            cmd_stream <= '0;
        end else begin
            cmd_valid <= 1'b0;
            case (state)
                IDLE: begin
                    if (picture_valid) begin
                        state     <= HEADER;
                        req_valid <= 1'b1;
                    end
                end
                HEADER: begin
                    if (req_grant) begin
                        req_valid <= 1'b0;
                    end
                    if (beat_valid) begin
                        if (header_ok) begin
                            state     <= TABLE;
                            req_valid <= 1'b1;
                        end else begin
                            state <= IDLE;
                        end
                    end
                end
                TABLE: begin
                    if (req_grant) begin
                        req_valid <= 1'b0;
                    end
                    if (beat_valid) begin
                        state <= ENTRY;
                    end
                end
                ENTRY: begin
                    state <= ASSIGN;
                end
                ASSIGN: begin
                    if (assign_now) begin
                        state      <= ISSUED;
                        cmd_valid  <= 1'b1;
                        cmd_stream <= free_stream;
                    end
                end
                ISSUED: begin
                    if (last_slice) begin
                        state <= IDLE;
                    end else begin
                        state     <= TABLE;
                        req_valid <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // The picture unit marks the picture dispatched in the same cycle
    assign picture_error = (state == HEADER) && beat_valid && !header_ok;
    assign picture_done  = picture_error || ((state == ISSUED) && last_slice);

    // The table address starts at the header, so it addresses both reads
    assign req_addr = table_addr;

    // ==============================================================
    // Picture registers
    // ==============================================================

    fulnek_clock_gate u_picture_gate (
        .clk         (clk),
        .enable      (((state == IDLE) && picture_valid)
                      || ((state == HEADER) && beat_valid)
                      || (state == ISSUED)),
        .test_enable (scan_en),
        .gated_clk   (picture_clk)
    );

    always_ff @(posedge picture_clk or negedge rst_n) begin
        if (!rst_n) begin
            header      <= '0;
            cmd_slot    <= 1'b0;
            cmd_out     <= '0;
            cmd_width   <= '0;
            last_index  <= '0;
            last_short  <= 1'b0;
            slice_index <= '0;
        end else if (state == IDLE) begin
            header   <= picture_header;
            cmd_slot <= picture_slot;
            cmd_out  <= picture_output;
        end else if (state == HEADER) begin
            cmd_width   <= width[11:0];
            last_index  <= 7'((height + 16'd31) >> 5) - 7'd1;
            last_short  <= height[4];
            slice_index <= '0;
        end else begin
            cmd_out     <= cmd_out + 25'(cmd_width);
            slice_index <= slice_index + 7'd1;
        end
    end

    assign cmd_short = last_slice && last_short;

    // Header, then slice table word address
    fulnek_clock_gate u_table_gate (
        .clk         (clk),
        .enable      (((state == IDLE) && picture_valid)
                      || ((state == HEADER) && beat_valid)
                      || (state == ISSUED)),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk or negedge rst_n) begin
        if (!rst_n) begin
            table_addr <= '0;
        end else if (state == IDLE) begin
            table_addr <= picture_header;
        end else begin
            table_addr <= table_addr + 29'd1;
        end
    end

    // Slice table entry: raw fields first, then address and word count
    fulnek_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (((state == TABLE) && beat_valid) || (state == ENTRY)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_addr  <= '0;
            cmd_bytes <= '0;
            cmd_words <= '0;
        end else if (state == TABLE) begin
            cmd_addr  <= beat_data[31:3];
            cmd_bytes <= beat_data[55:32];
        end else begin
            cmd_addr  <= header + cmd_addr;
            cmd_words <= 22'((25'(cmd_bytes) + 25'd7) >> 3);
        end
    end

    // ==============================================================
    // Streams
    // ==============================================================

    // A stream is free again once the lane has finished the slice and
    // the packer has handed its last word to the write master
    assign finishing     = busy & done_seen & stream_idle;
    assign finish_stream = lowest(finishing);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy        <= '0;
            done_seen   <= '0;
            stream_slot <= '0;
        end else begin
            done_seen <= done_seen | (stream_done & busy);
            if (finishing != '0) begin
                busy[finish_stream]      <= 1'b0;
                done_seen[finish_stream] <= 1'b0;
            end
            if (assign_now) begin
                busy[free_stream]        <= 1'b1;
                stream_slot[free_stream] <= cmd_slot;
            end
        end
    end

    assign slice_start      = cmd_valid;
    assign slice_start_slot = cmd_slot;
    assign slice_end        = finishing != '0;
    assign slice_end_slot   = stream_slot[finish_stream];

    // ==============================================================
    // Read errors
    // ==============================================================

    assign error_valid = read_error_valid;

    always_comb begin
        if (read_error_dest == 2'd0) begin
            error_slot = cmd_slot;
        end else begin
            error_slot = stream_slot[{read_error_dest[1], read_error_stream}];
        end
    end

endmodule
