// ==================================================================
// fulnek_tb_done_check.sv
// Picture-done handshake protocol checker
// ==================================================================

`timescale 1ns/1ps

module fulnek_tb_done_check (
    input logic       clk,
    input logic       rst_n,
    input logic       active,
    input logic       valid,
    input logic       ready,
    input logic [7:0] tag,
    input logic [2:0] status
);

    int      errors = 0;
    int      reset_edges = 0;
    realtime reset_fell = -1.0;

    logic       waiting;
    logic [7:0] held_tag;
    logic [2:0] held_status;

    function automatic void report(string message);
        if (!active) begin
            return;
        end
        errors++;
        $display("BENCH FAIL: %s (at %0.2f ns)", message, $realtime);
    endfunction

    // Ports in reset
    always @(negedge rst_n) begin
        reset_fell = $realtime;
        #1;
        if (!rst_n && valid) begin
            report("pic_done_valid high 1 ns after rst_n fell");
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_edges = 0;
            if (valid && $realtime != reset_fell) begin
                report("pic_done_valid high while rst_n is low");
            end
        end else if (reset_edges < 3) begin
            reset_edges++;
            if (valid) begin
                report($sformatf("pic_done_valid high on clk edge %0d after rst_n rose", reset_edges));
            end
        end
    end

    // Valid, tag and status held until ready
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting = 1'b0;
        end else begin
            if (waiting) begin
                if (!valid) begin
                    report("pic_done_valid fell before pic_done_ready");
                end else if (tag != held_tag || status != held_status) begin
                    report($sformatf("pic_done tag/status changed while waiting: %0d/%0d to %0d/%0d",
                                     held_tag, held_status, tag, status));
                end
            end
            waiting     = valid && !ready;
            held_tag    = tag;
            held_status = status;
        end
    end

endmodule
