// ==================================================================
// fulnek_lane_output.sv
// Coefficient queues, output credits and port register
// ==================================================================

module fulnek_lane_output
    import fulnek_lane_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [1:0]  reserve,
    output logic [2:0]  used [2],

    input  logic        coefficient_valid,
    input  logic        coefficient_stream,
    input  logic [15:0] coefficient,
    input  logic        coefficient_last,

    input  logic [1:0]  credit_return,
    output logic [1:0]  last_sent,

    output logic        out_valid,
    output logic        out_stream,
    output logic [15:0] out_coeff,
    output logic        out_last
);

    // A stream reserves a queue slot for every coefficient it may finish,
    // so the dequantizer never waits for a full queue.
    localparam int CREDITS = 8;

    logic [16:0] queue [2][QUEUE_DEPTH];
    logic [2:0]  count [2];
    logic [3:0]  credits [2];
    logic        turn;
    logic [1:0]  eligible;
    logic        send;
    logic        send_stream;
    logic [1:0]  dequeue;
    logic [1:0]  enqueue;

    for (genvar s = 0; s < 2; s++) begin : g_stream
        assign eligible[s] = (count[s] != '0) & (credits[s] != '0);
        assign enqueue[s]  = coefficient_valid & (coefficient_stream == 1'(s));
        assign dequeue[s]  = send & (send_stream == 1'(s));

        // Shift queue, head at entry 0
        logic [2:0] write_index;

        assign write_index = dequeue[s] ? count[s] - 3'd1 : count[s];

        for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
            logic write_here;
            logic shift_here;
            logic gated_clk;

            assign write_here = enqueue[s] & (write_index == 3'(i));
            assign shift_here = dequeue[s] & (count[s] > 3'(i + 1));

            fulnek_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_here | shift_here),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            logic [16:0] stored;

            if (i < QUEUE_DEPTH - 1) begin : g_shift
                always_ff @(posedge gated_clk) begin
                    stored <= write_here ? {coefficient_last, coefficient} : queue[s][i+1];
                end
            end else begin : g_last
                always_ff @(posedge gated_clk) begin
                    stored <= {coefficient_last, coefficient};
                end
            end

            assign queue[s][i] = stored;
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                count[s]   <= '0;
                used[s]    <= '0;
                credits[s] <= 4'(CREDITS);
            end else begin
                count[s]   <= count[s] + {2'd0, enqueue[s]} - {2'd0, dequeue[s]};
                used[s]    <= used[s] + {2'd0, reserve[s]} - {2'd0, dequeue[s]};
                credits[s] <= credits[s] + {3'd0, credit_return[s]} - {3'd0, dequeue[s]};
            end
        end
    end

    // Round-robin between the streams
    assign send        = (eligible != '0);
    assign send_stream = (eligible == 2'b11) ? turn : eligible[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn       <= 1'b0;
            out_valid  <= 1'b0;
            out_stream <= 1'b0;
            out_coeff  <= '0;
            out_last   <= 1'b0;
            last_sent  <= '0;
        end else begin
            if (send) begin
                turn <= ~send_stream;
            end
            out_valid  <= send;
            out_stream <= send_stream;
            out_coeff  <= send ? queue[send_stream][0][15:0] : '0;
            out_last   <= send & queue[send_stream][0][16];
            last_sent  <= dequeue & {2{queue[send_stream][0][16]}};
        end
    end

endmodule
