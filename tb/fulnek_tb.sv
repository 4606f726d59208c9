// ==================================================================
// fulnek_tb.sv
// Self-checking top-level testbench of fulnek
// ==================================================================

`timescale 1ns/1ps

module fulnek_tb;

    localparam int WORDS        = 1 << 22;
    localparam int MAX_PICTURES = 8;
    localparam int MAX_SLICES   = 128;
    localparam int MAX_FAILURES = 30;

    // Register offsets
    localparam logic [11:0] REG_ID          = 12'h000;
    localparam logic [11:0] REG_CTRL        = 12'h004;
    localparam logic [11:0] REG_STATUS      = 12'h008;
    localparam logic [11:0] REG_IRQ_STATUS  = 12'h00C;
    localparam logic [11:0] REG_IRQ_ENABLE  = 12'h010;
    localparam logic [11:0] REG_DESC_HEADER = 12'h014;
    localparam logic [11:0] REG_DESC_OUTPUT = 12'h018;
    localparam logic [11:0] REG_DESC_PUSH   = 12'h01C;
    localparam logic [11:0] REG_DONE_COUNT  = 12'h020;
    localparam logic [11:0] REG_DONE_LAST   = 12'h024;

    localparam logic [31:0] ID_VALUE = 32'h464E_4B31;

    // Sustained throughput target, 80% of four bins per cycle
    localparam int TARGET_BINS_PER_KCYCLE = 3200;

    // A completion handshaken this long before rst_n falls may still be
    // crossing to pclk, so it is either counted or reported as lost
    localparam realtime CROSSING_NS = 300.0;

    // Reset edges are moved 3 ps off the 5 ps grid of the clock edges, so
    // that no reset edge shares a timestep with a clock edge
    localparam realtime OFF_GRID_NS = 0.003;

    // ==================================================================
    // Clocks, resets and the design
    // ==================================================================

    real  clk_period  = 8.62;
    real  pclk_period = 20.0;
    logic clk         = 1'b0;
    logic pclk        = 1'b0;
    logic rst_n       = 1'b1;
    logic presetn     = 1'b1;
    logic active      = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period)) begin
            clk_period = 8.62;
        end
        forever #(clk_period / 2.0) clk = ~clk;
    end

    // pclk starts at an odd phase against clk
    initial begin
        #3.37;
        forever #(pclk_period / 2.0) pclk = ~pclk;
    end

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
    logic        pic_done_ready = 1'b0;
    logic [7:0]  pic_done_tag;
    logic [2:0]  pic_done_status;
    logic [16:0] scan_out;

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

    // ==================================================================
    // Bench components
    // ==================================================================

    fulnek_tb_axi_memory u_memory (
        .clk     (clk),
        .rst_n   (rst_n),
        .active  (active),
        .araddr  (m_axi_araddr),
        .arlen   (m_axi_arlen),
        .arvalid (m_axi_arvalid),
        .arready (m_axi_arready),
        .rdata   (m_axi_rdata),
        .rresp   (m_axi_rresp),
        .rlast   (m_axi_rlast),
        .rvalid  (m_axi_rvalid),
        .rready  (m_axi_rready),
        .awaddr  (m_axi_awaddr),
        .awlen   (m_axi_awlen),
        .awvalid (m_axi_awvalid),
        .awready (m_axi_awready),
        .wdata   (m_axi_wdata),
        .wlast   (m_axi_wlast),
        .wvalid  (m_axi_wvalid),
        .wready  (m_axi_wready),
        .bresp   (m_axi_bresp),
        .bvalid  (m_axi_bvalid),
        .bready  (m_axi_bready)
    );

    fulnek_tb_axi_check u_axi_check (
        .clk     (clk),
        .rst_n   (rst_n),
        .active  (active),
        .araddr  (m_axi_araddr),
        .arlen   (m_axi_arlen),
        .arvalid (m_axi_arvalid),
        .arready (m_axi_arready),
        .rlast   (m_axi_rlast),
        .rvalid  (m_axi_rvalid),
        .rready  (m_axi_rready),
        .awaddr  (m_axi_awaddr),
        .awlen   (m_axi_awlen),
        .awvalid (m_axi_awvalid),
        .awready (m_axi_awready),
        .wdata   (m_axi_wdata),
        .wlast   (m_axi_wlast),
        .wvalid  (m_axi_wvalid),
        .wready  (m_axi_wready),
        .bvalid  (m_axi_bvalid),
        .bready  (m_axi_bready)
    );

    fulnek_tb_apb u_apb (
        .pclk    (pclk),
        .presetn (presetn),
        .psel    (apb_psel),
        .penable (apb_penable),
        .pwrite  (apb_pwrite),
        .paddr   (apb_paddr),
        .pwdata  (apb_pwdata),
        .prdata  (apb_prdata),
        .pready  (apb_pready),
        .pslverr (apb_pslverr)
    );

    fulnek_tb_apb_check u_apb_check (
        .pclk    (pclk),
        .presetn (presetn),
        .active  (active),
        .psel    (apb_psel),
        .penable (apb_penable),
        .prdata  (apb_prdata),
        .pready  (apb_pready),
        .pslverr (apb_pslverr),
        .irq     (irq)
    );

    fulnek_tb_done_check u_done_check (
        .clk    (clk),
        .rst_n  (rst_n),
        .active (active),
        .valid  (pic_done_valid),
        .ready  (pic_done_ready),
        .tag    (pic_done_tag),
        .status (pic_done_status)
    );

    // ==================================================================
    // Run control
    // ==================================================================

    string       test_name = "";
    int          failures  = 0;
    realtime     watchdog_ns = 100_000.0;
    int unsigned random_state = 32'h9E37_79B9;

    string step_note = "";

    function automatic void fail(string message);
        failures++;
        $display("BENCH FAIL: %s%s (at %0.2f ns)", step_note, message, $realtime);
    endfunction

    function automatic int total_failures();
        return failures + u_memory.errors + u_axi_check.errors + u_apb.errors
             + u_apb_check.errors + u_done_check.errors;
    endfunction

    task automatic finish_run();
        int total;
        total = total_failures();
        if (total == 0) begin
            $display("run %s: %0d handshakes, %0d clk cycles", test_name, handshakes, clk_cycles);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: run %s, %0d errors", test_name, total);
        end
        $finish;
    endtask

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int pick(int low, int high);
        if (high <= low) begin
            return low;
        end
        return low + int'(next_random() % (high - low + 1));
    endfunction

    // Watchdog on simulated time and on the failure count
    initial begin
        forever begin
            #1000;
            if ($realtime > watchdog_ns) begin
                fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
                finish_run();
            end
            if (total_failures() >= MAX_FAILURES) begin
                fail("too many failures, run stopped");
                finish_run();
            end
        end
    end

    // ==================================================================
    // Test case data
    // ==================================================================

    // The case memories are cleared at time 0, because $readmemh fills only
    // the words that a case lists. A loop is used, not an initializer,
    // because Verilator writes a 4M-entry initializer out as C++ and takes
    // minutes to compile it. load_case does not clear them, so it is called
    // once per run.
    logic [63:0] expected     [0:WORDS-1];
    logic [31:0] picture_file [0:8*MAX_PICTURES];

    initial begin
        foreach (expected[i]) begin
            expected[i] = '0;
        end
    end

    int          picture_count;
    int unsigned pic_header       [MAX_PICTURES];
    int unsigned pic_output       [MAX_PICTURES];
    int          pic_tag          [MAX_PICTURES];
    int          pic_status       [MAX_PICTURES];
    int          pic_words        [MAX_PICTURES];
    int          pic_bins         [MAX_PICTURES];
    int          pic_width        [MAX_PICTURES];
    int          pic_height       [MAX_PICTURES];
    int          pic_slices       [MAX_PICTURES];
    bit          pic_header_error [MAX_PICTURES];
    int          slice_word       [MAX_PICTURES][MAX_SLICES];
    int          slice_length     [MAX_PICTURES][MAX_SLICES];
    int          slice_bytes      [MAX_PICTURES][MAX_SLICES];
    int unsigned pic_span_low     [MAX_PICTURES];
    int unsigned pic_span_high    [MAX_PICTURES];
    int          output_end_word;

    function automatic bit file_exists(string path);
        int descriptor;
        descriptor = $fopen(path, "r");
        if (descriptor == 0) begin
            return 1'b0;
        end
        $fclose(descriptor);
        return 1'b1;
    endfunction

    function automatic int rows_of_slice(int pic, int k);
        if (k == pic_slices[pic] - 1 && (pic_height[pic] % 32) == 16) begin
            return 16;
        end
        return 32;
    endfunction

    // First output word of slice k for a picture written at base
    function automatic int output_slice_word(int unsigned base, int pic, int k);
        return int'((base + 32'(k) * 32'd128 * 32'(pic_width[pic])) >> 3);
    endfunction

    function automatic int output_slice_length(int pic, int k);
        return pic_width[pic] * rows_of_slice(pic, k) / 2;
    endfunction

    // Bytes from the output base to the end of the last slice's area
    function automatic int unsigned output_area(int pic);
        if (pic_header_error[pic]) begin
            return 0;
        end
        return 32'(pic_slices[pic]) * 32'd128 * 32'(pic_width[pic]);
    endfunction

    // Header, table and slice bytes of a picture in the case's memory
    function automatic void find_span(int p);
        int unsigned low;
        int unsigned high;
        low  = pic_header[p];
        high = pic_header[p] + 32'd8 * 32'(pic_slices[p] + 1);
        for (int k = 0; k < pic_slices[p]; k++) begin
            if (slice_length[p][k] != 0) begin
                if (32'(slice_word[p][k]) * 8 < low) begin
                    low = 32'(slice_word[p][k]) * 8;
                end
                if (32'(slice_word[p][k] + slice_length[p][k]) * 8 > high) begin
                    high = 32'(slice_word[p][k] + slice_length[p][k]) * 8;
                end
            end
        end
        pic_span_low[p]  = low;
        pic_span_high[p] = high;
    endfunction

    task automatic load_case(string name);
        string       folder;
        logic [63:0] word;
        int          width;
        int          height;
        folder = {"tests/cases/", name, "/"};
        foreach (picture_file[i]) begin
            picture_file[i] = 32'hFFFF_FFFF;
        end
        if (!file_exists({folder, "input.hex"}) || !file_exists({folder, "expect.hex"})
            || !file_exists({folder, "pictures.hex"})) begin
            fail($sformatf("case %s: input.hex, expect.hex or pictures.hex is missing", name));
            finish_run();
        end
        $readmemh({folder, "input.hex"}, u_memory.mem);
        $readmemh({folder, "expect.hex"}, expected);
        $readmemh({folder, "pictures.hex"}, picture_file);
        u_memory.windows.delete();

        picture_count = int'(picture_file[0]);
        if (picture_count < 1 || picture_count > MAX_PICTURES) begin
            fail($sformatf("case %s: pictures.hex gives %0d pictures", name, picture_count));
            finish_run();
        end
        output_end_word = 0;
        for (int p = 0; p < picture_count; p++) begin
            for (int f = 0; f < 8; f++) begin
                if (picture_file[1 + 8 * p + f] === 32'hFFFF_FFFF) begin
                    fail($sformatf("case %s: pictures.hex is short at picture %0d", name, p));
                    finish_run();
                end
            end
            pic_header[p] = picture_file[1 + 8 * p];
            pic_output[p] = picture_file[2 + 8 * p];
            pic_tag[p]    = int'(picture_file[3 + 8 * p]);
            pic_status[p] = int'(picture_file[4 + 8 * p]);
            pic_words[p]  = int'(picture_file[5 + 8 * p]);
            pic_bins[p]   = int'(picture_file[6 + 8 * p]);
            pic_width[p]  = int'(picture_file[7 + 8 * p]);
            pic_height[p] = int'(picture_file[8 + 8 * p]);

            // Header word 0 and the format limits
            word   = u_memory.mem[pic_header[p] >> 3];
            width  = int'(word[15:0]);
            height = int'(word[31:16]);
            if (pic_header[p][2:0] != 3'd0 || pic_output[p][6:0] != 7'd0) begin
                fail($sformatf("case %s picture %0d: header or output address misaligned", name, p));
            end
            if (width != pic_width[p] || height != pic_height[p]) begin
                fail($sformatf("case %s picture %0d: header gives %0dx%0d, pictures.hex %0dx%0d",
                               name, p, width, height, pic_width[p], pic_height[p]));
            end
            pic_header_error[p] = width < 256 || width > 2048 || (width % 32) != 0
                               || height < 16 || height > 4096 || (height % 16) != 0;
            if (pic_header_error[p] != pic_status[p][0]) begin
                fail($sformatf("case %s picture %0d: header error %0b by the format limits, status %0d in pictures.hex",
                               name, p, pic_header_error[p], pic_status[p]));
            end

            // Slice table
            pic_slices[p] = pic_header_error[p] ? 0 : (height + 31) / 32;
            if (pic_slices[p] > MAX_SLICES) begin
                fail($sformatf("case %s picture %0d: %0d slices", name, p, pic_slices[p]));
                finish_run();
            end
            for (int k = 0; k < pic_slices[p]; k++) begin
                logic [31:0] address;
                word    = u_memory.mem[(pic_header[p] >> 3) + 1 + k];
                address = pic_header[p] + {word[31:3], 3'b000};
                slice_word[p][k]   = int'(address >> 3);
                slice_bytes[p][k]  = int'(word[55:32]);
                slice_length[p][k] = (slice_bytes[p][k] + 7) / 8;
            end
            find_span(p);
            if (!pic_header_error[p]) begin
                if (pic_words[p] != width * height / 2) begin
                    fail($sformatf("case %s picture %0d: %0d output words in pictures.hex, %0d by the layout",
                                   name, p, pic_words[p], width * height / 2));
                end
                if (output_slice_word(pic_output[p], p, pic_slices[p]) > output_end_word) begin
                    output_end_word = output_slice_word(pic_output[p], p, pic_slices[p]);
                end
            end
        end
        $display("case %s: %0d pictures loaded", name, picture_count);
    endtask

    // ==================================================================
    // Pictures in flight and completions
    // ==================================================================

    // Bus addresses are the descriptor registers' values at the push, and
    // the output lands in the memory model's words from output_mem
    typedef struct {
        int          pic;
        int          tag;
        logic [31:0] header_bus;
        logic [31:0] output_bus;
        int unsigned output_mem;
        int          injected;
        realtime     push_time;
        bit          optional;
        bit          reportable;
        bit          enabled;
        bit          started;
        realtime     start_time;
        realtime     last_write;
    } record_t;

    typedef struct {
        int      tag;
        int      status;
        bit      ambiguous;
        realtime at;
    } report_t;

    record_t outstanding [$];
    report_t reported    [$];
    int      done_tags   [$];
    realtime done_starts [$];
    realtime done_writes [$];
    bit      log_completions = 1'b0;

    // clk side
    longint  clk_cycles       = 0;
    longint  last_done_cycle  = 0;
    realtime last_done_time   = -1.0e9;
    bit      last_done_report = 1'b0;
    int      handshakes       = 0;
    int      read_bursts      = 0;
    int      write_bursts     = 0;

    // pclk side as the bench expects it
    bit          enable_shadow     = 1'b0;
    realtime     enable_clear_time = -1.0e9;
    logic [3:0]  irq_enable_shadow = 4'd0;
    int          done_mark         = 0;
    int          error_mark        = 0;
    int          done_cleared      = 0;
    int          clear_window      = 0;
    bit          lost_expected     = 1'b0;
    bit          lost_free         = 1'b0;
    bit          refused_expected  = 1'b0;
    logic [31:0] header_shadow     = 32'd0;
    logic [31:0] output_shadow     = 32'd0;

    // Ready of the picture-done handshake: 0 always, 1 random, 2 by the test
    int ready_mode    = 0;
    int ready_percent = 70;

    always @(posedge clk) begin
        if (ready_mode == 0) begin
            pic_done_ready <= 1'b1;
        end else if (ready_mode == 1) begin
            pic_done_ready <= (next_random() % 100) < ready_percent;
        end
    end

    // The bus address is moved back to the case's memory by the distance
    // between the pushed header and the case's own
    function automatic bit record_reads_address(record_t r, logic [31:0] address);
        logic [31:0] local_address;
        int          p;
        int          header;
        int          word;
        p             = r.pic;
        header        = int'(pic_header[p] >> 3);
        local_address = address - (r.header_bus - pic_header[p]);
        word          = int'(local_address >> 3);
        if (word == header) begin
            return 1'b1;
        end
        if (pic_header_error[p]) begin
            return 1'b0;
        end
        if (word > header && word <= header + pic_slices[p]) begin
            return 1'b1;
        end
        for (int k = 0; k < pic_slices[p]; k++) begin
            if (word >= slice_word[p][k] && word < slice_word[p][k] + slice_length[p][k]) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic bit record_writes_burst(record_t r, logic [31:0] address);
        logic [31:0] offset;
        int          p;
        int          k;
        p      = r.pic;
        offset = address - r.output_bus;
        if (offset >= output_area(p)) begin
            return 1'b0;
        end
        k = int'(offset / (32'd128 * 32'(pic_width[p])));
        return offset + 32'd128 <= 32'(k) * 32'd128 * 32'(pic_width[p]) + 32'd8 * 32'(output_slice_length(p, k));
    endfunction

    function automatic void observe_read(logic [31:0] address, logic [7:0] length);
        int owner;
        int earlier;
        owner = -1;
        read_bursts++;

        // A header read belongs to the oldest unstarted picture with that
        // header; unstarted optional pushes ahead of it were dropped
        foreach (outstanding[i]) begin
            if (owner < 0 && !outstanding[i].started) begin
                if (address == outstanding[i].header_bus) begin
                    owner = i;
                end else if (!outstanding[i].optional) begin
                    break;
                end
            end
        end
        if (owner > 0) begin
            for (int i = owner - 1; i >= 0; i--) begin
                if (!outstanding[i].started && outstanding[i].optional) begin
                    outstanding.delete(i);
                    owner--;
                end
            end
        end
        foreach (outstanding[i]) begin
            if (owner < 0 && record_reads_address(outstanding[i], address)) begin
                owner = i;
            end
        end
        if (owner < 0) begin
            fail($sformatf("read burst 0x%08x (%0d beats) outside every pushed picture's header, table and slices",
                           address, length + 1));
            return;
        end
        for (int beat = 1; beat <= int'(length); beat++) begin
            if (!record_reads_address(outstanding[owner], address + 32'(8 * beat))) begin
                fail($sformatf("read burst 0x%08x (%0d beats) runs past picture tag %0d's header, table or slice at beat %0d",
                               address, length + 1, outstanding[owner].tag, beat));
                break;
            end
        end
        if (!outstanding[owner].enabled) begin
            fail($sformatf("read for picture tag %0d, pushed while CTRL.ENABLE was 0 and not enabled since",
                           outstanding[owner].tag));
        end
        if (address == outstanding[owner].header_bus && !outstanding[owner].started) begin
            outstanding[owner].started    = 1'b1;
            outstanding[owner].start_time = $realtime;
            earlier = 0;
            for (int i = 0; i < owner; i++) begin
                if (!outstanding[i].started && !outstanding[i].optional) begin
                    fail($sformatf("picture tag %0d started before the earlier picture tag %0d",
                                   outstanding[owner].tag, outstanding[i].tag));
                end
                if (outstanding[i].started || !outstanding[i].optional) begin
                    earlier++;
                end
            end
            if (earlier >= 2) begin
                fail($sformatf("picture tag %0d started with %0d earlier pictures in flight", outstanding[owner].tag, earlier));
            end
        end
    endfunction

    function automatic void observe_write(logic [31:0] address);
        write_bursts++;
        foreach (outstanding[i]) begin
            if (record_writes_burst(outstanding[i], address)) begin
                outstanding[i].last_write = $realtime;
                return;
            end
        end
        fail($sformatf("write burst 0x%08x outside the output area of every picture in flight", address));
    endfunction

    // Every output word of the picture, written once with the expected value
    function automatic void check_output(record_t r);
        int p;
        int errors_here;
        int words;
        int base;
        int reference;
        p = r.pic;
        errors_here = 0;
        words = 0;
        if (pic_header_error[p]) begin
            return;
        end
        for (int k = 0; k < pic_slices[p]; k++) begin
            base      = output_slice_word(r.output_mem, p, k);
            reference = output_slice_word(pic_output[p], p, k);
            for (int i = 0; i < output_slice_length(p, k); i++) begin
                if (u_memory.write_count[base + i] != 8'd1 || u_memory.mem[base + i] != expected[reference + i]) begin
                    errors_here++;
                    if (errors_here <= 6) begin
                        fail($sformatf("picture tag %0d slice %0d word %0d (0x%08x): written %0d times, 0x%016x, expected 0x%016x",
                                       r.tag, k, i, (base + i) * 8, u_memory.write_count[base + i],
                                       u_memory.mem[base + i], expected[reference + i]));
                    end
                end else begin
                    words++;
                end
                u_memory.write_count[base + i] = 8'd0;
            end
        end
        if (errors_here != 0) begin
            fail($sformatf("picture tag %0d: %0d of %0d output words wrong or not written once",
                           r.tag, errors_here, pic_words[p]));
        end
    endfunction

    function automatic void clear_output(record_t r);
        int base;
        if (pic_header_error[r.pic]) begin
            return;
        end
        for (int k = 0; k < pic_slices[r.pic]; k++) begin
            base = output_slice_word(r.output_mem, r.pic, k);
            for (int i = 0; i < output_slice_length(r.pic, k); i++) begin
                u_memory.write_count[base + i] = 8'd0;
            end
        end
    endfunction

    function automatic void observe_done(int tag, int status);
        record_t r;
        report_t entry;
        int      expected_status;
        handshakes++;
        while (outstanding.size() != 0 && outstanding[0].optional && !outstanding[0].started
               && outstanding[0].tag != tag) begin
            void'(outstanding.pop_front());
        end
        if (outstanding.size() == 0) begin
            fail($sformatf("completion of tag %0d status %0d with no picture in flight", tag, status));
            return;
        end
        r = outstanding.pop_front();
        expected_status = pic_status[r.pic] | r.injected;
        if (tag != r.tag || status != expected_status) begin
            fail($sformatf("completion tag %0d status %0d, expected tag %0d status %0d",
                           tag, status, r.tag, expected_status));
        end
        check_output(r);
        done_tags.push_back(tag);
        done_starts.push_back(r.start_time);
        done_writes.push_back(r.last_write);
        if (log_completions) begin
            $display("picture tag %0d done at %0.2f ns, started at %0.2f ns, its last write burst at %0.2f ns",
                     tag, $realtime, r.start_time, r.last_write);
            foreach (outstanding[i]) begin
                $display("  picture tag %0d still in flight, last write burst at %0.2f ns", outstanding[i].tag,
                         outstanding[i].last_write);
            end
        end
        if (r.reportable) begin
            entry.tag       = tag;
            entry.status    = status;
            entry.ambiguous = 1'b0;
            entry.at        = $realtime;
            reported.push_back(entry);
        end
        last_done_time   = $realtime;
        last_done_cycle  = clk_cycles;
        last_done_report = r.reportable;
    endfunction

    // Handshake monitor
    always @(posedge clk) begin
        clk_cycles++;
        if (rst_n && active) begin
            if (m_axi_arvalid && m_axi_arready) begin
                observe_read(m_axi_araddr, m_axi_arlen);
            end
            if (m_axi_awvalid && m_axi_awready) begin
                observe_write(m_axi_awaddr);
            end
            if (pic_done_valid && pic_done_ready) begin
                observe_done(int'(pic_done_tag), int'(pic_done_status));
            end
        end
    end

    // Write channel watchdog. A slave may hold AWREADY until WVALID is 1,
    // so a master that waits for AWREADY before WVALID hangs there.
    localparam int WRITE_STALL_CYCLES = 2000;

    int write_stall = 0;

    always @(posedge clk) begin
        if (!rst_n || !active || !(m_axi_awvalid || m_axi_wvalid)
            || (m_axi_awvalid && m_axi_awready) || (m_axi_wvalid && m_axi_wready)) begin
            write_stall = 0;
        end else begin
            write_stall++;
            if (write_stall == WRITE_STALL_CYCLES) begin
                fail($sformatf("watchdog: no write handshake for %0d clk cycles, awvalid %0b awready %0b wvalid %0b wready %0b",
                               WRITE_STALL_CYCLES, m_axi_awvalid, m_axi_awready, m_axi_wvalid, m_axi_wready));
                finish_run();
            end
        end
    end

    // A core reset abandons every picture pushed before its release
    function automatic void abandon_all();
        foreach (outstanding[i]) begin
            clear_output(outstanding[i]);
            if (outstanding[i].reportable) begin
                lost_expected = 1'b1;
            end
        end
        outstanding.delete();
    endfunction

    always @(negedge rst_n) begin
        abandon_all();
        if (reported.size() != 0 && last_done_report && $realtime - last_done_time < CROSSING_NS) begin
            reported[reported.size() - 1].ambiguous = 1'b1;
        end
    end

    always @(posedge rst_n) begin
        abandon_all();
    end

    // A pclk reset forgets every completion; pushes not yet started may be dropped
    always @(negedge presetn) begin
        foreach (outstanding[i]) begin
            outstanding[i].reportable = 1'b0;
            if (!outstanding[i].started) begin
                outstanding[i].optional = 1'b1;
            end
        end
        reported.delete();
        done_mark         = 0;
        error_mark        = 0;
        done_cleared      = 0;
        clear_window      = 0;
        lost_expected     = 1'b0;
        lost_free         = 1'b0;
        refused_expected  = 1'b0;
        enable_shadow     = 1'b0;
        irq_enable_shadow = 4'd0;
        header_shadow     = 32'd0;
        output_shadow     = 32'd0;
    end

    // irq stays low while IRQ_ENABLE is 0
    int irq_quiet_edges = 0;
    always @(posedge pclk) begin
        if (active && presetn && irq_enable_shadow == 4'd0) begin
            if (irq_quiet_edges >= 2 && irq) begin
                fail("irq high with IRQ_ENABLE 0");
            end
            irq_quiet_edges++;
        end else begin
            irq_quiet_edges = 0;
        end
    end

    // ==================================================================
    // Register access
    // ==================================================================

    // A write to DONE_COUNT clears it (release 1.3). The first done_cleared
    // completions of reported were counted before the clear, and the next
    // clear_window ones, handshaken less than CROSSING_NS before it, may
    // still have been crossing and count on either side.
    function automatic void note_clear();
        done_cleared = reported.size();
        clear_window = 0;
        while (done_cleared > 0 && $realtime - reported[done_cleared - 1].at < CROSSING_NS) begin
            done_cleared--;
            clear_window++;
        end
    endfunction

    task automatic reg_write(input logic [11:0] offset, input logic [31:0] data,
                             output bit error, output bit aborted);
        logic [31:0] unused;
        u_apb.access(1'b1, offset, data, unused, error, aborted);
        if (aborted || error || u_apb.reset_seen) begin
            return;
        end
        case (offset & 12'hFFC)
            REG_CTRL: begin
                if (enable_shadow && !data[0]) begin
                    enable_clear_time = $realtime;
                end
                enable_shadow = data[0];
                if (data[0]) begin
                    foreach (outstanding[i]) begin
                        outstanding[i].enabled = 1'b1;
                    end
                end
            end
            REG_IRQ_ENABLE: begin
                irq_enable_shadow = data[3:0];
            end
            REG_DESC_HEADER: begin
                header_shadow = {data[31:3], 3'b000};
            end
            REG_DESC_OUTPUT: begin
                output_shadow = {data[31:7], 7'b0000000};
            end
            REG_IRQ_STATUS: begin
                if (data[2]) begin
                    lost_expected = 1'b0;
                    lost_free     = 1'b0;
                end
                if (data[3]) begin
                    refused_expected = 1'b0;
                end
                if (data[0]) begin
                    done_mark = reported.size();
                end
                if (data[1]) begin
                    error_mark = reported.size();
                end
            end
            REG_DONE_COUNT: begin
                note_clear();
            end
            default: begin
            end
        endcase
    endtask

    task automatic reg_read(input logic [11:0] offset, output logic [31:0] data, output bit error);
        bit aborted;
        u_apb.access(1'b0, offset, 32'd0, data, error, aborted);
        if (aborted) begin
            fail($sformatf("read of 0x%03x cut by presetn", offset));
        end
    endtask

    task automatic write_ok(input logic [11:0] offset, input logic [31:0] data);
        bit error;
        bit aborted;
        reg_write(offset, data, error, aborted);
        if (aborted || error) begin
            fail($sformatf("write of 0x%08x to 0x%03x: pslverr %0b, aborted %0b", data, offset, error, aborted));
        end
    endtask

    task automatic expect_read(input logic [11:0] offset, input logic [31:0] mask, input logic [31:0] value,
                               input string what);
        logic [31:0] data;
        bit          error;
        reg_read(offset, data, error);
        if (error) begin
            fail($sformatf("%s: read of 0x%03x gave pslverr", what, offset));
        end else if ((data & mask) != (value & mask)) begin
            fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x",
                           what, offset, data, value, mask));
        end
    endtask

    // ------------------------------------------------------------------
    // Bus placement: with relocate set, each push puts its picture's input
    // and output at random bus addresses, and the memory model serves them
    // from the case's words. Bit 31 of both alternates from push to push.
    // ------------------------------------------------------------------

    bit          relocate      = 1'b0;
    int          placements    = 0;
    int unsigned address_state = 32'h2545_F491;

    function automatic logic [31:0] random_address();
        address_state = address_state ^ (address_state << 13);
        address_state = address_state ^ (address_state >> 17);
        address_state = address_state ^ (address_state << 5);
        return address_state;
    endfunction

    // Ranges taken modulo 2^32
    function automatic bit ranges_overlap(logic [31:0] a, logic [31:0] a_size, logic [31:0] b, logic [31:0] b_size);
        return a_size != 0 && b_size != 0 && ((b - a < a_size) || (a - b < b_size));
    endfunction

    function automatic bit bus_free(logic [31:0] bus, logic [31:0] size);
        foreach (u_memory.windows[i]) begin
            if (ranges_overlap(bus, size, u_memory.windows[i].bus, u_memory.windows[i].size)) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // The input keeps its offset within a 4 KB page, so that slice bursts
    // meet page boundaries where the case placed them. Neither range runs
    // past the top of the address space, since only the slice offset is
    // specified to wrap.
    function automatic void place_picture(input int pic, input int unsigned output_mem,
                                          output logic [31:0] header_bus, output logic [31:0] output_bus);
        logic [31:0] low_bus;
        logic [31:0] span;
        logic [31:0] area;
        logic [31:0] draw;
        header_bus = pic_header[pic];
        output_bus = output_mem;
        if (!relocate) begin
            return;
        end
        span = pic_span_high[pic] - pic_span_low[pic];
        area = output_area(pic);
        for (int attempt = 0; attempt < 100; attempt++) begin
            draw       = random_address();
            low_bus    = {!placements[0], draw[30:12], pic_span_low[pic][11:0]};
            draw       = random_address();
            output_bus = {placements[0], draw[30:7], 7'b0000000};
            if (33'(low_bus) + 33'(span) <= 33'h1_0000_0000 && 33'(output_bus) + 33'(area) <= 33'h1_0000_0000
                && bus_free(low_bus, span) && bus_free(output_bus, area)
                && !ranges_overlap(low_bus, span, output_bus, area)) begin
                header_bus = low_bus + (pic_header[pic] - pic_span_low[pic]);
                u_memory.map_window(low_bus, span, int'(pic_span_low[pic] >> 3));
                if (area != 0) begin
                    u_memory.map_window(output_bus, area, int'(output_mem >> 3));
                end
                placements++;
                return;
            end
        end
        fail($sformatf("no free bus addresses for picture %0d", pic));
    endfunction

    task automatic write_descriptor(input int pic, input int unsigned output_mem);
        logic [31:0] header_bus;
        logic [31:0] output_bus;
        place_picture(pic, output_mem, header_bus, output_bus);
        write_ok(REG_DESC_HEADER, header_bus);
        write_ok(REG_DESC_OUTPUT, output_bus);
    endtask

    // Push a picture; a record is made on the edge that completes the push
    task automatic push(input int pic, input int tag, input int unsigned output_mem,
                        input int injected, output bit accepted, output bit aborted);
        write_descriptor(pic, output_mem);
        push_only(pic, tag, output_mem, injected, accepted, aborted);
    endtask

    // The record takes the descriptor registers as last written
    task automatic push_only(input int pic, input int tag, input int unsigned output_mem,
                             input int injected, output bit accepted, output bit aborted);
        bit      error;
        record_t r;
        reg_write(REG_DESC_PUSH, 32'(tag), error, aborted);
        accepted = !error && !aborted;
        if (error && !aborted) begin
            refused_expected = 1'b1;
        end
        if (accepted) begin
            r.pic         = pic;
            r.tag         = tag;
            r.header_bus  = header_shadow;
            r.output_bus  = output_shadow;
            r.output_mem  = output_mem;
            r.injected    = injected;
            r.push_time   = $realtime;
            // presetn right after the completing edge: the push was in flight
            r.optional    = u_apb.reset_seen;
            r.reportable  = !u_apb.reset_seen;
            r.enabled     = enable_shadow || ($realtime - enable_clear_time < 300.0);
            r.started     = 1'b0;
            r.start_time  = 0.0;
            r.last_write  = 0.0;
            outstanding.push_back(r);
            if (relocate) begin
                $display("picture tag %0d pushed with header 0x%08x and output base 0x%08x", tag, r.header_bus,
                         r.output_bus);
            end
        end
    endtask

    task automatic push_must(input int pic, input int tag, input int unsigned output_mem, input int injected);
        bit accepted;
        bit aborted;
        push(pic, tag, output_mem, injected, accepted, aborted);
        if (!accepted) begin
            fail($sformatf("push of picture %0d tag %0d refused", pic, tag));
        end
    endtask

    task automatic read_status(output logic [31:0] status);
        bit error;
        reg_read(REG_STATUS, status, error);
        if (error) begin
            fail("STATUS read gave pslverr");
        end
    endtask

    task automatic wait_core_ready(input int timeout_cycles);
        logic [31:0] status;
        for (int i = 0; i < timeout_cycles; i++) begin
            read_status(status);
            if (status[0]) begin
                return;
            end
        end
        fail($sformatf("STATUS.CORE_READY still 0 after %0d reads", timeout_cycles));
    endtask

    // Wait for room in the queue, then push
    task automatic push_when_room(input int pic, input int tag, input int unsigned output_mem, input int injected);
        logic [31:0] status;
        bit          accepted;
        bit          aborted;
        write_descriptor(pic, output_mem);
        for (int i = 0; i < 1_000_000; i++) begin
            read_status(status);
            if (status[0] && status[2:1] < 2'd2) begin
                push_only(pic, tag, output_mem, injected, accepted, aborted);
                if (!accepted) begin
                    fail($sformatf("push of tag %0d refused with STATUS 0x%08x just read", tag, status));
                end
                return;
            end
        end
        fail("queue never had room");
    endtask

    // Wait until every picture still expected has completed
    function automatic bit only_dropped_left();
        foreach (outstanding[i]) begin
            if (outstanding[i].started || !outstanding[i].optional) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic wait_all_done(input realtime timeout_ns);
        realtime start;
        realtime idle_since;
        start = $realtime;
        idle_since = -1.0;
        while (outstanding.size() != 0) begin
            @(posedge clk);
            if ($realtime - start > timeout_ns) begin
                fail($sformatf("%0d pictures still in flight after %0.0f ns, oldest tag %0d",
                               outstanding.size(), timeout_ns, outstanding[0].tag));
                foreach (outstanding[i]) begin
                    clear_output(outstanding[i]);
                end
                outstanding.delete();
                return;
            end

            // Optional pushes that have not started while the core is idle
            // and enabled were dropped
            if (outstanding.size() != 0 && only_dropped_left() && enable_shadow && rst_n && presetn) begin
                if (idle_since < 0.0) begin
                    idle_since = $realtime;
                end else if ($realtime - idle_since > 1500.0) begin
                    outstanding.delete();
                end
            end else begin
                idle_since = -1.0;
            end
        end
    endtask

    // ==================================================================
    // pclk side against the bench's account of completions
    // ==================================================================

    task automatic check_pclk_state(input string where);
        logic [31:0] done_count;
        logic [31:0] done_last;
        logic [31:0] irq_status;
        logic [31:0] status;
        logic [31:0] enable_read;
        bit          error;
        int          ambiguous;
        bit          lost_by_crossing;
        logic [3:0]  expect_bits;
        bit          any_error;

        reg_read(REG_DONE_COUNT, done_count, error);
        reg_read(REG_DONE_LAST, done_last, error);
        reg_read(REG_IRQ_STATUS, irq_status, error);
        reg_read(REG_STATUS, status, error);
        reg_read(REG_IRQ_ENABLE, enable_read, error);

        // A completion cut by rst_n is either counted or lost, never both
        ambiguous = -1;
        lost_by_crossing = 1'b0;
        foreach (reported[i]) begin
            if (reported[i].ambiguous) begin
                ambiguous = i;
            end
        end
        if (ambiguous >= 0) begin
            if (int'(done_count[15:0]) == ((reported.size() - 1 - done_cleared) & 16'hFFFF)) begin
                reported.delete(ambiguous);
                lost_by_crossing = 1'b1;
                if (ambiguous < done_mark) begin
                    done_mark--;
                end
                if (ambiguous < error_mark) begin
                    error_mark--;
                end
                if (ambiguous < done_cleared) begin
                    done_cleared--;
                end
            end else begin
                reported[ambiguous].ambiguous = 1'b0;
            end
        end

        // Completions in the window of the last clear count on the side that the read shows
        if (clear_window != 0) begin
            for (int counted = done_cleared; counted <= done_cleared + clear_window; counted++) begin
                if (int'(done_count[15:0]) == ((reported.size() - counted) & 16'hFFFF)) begin
                    done_cleared = counted;
                    break;
                end
            end
            clear_window = 0;
        end
        if (int'(done_count[15:0]) != ((reported.size() - done_cleared) & 16'hFFFF)) begin
            fail($sformatf("%s: DONE_COUNT %0d, %0d completions expected (%0d since presetn, %0d of them before the last clear)",
                           where, done_count[15:0], reported.size() - done_cleared, reported.size(), done_cleared));
        end
        if (reported.size() != 0) begin
            if (done_last[10:0] != {3'(reported[reported.size() - 1].status), 8'(reported[reported.size() - 1].tag)}) begin
                fail($sformatf("%s: DONE_LAST 0x%03x, expected tag %0d status %0d", where, done_last[10:0],
                               reported[reported.size() - 1].tag, reported[reported.size() - 1].status));
            end
        end else if (done_last[10:0] != 11'd0) begin
            fail($sformatf("%s: DONE_LAST 0x%03x with no completion since presetn", where, done_last[10:0]));
        end

        any_error = 1'b0;
        for (int i = error_mark; i < reported.size(); i++) begin
            if (reported[i].status != 0) begin
                any_error = 1'b1;
            end
        end
        expect_bits = {refused_expected, lost_expected || lost_by_crossing, any_error, reported.size() > done_mark};
        if (lost_free) begin
            irq_status[2]  = 1'b0;
            expect_bits[2] = 1'b0;
        end
        if (irq_status[3:0] != expect_bits) begin
            fail($sformatf("%s: IRQ_STATUS 0x%01x, expected 0x%01x (DONE, ERROR, LOST, REFUSED from bit 0)",
                           where, irq_status[3:0], expect_bits));
        end
        if (enable_read[3:0] != irq_enable_shadow) begin
            fail($sformatf("%s: IRQ_ENABLE 0x%01x, written 0x%01x", where, enable_read[3:0], irq_enable_shadow));
        end
        if (irq != ((irq_status[3:0] & irq_enable_shadow) != 4'd0) && !lost_free) begin
            fail($sformatf("%s: irq %0b with IRQ_STATUS 0x%01x and IRQ_ENABLE 0x%01x",
                           where, irq, irq_status[3:0], irq_enable_shadow));
        end
        if (outstanding.size() == 0 && status[3:0] != 4'b0001) begin
            fail($sformatf("%s: STATUS 0x%01x with nothing queued, expected CORE_READY only", where, status[3:0]));
        end

        // Clear every event for the next round
        write_ok(REG_IRQ_STATUS, 32'hF);
        expect_read(REG_IRQ_STATUS, 32'hF, 32'h0, {where, ", after W1C"});
    endtask

    // ==================================================================
    // Setup shared by the runs
    // ==================================================================

    task automatic set_axi(input int latency_min, input int latency_max, input int stall,
                           input int response_min, input int response_max);
        u_memory.read_latency_min     = latency_min;
        u_memory.read_latency_max     = latency_max;
        u_memory.stall_percent        = stall;
        u_memory.response_latency_min = response_min;
        u_memory.response_latency_max = response_max;
    endtask

    task automatic start_resets();
        rst_n   = 1'b0;
        presetn = 1'b0;
        #200.0;
        rst_n = 1'b1;
        #13.0;
        presetn = 1'b1;
        wait_core_ready(200);
    endtask

    // Next free output area above every case picture, for a second copy
    function automatic int unsigned spare_output(int pic, int slot);
        int unsigned size;
        size = 32'(pic_width[pic]) * 32'd128 * 32'(pic_slices[pic]);
        return ((32'(output_end_word) * 8 + 32'hFFF) & ~32'hFFF) + 32'(slot) * ((size + 32'hFFF) & ~32'hFFF);
    endfunction

    // ==================================================================
    // Runs
    // ==================================================================

    int ready_stop   = 0;
    int ready_passed = 0;
    int tag_counter  = 0;

    // Ready that passes ready_stop handshakes and then holds off
    always @(posedge clk) begin
        if (ready_mode == 3) begin
            if (rst_n && pic_done_valid && pic_done_ready) begin
                ready_passed++;
            end
            pic_done_ready <= ready_passed < ready_stop;
        end
    end

    function automatic int next_tag();
        bit used;
        for (int attempt = 0; attempt < 256; attempt++) begin
            tag_counter = (tag_counter % 255) + 1;
            used = 1'b0;
            foreach (outstanding[i]) begin
                if (outstanding[i].tag == tag_counter) begin
                    used = 1'b1;
                end
            end
            if (!used) begin
                return tag_counter;
            end
        end
        return 1;
    endfunction

    task automatic wait_clk(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    task automatic wait_pclk(input int cycles);
        repeat (cycles) @(posedge pclk);
    endtask

    task automatic check_done_order(input int tags [$], input string where);
        if (done_tags.size() != tags.size()) begin
            fail($sformatf("%s: %0d completions, expected %0d", where, done_tags.size(), tags.size()));
            return;
        end
        foreach (tags[i]) begin
            if (done_tags[i] != tags[i]) begin
                fail($sformatf("%s: completion %0d has tag %0d, expected %0d", where, i, done_tags[i], tags[i]));
            end
        end
    endtask

    task automatic wait_done_count(input int count, input int timeout_reads);
        logic [31:0] data;
        bit          error;
        for (int i = 0; i < timeout_reads; i++) begin
            reg_read(REG_DONE_COUNT, data, error);
            if (int'(data[15:0]) == count) begin
                return;
            end
        end
        fail($sformatf("DONE_COUNT never reached %0d, reads %0d", count, data[15:0]));
    endtask

    task automatic wait_handshakes(input int count, input realtime timeout_ns);
        realtime start;
        start = $realtime;
        while (handshakes < count) begin
            @(posedge clk);
            if ($realtime - start > timeout_ns) begin
                fail($sformatf("only %0d of %0d picture-done handshakes after %0.0f ns", handshakes, count, timeout_ns));
                return;
            end
        end
    endtask

    task automatic wait_write_bursts(input int count, input realtime timeout_ns);
        realtime start;
        start = $realtime;
        while (write_bursts < count) begin
            @(posedge clk);
            if ($realtime - start > timeout_ns) begin
                fail($sformatf("only %0d of %0d write bursts after %0.0f ns", write_bursts, count, timeout_ns));
                return;
            end
        end
    endtask

    // A header-error picture placed by the bench in spare memory
    function automatic int add_header_error_picture(int width, int height);
        return add_header_error_picture_at(32'h01FF_F000 - 32'(picture_count) * 32'd64, width, height);
    endfunction

    function automatic int add_header_error_picture_at(int unsigned header, int width, int height);
        int p;
        p = picture_count;
        picture_count++;
        pic_header[p]       = header;
        pic_output[p]       = 32'h01FF_0000;
        pic_tag[p]          = 0;
        pic_status[p]       = 1;
        pic_words[p]        = 0;
        pic_bins[p]         = 0;
        pic_width[p]        = width;
        pic_height[p]       = height;
        pic_slices[p]       = 0;
        pic_header_error[p] = 1'b1;
        pic_span_low[p]     = header;
        pic_span_high[p]    = header + 32'd8;
        u_memory.mem[pic_header[p] >> 3] = {32'd0, 16'(height), 16'(width)};
        return p;
    endfunction

    // Settle after a disturbance and compare the pclk side with the account
    task automatic settle_and_check(input string where, input realtime timeout_ns);
        ready_mode = 0;
        wait_core_ready(400);
        if (!enable_shadow) begin
            write_ok(REG_CTRL, 32'd1);
        end
        wait_all_done(timeout_ns);
        wait_pclk(20);
        check_pclk_state(where);
    endtask

    // ------------------------------------------------------------------
    // workload: three pictures back to back, throughput figure
    // ------------------------------------------------------------------

    task automatic run_workload();
        longint start_cycle;
        longint cycles;
        longint bin_total;
        longint figure;
        int     tags [$];
        bit     accepted;
        bit     aborted;
        watchdog_ns = 8_000_000.0;
        if (picture_count < 3) begin
            fail($sformatf("case workload has %0d pictures, at least 3 needed", picture_count));
        end
        set_axi(32, 32, 10, 2, 6);
        ready_mode = 0;
        start_resets();
        write_ok(REG_CTRL, 32'd1);
        write_descriptor(0, pic_output[0]);
        push_only(0, pic_tag[0], pic_output[0], 0, accepted, aborted);
        start_cycle = clk_cycles;
        if (!accepted) begin
            fail("first workload push refused");
        end
        tags.push_back(pic_tag[0]);
        for (int p = 1; p < picture_count; p++) begin
            push_when_room(p, pic_tag[p], pic_output[p], 0);
            tags.push_back(pic_tag[p]);
        end
        wait_all_done(watchdog_ns);
        check_done_order(tags, "workload");
        cycles = last_done_cycle - start_cycle;
        bin_total = 0;
        for (int p = 0; p < picture_count; p++) begin
            bin_total += longint'(pic_bins[p]);
        end
        if (cycles <= 0 || done_tags.size() != picture_count) begin
            fail("workload did not complete, no figure");
        end else begin
            $display("workload: %0d bins in %0d clk cycles from the first push to the last picture done", bin_total, cycles);
            figure = bin_total * 1000 / cycles;
            $display("FIGURE bins_per_kcycle %0d", figure);
            $display("FIGURE cycles %0d", cycles);
            if (figure < TARGET_BINS_PER_KCYCLE) begin
                fail($sformatf("workload: %0d bins per 1000 cycles, below the target of %0d", figure,
                               TARGET_BINS_PER_KCYCLE));
            end
        end
        wait_pclk(20);
        check_pclk_state("workload end");
    endtask

    // ------------------------------------------------------------------
    // mixed: random latency and back-pressure on every channel
    // ------------------------------------------------------------------

    task automatic run_mixed();
        int tags [$];
        watchdog_ns = 3_000_000.0;
        set_axi(1, 96, 45, 1, 30);
        ready_mode    = 1;
        ready_percent = 35;
        start_resets();
        write_ok(REG_IRQ_ENABLE, 32'd1);
        write_ok(REG_CTRL, 32'd1);
        for (int p = 0; p < picture_count; p++) begin
            push_when_room(p, pic_tag[p], pic_output[p], 0);
            tags.push_back(pic_tag[p]);
        end
        wait_all_done(watchdog_ns);
        check_done_order(tags, "mixed");
        ready_mode = 0;
        wait_pclk(20);
        check_pclk_state("mixed end");
    endtask

    // ------------------------------------------------------------------
    // errors: injected SLVERR, header errors, short and truncated slices
    // ------------------------------------------------------------------

    task automatic run_errors();
        int          read_index;
        int          write_index;
        int          last;
        int          cut;
        int          status;
        int          injected [MAX_PICTURES];
        int          order [4];
        int          p;
        int          tags [$];
        watchdog_ns = 8_000_000.0;

        // Picture 1 ends in an empty 16-row slice after a truncated slice,
        // whose last word holds bytes past the count that must read as 0
        cut = 1;
        if (picture_count != 4 || pic_header_error[0] || pic_header_error[cut]
            || !pic_header_error[2] || !pic_header_error[3] || pic_slices[cut] != 2
            || rows_of_slice(cut, 1) != 16 || slice_bytes[cut][1] != 0 || slice_bytes[cut][0] % 8 == 0
            || (u_memory.mem[slice_word[cut][0] + slice_length[cut][0] - 1] >> (8 * (slice_bytes[cut][0] % 8))) == 64'd0) begin
            fail("case errors does not hold a normal picture, a truncated and an empty slice, and two header errors");
            finish_run();
        end
        if (!$value$plusargs("read_error=%d", read_index)) begin
            read_index = 1;
        end
        if (!$value$plusargs("write_error=%d", write_index)) begin
            write_index = 2;
        end

        // SLVERR on one slice burst and one write burst of picture 0
        last = pic_slices[0] - 1;
        u_memory.read_error_low    = slice_word[0][0];
        u_memory.read_error_high   = slice_word[0][last] + slice_length[0][last];
        u_memory.read_error_index  = read_index;
        u_memory.write_error_low   = output_slice_word(pic_output[0], 0, 0);
        u_memory.write_error_high  = output_slice_word(pic_output[0], 0, last) + output_slice_length(0, last);
        u_memory.write_error_index = write_index;
        for (int k = 1; k < pic_slices[0]; k++) begin
            if (slice_word[0][k] < u_memory.read_error_low) begin
                u_memory.read_error_low = slice_word[0][k];
            end
        end
        foreach (injected[i]) begin
            injected[i] = 0;
        end
        injected[0] = 6;

        set_axi(32, 32, 10, 2, 6);
        ready_stop   = 1;
        ready_passed = 0;
        ready_mode   = 3;
        start_resets();
        write_ok(REG_IRQ_ENABLE, 32'h3);
        write_ok(REG_CTRL, 32'd1);

        // Picture 1 goes first, so that both its slices, which end in zero
        // data and so in 14 data bins for every coefficient, decode in lane 0
        order = '{1, 0, 2, 3};
        foreach (order[i]) begin
            tags.push_back(pic_tag[order[i]]);
        end
        push_must(order[0], pic_tag[order[0]], pic_output[order[0]], injected[order[0]]);
        push_must(order[1], pic_tag[order[1]], pic_output[order[1]], injected[order[1]]);

        // One completion at a time, each checked on the pclk side before
        // the next may come; later pictures are pushed as room frees
        for (int i = 0; i < picture_count; i++) begin
            p = order[i];
            ready_stop = i + 1;
            if (i >= 1 && i + 1 < picture_count) begin
                push_when_room(order[i + 1], pic_tag[order[i + 1]], pic_output[order[i + 1]], injected[order[i + 1]]);
            end
            wait_handshakes(i + 1, watchdog_ns);
            wait_done_count(i + 1, 200);
            status = pic_status[p] | injected[p];
            expect_read(REG_DONE_LAST, 32'h7FF, {21'd0, 3'(status), 8'(pic_tag[p])},
                        $sformatf("errors picture %0d DONE_LAST", p));
            expect_read(REG_IRQ_STATUS, 32'hF, (status != 0) ? 32'h3 : 32'h1,
                        $sformatf("errors picture %0d IRQ_STATUS", p));
            if (!irq) begin
                fail($sformatf("errors picture %0d: irq low with DONE raised and enabled", p));
            end
            write_ok(REG_IRQ_STATUS, 32'h3);
            expect_read(REG_IRQ_STATUS, 32'hF, 32'h0, $sformatf("errors picture %0d IRQ_STATUS after W1C", p));
            wait_pclk(2);
            if (irq) begin
                fail($sformatf("errors picture %0d: irq high after IRQ_STATUS was cleared", p));
            end
            if (p == 0 && (!u_memory.read_error_done || !u_memory.write_error_done)) begin
                fail($sformatf("SLVERR not injected: read %0b, write %0b (too few bursts for the chosen index)",
                               u_memory.read_error_done, u_memory.write_error_done));
            end
        end

        ready_mode = 0;
        wait_all_done(watchdog_ns);
        check_done_order(tags, "errors");
        wait_pclk(20);
        check_pclk_state("errors end");
    endtask

    // ------------------------------------------------------------------
    // order: B finishes decoding first but completes after A
    // ------------------------------------------------------------------

    task automatic run_order();
        int tags [$];
        watchdog_ns = 4_000_000.0;
        log_completions = 1'b1;
        if (picture_count != 2) begin
            fail($sformatf("case order has %0d pictures, 2 expected", picture_count));
        end
        set_axi(32, 32, 10, 2, 6);
        ready_mode = 0;
        start_resets();
        write_ok(REG_CTRL, 32'd1);
        for (int p = 0; p < picture_count; p++) begin
            push_must(p, pic_tag[p], pic_output[p], 0);
            tags.push_back(pic_tag[p]);
        end
        wait_all_done(watchdog_ns);
        check_done_order(tags, "order");
        if (handshakes != picture_count) begin
            fail($sformatf("order: %0d handshakes for %0d pictures", handshakes, picture_count));
        end

        // B must be written out at least its own decode time before A's
        // last write, or the case no longer makes B finish first
        if (done_writes.size() == 2) begin
            $display("order: picture B written in %0.0f ns from its start, %0.0f ns before picture A's last write",
                     done_writes[1] - done_starts[1], done_writes[0] - done_writes[1]);
            if (done_writes[0] - done_writes[1] < done_writes[1] - done_starts[1]) begin
                fail("order: picture B did not finish well before picture A");
            end
        end
        wait_pclk(20);
        check_pclk_state("order end");
    endtask

    // ------------------------------------------------------------------
    // wide, last_short, tall, hd: one large picture each
    // ------------------------------------------------------------------

    task automatic run_single(input string name);
        int tags [$];
        int words;
        int width;
        int height;
        int slices;
        int last_rows;
        case (name)
            "wide":       {width, height, slices, last_rows} = {32'd2048, 32'd16, 32'd1, 32'd16};
            "last_short": {width, height, slices, last_rows} = {32'd1280, 32'd16, 32'd1, 32'd16};
            "tall":       {width, height, slices, last_rows} = {32'd256, 32'd1088, 32'd34, 32'd32};
            "odd":        {width, height, slices, last_rows} = {32'd288, 32'd160, 32'd5, 32'd32};
            default:      {width, height, slices, last_rows} = {32'd1920, 32'd1088, 32'd34, 32'd32};
        endcase
        watchdog_ns = (name == "hd") ? 80_000_000.0 : 4_000_000.0;

        // The geometry that the run stands for
        if (picture_count != 1 || pic_width[0] != width || pic_height[0] != height || pic_slices[0] != slices
            || rows_of_slice(0, slices - 1) != last_rows) begin
            fail($sformatf("case %s is not one %0dx%0d picture of %0d slices ending in %0d rows",
                           name, width, height, slices, last_rows));
            finish_run();
        end
        if (name == "wide") begin
            set_axi(32, 32, 10, 2, 6);
        end else begin
            set_axi(32, 32, 0, 2, 2);
        end
        ready_mode = 0;
        start_resets();
        write_ok(REG_CTRL, 32'd1);
        for (int p = 0; p < picture_count; p++) begin
            push_when_room(p, pic_tag[p], pic_output[p], 0);
            tags.push_back(pic_tag[p]);
        end
        wait_all_done(watchdog_ns);
        check_done_order(tags, name);
        $display("%s: %0d read bursts, %0d write bursts, %0d clk cycles", name, read_bursts, write_bursts, clk_cycles);

        // Total words written, every one of them checked once above
        words = 0;
        for (int k = 0; k < slices; k++) begin
            words += output_slice_length(0, k);
        end
        if (write_bursts * 16 != words || pic_words[0] != words) begin
            fail($sformatf("%s: %0d write bursts, %0d words by the slice layout, %0d in pictures.hex",
                           name, write_bursts, words, pic_words[0]));
        end
        wait_pclk(20);
        check_pclk_state({name, " end"});
    endtask

    // ------------------------------------------------------------------
    // data_first: a write slave that takes an address only with WVALID
    // ------------------------------------------------------------------

    task automatic run_data_first();
        int tags [$];
        watchdog_ns = 1_000_000.0;
        if (pic_width[0] != 256 || pic_height[0] != 16 || pic_slices[0] != 1 || pic_header_error[0]) begin
            fail("case small does not start with a valid 256x16 picture of one slice");
            finish_run();
        end

        // AWREADY follows WVALID, WREADY is held at 1, and every response is
        // OKAY, BVALID one cycle after the last beat
        set_axi(32, 32, 0, 0, 0);
        u_memory.address_with_data = 1'b1;
        u_memory.read_error_index  = -1;
        u_memory.write_error_index = -1;
        ready_mode = 0;
        start_resets();
        write_ok(REG_CTRL, 32'd1);
        push_must(0, 1, pic_output[0], 0);
        tags.push_back(1);
        wait_all_done(400_000.0);
        check_done_order(tags, "data_first");
        $display("data_first: %0d write bursts, %0d clk cycles", write_bursts, clk_cycles);
        if (write_bursts * 16 != pic_words[0]) begin
            fail($sformatf("data_first: %0d write bursts for %0d output words", write_bursts, pic_words[0]));
        end
        wait_pclk(20);
        check_pclk_state("data_first end");
    endtask

    // ------------------------------------------------------------------
    // apb: registers, W1C, unmapped offsets, refusals, interrupt
    // ------------------------------------------------------------------

    task automatic check_irq_masks(input logic [3:0] status_bits, input string where);
        for (int mask = 0; mask < 16; mask++) begin
            write_ok(REG_IRQ_ENABLE, 32'(mask));
            wait_pclk(2);
            if (irq != ((status_bits & 4'(mask)) != 4'd0)) begin
                fail($sformatf("%s: irq %0b with IRQ_STATUS 0x%01x and IRQ_ENABLE 0x%01x", where, irq, status_bits, mask));
            end
        end
    endtask

    task automatic run_apb();
        logic [11:0] unmapped [8];
        logic [31:0] data;
        bit          error;
        bit          aborted;
        bit          accepted;
        int          tag_a;
        int          tag_b;
        int          bad;
        watchdog_ns = 2_000_000.0;
        unmapped = '{12'h028, 12'h02C, 12'h030, 12'h03C, 12'h100, 12'h400, 12'h800, 12'hFFC};
        bad = add_header_error_picture(100, 32);
        set_axi(32, 32, 10, 2, 6);
        ready_mode = 0;
        rst_n   = 1'b0;
        presetn = 1'b0;
        #200.0;
        rst_n = 1'b1;
        #13.0;
        presetn = 1'b1;

        // Reset values
        expect_read(REG_ID,         32'hFFFF_FFFF, ID_VALUE, "ID");
        expect_read(REG_CTRL,       32'h1,         32'h0,    "CTRL reset");
        expect_read(REG_IRQ_STATUS, 32'hF,         32'h0,    "IRQ_STATUS reset");
        expect_read(REG_IRQ_ENABLE, 32'hF,         32'h0,    "IRQ_ENABLE reset");
        expect_read(REG_DESC_PUSH,  32'hFFFF_FFFF, 32'h0,    "DESC_PUSH read");
        expect_read(REG_DONE_COUNT, 32'hFFFF,      32'h0,    "DONE_COUNT reset");
        expect_read(REG_DONE_LAST,  32'h7FF,       32'h0,    "DONE_LAST reset");
        wait_core_ready(200);
        expect_read(REG_STATUS, 32'hF, 32'h1, "STATUS idle");

        // Read and write
        write_ok(REG_CTRL, 32'hFFFF_FFFE);
        expect_read(REG_CTRL, 32'h1, 32'h0, "CTRL bit 0 cleared");
        write_ok(REG_CTRL, 32'h1);
        expect_read(REG_CTRL, 32'h1, 32'h1, "CTRL bit 0 set");
        write_ok(REG_CTRL, 32'h0);
        expect_read(REG_CTRL, 32'h1, 32'h0, "CTRL bit 0 cleared again");
        write_ok(REG_IRQ_ENABLE, 32'hF);
        expect_read(REG_IRQ_ENABLE, 32'hF, 32'hF, "IRQ_ENABLE all");
        write_ok(REG_IRQ_ENABLE, 32'hA);
        expect_read(REG_IRQ_ENABLE, 32'hF, 32'hA, "IRQ_ENABLE 0xA");
        write_ok(REG_IRQ_ENABLE, 32'h0);
        expect_read(REG_IRQ_ENABLE, 32'hF, 32'h0, "IRQ_ENABLE none");
        write_ok(REG_DESC_HEADER, 32'hFFFF_FFFF);
        expect_read(REG_DESC_HEADER, 32'hFFFF_FFFF, 32'hFFFF_FFF8, "DESC_HEADER ones");
        write_ok(REG_DESC_HEADER, 32'h1234_5677);
        expect_read(REG_DESC_HEADER, 32'hFFFF_FFFF, 32'h1234_5670, "DESC_HEADER pattern");
        write_ok(REG_DESC_OUTPUT, 32'hFFFF_FFFF);
        expect_read(REG_DESC_OUTPUT, 32'hFFFF_FFFF, 32'hFFFF_FF80, "DESC_OUTPUT ones");
        write_ok(REG_DESC_OUTPUT, 32'h89AB_CDEF);
        expect_read(REG_DESC_OUTPUT, 32'hFFFF_FFFF, 32'h89AB_CD80, "DESC_OUTPUT pattern");

        // Read-only registers ignore writes
        write_ok(REG_ID, 32'h0);
        write_ok(REG_STATUS, 32'hFFFF_FFFF);
        write_ok(REG_DONE_LAST, 32'hFFFF_FFFF);
        expect_read(REG_ID,         32'hFFFF_FFFF, ID_VALUE, "ID after write");
        expect_read(REG_STATUS,     32'hF,         32'h1,    "STATUS after write");
        expect_read(REG_DONE_LAST,  32'h7FF,       32'h0,    "DONE_LAST after write");

        // Clear before any completion, DONE_LAST kept at its reset value
        write_ok(REG_DONE_COUNT, 32'hFFFF_FFFF);
        expect_read(REG_DONE_COUNT, 32'hFFFF,      32'h0,    "DONE_COUNT after a clear before any completion");
        expect_read(REG_DONE_LAST,  32'h7FF,       32'h0,    "DONE_LAST after a clear before any completion");

        // Address bits 1:0 are ignored
        expect_read(12'h003, 32'hFFFF_FFFF, ID_VALUE, "ID at offset 0x003");
        write_ok(12'h016, 32'hCAFE_BAB8);
        expect_read(REG_DESC_HEADER, 32'hFFFF_FFFF, 32'hCAFE_BAB8, "DESC_HEADER written at 0x016");

        // Unmapped offsets
        foreach (unmapped[i]) begin
            reg_read(unmapped[i], data, error);
            if (!error || data != 32'd0) begin
                fail($sformatf("read of unmapped 0x%03x: pslverr %0b, data 0x%08x", unmapped[i], error, data));
            end
            reg_write(unmapped[i], 32'hFFFF_FFFF, error, aborted);
            if (!error) begin
                fail($sformatf("write to unmapped 0x%03x without pslverr", unmapped[i]));
            end
        end
        expect_read(REG_CTRL,        32'h1,         32'h0,         "CTRL after unmapped writes");
        expect_read(REG_IRQ_ENABLE,  32'hF,         32'h0,         "IRQ_ENABLE after unmapped writes");
        expect_read(REG_IRQ_STATUS,  32'hF,         32'h0,         "IRQ_STATUS after unmapped writes");
        expect_read(REG_DESC_HEADER, 32'hFFFF_FFFF, 32'hCAFE_BAB8, "DESC_HEADER after unmapped writes");
        expect_read(REG_DESC_OUTPUT, 32'hFFFF_FFFF, 32'h89AB_CD80, "DESC_OUTPUT after unmapped writes");
        expect_read(REG_STATUS,      32'hF,         32'h1,         "STATUS after unmapped writes");
        expect_read(REG_DONE_COUNT,  32'hFFFF,      32'h0,         "DONE_COUNT after unmapped writes");

        // Queue full: the third push is refused
        tag_a = next_tag();
        push_must(0, tag_a, pic_output[0], 0);
        expect_read(REG_STATUS, 32'hF, 32'hB, "STATUS with one picture queued");
        tag_b = next_tag();
        push_must(0, tag_b, spare_output(0, 0), 0);
        expect_read(REG_STATUS, 32'hF, 32'hD, "STATUS with two pictures queued");
        push(0, next_tag(), spare_output(0, 1), 0, accepted, aborted);
        if (accepted) begin
            fail("push accepted with QUEUE_COUNT 2");
        end
        expect_read(REG_STATUS, 32'hF, 32'hD, "STATUS after a refused push");
        expect_read(REG_IRQ_STATUS, 32'hF, 32'h8, "IRQ_STATUS after a refused push");
        wait_pclk(2);
        if (irq) begin
            fail("irq high with IRQ_ENABLE 0");
        end
        check_irq_masks(4'h8, "REFUSED alone");
        write_ok(REG_IRQ_ENABLE, 32'h8);
        write_ok(REG_IRQ_STATUS, 32'h7);
        expect_read(REG_IRQ_STATUS, 32'hF, 32'h8, "IRQ_STATUS after W1C of other bits");
        write_ok(REG_IRQ_STATUS, 32'h0);
        expect_read(REG_IRQ_STATUS, 32'hF, 32'h8, "IRQ_STATUS after W1C of 0");
        write_ok(REG_IRQ_STATUS, 32'h8);
        expect_read(REG_IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS after W1C of REFUSED");
        wait_pclk(2);
        if (irq) begin
            fail("irq high after REFUSED was cleared");
        end

        // Nothing is read while ENABLE is 0
        wait_clk(300);
        if (read_bursts != 0) begin
            fail($sformatf("%0d read bursts with CTRL.ENABLE 0", read_bursts));
        end

        // Both pictures decode once enabled
        write_ok(REG_IRQ_ENABLE, 32'h1);
        write_ok(REG_CTRL, 32'h1);
        wait_all_done(watchdog_ns);
        wait_done_count(2, 200);
        expect_read(REG_DONE_LAST, 32'h7FF, 32'(tag_b), "DONE_LAST after two pictures");
        expect_read(REG_IRQ_STATUS, 32'hF, 32'h1, "IRQ_STATUS after two pictures");
        expect_read(REG_STATUS, 32'hF, 32'h1, "STATUS after two pictures");
        if (!irq) begin
            fail("irq low with DONE raised and enabled");
        end
        write_ok(REG_IRQ_STATUS, 32'h1);
        wait_pclk(2);
        if (irq) begin
            fail("irq high after DONE was cleared");
        end

        // Core in reset with the queue empty: pushes refused, nothing lost
        #(OFF_GRID_NS);
        rst_n = 1'b0;
        wait_pclk(6);
        expect_read(REG_STATUS, 32'hF, 32'h0, "STATUS with the core in reset");
        push(0, next_tag(), pic_output[0], 0, accepted, aborted);
        if (accepted) begin
            fail("push accepted with the core in reset");
        end
        expect_read(REG_IRQ_STATUS, 32'hF, 32'h8, "IRQ_STATUS after a push during core reset");
        #(120.0 + OFF_GRID_NS);
        rst_n = 1'b1;
        wait_core_ready(200);
        expect_read(REG_IRQ_STATUS, 32'hF, 32'h8, "IRQ_STATUS after a core reset with the queue empty");

        // Core reset with two pictures queued raises LOST
        write_ok(REG_CTRL, 32'h0);
        push_must(0, next_tag(), pic_output[0], 0);
        push_must(bad, next_tag(), 32'h0, 0);
        #(OFF_GRID_NS);
        rst_n = 1'b0;
        #150.0;
        rst_n = 1'b1;
        wait_core_ready(200);
        expect_read(REG_STATUS, 32'hF, 32'h1, "STATUS after a core reset with pictures queued");

        // A header-error picture raises DONE and ERROR
        write_ok(REG_CTRL, 32'h1);
        push_must(bad, next_tag(), 32'h0, 0);
        wait_all_done(200_000.0);
        wait_done_count(3, 200);
        expect_read(REG_IRQ_STATUS, 32'hF, 32'hF, "IRQ_STATUS with every event");
        check_irq_masks(4'hF, "every event");
        write_ok(REG_IRQ_STATUS, 32'hA);
        expect_read(REG_IRQ_STATUS, 32'hF, 32'h5, "IRQ_STATUS after W1C of ERROR and REFUSED");
        check_irq_masks(4'h5, "DONE and LOST");
        write_ok(REG_IRQ_ENABLE, 32'h0);
        done_count_clears(bad);
        check_pclk_state("apb end");
    endtask

    // ------------------------------------------------------------------
    // apb, continued: DONE_COUNT clears (release 1.3)
    // ------------------------------------------------------------------

    realtime irq_rose = -1.0;

    always @(posedge irq) begin
        irq_rose = $realtime;
    end

    // Sweep of the clear's write against a completion, in ns from the
    // handshake's ready to the write's request
    localparam realtime COLLISION_FIRST = -20.0;
    localparam realtime COLLISION_LAST  = 95.0;
    localparam realtime COLLISION_STEP  = 4.9;

    // One completion of picture pic against a clear requested lead ns after
    // pic_done_ready rises. The completion is counted on the pclk edge that
    // raises IRQ_STATUS.DONE, seen on irq with only DONE enabled, and the
    // clear acts on the edge that completes its write. The offset between
    // them, in pclk cycles, is returned.
    task automatic clear_collision(input int pic, input realtime lead, output int offset);
        bit          error;
        bit          aborted;
        int          tag;
        logic [31:0] expected;
        write_ok(REG_IRQ_STATUS, 32'hF);
        ready_mode     = 2;
        pic_done_ready = 1'b0;
        tag = next_tag();
        push_must(pic, tag, 32'h0, 0);
        for (int i = 0; i < 4000 && !pic_done_valid; i++) begin
            @(posedge clk);
        end
        if (!pic_done_valid) begin
            fail("clear collision: picture never offered on pic_done");
        end
        @(posedge clk);
        #0.5;
        irq_rose = -1.0;
        fork
            begin
                #(lead < 0.0 ? -lead : 0.0);
                @(posedge clk);
                #0.5;
                pic_done_ready = 1'b1;
                @(posedge clk);
                #0.5;
                pic_done_ready = 1'b0;
            end
            begin
                #(lead > 0.0 ? lead : 0.0);
                reg_write(REG_DONE_COUNT, 32'hFFFF_FFFF, error, aborted);
                if (error || aborted) begin
                    fail($sformatf("clear collision: DONE_COUNT write gave pslverr %0b, aborted %0b", error, aborted));
                end
            end
        join
        for (int i = 0; i < 40 && irq_rose < 0.0; i++) begin
            @(posedge pclk);
        end
        if (irq_rose < 0.0) begin
            fail("clear collision: the completion never raised IRQ_STATUS.DONE");
            offset = 99;
            return;
        end
        offset = int'($floor((irq_rose - u_apb.completed_at) / pclk_period + 0.5));

        // The clear counts first when both fall on one edge
        expected = (offset >= 0) ? 32'h1 : 32'h0;
        expect_read(REG_DONE_COUNT, 32'hFFFF, expected,
                    $sformatf("DONE_COUNT with the completion counted %0d pclk cycles after the clear", offset));
        expect_read(REG_DONE_LAST, 32'h7FF, {21'd0, 3'(pic_status[pic]), 8'(tag)},
                    $sformatf("DONE_LAST with the completion counted %0d pclk cycles after the clear", offset));
        expect_read(REG_IRQ_STATUS, 32'hF, 32'h3,
                    $sformatf("IRQ_STATUS with the completion counted %0d pclk cycles after the clear", offset));
        done_cleared = reported.size() - int'(expected);
        clear_window = 0;
    endtask

    task automatic done_count_clears(input int pic);
        logic [31:0] last;
        logic [31:0] events;
        bit          error;
        bit          aborted;
        int          hits [5];
        int          offset;

        // Clear alone: DONE_LAST, IRQ_STATUS and a queued picture stay
        write_ok(REG_CTRL, 32'h0);
        push_must(pic, next_tag(), 32'h0, 0);
        expect_read(REG_STATUS, 32'hF, 32'hB, "STATUS before the clear alone");
        reg_read(REG_DONE_LAST, last, error);
        reg_read(REG_IRQ_STATUS, events, error);
        write_ok(REG_DONE_COUNT, 32'h0000_BEEF);
        expect_read(REG_DONE_COUNT, 32'hFFFF, 32'h0,  "DONE_COUNT after the clear alone");
        expect_read(REG_DONE_LAST,  32'h7FF,  last,   "DONE_LAST after the clear alone");
        expect_read(REG_IRQ_STATUS, 32'hF,    events, "IRQ_STATUS after the clear alone");
        expect_read(REG_STATUS,     32'hF,    32'hB,  "STATUS after the clear alone");
        write_ok(REG_CTRL, 32'h1);
        wait_all_done(200_000.0);
        wait_done_count(1, 200);

        // rst_n alone, then the clear in the first pclk cycle after its release
        reg_read(REG_DONE_LAST, last, error);
        reg_read(REG_IRQ_STATUS, events, error);
        #(OFF_GRID_NS);
        rst_n = 1'b0;
        #120.0;
        rst_n = 1'b1;
        reg_write(REG_DONE_COUNT, 32'hFFFF_FFFF, error, aborted);
        if (error || aborted) begin
            fail($sformatf("DONE_COUNT clear right after rst_n: pslverr %0b, aborted %0b", error, aborted));
        end
        expect_read(REG_DONE_COUNT, 32'hFFFF, 32'h0,  "DONE_COUNT after rst_n and a clear");
        expect_read(REG_DONE_LAST,  32'h7FF,  last,   "DONE_LAST after rst_n and a clear");
        expect_read(REG_IRQ_STATUS, 32'hF,    events, "IRQ_STATUS after rst_n and a clear");
        wait_core_ready(200);

        // Clear and completion on the same pclk edge and up to two edges apart
        foreach (hits[i]) begin
            hits[i] = 0;
        end
        write_ok(REG_IRQ_ENABLE, 32'h1);
        for (realtime lead = COLLISION_FIRST; lead <= COLLISION_LAST; lead += COLLISION_STEP) begin
            clear_collision(pic, lead, offset);
            $display("clear collision: write requested %0.1f ns after ready, count edge %0d pclk cycles after the clear",
                     lead, offset);
            if (offset >= -2 && offset <= 2) begin
                hits[offset + 2]++;
            end
        end
        foreach (hits[i]) begin
            if (hits[i] == 0) begin
                fail($sformatf("clear collision: no completion counted %0d pclk cycles after the clear", i - 2));
            end
        end
        ready_mode = 0;
        write_ok(REG_IRQ_ENABLE, 32'h0);
        check_pclk_state("apb after the clear collisions");

        // presetn alone, then the clear in the first pclk cycle after its
        // release, which leaves DONE_LAST at its reset value
        #(OFF_GRID_NS);
        presetn = 1'b0;
        #120.0;
        presetn = 1'b1;
        reg_write(REG_DONE_COUNT, 32'hFFFF_FFFF, error, aborted);
        if (error || aborted) begin
            fail($sformatf("DONE_COUNT clear right after presetn: pslverr %0b, aborted %0b", error, aborted));
        end
        expect_read(REG_DONE_COUNT, 32'hFFFF, 32'h0, "DONE_COUNT after presetn and a clear");
        expect_read(REG_DONE_LAST,  32'h7FF,  32'h0, "DONE_LAST after presetn and a clear");
        wait_core_ready(200);
    endtask

    // ------------------------------------------------------------------
    // core_reset: rst_n alone in mid-traffic
    // ------------------------------------------------------------------

    // rst_n falls after the given number of write bursts and rises after a
    // random time, between two clk edges with a count of the given parity.
    // Picture pic is pushed in the first pclk cycle after the release, and
    // again once the core is ready if that push was refused, and it must
    // complete alone.
    task automatic core_reset_round(input int pic, input int bursts, input int parity);
        bit          accepted;
        bit          aborted;
        logic [31:0] status;
        int          tags [$];
        int          tag;
        realtime     release_time;
        wait_write_bursts(bursts, watchdog_ns);
        #(real'(pick(0, 8000)) / 1000.0 + OFF_GRID_NS);
        $display("core_reset: rst_n falls after %0d write bursts, at %0.2f ns", write_bursts, $realtime);
        rst_n = 1'b0;

        // Pushes refused while the core is in reset
        wait_pclk(5);
        read_status(status);
        if (status[0] || status[2:1] != 2'd0) begin
            fail($sformatf("STATUS 0x%01x with the core in reset, expected no CORE_READY and an empty queue", status[3:0]));
        end
        push(pic, next_tag(), pic_output[pic], 0, accepted, aborted);
        if (accepted) begin
            fail("push accepted with the core in reset");
        end
        write_descriptor(pic, pic_output[pic]);
        #(150.0 + real'(pick(0, 20000)) / 1000.0);

        // Release parity
        @(posedge clk);
        #(real'(pick(100, 8000)) / 1000.0 + OFF_GRID_NS);
        if (int'(clk_cycles % 2) != parity) begin
            #(clk_period);
        end

        // Push in the first pclk cycle after the release
        rst_n = 1'b1;
        release_time = $realtime;
        done_tags.delete();
        $display("core_reset: rst_n rises after clk edge %0d", clk_cycles);
        tag = next_tag();
        push_only(pic, tag, pic_output[pic], 0, accepted, aborted);
        $display("core_reset: push %0.2f ns after the release %s", u_apb.completed_at - release_time,
                 accepted ? "accepted" : "refused");
        read_status(status);
        if (status[2:1] != (accepted ? 2'd1 : 2'd0)) begin
            fail($sformatf("QUEUE_COUNT %0d after the core reset, expected %0d", status[2:1], accepted ? 1 : 0));
        end
        wait_core_ready(400);
        if (!accepted) begin
            tag = next_tag();
            push_must(pic, tag, pic_output[pic], 0);
        end
        tags.push_back(tag);
        wait_all_done(watchdog_ns);
        check_done_order(tags, "core_reset");
    endtask

    task automatic run_core_reset();
        int spread;
        int parity;
        watchdog_ns = 3_000_000.0;
        spread = 1;
        if (picture_count < 2 || pic_slices[spread] != 8) begin
            fail("case small has no picture of eight slices");
            finish_run();
        end
        set_axi(32, 32, 20, 2, 6);
        ready_mode = 0;
        start_resets();
        write_ok(REG_IRQ_ENABLE, 32'h4);
        write_ok(REG_CTRL, 32'h1);

        // Two releases on opposite clk parities, each followed by a picture
        // over every stream. The streams of a lane take turns on every
        // cycle, so a turn register that the reset misses shows on one of
        // them.
        parity = pick(0, 1);
        push_must(spread, next_tag(), pic_output[spread], 0);
        push_must(0, next_tag(), pic_output[0], 0);
        core_reset_round(spread, pick(8, 64), parity);
        push_must(0, next_tag(), pic_output[0], 0);
        core_reset_round(spread, write_bursts + pick(4, 32), 1 - parity);
        wait_pclk(20);
        check_pclk_state("core_reset end");
    endtask

    // ------------------------------------------------------------------
    // apb_reset: presetn alone in mid-traffic
    // ------------------------------------------------------------------

    task automatic run_apb_reset();
        logic [31:0] data;
        bit          error;
        bit          aborted;
        int          tags [$];
        int          tag;
        int          bursts;
        watchdog_ns = 3_000_000.0;
        set_axi(32, 32, 20, 2, 6);
        ready_mode = 0;
        start_resets();
        write_ok(REG_IRQ_ENABLE, 32'hF);
        write_ok(REG_CTRL, 32'h1);
        for (int copy = 0; copy < 2; copy++) begin
            tag = next_tag();
            push_must(0, tag, copy == 0 ? pic_output[0] : spare_output(0, 0), 0);
            tags.push_back(tag);
        end
        bursts = pick(4, pic_words[0] / 32);
        wait_write_bursts(bursts, watchdog_ns);

        // The last access before the reset is a read, so that apb_prdata
        // holds a value for the reset to clear
        expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID before presetn");
        #(real'(pick(0, 20000)) / 1000.0 + OFF_GRID_NS);
        $display("apb_reset: presetn falls after %0d write bursts, at %0.2f ns", write_bursts, $realtime);
        presetn = 1'b0;
        #(150.0 + real'(pick(0, 20000)) / 1000.0 + OFF_GRID_NS);
        presetn = 1'b1;

        // Access in the first pclk cycle after the release
        u_apb.access(1'b0, REG_ID, 32'd0, data, error, aborted);
        if (aborted || error || data != ID_VALUE) begin
            fail($sformatf("first ID read after presetn: 0x%08x, pslverr %0b, aborted %0b", data, error, aborted));
        end
        write_ok(REG_DESC_OUTPUT, 32'h0004_5680);
        expect_read(REG_DESC_OUTPUT, 32'hFFFF_FFFF, 32'h0004_5680, "DESC_OUTPUT after presetn");

        // pclk registers back at their reset values, queue empty
        expect_read(REG_CTRL,       32'h1,    32'h0, "CTRL after presetn");
        expect_read(REG_IRQ_ENABLE, 32'hF,    32'h0, "IRQ_ENABLE after presetn");
        expect_read(REG_IRQ_STATUS, 32'hF,    32'h0, "IRQ_STATUS after presetn");
        expect_read(REG_DONE_COUNT, 32'hFFFF, 32'h0, "DONE_COUNT after presetn");
        expect_read(REG_DONE_LAST,  32'h7FF,  32'h0, "DONE_LAST after presetn");
        wait_core_ready(400);
        expect_read(REG_STATUS, 32'hF, 32'h1, "STATUS after presetn");

        // New pictures start after the older ones
        write_ok(REG_CTRL, 32'h1);
        for (int copy = 1; copy < 3; copy++) begin
            tag = next_tag();
            push_must(0, tag, spare_output(0, copy), 0);
            tags.push_back(tag);
        end

        // DONE_COUNT cleared at a random time after the first new
        // completion, with the second picture still in flight
        for (int i = 0; i < 2_000_000 && reported.size() == 0; i++) begin
            @(posedge clk);
        end
        #(real'(pick(0, 400_000)) / 1000.0);
        if (outstanding.size() == 0 || !outstanding[0].started) begin
            fail("apb_reset: no picture in flight at the DONE_COUNT clear");
        end
        $display("apb_reset: DONE_COUNT cleared %0.2f ns after the first completion", $realtime - reported[0].at);
        write_ok(REG_DONE_COUNT, 32'(pick(0, 65535)));
        wait_all_done(watchdog_ns);
        check_done_order(tags, "apb_reset");
        wait_pclk(20);
        check_pclk_state("apb_reset end");
    endtask

    // ------------------------------------------------------------------
    // reset_sweep: minimum-length resets across a push and a completion
    // ------------------------------------------------------------------

    // kind: 1 rst_n, 2 presetn, 3 both
    task automatic reset_pulse(input int kind);
        real skew;
        skew = (kind == 3) ? real'(pick(0, 3000) * 10 - 15000) / 1000.0 : 0.0;
        if (kind == 1) begin
            rst_n = 1'b0;
            #120.0;
            rst_n = 1'b1;
        end else if (kind == 2) begin
            presetn = 1'b0;
            #120.0;
            presetn = 1'b1;
        end else if (skew >= 0.0) begin
            rst_n = 1'b0;
            #(skew);
            presetn = 1'b0;
            #(120.0 - skew);
            rst_n = 1'b1;
            #(skew);
            presetn = 1'b1;
        end else begin
            presetn = 1'b0;
            #(-skew);
            rst_n = 1'b0;
            #(120.0 + skew);
            presetn = 1'b1;
            #(-skew);
            rst_n = 1'b1;
        end
        if (kind == 3) begin
            lost_free = 1'b1;
        end
        pulse_pending = 1'b0;
    endtask

    int header_error_pic [3];
    int reset_value_pic;
    bit pulse_pending = 1'b0;

    task automatic sweep_step(input int kind, input int phase, input real offset, input int step);
        bit          accepted;
        bit          aborted;
        bit          error;
        logic [31:0] status;
        int    extra;
        int    target;
        string where;
        where = $sformatf("sweep %s %s offset %0.1f ns", kind == 1 ? "rst_n" : kind == 2 ? "presetn" : "both",
                          phase == 0 ? "push" : "done", offset);
        step_note = {where, ": "};

        // Random start state
        write_ok(REG_IRQ_ENABLE, 32'(pick(0, 15)));
        write_ok(REG_CTRL, (phase == 1 || pick(0, 7) != 0) ? 32'h1 : 32'h0);
        extra = pick(0, 3);
        if (extra == 2 && kind == 2 && pick(0, 7) != 0) begin
            extra = 1;
        end
        if (phase == 1 && extra > 1) begin
            extra = 1;
        end

        // In the done phase the extra picture passes and the target is held
        if (phase == 1) begin
            ready_passed = 0;
            ready_stop   = extra;
            ready_mode   = 3;
        end
        // Every picture of a step has its own header, so that each header
        // read names its picture
        if (extra == 1 || extra == 3) begin
            push(header_error_pic[step % 2], next_tag(), 32'h0, 0, accepted, aborted);
        end
        if (extra == 3) begin
            push(header_error_pic[1 - step % 2], next_tag(), 32'h0, 0, accepted, aborted);
        end
        if (extra == 2) begin
            push(0, next_tag(), spare_output(0, step % 2), 0, accepted, aborted);
        end
        target = header_error_pic[2];

        if (phase == 0) begin
            ready_mode = 1;
            write_descriptor(target, 32'h0);
            #(real'(pick(0, 19000)) / 1000.0);
            // Reset timed from the edge before the push's setup phase
            @(posedge pclk);
            pulse_pending = 1'b1;
            fork
                begin
                    #(3.0 * pclk_period + offset + OFF_GRID_NS);
                    reset_pulse(kind);
                end
            join_none
            if (kind != 1 && 3.0 * pclk_period + offset < pclk_period + 1.0 && step % 2 == 0) begin
                // presetn falls before the push starts and clears the
                // descriptor registers, so the push is made in full after it
                wait (!pulse_pending);
                push(target, next_tag(), 32'h0, 0, accepted, aborted);
            end else if (kind != 1 && 3.0 * pclk_period + offset < pclk_period + 1.0) begin
                // Push in the first pclk cycle after presetn, of the
                // descriptor registers' reset values: a header at 0
                push_only(reset_value_pic, next_tag(), 32'h0, 0, accepted, aborted);
            end else begin
                push_only(target, next_tag(), 32'h0, 0, accepted, aborted);
            end
        end else begin
            push(target, next_tag(), 32'h0, 0, accepted, aborted);
            for (int i = 0; i < 4000 && !(pic_done_valid && ready_passed == ready_stop); i++) begin
                @(posedge clk);
            end
            if (!(pic_done_valid && ready_passed == ready_stop)) begin
                fail("picture never offered on pic_done");
            end
            #(real'(pick(0, 8000)) / 1000.0);
            // Reset timed from the edge before the handshake
            @(posedge clk);
            pulse_pending = 1'b1;
            fork
                begin
                    #(clk_period + offset + OFF_GRID_NS);
                    reset_pulse(kind);
                end
            join_none
            #0.5;
            ready_mode = 2;
            pic_done_ready = 1'b1;
            @(posedge clk);
            #0.5;
            pic_done_ready = 1'b0;
        end

        // Access in the first pclk cycle after the last release: a push on
        // odd steps, of the descriptor that a presetn leaves at reset values
        wait (!pulse_pending);
        if (step % 2 == 1) begin
            push_only(kind == 1 ? target : reset_value_pic, next_tag(), 32'h0, 0, accepted, aborted);
        end else begin
            reg_read(REG_STATUS, status, error);
            if (error) begin
                fail("STATUS read right after the reset gave pslverr");
            end
        end
        settle_and_check("settled state", 800_000.0);
        step_note = "";
    endtask

    task automatic run_reset_sweep();
        int steps;
        real first;
        watchdog_ns = 3_000_000.0;
        header_error_pic[0] = add_header_error_picture(1936, 32);
        header_error_pic[1] = add_header_error_picture(256, 8);
        header_error_pic[2] = add_header_error_picture(2080, 32);
        reset_value_pic     = add_header_error_picture_at(32'h0, 0, 0);
        set_axi(8, 8, 10, 1, 3);
        ready_mode = 0;
        start_resets();
        for (int kind = 1; kind <= 3; kind++) begin
            for (int phase = 0; phase < 2; phase++) begin
                first = (phase == 0) ? -3.0 * pclk_period : -clk_period;
                steps = 0;
                for (real offset = first; offset < 260.0; offset += 6.1) begin
                    sweep_step(kind, phase, offset, steps);
                    steps++;
                end
            end
        end
        $display("reset_sweep: %0d handshakes, %0d read bursts", handshakes, read_bursts);
    endtask

    initial begin : main
        int seed;
        seed = 0;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "";
        end
        if ($value$plusargs("seed=%d", seed)) begin
            random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
            u_memory.random_state = 32'h1234_5678 ^ (32'(seed) * 32'h0100_0193);
        end
        if (random_state == 0) begin
            random_state = 1;
        end
        if (u_memory.random_state == 0) begin
            u_memory.random_state = 1;
        end

        // Bus addresses differ from run to run. The reset sweep keeps the
        // case's addresses, because its pushes may be taken with the
        // descriptor registers' reset values.
        for (int i = 0; i < test_name.len(); i++) begin
            address_state = address_state * 32'd31 + 32'(test_name[i]);
        end
        address_state = address_state ^ (32'(seed) * 32'h0001_0003);
        if (address_state == 0) begin
            address_state = 1;
        end
        relocate = test_name != "reset_sweep";
        $display("run %s, clk period %0.3f ns, pclk period %0.1f ns", test_name, clk_period, pclk_period);

        // The design runs from its start state until both reset
        // synchronizers hold ones, so that asserting the resets gives every
        // asynchronous clear an edge; nothing is judged before that
        #60.0;
        rst_n   = 1'b0;
        presetn = 1'b0;
        active  = 1'b1;

        // A run not named after a case uses case small
        if (test_name inside {"apb", "core_reset", "apb_reset", "reset_sweep", "data_first"}) begin
            load_case("small");
        end else begin
            load_case(test_name);
        end

        case (test_name)
            "workload":    run_workload();
            "mixed":       run_mixed();
            "errors":      run_errors();
            "order":       run_order();
            "wide",
            "last_short",
            "tall",
            "odd",
            "hd":          run_single(test_name);
            "apb":         run_apb();
            "core_reset":  run_core_reset();
            "apb_reset":   run_apb_reset();
            "reset_sweep": run_reset_sweep();
            "data_first":  run_data_first();
            default:       fail($sformatf("unknown test '%s'", test_name));
        endcase
        finish_run();
    end

endmodule
