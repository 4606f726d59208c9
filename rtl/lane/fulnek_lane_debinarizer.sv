// ==================================================================
// fulnek_lane_debinarizer.sv
// Context selection and exp-Golomb debinarization of one stream
// ==================================================================

module fulnek_lane_debinarizer
    import fulnek_lane_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic        tick,
    input  logic        result_bin,

    input  position_t   head [3],
    input  logic [2:0]  head_valid,
    input  logic        init_ready,
    input  logic        bits_ready,
    input  logic [2:0]  queue_used,

    output logic [16:0] next_context_zero,
    output logic [16:0] next_context_one,
    output logic        issue_init,
    output logic        consume_enable,

    output logic        retire,
    output logic        retire_sign,
    output logic [14:0] retire_magnitude,
    output logic        flag_write,
    output logic        flag_value,
    output logic        decode_done
);

    // Each tick, the step that left the decoder last cycle is retired
    // with its bin, and the step now in stage 1 is known. The steps that
    // may follow it are prepared for both values of its bin, and stage 2
    // of the decoder keeps the one that its bin selects.

    step_t       inflight_step;
    logic [3:0]  inflight_k;
    logic        inflight_go;
    step_t       candidate_step [2];
    logic [3:0]  candidate_k [2];
    logic        candidate_go [2];
    logic [14:0] value;
    logic [1:0]  left_clip;
    logic        left_positive;
    logic        left_negative;

    // ==============================================================
    // Retire the previous step
    // ==============================================================

    logic        bin;
    logic        previous_bin;
    logic        complete;
    logic [14:0] magnitude;
    logic [14:0] value_next;

    assign bin          = result_bin;
    assign previous_bin = inflight_go & ((inflight_step == STEP_FLAG) | (inflight_step == STEP_FOLLOW)
                        | (inflight_step == STEP_DATA) | (inflight_step == STEP_SIGN));
    assign complete     = inflight_go & ((inflight_step == STEP_ZERO) | (inflight_step == STEP_SIGN)
                        | ((inflight_step == STEP_FOLLOW) & (inflight_k == 4'd1) & bin));
    assign magnitude    = (inflight_step == STEP_SIGN) ? value - 15'd1 : '0;

    always_comb begin
        if (complete | (inflight_go & (inflight_step == STEP_INIT))) begin
            value_next = 15'd1;
        end else if (inflight_go & (inflight_step == STEP_DATA)) begin
            value_next = {value[13:0], bin};
        end else begin
            value_next = value;
        end
    end

    assign consume_enable   = previous_bin;
    assign retire           = tick & complete;
    assign retire_sign      = (inflight_step == STEP_SIGN) & bin;
    assign retire_magnitude = magnitude;
    assign flag_write       = tick & inflight_go & (inflight_step == STEP_FLAG);
    assign flag_value       = bin;

    // Left neighbour of the current position
    logic [1:0] completed_clip;
    logic [1:0] left_clip_now;
    logic       left_positive_now;
    logic       left_negative_now;

    assign completed_clip    = (magnitude[14:2] != '0) ? 2'd3 : magnitude[1:0];
    assign left_clip_now     = complete ? completed_clip : left_clip;
    assign left_positive_now = complete ? (retire_magnitude != '0) & ~retire_sign : left_positive;
    assign left_negative_now = complete ? (retire_magnitude != '0) & retire_sign : left_negative;

    // ==============================================================
    // Step in stage 1 and its positions
    // ==============================================================

    step_t      step;
    logic [3:0] k;
    logic       go;
    position_t  current;
    position_t  following;
    logic       current_valid;
    logic       following_valid;
    // Only the last flag of the oldest position is read
    /* verilator lint_off UNUSEDSIGNAL */
    position_t  oldest;
    /* verilator lint_on UNUSEDSIGNAL */

    assign step            = bin ? candidate_step[1] : candidate_step[0];
    assign k               = bin ? candidate_k[1] : candidate_k[0];
    assign go              = bin ? candidate_go[1] : candidate_go[0];
    assign oldest          = head[0];
    assign current         = complete ? head[1] : head[0];
    assign following       = complete ? head[2] : head[1];
    assign current_valid   = complete ? head_valid[1] : head_valid[0];
    assign following_valid = complete ? head_valid[2] : head_valid[1];

    // Magnitude of the current coefficient when this step finishes it
    logic [1:0] current_clip;

    assign current_clip = (value_next[14:2] != '0) ? 2'd3 : 2'(value_next[1:0] - 2'd1);

    // ==============================================================
    // Contexts
    // ==============================================================

    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [16:0] follow_first(input position_t at, input logic [1:0] left);
        logic [3:0] total;
        logic [1:0] neighbourhood;
        total = {2'd0, at.first ? 2'd0 : left} + {2'd0, at.above} + {2'd0, at.above_left};
        if (total == 4'd0) begin
            neighbourhood = 2'd0;
        end else if (total <= 4'd2) begin
            neighbourhood = 2'd1;
        end else begin
            neighbourhood = 2'd2;
        end
        return 17'd1 << (at.parent ? 5'd3 + 5'(neighbourhood) : 5'(neighbourhood));
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    function automatic logic [16:0] one_hot(input int index);
        return 17'd1 << index;
    endfunction

    // Sign context of the current position
    logic [16:0] sign_context;

    always_comb begin
        if (current.first) begin
            sign_context = one_hot(15);
        end else if (left_positive_now) begin
            sign_context = one_hot(13);
        end else if (left_negative_now) begin
            sign_context = one_hot(14);
        end else begin
            sign_context = one_hot(15);
        end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [16:0] current_context(input step_t at_step, input logic [3:0] at_k,
                                                    input position_t at, input logic [1:0] left,
                                                    input logic [16:0] sign);
        logic [16:0] selected;
        selected = '0;
        case (at_step)
            STEP_FLAG: begin
                selected = one_hot(16);
            end
            STEP_FOLLOW: begin
                if (at_k == 4'd1) begin
                    selected = follow_first(at, left);
                end else if (at_k == 4'd2) begin
                    selected = at.parent ? one_hot(7) : one_hot(6);
                end else if (at_k == 4'd3) begin
                    selected = one_hot(8);
                end else if (at_k == 4'd4) begin
                    selected = one_hot(9);
                end else begin
                    selected = one_hot(10);
                end
            end
            STEP_DATA: begin
                selected = (at_k == 4'd1) ? one_hot(11) : one_hot(12);
            end
            STEP_SIGN: begin
                selected = sign;
            end
            default: begin
                selected = '0;
            end
        endcase
        return selected;
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // ==============================================================
    // Following steps
    // ==============================================================

    logic        space_ready;
    logic [16:0] context_next [2];
    step_t       step_next [2];
    logic [3:0]  k_next [2];
    logic        go_next [2];

    assign space_ready = ({1'b0, queue_used} + {3'd0, complete}) <= 4'(QUEUE_DEPTH - 2);

    // First step at a position: a zero-skip flag, a skipped zero or the
    // first follow bin. It depends on the position, so a step that has to
    // wait for its position is held as STEP_START and chosen when the
    // position has arrived. k holds whether the step before was a skipped
    // zero of the same codeblock.
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic step_t first_step(input position_t at, input logic after_zero);
        step_t selected;
        if (at.flag) begin
            selected = STEP_FLAG;
        end else if (at.segment ? at.skipped : after_zero) begin
            selected = STEP_ZERO;
        end else begin
            selected = STEP_FOLLOW;
        end
        return selected;
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    step_t       start_step;
    logic [16:0] start_context;
    logic        start_ready;
    logic        start_zero;

    assign start_zero = (step == STEP_ZERO);

    always_comb begin
        if (current.last) begin
            start_step = STEP_END;
        end else if (!following_valid) begin
            start_step = STEP_START;
        end else begin
            start_step = first_step(following, start_zero);
        end

        case (start_step)
            STEP_FLAG:   start_context = one_hot(16);
            STEP_FOLLOW: start_context = follow_first(following, (step == STEP_SIGN) ? current_clip : 2'd0);
            default:     start_context = '0;
        endcase

        case (start_step)
            STEP_FLAG:   start_ready = bits_ready & space_ready;
            STEP_FOLLOW: start_ready = bits_ready & space_ready;
            STEP_ZERO:   start_ready = space_ready;
            default:     start_ready = 1'b0;
        endcase
    end

    // Step after the one in stage 1, for either value of its bin
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            logic at_following;
            at_following = 1'b0;
            step_next[b] = step;
            k_next[b]    = k;

            if (go) begin
                case (step)
                    STEP_INIT: begin
                        step_next[b] = STEP_FOLLOW;
                        k_next[b]    = 4'd1;
                    end
                    STEP_FLAG: begin
                        step_next[b] = (b == 1) ? STEP_ZERO : STEP_FOLLOW;
                        k_next[b]    = 4'd1;
                    end
                    STEP_FOLLOW: begin
                        if (b == 0) begin
                            step_next[b] = STEP_DATA;
                        end else if (k == 4'd1) begin
                            at_following = 1'b1;
                        end else begin
                            step_next[b] = STEP_SIGN;
                        end
                    end
                    STEP_DATA: begin
                        if (k == 4'd14) begin
                            step_next[b] = STEP_SIGN;
                        end else begin
                            step_next[b] = STEP_FOLLOW;
                            k_next[b]    = k + 4'd1;
                        end
                    end
                    STEP_SIGN: begin
                        at_following = 1'b1;
                    end
                    STEP_ZERO: begin
                        at_following = 1'b1;
                    end
                    default: begin
                        step_next[b] = STEP_END;
                    end
                endcase
            end else if ((step == STEP_START) & current_valid) begin
                step_next[b] = first_step(current, k[0]);
                k_next[b]    = 4'd1;
            end

            if (at_following) begin
                step_next[b]    = start_step;
                k_next[b]       = (start_step == STEP_START) ? {3'd0, start_zero} : 4'd1;
                context_next[b] = start_context;
                go_next[b]      = start_ready;
            end else begin
                context_next[b] = current_context(step_next[b], k_next[b], current, left_clip_now, sign_context);
                case (step_next[b])
                    STEP_INIT:  go_next[b] = init_ready;
                    STEP_ZERO:  go_next[b] = current_valid & space_ready;
                    STEP_END:   go_next[b] = 1'b0;
                    STEP_START: go_next[b] = 1'b0;
                    default:    go_next[b] = current_valid & bits_ready & space_ready;
                endcase
            end
        end
    end

    assign next_context_zero = go_next[0] ? context_next[0] : '0;
    assign next_context_one  = go_next[1] ? context_next[1] : '0;
    assign issue_init        = tick & go & (step == STEP_INIT);

    // ==============================================================
    // State
    // ==============================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inflight_step     <= STEP_END;
            inflight_k        <= '0;
            inflight_go       <= 1'b0;
            candidate_step[0] <= STEP_END;
            candidate_step[1] <= STEP_END;
            candidate_k[0]    <= '0;
            candidate_k[1]    <= '0;
            candidate_go[0]   <= 1'b0;
            candidate_go[1]   <= 1'b0;
            value             <= 15'd1;
            left_clip         <= '0;
            left_positive     <= 1'b0;
            left_negative     <= 1'b0;
            decode_done       <= 1'b0;
        end else if (start) begin
            inflight_step     <= STEP_INIT;
            inflight_go       <= 1'b0;
            candidate_step[0] <= STEP_INIT;
            candidate_step[1] <= STEP_INIT;
            candidate_go[0]   <= 1'b0;
            candidate_go[1]   <= 1'b0;
            decode_done       <= 1'b0;
        end else if (tick) begin
            inflight_step     <= step;
            inflight_k        <= k;
            inflight_go       <= go;
            candidate_step[0] <= step_next[0];
            candidate_step[1] <= step_next[1];
            candidate_k[0]    <= k_next[0];
            candidate_k[1]    <= k_next[1];
            candidate_go[0]   <= go_next[0];
            candidate_go[1]   <= go_next[1];
            value             <= value_next;
            if (complete) begin
                left_clip     <= completed_clip;
                left_positive <= left_positive_now;
                left_negative <= left_negative_now;
            end
            if (complete & oldest.last) begin
                decode_done <= 1'b1;
            end
        end
    end

endmodule
