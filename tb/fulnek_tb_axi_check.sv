// ==================================================================
// fulnek_tb_axi_check.sv
// AXI4 master protocol checker
// ==================================================================

`timescale 1ns/1ps

module fulnek_tb_axi_check (
    input logic        clk,
    input logic        rst_n,
    input logic        active,
    input logic [31:0] araddr,
    input logic [7:0]  arlen,
    input logic        arvalid,
    input logic        arready,
    input logic        rlast,
    input logic        rvalid,
    input logic        rready,
    input logic [31:0] awaddr,
    input logic [7:0]  awlen,
    input logic        awvalid,
    input logic        awready,
    input logic [63:0] wdata,
    input logic        wlast,
    input logic        wvalid,
    input logic        wready,
    input logic        bvalid,
    input logic        bready
);

    localparam int MAX_READS  = 4;
    localparam int MAX_WRITES = 16;

    int      errors = 0;
    int      reset_edges = 0;
    realtime reset_fell = -1.0;

    logic        ar_waiting;
    logic [31:0] ar_address;
    logic [7:0]  ar_length;
    logic        aw_waiting;
    logic [31:0] aw_address;
    logic [7:0]  aw_length;
    logic        w_waiting;
    logic [63:0] w_data;
    logic        w_last;

    int reads_outstanding;
    int writes_outstanding;
    int write_addresses;
    int write_bursts_done;
    int write_responses;
    int write_beat;

    function automatic void report(string message);
        if (!active) begin
            return;
        end
        errors++;
        $display("BENCH FAIL: %s (at %0.2f ns)", message, $realtime);
    endfunction

    function automatic void check_idle(string when);
        if (arvalid || awvalid || wvalid || rready || bready) begin
            report($sformatf("AXI port active while the core is in reset (%s): arvalid %0b awvalid %0b wvalid %0b rready %0b bready %0b",
                             when, arvalid, awvalid, wvalid, rready, bready));
        end
    endfunction

    // ------------------------------------------------------------------
    // Ports in reset, through the third clk edge after the release, and
    // both response readies up on the fourth
    // ------------------------------------------------------------------

    always @(negedge rst_n) begin
        reset_fell = $realtime;
        #1;
        if (!rst_n) begin
            check_idle("1 ns after rst_n fell");
        end
    end

    // The burst length of every write is fixed, in reset too
    always @(posedge clk) begin
        if (awlen != 8'd15) begin
            report($sformatf("m_axi_awlen %0d, always 15 by the interface", awlen));
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            if ($realtime != reset_fell) begin
                check_idle("rst_n low");
            end
            reset_edges = 0;
        end else if (reset_edges < 3) begin
            check_idle($sformatf("clk edge %0d after rst_n rose", reset_edges + 1));
            reset_edges++;
        end else if (reset_edges == 3) begin
            if (!rready || !bready) begin
                report($sformatf("clk edge 4 after rst_n rose: rready %0b bready %0b, expected both 1", rready, bready));
            end
            reset_edges++;
        end
    end

    // ------------------------------------------------------------------
    // Handshakes and payloads
    // ------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ar_waiting         = 1'b0;
            aw_waiting         = 1'b0;
            w_waiting          = 1'b0;
            reads_outstanding  = 0;
            writes_outstanding = 0;
            write_addresses    = 0;
            write_bursts_done  = 0;
            write_responses    = 0;
            write_beat         = 0;
        end else begin

            // Write response after both the address and the last beat,
            // counted before this edge's handshakes
            if (bvalid && bready) begin
                write_responses++;
                if (write_responses > write_addresses || write_responses > write_bursts_done) begin
                    report($sformatf("write response %0d with %0d addresses and %0d last beats taken before it",
                                     write_responses, write_addresses, write_bursts_done));
                end
            end

            // read address
            if (ar_waiting) begin
                if (!arvalid) begin
                    report("m_axi_arvalid fell before m_axi_arready");
                end else if (araddr != ar_address || arlen != ar_length) begin
                    report($sformatf("read address changed while waiting: 0x%08x/%0d to 0x%08x/%0d",
                                     ar_address, ar_length, araddr, arlen));
                end
            end
            if (arvalid) begin
                if (araddr[2:0] != 3'd0) begin
                    report($sformatf("m_axi_araddr 0x%08x is not a multiple of 8", araddr));
                end
                if (arlen > 8'd15) begin
                    report($sformatf("m_axi_arlen %0d is above 15", arlen));
                end
                if (int'(araddr[11:0]) + (int'(arlen) + 1) * 8 > 4096) begin
                    report($sformatf("read burst 0x%08x of %0d beats crosses a 4 KB boundary", araddr, arlen + 1));
                end
            end
            ar_waiting = arvalid && !arready;
            ar_address = araddr;
            ar_length  = arlen;

            // reads outstanding
            if (arvalid && arready) begin
                reads_outstanding++;
            end
            if (rvalid && rready && rlast) begin
                reads_outstanding--;
            end
            if (reads_outstanding > MAX_READS) begin
                report($sformatf("%0d reads outstanding, above %0d", reads_outstanding, MAX_READS));
            end

            // write address
            if (aw_waiting) begin
                if (!awvalid) begin
                    report("m_axi_awvalid fell before m_axi_awready");
                end else if (awaddr != aw_address || awlen != aw_length) begin
                    report($sformatf("write address changed while waiting: 0x%08x/%0d to 0x%08x/%0d",
                                     aw_address, aw_length, awaddr, awlen));
                end
            end
            if (awvalid && awaddr[6:0] != 7'd0) begin
                report($sformatf("m_axi_awaddr 0x%08x is not a multiple of 128", awaddr));
            end
            aw_waiting = awvalid && !awready;
            aw_address = awaddr;
            aw_length  = awlen;
            if (awvalid && awready) begin
                write_addresses++;
                writes_outstanding++;
            end

            // write data
            if (w_waiting) begin
                if (!wvalid) begin
                    report("m_axi_wvalid fell before m_axi_wready");
                end else if (wdata != w_data || wlast != w_last) begin
                    report("write data or wlast changed while waiting for m_axi_wready");
                end
            end
            w_waiting = wvalid && !wready;
            w_data    = wdata;
            w_last    = wlast;
            if (wvalid && wready) begin
                if (wlast != (write_beat == 15)) begin
                    report($sformatf("m_axi_wlast %0b on beat %0d of a 16-beat burst", wlast, write_beat + 1));
                end
                write_beat++;
                if (wlast || write_beat == 16) begin
                    write_beat = 0;
                    write_bursts_done++;
                end
            end

            // writes without a response
            if (bvalid && bready) begin
                writes_outstanding--;
            end
            if (writes_outstanding > MAX_WRITES) begin
                report($sformatf("%0d write bursts without a response, above %0d", writes_outstanding, MAX_WRITES));
            end
        end
    end

endmodule
