// ==================================================================
// debinarizer_left_clip.sv
// Left clip loaded between ticks, compared with the real one
// ==================================================================

module debinarizer_left_clip
    import fulnek_lane_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        result_bin,
    input  position_t   head0,
    input  position_t   head1,
    input  position_t   head2,
    input  logic [2:0]  head_valid,
    input  logic        init_ready,
    input  logic        bits_ready,
    input  logic [2:0]  queue_used
);

    position_t head [3];

    assign head[0] = head0;
    assign head[1] = head1;
    assign head[2] = head2;

    // Stream 0 ticks in every other cycle from reset, as the lane's phase
    logic phase;
    logic tick;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
        end
    end

    assign tick = ~phase;

    // Real and early-loading debinarization
    logic [16:0] real_zero;
    logic [16:0] early_zero;
    logic [16:0] real_one;
    logic [16:0] early_one;
    logic        real_init;
    logic        early_init;
    logic        real_consume;
    logic        early_consume;
    logic        real_retire;
    logic        early_retire;
    logic        real_sign;
    logic        early_sign;
    logic [14:0] real_magnitude;
    logic [14:0] early_magnitude;
    logic        real_flag_write;
    logic        early_flag_write;
    logic        real_flag_value;
    logic        early_flag_value;
    logic        real_done;
    logic        early_done;

    fulnek_lane_debinarizer u_real (
        .clk               (clk),
        .rst_n             (rst_n),
        .start             (start),
        .tick              (tick),
        .result_bin        (result_bin),
        .head              (head),
        .head_valid        (head_valid),
        .init_ready        (init_ready),
        .bits_ready        (bits_ready),
        .queue_used        (queue_used),
        .next_context_zero (real_zero),
        .next_context_one  (real_one),
        .issue_init        (real_init),
        .consume_enable    (real_consume),
        .retire            (real_retire),
        .retire_sign       (real_sign),
        .retire_magnitude  (real_magnitude),
        .flag_write        (real_flag_write),
        .flag_value        (real_flag_value),
        .decode_done       (real_done)
    );

    debinarizer_left_clip_early u_early (
        .clk               (clk),
        .rst_n             (rst_n),
        .start             (start),
        .tick              (tick),
        .result_bin        (result_bin),
        .head              (head),
        .head_valid        (head_valid),
        .init_ready        (init_ready),
        .bits_ready        (bits_ready),
        .queue_used        (queue_used),
        .next_context_zero (early_zero),
        .next_context_one  (early_one),
        .issue_init        (early_init),
        .consume_enable    (early_consume),
        .retire            (early_retire),
        .retire_sign       (early_sign),
        .retire_magnitude  (early_magnitude),
        .flag_write        (early_flag_write),
        .flag_value        (early_flag_value),
        .decode_done       (early_done)
    );

    logic initialized = 1'b0;

    always_ff @(posedge clk) begin
        initialized <= 1'b1;
    end

    // Environment
    // The decoder returns a stream's bin only in its tick, and a slice
    // command reaches only an idle stream. The fault run drops the first.
    always_comb begin
        if (!initialized) begin
            assume (!rst_n);
        end
`ifndef FAULT
        if (!tick) begin
            assume (!result_bin);
        end
`endif
        if (start) begin
            assume (!u_real.inflight_go);
        end
    end

    // Every output, every other register, and the clip one tick early at most
    always_comb begin
        if (initialized && rst_n) begin
            assert (real_zero == early_zero);
            assert (real_one == early_one);
            assert (real_init == early_init);
            assert (real_consume == early_consume);
            assert (real_retire == early_retire);
            assert (real_sign == early_sign);
            assert (real_magnitude == early_magnitude);
            assert (real_flag_write == early_flag_write);
            assert (real_flag_value == early_flag_value);
            assert (real_done == early_done);
            assert (u_real.inflight_step == u_early.inflight_step);
            assert (u_real.inflight_k == u_early.inflight_k);
            assert (u_real.inflight_go == u_early.inflight_go);
            assert (u_real.candidate_step[0] == u_early.candidate_step[0]);
            assert (u_real.candidate_step[1] == u_early.candidate_step[1]);
            assert (u_real.candidate_k[0] == u_early.candidate_k[0]);
            assert (u_real.candidate_k[1] == u_early.candidate_k[1]);
            assert (u_real.candidate_go[0] == u_early.candidate_go[0]);
            assert (u_real.candidate_go[1] == u_early.candidate_go[1]);
            assert (u_real.value == u_early.value);
            assert (u_real.left_positive == u_early.left_positive);
            assert (u_real.left_negative == u_early.left_negative);
            assert ((u_real.left_clip == u_early.left_clip)
                    || (tick && u_real.complete && (u_early.left_clip == u_real.completed_clip)));
        end
    end

endmodule
