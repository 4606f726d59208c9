// ==================================================================
// fulnek_lane_tb_monitor.sv
// Lane port protocol and credit checks
// ==================================================================

`timescale 1ns/1ps

module fulnek_lane_tb_monitor (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        slc_valid,
    input  logic        slc_stream,
    input  logic [1:0]  slc_done,
    input  logic        in_valid,
    input  logic        in_stream,
    input  logic [1:0]  in_credit,
    input  logic        out_valid,
    input  logic        out_stream,
    input  logic        out_last,
    input  logic [1:0]  out_credit,
    output int          errors,
    output int          stalls
);

    localparam int IN_CREDITS  = 8;
    localparam int OUT_CREDITS = 8;
    localparam int MAX_REPORTS = 20;

    int edges;
    int in_credits  [2];
    int out_credits [2];
    bit busy        [2];
    bit last_seen   [2];

    initial begin
        errors = 0;
        stalls = 0;
        edges  = 0;
        for (int s = 0; s < 2; s++) begin
            in_credits[s]  = IN_CREDITS;
            out_credits[s] = OUT_CREDITS;
            busy[s]        = 1'b0;
            last_seen[s]   = 1'b0;
        end
    end

    task automatic fail(input string text);
        errors++;
        if (errors <= MAX_REPORTS) begin
            $display("BENCH ERROR cycle %0d: %s", edges, text);
        end
    endtask

    always @(posedge clk) begin
        edges++;

        // ------------------------------------------------------------------
        // Lane in reset
        // ------------------------------------------------------------------
        // Register contents are only defined once the reset has met a clock
        // edge, so the first two edges after time zero are not judged.
        if (!rst_n) begin
            if (edges > 2) begin
                if (slc_done != 2'b00) begin
                    fail($sformatf("slc_done=%b while the lane is in reset", slc_done));
                end
                if (in_credit != 2'b00) begin
                    fail($sformatf("in_credit=%b while the lane is in reset", in_credit));
                end
                if (out_valid) begin
                    fail("out_valid while the lane is in reset");
                end
            end
            for (int s = 0; s < 2; s++) begin
                in_credits[s]  = IN_CREDITS;
                out_credits[s] = OUT_CREDITS;
                busy[s]        = 1'b0;
                last_seen[s]   = 1'b0;
            end
        end else begin

            // Input words against credits
            if (in_valid) begin
                if (!busy[in_stream]) begin
                    fail($sformatf("testbench sent an input word to idle stream %0d", in_stream));
                end
                if (in_credits[in_stream] == 0) begin
                    fail($sformatf("testbench sent an input word to stream %0d without credit", in_stream));
                end
                in_credits[in_stream]--;
            end
            for (int s = 0; s < 2; s++) begin
                if (in_credit[s]) begin
                    in_credits[s]++;
                    if (in_credits[s] > IN_CREDITS) begin
                        fail($sformatf("stream %0d returned more input credits than words taken", s));
                        in_credits[s] = IN_CREDITS;
                    end
                end
            end

            // Coefficients against credits
            if (out_valid) begin
                if (!busy[out_stream]) begin
                    fail($sformatf("coefficient on idle stream %0d", out_stream));
                end else if (last_seen[out_stream]) begin
                    fail($sformatf("coefficient on stream %0d after out_last", out_stream));
                end
                if (out_credits[out_stream] <= 0) begin
                    fail($sformatf("stream %0d sent a coefficient without credit (top holds %0d)",
                                   out_stream, OUT_CREDITS));
                end
                out_credits[out_stream]--;
                if (out_last) begin
                    last_seen[out_stream] = 1'b1;
                end
            end
            for (int s = 0; s < 2; s++) begin
                if (out_credit[s]) begin
                    out_credits[s]++;
                    if (out_credits[s] > OUT_CREDITS) begin
                        fail($sformatf("testbench returned more output credits to stream %0d than taken", s));
                        out_credits[s] = OUT_CREDITS;
                    end
                end
            end

            // Cycles in which a busy stream has no output credit left
            for (int s = 0; s < 2; s++) begin
                if (busy[s] && !last_seen[s] && out_credits[s] <= 0) begin
                    stalls++;
                end
            end

            // Slice completion after the last coefficient, a cycle later at the earliest
            for (int s = 0; s < 2; s++) begin
                if (slc_done[s]) begin
                    if (!busy[s]) begin
                        fail($sformatf("slc_done on idle stream %0d", s));
                    end else if (!last_seen[s] || (out_valid && out_stream == s && out_last)) begin
                        fail($sformatf("slc_done on stream %0d before its out_last", s));
                    end
                    if (in_credits[s] != IN_CREDITS) begin
                        fail($sformatf("slc_done on stream %0d with %0d input words not freed",
                                       s, IN_CREDITS - in_credits[s]));
                    end
                    busy[s]      = 1'b0;
                    last_seen[s] = 1'b0;
                end
            end

            // Slice command to an idle stream only
            if (slc_valid) begin
                if (busy[slc_stream]) begin
                    fail($sformatf("testbench sent a slice command to busy stream %0d", slc_stream));
                end
                busy[slc_stream]      = 1'b1;
                last_seen[slc_stream] = 1'b0;
            end
        end
    end

endmodule
