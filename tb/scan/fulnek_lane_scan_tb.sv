// ==================================================================
// fulnek_lane_scan_tb.sv
// Scan shift testbench of the stitched lane netlist
// ==================================================================

`timescale 1ns / 1ps

module fulnek_lane_scan_tb;

    logic       clk;
    logic [3:0] scan_in;
    logic [3:0] scan_out;
    logic       done;
    int         failures;

    // Shift at 25 MHz
    fulnek_scan_shift #(
        .CHAINS (4),
        .FIRST  (0),
        .CLOCK  ("clk"),
        .PERIOD (40ns)
    ) u_shift (
        .clock    (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out),
        .done     (done),
        .failures (failures)
    );

    // Functional inputs idle, reset released, shift enabled
    fulnek_lane dut (
        .clk        (clk),
        .rst_n      (1'b1),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .slc_valid  (1'b0),
        .slc_stream (1'b0),
        .slc_width  (12'd0),
        .slc_short  (1'b0),
        .slc_bytes  (24'd0),
        .slc_done   (),
        .in_valid   (1'b0),
        .in_stream  (1'b0),
        .in_data    (64'd0),
        .in_credit  (),
        .out_valid  (),
        .out_stream (),
        .out_coeff  (),
        .out_last   (),
        .out_credit (2'd0)
    );

    initial begin
        wait (done);
        $display("%s", (failures == 0) ? "SCAN PASS" : "SCAN FAIL");
        $finish;
    end

endmodule
