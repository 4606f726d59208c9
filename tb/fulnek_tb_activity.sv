// ==================================================================
// fulnek_tb_activity.sv
// Activity window of the workload run for power
// ==================================================================

`timescale 1ns/1ps

module fulnek_tb_activity (
    input logic       clk,
    input logic [7:0] busy
);

    int    settle_cycles = 500;
    int    window_cycles = 4000;
    int    cycle         = 0;
    int    all_busy      = 0;
    string vcd_file;

    initial begin
        if ($value$plusargs("activity_vcd=%s", vcd_file)) begin
            void'($value$plusargs("activity_settle=%d", settle_cycles));
            void'($value$plusargs("activity_cycles=%d", window_cycles));

            // Window
            wait (busy == 8'hFF);
            repeat (settle_cycles) @(posedge clk);
            $display("ACTIVITY start %0.3f ns", $realtime);
            $dumpfile(vcd_file);
            $dumpvars(0);
            repeat (window_cycles) begin
                @(posedge clk);
                cycle++;
                if (busy == 8'hFF) begin
                    all_busy++;
                end
            end

            // The simulator writes the whole design from $dumpvars on and
            // ignores $dumpoff, so the run ends with the window.
            $display("ACTIVITY end %0.3f ns, %0d cycles, all eight streams busy in %0d", $realtime, cycle, all_busy);
            $dumpflush;
            $finish;
        end
    end

endmodule

bind fulnek_tb fulnek_tb_activity u_activity (
    .clk  (clk),
    .busy (dut.u_dispatch.busy)
);
