// ==================================================================
// fulnek_tb_apb_check.sv
// APB3 slave and interrupt checker
// ==================================================================

`timescale 1ns/1ps

module fulnek_tb_apb_check (
    input logic        pclk,
    input logic        presetn,
    input logic        active,
    input logic        psel,
    input logic        penable,
    input logic [31:0] prdata,
    input logic        pready,
    input logic        pslverr,
    input logic        irq
);

    int      errors      = 0;
    int      reset_edges = 0;
    realtime reset_fell  = -1.0;

    function automatic void report(string message);
        if (!active) begin
            return;
        end
        errors++;
        $display("BENCH FAIL: %s (at %0.2f ns)", message, $realtime);
    endfunction

    function automatic void check_idle(string when);
        if (pready || pslverr || irq || prdata != 32'd0) begin
            report($sformatf("APB port active while pclk logic is in reset (%s): pready %0b pslverr %0b irq %0b prdata 0x%08x",
                             when, pready, pslverr, irq, prdata));
        end
    endfunction

    // Ports in reset, through the third pclk edge after the release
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
        end else if (reset_edges < 3) begin
            check_idle($sformatf("pclk edge %0d after presetn rose", reset_edges + 1));
            reset_edges++;
        end else if (!pready) begin
            // Ready in every cycle from the fourth edge, so each access takes two cycles
            report($sformatf("apb_pready low on pclk edge %0d after presetn rose", reset_edges + 1));
        end else if (reset_edges < 1000) begin
            reset_edges++;
        end
    end

endmodule
