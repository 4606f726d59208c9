// ==================================================================
// fulnek_lane_neighbour.sv
// Scan order, row store and parent window of one stream
// ==================================================================

module fulnek_lane_neighbour
    import fulnek_lane_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        start,
    input  logic [11:0] luma_width,
    input  logic        short_slice,

    output position_t   head [3],
    output logic [2:0]  head_valid,

    input  logic        retire,
    input  logic        retire_sign,
    input  logic [14:0] retire_magnitude,
    input  logic        flag_write,
    input  logic        flag_value,

    output logic        parent_read_request,
    output logic [7:0]  parent_read_address,
    input  logic        parent_read_grant,
    output logic        parent_write_request,
    output logic [7:0]  parent_write_address,
    output logic [63:0] parent_write_data,
    input  logic        parent_write_grant,
    input  logic [63:0] parent_capture
);

    // A position is generated only while fewer than LEAD_LIMIT positions
    // are ahead of the oldest one not yet decoded. With bands at least 8
    // wide, the row above and every parent bit a read needs are then
    // decoded before the read is issued.
    localparam int LEAD_LIMIT = 6;
    localparam int FIFO_DEPTH = 6;

    // ==============================================================
    // Scan position
    // ==============================================================

    logic        active;
    logic [1:0]  component;
    logic [3:0]  band;
    logic [4:0]  row;
    logic [9:0]  column;
    logic [13:0] parent_bit;
    logic [13:0] parent_row;
    logic [7:0]  parent_tag;
    logic        parent_tag_valid;
    logic [2:0]  lead;

    // Band geometry
    logic [11:0] component_width;
    logic [2:0]  level;
    logic [10:0] band_width;
    logic [4:0]  band_height;
    logic        row_end;
    logic        band_end;
    logic        last_position;

    assign component_width = (component == 2'd0) ? luma_width : {1'b0, luma_width[11:1]};

    always_comb begin
        if (band <= 4'd3) begin
            level = 3'd4;
        end else if (band <= 4'd6) begin
            level = 3'd3;
        end else if (band <= 4'd9) begin
            level = 3'd2;
        end else begin
            level = 3'd1;
        end
    end

    assign band_width    = 11'(component_width >> level);
    assign band_height   = 5'((short_slice ? 6'd16 : 6'd32) >> level);
    assign row_end       = ({1'b0, column} == band_width - 11'd1);
    assign band_end      = row_end & (row == band_height - 5'd1);
    assign last_position = band_end & (band == 4'd12) & (component == 2'd2);

    // Parent band base for the next band, in units of one level-4 band
    logic [3:0]  next_band;
    logic [8:0]  level4_size;
    logic [13:0] next_base;

    assign next_band   = band + 4'd1;
    assign level4_size = short_slice ? {1'b0, component_width[11:4]} : {component_width[11:4], 1'b0};

    always_comb begin
        case (next_band)
            4'd4:    next_base = 14'(level4_size);
            4'd5:    next_base = 14'(level4_size) << 1;
            4'd6:    next_base = (14'(level4_size) << 1) + 14'(level4_size);
            4'd7:    next_base = 14'(level4_size) << 2;
            4'd8:    next_base = 14'(level4_size) << 3;
            4'd9:    next_base = (14'(level4_size) << 3) + (14'(level4_size) << 2);
            4'd10:   next_base = 14'(level4_size) << 4;
            4'd11:   next_base = 14'(level4_size) << 5;
            4'd12:   next_base = (14'(level4_size) << 5) + (14'(level4_size) << 4);
            default: next_base = '0;
        endcase
    end

    // Codeblock zero-skip flags of the current codeblock row
    logic [63:0] skip_flags;

    // Position fields known at generation
    position_t generated;

    always_comb begin
        generated                 = '0;
        generated.last            = last_position;
        generated.first           = (column == '0);
        generated.row_end         = row_end;
        generated.flag            = (band != '0) & (column[3:0] == '0) & (row[1:0] == '0);
        generated.segment         = (column[3:0] == '0) & ~generated.flag;
        generated.skipped         = (band != '0) & skip_flags[column[9:4]];
        generated.band            = band;
        generated.chroma          = (component != '0);
        generated.component_start = (band == '0) & (column == '0) & (row == '0);
        generated.codeblock       = column[9:4];
    end

    // ==============================================================
    // Read requests and issue
    // ==============================================================

    logic row_write_pending;
    logic need_row;
    logic need_parent;
    logic row_free;
    logic issue;

    assign need_row    = (row != '0) & ~column[0];
    assign need_parent = (band != '0) & (~parent_tag_valid | (parent_bit[13:6] != parent_tag));
    assign row_free    = ~need_row | ~row_write_pending;

    assign parent_read_request = active & (lead < 3'(LEAD_LIMIT)) & need_parent & row_free;
    assign parent_read_address = parent_bit[13:6];

    assign issue = active & (lead < 3'(LEAD_LIMIT)) & row_free & (~need_parent | parent_read_grant);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active           <= 1'b0;
            component        <= '0;
            band             <= '0;
            row              <= '0;
            column           <= '0;
            parent_bit       <= '0;
            parent_row       <= '0;
            parent_tag       <= '0;
            parent_tag_valid <= 1'b0;
            lead             <= '0;
        end else if (start) begin
            active           <= 1'b1;
            component        <= '0;
            band             <= '0;
            row              <= '0;
            column           <= '0;
            parent_bit       <= '0;
            parent_row       <= '0;
            parent_tag_valid <= 1'b0;
            lead             <= '0;
        end else begin
            lead <= lead + {2'd0, issue} - {2'd0, retire};

            if (issue & need_parent) begin
                parent_tag       <= parent_bit[13:6];
                parent_tag_valid <= 1'b1;
            end

            if (issue) begin
                if (!row_end) begin
                    column <= column + 10'd1;
                    if ((band <= 4'd3) | column[0]) begin
                        parent_bit <= parent_bit + 14'd1;
                    end
                end else if (!band_end) begin
                    column <= '0;
                    row    <= row + 5'd1;
                    if (band <= 4'd3) begin
                        parent_row <= parent_row + 14'(band_width);
                        parent_bit <= parent_row + 14'(band_width);
                    end else if (row[0]) begin
                        parent_row <= parent_row + 14'(band_width >> 1);
                        parent_bit <= parent_row + 14'(band_width >> 1);
                    end else begin
                        parent_bit <= parent_row;
                    end
                end else if (band != 4'd12) begin
                    column     <= '0;
                    row        <= '0;
                    band       <= next_band;
                    parent_row <= next_base;
                    parent_bit <= next_base;
                end else if (component != 2'd2) begin
                    column           <= '0;
                    row              <= '0;
                    band             <= '0;
                    component        <= component + 2'd1;
                    parent_tag_valid <= 1'b0;
                end else begin
                    active <= 1'b0;
                end
            end
        end
    end

    // ==============================================================
    // Read pipeline
    // ==============================================================

    // Stage 1 is the SRAM access, stage 2 sees the row store data in its
    // capture register and loads the parent window, stage 3 reads the
    // parent bit and pushes the position.
    position_t   stage1_position;
    position_t   stage2_position;
    position_t   stage3_position;
    logic [2:0]  stage_valid;
    logic [1:0]  stage_row_read;
    logic [1:0]  stage_row_zero;
    logic [1:0]  stage_odd;
    logic [1:0]  stage_parent_load;
    logic [7:0]  stage1_parent_tag;
    logic [7:0]  stage2_parent_tag;
    logic [5:0]  stage1_parent_index;
    logic [5:0]  stage2_parent_index;
    logic [5:0]  stage3_parent_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else if (start) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[1:0], issue};
        end
    end

    always_ff @(posedge clk) begin
        stage1_position      <= generated;
        stage_row_read[0]    <= need_row;
        stage_row_zero[0]    <= (row == '0);
        stage_odd[0]         <= column[0];
        stage_parent_load[0] <= need_parent;
        stage1_parent_tag    <= parent_bit[13:6];
        stage1_parent_index  <= parent_bit[5:0];

        stage2_position      <= stage1_position;
        stage_row_read[1]    <= stage_row_read[0];
        stage_row_zero[1]    <= stage_row_zero[0];
        stage_odd[1]         <= stage_odd[0];
        stage_parent_load[1] <= stage_parent_load[0];
        stage2_parent_tag    <= stage1_parent_tag;
        stage2_parent_index  <= stage1_parent_index;

        stage3_parent_index  <= stage2_parent_index;
    end

    // ==============================================================
    // Row store
    // ==============================================================

    logic [8:0]  row_write_address;
    logic [31:0] row_write_data;
    // Only magnitudes are read back, the sign bits stay unused
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] row_read_data;
    logic [31:0] row_capture;
    /* verilator lint_on UNUSEDSIGNAL */

    fulnek_sram_512x32 u_row_store (
        .clk        (clk),
        .enable     (row_write_pending | (issue & need_row)),
        .write      (row_write_pending),
        .addr       (row_write_pending ? row_write_address : column[9:1]),
        .write_data (row_write_data),
        .read_data  (row_read_data)
    );

    always_ff @(posedge clk) begin
        row_capture <= row_read_data;
    end

    // Neighbour magnitudes limited to 3
    logic [1:0] low_clip;
    logic [1:0] high_clip;
    logic [1:0] high_saved;
    logic [1:0] above_previous;
    logic [1:0] above_now;
    logic [1:0] above_left_now;

    assign low_clip       = (row_capture[14:2] != '0) ? 2'd3 : row_capture[1:0];
    assign high_clip      = (row_capture[30:18] != '0) ? 2'd3 : row_capture[17:16];
    assign above_now      = stage_row_zero[1] ? 2'd0 : (stage_odd[1] ? high_saved : low_clip);
    assign above_left_now = (stage_row_zero[1] | stage2_position.first) ? 2'd0 : above_previous;

    always_ff @(posedge clk) begin
        if (stage_valid[1]) begin
            above_previous <= above_now;
            if (stage_row_read[1]) begin
                high_saved <= high_clip;
            end
        end
    end

    always_ff @(posedge clk) begin
        stage3_position            <= stage2_position;
        stage3_position.above      <= above_now;
        stage3_position.above_left <= above_left_now;
    end

    // ==============================================================
    // Writers
    // ==============================================================

    /* verilator lint_off UNUSEDSIGNAL */
    position_t   retired;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0] retire_value;
    logic        significant;

    assign retired      = head[0];
    assign retire_value = {retire_sign, retire_magnitude};
    assign significant  = (retire_magnitude != '0);

    // Row store pairs. A word is also written when the row ends, because
    // a row of odd width (chroma level 4 with W / 32 odd) ends on a low
    // half that the next row reads.
    logic        pair_odd;
    logic [8:0]  pair_address;
    logic        pair_odd_now;
    logic [8:0]  pair_address_now;
    logic        pair_close;

    assign pair_odd_now     = ~retired.first & pair_odd;
    assign pair_address_now = retired.first ? '0 : pair_address;
    assign pair_close       = pair_odd_now | retired.row_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_write_pending <= 1'b0;
            pair_odd          <= 1'b0;
            pair_address      <= '0;
            row_write_address <= '0;
        end else begin
            row_write_pending <= retire & pair_close;
            if (retire) begin
                pair_odd     <= ~pair_odd_now;
                pair_address <= pair_address_now + {8'd0, pair_odd_now};
                if (pair_close) begin
                    row_write_address <= pair_address_now;
                end
            end
        end
    end

    // The high half of a row's lone last word is left stale, since it lies
    // past the end of the row and is never read
    always_ff @(posedge clk) begin
        if (retire) begin
            if (pair_odd_now) begin
                row_write_data[31:16] <= retire_value;
            end else begin
                row_write_data[15:0] <= retire_value;
            end
        end
    end

    // Parent significance, bands 0 to 9 in decode order from bit 0 of
    // the stream's half. The bits of bands 0 to 9 fill a whole number of
    // words, so each component starts at word 0 with an empty word.
    logic [63:0] write_word;
    logic [7:0]  write_tag;
    logic [5:0]  write_index;
    logic [63:0] pending_word;
    logic [7:0]  pending_tag;
    logic        pending_known;
    logic        parent_band;
    logic [5:0]  write_index_now;
    logic [7:0]  write_tag_now;
    logic [63:0] write_word_final;
    logic        flush;
    logic        parent_write;

    assign parent_band      = (retired.band <= 4'd9);
    assign parent_write     = retire & parent_band;
    assign write_index_now  = retired.component_start ? '0 : write_index;
    assign write_tag_now    = retired.component_start ? '0 : write_tag;
    assign write_word_final = (retired.component_start ? '0 : write_word)
                            | (64'(significant) << write_index_now);
    assign flush            = parent_write & (write_index_now == 6'd63);

    logic write_word_clk;
    logic pending_word_clk;

    fulnek_clock_gate u_write_word_gate (
        .clk         (clk),
        .enable      (parent_write),
        .test_enable (scan_en),
        .gated_clk   (write_word_clk)
    );

    fulnek_clock_gate u_pending_word_gate (
        .clk         (clk),
        .enable      (flush),
        .test_enable (scan_en),
        .gated_clk   (pending_word_clk)
    );

    always_ff @(posedge write_word_clk) begin
        write_word <= flush ? '0 : write_word_final;
    end

    always_ff @(posedge pending_word_clk) begin
        pending_word <= write_word_final;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_tag            <= '0;
            write_index          <= '0;
            pending_tag          <= '0;
            pending_known        <= 1'b0;
            parent_write_request <= 1'b0;
        end else begin
            if (start) begin
                pending_known <= 1'b0;
            end else if (flush) begin
                pending_known <= 1'b1;
            end else if (parent_write & retired.component_start) begin
                pending_known <= 1'b0;
            end

            if (parent_write) begin
                write_tag   <= write_tag_now + {7'd0, flush};
                write_index <= write_index_now + 6'd1;
            end

            if (flush) begin
                pending_tag          <= write_tag_now;
                parent_write_request <= 1'b1;
            end else if (parent_write_grant) begin
                parent_write_request <= 1'b0;
            end
        end
    end

    assign parent_write_address = pending_tag;
    assign parent_write_data    = pending_word;

    // ==============================================================
    // Parent window
    // ==============================================================

    // A word read while it is still being written follows the write
    // word (live) until its last bit is in, and is then copied. The word
    // written last is taken from its pending register, since its SRAM
    // write may come after the read. Any older word is complete in the
    // SRAM.
    logic [63:0] window_word;
    logic [7:0]  window_tag;
    logic        window_live;
    logic        window_load;
    logic        window_copy;
    logic [63:0] window_source;
    logic        load_live;

    assign window_load = stage_valid[1] & stage_parent_load[1];
    assign load_live   = (stage2_parent_tag == write_tag) & ~flush;
    assign window_copy = ~window_load & window_live & flush & (window_tag == write_tag);

    always_comb begin
        if (window_copy | (stage2_parent_tag == write_tag)) begin
            window_source = write_word_final;
        end else if (pending_known & (stage2_parent_tag == pending_tag)) begin
            window_source = pending_word;
        end else begin
            window_source = parent_capture;
        end
    end

    logic window_clk;

    fulnek_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (window_load | window_copy),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        window_word <= window_source;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_tag  <= '0;
            window_live <= 1'b0;
        end else if (start) begin
            window_live <= 1'b0;
        end else if (window_load) begin
            window_tag  <= stage2_parent_tag;
            window_live <= load_live;
        end else if (window_copy) begin
            window_live <= 1'b0;
        end
    end

    position_t pushed;
    logic      parent_now;

    assign parent_now = window_live ? write_word[stage3_parent_index] : window_word[stage3_parent_index];

    always_comb begin
        pushed        = stage3_position;
        pushed.parent = (stage3_position.band != '0) & parent_now;
    end

    // ==============================================================
    // Codeblock flags
    // ==============================================================

    always_ff @(posedge clk) begin
        if (flag_write) begin
            skip_flags[retired.codeblock] <= flag_value;
        end
    end

    // ==============================================================
    // Position FIFO
    // ==============================================================

    position_t  fifo [FIFO_DEPTH];
    logic [2:0] fifo_count;
    logic [2:0] fifo_write_index;
    logic       push;

    assign push             = stage_valid[2];
    assign fifo_write_index = retire ? fifo_count - 3'd1 : fifo_count;

    for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
        logic write_here;
        logic shift_here;
        logic gated_clk;

        assign write_here = push & (fifo_write_index == 3'(i));
        assign shift_here = retire & (fifo_count > 3'(i + 1));

        fulnek_clock_gate u_gate (
            .clk         (clk),
            .enable      (write_here | shift_here),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        position_t stored;

        if (i < FIFO_DEPTH - 1) begin : g_shift
            always_ff @(posedge gated_clk) begin
                stored <= write_here ? pushed : fifo[i+1];
            end
        end else begin : g_last
            always_ff @(posedge gated_clk) begin
                stored <= pushed;
            end
        end

        assign fifo[i] = stored;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_count <= '0;
        end else if (start) begin
            fifo_count <= '0;
        end else begin
            fifo_count <= fifo_count + {2'd0, push} - {2'd0, retire};
        end
    end

    assign head[0]    = fifo[0];
    assign head[1]    = fifo[1];
    assign head[2]    = fifo[2];
    assign head_valid = {fifo_count > 3'd2, fifo_count > 3'd1, fifo_count != '0};

endmodule
