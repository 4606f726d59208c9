// ==================================================================
// fulnek_scan_tb.sv
// Scan shift testbench of the stitched top netlist
// ==================================================================

`timescale 1ns / 1ps

module fulnek_scan_tb;

    logic        clk;
    logic        pclk;
    logic [16:0] scan_in;
    logic [16:0] scan_out;
    logic        core_done;
    logic        apb_done;
    int          core_failures;
    int          apb_failures;

    // Both clocks shift at 25 MHz, pclk 13 ns behind clk
    fulnek_scan_shift #(
        .CHAINS (16),
        .FIRST  (0),
        .CLOCK  ("clk"),
        .PERIOD (40ns)
    ) u_core_shift (
        .clock    (clk),
        .scan_in  (scan_in[15:0]),
        .scan_out (scan_out[15:0]),
        .done     (core_done),
        .failures (core_failures)
    );

    fulnek_scan_shift #(
        .CHAINS (1),
        .FIRST  (16),
        .CLOCK  ("pclk"),
        .PERIOD (40ns),
        .PHASE  (13ns)
    ) u_apb_shift (
        .clock    (pclk),
        .scan_in  (scan_in[16]),
        .scan_out (scan_out[16]),
        .done     (apb_done),
        .failures (apb_failures)
    );

    // Functional inputs idle, both resets released, shift enabled
    fulnek dut (
        .clk             (clk),
        .rst_n           (1'b1),
        .pclk            (pclk),
        .presetn         (1'b1),
        .test_mode       (1'b1),
        .scan_en         (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .m_axi_araddr    (),
        .m_axi_arlen     (),
        .m_axi_arvalid   (),
        .m_axi_arready   (1'b0),
        .m_axi_rdata     (64'd0),
        .m_axi_rresp     (2'd0),
        .m_axi_rlast     (1'b0),
        .m_axi_rvalid    (1'b0),
        .m_axi_rready    (),
        .m_axi_awaddr    (),
        .m_axi_awlen     (),
        .m_axi_awvalid   (),
        .m_axi_awready   (1'b0),
        .m_axi_wdata     (),
        .m_axi_wlast     (),
        .m_axi_wvalid    (),
        .m_axi_wready    (1'b0),
        .m_axi_bresp     (2'd0),
        .m_axi_bvalid    (1'b0),
        .m_axi_bready    (),
        .apb_psel        (1'b0),
        .apb_penable     (1'b0),
        .apb_pwrite      (1'b0),
        .apb_paddr       (12'd0),
        .apb_pwdata      (32'd0),
        .apb_prdata      (),
        .apb_pready      (),
        .apb_pslverr     (),
        .irq             (),
        .pic_done_valid  (),
        .pic_done_ready  (1'b0),
        .pic_done_tag    (),
        .pic_done_status ()
    );

    initial begin
        wait (core_done && apb_done);
        $display("%s", (core_failures + apb_failures == 0) ? "SCAN PASS" : "SCAN FAIL");
        $finish;
    end

endmodule
