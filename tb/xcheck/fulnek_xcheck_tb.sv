// ==================================================================
// fulnek_xcheck_tb.sv
// Four-state check of the top's outputs after reset
// ==================================================================

`timescale 1ns / 1ps

module fulnek_xcheck_tb;

    localparam realtime CLK_PERIOD   = 8.62;
    localparam realtime PCLK_PERIOD  = 20.0;
    localparam realtime RESET_LENGTH = 120.0;
    localparam int      IDLE_CYCLES  = 400;
    localparam int      MEMORY_WORDS = 65536;

    // Register offsets
    localparam logic [11:0] CTRL        = 12'h004;
    localparam logic [11:0] IRQ_ENABLE  = 12'h010;
    localparam logic [11:0] DESC_HEADER = 12'h014;
    localparam logic [11:0] DESC_OUTPUT = 12'h018;
    localparam logic [11:0] DESC_PUSH   = 12'h01C;
    localparam logic [11:0] DONE_COUNT  = 12'h020;

    logic        clk;
    logic        rst_n;
    logic        pclk;
    logic        presetn;
    logic [16:0] scan_out;

    logic [31:0] m_axi_araddr;
    logic [7:0]  m_axi_arlen;
    logic        m_axi_arvalid;
    logic        m_axi_arready;
    logic [63:0] m_axi_rdata;
    logic [1:0]  m_axi_rresp;
    logic        m_axi_rlast;
    logic        m_axi_rvalid;
    logic        m_axi_rready;
    logic [31:0] m_axi_awaddr;
    logic [7:0]  m_axi_awlen;
    logic        m_axi_awvalid;
    logic        m_axi_awready;
    logic [63:0] m_axi_wdata;
    logic        m_axi_wlast;
    logic        m_axi_wvalid;
    logic        m_axi_wready;
    logic [1:0]  m_axi_bresp;
    logic        m_axi_bvalid;
    logic        m_axi_bready;

    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [11:0] apb_paddr;
    logic [31:0] apb_pwdata;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        irq;

    logic        pic_done_valid;
    logic        pic_done_ready;
    logic [7:0]  pic_done_tag;
    logic [2:0]  pic_done_status;

    fulnek dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .pclk            (pclk),
        .presetn         (presetn),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (17'd0),
        .scan_out        (scan_out),
        .m_axi_araddr    (m_axi_araddr),
        .m_axi_arlen     (m_axi_arlen),
        .m_axi_arvalid   (m_axi_arvalid),
        .m_axi_arready   (m_axi_arready),
        .m_axi_rdata     (m_axi_rdata),
        .m_axi_rresp     (m_axi_rresp),
        .m_axi_rlast     (m_axi_rlast),
        .m_axi_rvalid    (m_axi_rvalid),
        .m_axi_rready    (m_axi_rready),
        .m_axi_awaddr    (m_axi_awaddr),
        .m_axi_awlen     (m_axi_awlen),
        .m_axi_awvalid   (m_axi_awvalid),
        .m_axi_awready   (m_axi_awready),
        .m_axi_wdata     (m_axi_wdata),
        .m_axi_wlast     (m_axi_wlast),
        .m_axi_wvalid    (m_axi_wvalid),
        .m_axi_wready    (m_axi_wready),
        .m_axi_bresp     (m_axi_bresp),
        .m_axi_bvalid    (m_axi_bvalid),
        .m_axi_bready    (m_axi_bready),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .irq             (irq),
        .pic_done_valid  (pic_done_valid),
        .pic_done_ready  (pic_done_ready),
        .pic_done_tag    (pic_done_tag),
        .pic_done_status (pic_done_status)
    );

    // ==============================================================
    // Clocks and resets
    // ==============================================================

    // pclk starts 3.1 ns late, so the clocks' edges never line up
    initial begin
        clk = 1'b0;
        forever #(CLK_PERIOD / 2) clk = !clk;
    end

    initial begin
        pclk = 1'b0;
        #3.1;
        forever #(PCLK_PERIOD / 2) pclk = !pclk;
    end

    // Both resets fall at 1 ns, from X, and are held for the minimum length
    initial begin
        rst_n   = 1'bx;
        presetn = 1'bx;
        #1;
        rst_n   = 1'b0;
        presetn = 1'b0;
        #(RESET_LENGTH);
        rst_n   = 1'b1;
        presetn = 1'b1;
    end

    // ==============================================================
    // Output checks
    // ==============================================================

    // Control outputs are checked on every falling edge of either clock.
    // Payloads are checked only while their valid is 1.
    localparam int RESET   = 0;
    localparam int IDLE    = 1;
    localparam int PICTURE = 2;

    int    phase = RESET;
    string phase_name [3] = '{"reset", "idle", "picture"};
    int    samples = 0;
    int    unknowns = 0;
    int    reported = 0;
    int    reset_unknowns = 0;
    int    idle_unknowns = 0;
    int    picture_unknowns = 0;

    task automatic report_unknown(input string name, input string value);
        unknowns++;
        case (phase)
            RESET:   reset_unknowns++;
            IDLE:    idle_unknowns++;
            default: picture_unknowns++;
        endcase
        if (reported < 20) begin
            reported++;
            $display("X at %0.2f ns (%s): %s = %s", $realtime, phase_name[phase], name, value);
        end
    endtask


    task automatic check_outputs();
        samples++;
        if ($isunknown(m_axi_arvalid))  report_unknown("m_axi_arvalid",  $sformatf("%b", m_axi_arvalid));
        if ($isunknown(m_axi_rready))   report_unknown("m_axi_rready",   $sformatf("%b", m_axi_rready));
        if ($isunknown(m_axi_awvalid))  report_unknown("m_axi_awvalid",  $sformatf("%b", m_axi_awvalid));
        if ($isunknown(m_axi_wvalid))   report_unknown("m_axi_wvalid",   $sformatf("%b", m_axi_wvalid));
        if ($isunknown(m_axi_bready))   report_unknown("m_axi_bready",   $sformatf("%b", m_axi_bready));
        if ($isunknown(apb_pready))     report_unknown("apb_pready",     $sformatf("%b", apb_pready));
        if ($isunknown(apb_pslverr))    report_unknown("apb_pslverr",    $sformatf("%b", apb_pslverr));
        if ($isunknown(irq))            report_unknown("irq",            $sformatf("%b", irq));
        if ($isunknown(pic_done_valid)) report_unknown("pic_done_valid", $sformatf("%b", pic_done_valid));
        if ($isunknown(scan_out))       report_unknown("scan_out",       $sformatf("%b", scan_out));
        if (m_axi_arvalid === 1'b1) begin
            if ($isunknown(m_axi_araddr)) report_unknown("m_axi_araddr", $sformatf("%h", m_axi_araddr));
            if ($isunknown(m_axi_arlen))  report_unknown("m_axi_arlen",  $sformatf("%h", m_axi_arlen));
        end
        if (m_axi_awvalid === 1'b1) begin
            if ($isunknown(m_axi_awaddr)) report_unknown("m_axi_awaddr", $sformatf("%h", m_axi_awaddr));
            if ($isunknown(m_axi_awlen))  report_unknown("m_axi_awlen",  $sformatf("%h", m_axi_awlen));
        end
        if (m_axi_wvalid === 1'b1) begin
            if ($isunknown(m_axi_wdata)) report_unknown("m_axi_wdata", $sformatf("%h", m_axi_wdata));
            if ($isunknown(m_axi_wlast)) report_unknown("m_axi_wlast", $sformatf("%b", m_axi_wlast));
        end
        if (pic_done_valid === 1'b1) begin
            if ($isunknown(pic_done_tag))    report_unknown("pic_done_tag",    $sformatf("%h", pic_done_tag));
            if ($isunknown(pic_done_status)) report_unknown("pic_done_status", $sformatf("%b", pic_done_status));
        end
        if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && apb_pwrite === 1'b0) begin
            if ($isunknown(apb_prdata)) report_unknown("apb_prdata", $sformatf("%h", apb_prdata));
        end
    endtask

    // Checks start once the resets are asserted
    always @(negedge clk) begin
        if ($realtime > 1.0) begin
            check_outputs();
        end
    end

    always @(negedge pclk) begin
        if ($realtime > 1.0) begin
            check_outputs();
        end
    end

    // ==============================================================
    // AXI responder
    // ==============================================================

    // Reads return the case's memory image with no wait, writes are
    // taken at once and answered OKAY in order
    logic [63:0] memory [MEMORY_WORDS];
    logic [31:0] read_queue_addr [$];
    logic [7:0]  read_queue_len  [$];
    logic [31:0] read_addr;
    int          read_beat;
    int          read_left;
    int          write_bursts;
    int          responses_due;
    int          reads_taken = 0;
    int          read_beats = 0;
    int          writes_taken = 0;
    int          write_beats = 0;
    int          responses = 0;

    assign m_axi_arready = 1'b1;
    assign m_axi_awready = 1'b1;
    assign m_axi_wready  = 1'b1;
    assign m_axi_rresp   = 2'b00;
    assign m_axi_bresp   = 2'b00;

    initial begin
        m_axi_rvalid  = 1'b0;
        m_axi_rlast   = 1'b0;
        m_axi_rdata   = 64'd0;
        m_axi_bvalid  = 1'b0;
        read_left     = 0;
        responses_due = 0;
    end

    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            m_axi_rvalid <= 1'b0;
            m_axi_bvalid <= 1'b0;
        end else begin
            // Read address and data
            if (m_axi_arvalid === 1'b1) begin
                read_queue_addr.push_back(m_axi_araddr);
                read_queue_len.push_back(m_axi_arlen);
                reads_taken++;
            end
            if (m_axi_rvalid && m_axi_rready === 1'b1) begin
                read_beats++;
                read_left--;
                read_addr = read_addr + 8;
            end
            if (read_left == 0 && read_queue_addr.size() != 0) begin
                read_addr = read_queue_addr.pop_front();
                read_left = int'(read_queue_len.pop_front()) + 1;
            end
            if (read_left > 0) begin
                m_axi_rvalid <= 1'b1;
                m_axi_rdata  <= memory[(read_addr >> 3) % MEMORY_WORDS];
                m_axi_rlast  <= (read_left == 1);
            end else begin
                m_axi_rvalid <= 1'b0;
                m_axi_rlast  <= 1'b0;
            end

            // Write address, data and response
            if (m_axi_awvalid === 1'b1) begin
                writes_taken++;
            end
            if (m_axi_wvalid === 1'b1) begin
                write_beats++;
                if (m_axi_wlast === 1'b1) begin
                    responses_due++;
                end
            end
            if (m_axi_bvalid && m_axi_bready === 1'b1) begin
                responses++;
                responses_due--;
            end
            m_axi_bvalid <= (responses_due > 0);
        end
    end

    // ==============================================================
    // APB master
    // ==============================================================

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
        @(posedge pclk);
        #1;
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = address;
        apb_pwdata  = data;
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        do begin
            @(posedge pclk);
        end while (apb_pready !== 1'b1);
        read_data = apb_prdata;
        #1;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    // ==============================================================
    // Sequence
    // ==============================================================

    logic [31:0] picture [0:8];
    logic [31:0] read_data;
    string       case_dir;
    int          traffic;
    int          waited;
    bit          complete;
    bit          completed;
    bit          active;

    initial begin
        apb_psel       = 1'b0;
        apb_penable    = 1'b0;
        apb_pwrite     = 1'b0;
        apb_paddr      = 12'd0;
        apb_pwdata     = 32'd0;
        pic_done_ready = 1'b0;

        // +traffic=N bounds the picture's run in clk cycles; with
        // +complete the picture must also finish within it
        if (!$value$plusargs("case=%s", case_dir)) begin
            case_dir = "tests/cases/small";
        end
        if (!$value$plusargs("traffic=%d", traffic)) begin
            traffic = 4000;
        end
        complete = $test$plusargs("complete");
        for (int i = 0; i < MEMORY_WORDS; i++) begin
            memory[i] = 64'd0;
        end
        picture[0] = 32'hx;
        $readmemh({case_dir, "/input.hex"}, memory);
        $readmemh({case_dir, "/pictures.hex"}, picture);
        if ($isunknown(picture[0]) || picture[0] == 0) begin
            $display("XCHECK FAIL: no picture in %s/pictures.hex", case_dir);
            $finish;
        end

        // Idle after reset
        wait (rst_n === 1'b1 && presetn === 1'b1);
        phase = IDLE;
        repeat (IDLE_CYCLES) @(posedge clk);
        $display("Idle: %0d clk cycles after reset, %0d samples, %0d unknown", IDLE_CYCLES, samples,
                 unknowns);

        // Push the case's first picture and serve it
        phase = PICTURE;
        pic_done_ready = 1'b1;
        apb_access(1'b1, IRQ_ENABLE, 32'h0000_000F, read_data);
        apb_access(1'b1, CTRL, 32'h0000_0001, read_data);
        apb_access(1'b1, DESC_HEADER, picture[1], read_data);
        apb_access(1'b1, DESC_OUTPUT, picture[2], read_data);
        apb_access(1'b1, DESC_PUSH, picture[3], read_data);
        waited = 0;
        while (!(pic_done_valid === 1'b1 && pic_done_ready === 1'b1) && waited < traffic) begin
            @(posedge clk);
            waited++;
        end
        completed = (waited < traffic);
        repeat (8) @(posedge clk);

        // Completion seen on pclk
        if (completed) begin
            waited = 0;
            while (irq !== 1'b1 && waited < 200) begin
                @(posedge pclk);
                waited++;
            end
        end
        apb_access(1'b0, DONE_COUNT, 32'd0, read_data);
        repeat (16) @(posedge clk);

        $display("Picture: %0d reads, %0d read beats, %0d writes, %0d write beats of %0d, %0d responses",
                 reads_taken, read_beats, writes_taken, write_beats, picture[5], responses);
        $display("Picture: done %0s, irq %b, DONE_COUNT %h", completed ? "seen" : "not reached",
                 irq, read_data);
        $display("Samples %0d, unknown values %0d (reset %0d, idle %0d, picture %0d)", samples, unknowns,
                 reset_unknowns, idle_unknowns, picture_unknowns);

        active = reads_taken != 0 && read_beats != 0 && writes_taken != 0 && write_beats != 0
                 && responses != 0;
        if (unknowns != 0) begin
            $display("XCHECK FAIL: %0d unknown values on control outputs", unknowns);
        end else if (!active) begin
            $display("XCHECK FAIL: an AXI channel saw no transfer in %0d cycles", traffic);
        end else if (complete && (!completed || write_beats != picture[5] || read_data[15:0] !== 16'd1)) begin
            $display("XCHECK FAIL: the picture did not complete in %0d cycles", traffic);
        end else begin
            $display("XCHECK PASS");
        end
        $finish;
    end

endmodule
