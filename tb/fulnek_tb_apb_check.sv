// ==================================================================
// fulnek_tb_apb_check.sv
// APB3 slave and interrupt checker
// ==================================================================

`timescale 1ns/1ps

module fulnek_tb_apb_check (
    input logic pclk,
    input logic presetn,
    input logic active,
    input logic psel,
    input logic penable,
    input logic pready,
    input logic pslverr,
    input logic irq
);

    int      errors = 0;
    int      reset_edges = 0;
    realtime reset_fell = -1.0;
    int edges_out_of_reset = 0;

    function automatic void report(string message);
        if (!active) begin
            return;
        end
        errors++;
        $display("BENCH FAIL: %s (at %0.2f ns)", message, $realtime);
    endfunction

    function automatic void check_idle(string when);
        if (pready || pslverr || irq) begin
            report($sformatf("APB port active while pclk logic is in reset (%s): pready %0b pslverr %0b irq %0b",
                             when, pready, pslverr, irq));
        end
    endfunction

    // Ports in reset, including the two edges of the reset synchronizer
    always @(negedge presetn) begin
        reset_fell = $realtime;
        #1;
        if (!presetn) begin
            check_idle("1 ns after presetn fell");
        end
    end

    always @(posedge pclk) begin
        if (!presetn) begin
            if ($realtime != reset_fell) begin
                check_idle("presetn low");
            end
            reset_edges = 0;
            edges_out_of_reset = 0;
        end else begin
            if (reset_edges < 2) begin
                check_idle($sformatf("pclk edge %0d after presetn rose", reset_edges + 1));
                reset_edges++;
            end

            // Ready in every cycle once out of reset, so each access takes two cycles
            if (edges_out_of_reset >= 4 && !pready) begin
                report("apb_pready low with pclk logic out of reset");
            end
            if (edges_out_of_reset < 1000) begin
                edges_out_of_reset++;
            end
        end
    end

endmodule
