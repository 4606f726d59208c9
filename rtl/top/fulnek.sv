// ==================================================================
// fulnek.sv
// Fulnek-ED top level
// ==================================================================

module fulnek (
    // Clocks, resets and test
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pclk,
    input  logic        presetn,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [16:0] scan_in,
    output logic [16:0] scan_out,

    // AXI4 read master
    output logic [31:0] m_axi_araddr,
    output logic [7:0]  m_axi_arlen,
    output logic        m_axi_arvalid,
    input  logic        m_axi_arready,
    input  logic [63:0] m_axi_rdata,
    input  logic [1:0]  m_axi_rresp,
    input  logic        m_axi_rlast,
    input  logic        m_axi_rvalid,
    output logic        m_axi_rready,

    // AXI4 write master
    output logic [31:0] m_axi_awaddr,
    output logic [7:0]  m_axi_awlen,
    output logic        m_axi_awvalid,
    input  logic        m_axi_awready,
    output logic [63:0] m_axi_wdata,
    output logic        m_axi_wlast,
    output logic        m_axi_wvalid,
    input  logic        m_axi_wready,
    input  logic [1:0]  m_axi_bresp,
    input  logic        m_axi_bvalid,
    output logic        m_axi_bready,

    // APB3 slave and interrupt
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        irq,

    // Picture-done handshake
    output logic        pic_done_valid,
    input  logic        pic_done_ready,
    output logic [7:0]  pic_done_tag,
    output logic [2:0]  pic_done_status
);

    // Resets
    logic         core_rst_n;
    logic         apb_rst_n;
    logic         apb_running;
    logic         apb_clear;
    logic         core_running;
    logic         core_clear;

    // Crossings
    logic         enable_apb;
    logic         enable_core;
    logic         push_start;
    logic [61:0]  push_source;
    logic         push_ready;
    logic         push_valid;
    logic [61:0]  push_data;
    logic         push_take;
    logic         completion_start;
    logic [10:0]  completion_source;
    logic         completion_ready;
    logic         completion_valid;
    logic [10:0]  completion_data;

    // Dispatch
    logic         dispatch_valid;
    logic         dispatch_slot;
    logic [31:3]  dispatch_header;
    logic [31:7]  dispatch_output;
    logic         dispatch_done;
    logic         dispatch_error;
    logic         picture_read_error;
    logic         picture_read_error_slot;
    logic         slice_start;
    logic         slice_start_slot;
    logic         slice_end;
    logic         slice_end_slot;
    logic         cmd_valid;
    logic [2:0]   cmd_stream;
    logic [11:0]  cmd_width;
    logic         cmd_short;
    logic [23:0]  cmd_bytes;
    logic [21:0]  cmd_words;
    logic [31:3]  cmd_addr;
    logic [31:7]  cmd_out;
    logic         cmd_slot;
    logic [7:0]   stream_done;
    logic [7:0]   stream_idle;

    // Reads
    logic [2:0]   read_req_valid;
    logic [86:0]  read_req_addr;
    logic [11:0]  read_req_len;
    logic [5:0]   read_req_stream;
    logic [2:0]   read_req_grant;
    logic [2:0]   beat_valid;
    logic [1:0]   beat_stream;
    logic [63:0]  beat_data;
    logic         read_error_valid;
    logic [1:0]   read_error_dest;
    logic [1:0]   read_error_stream;

    // Writes
    logic         burst_issue;
    logic         burst_issue_slot;
    logic         burst_response;
    logic         burst_response_slot;
    logic         burst_response_error;
    logic [7:0]   burst_ready;
    logic [127:0] burst_flags;
    logic [1:0]   pack_read_request;
    logic [1:0]   pack_read_stream;
    logic [3:0]   pack_read_beat;
    logic [1:0]   pack_read_grant;
    logic [1:0]   pack_burst_done;
    logic [1:0]   pack_burst_stream;
    logic [127:0] pack_read_data;

    // Lane side, per lane
    logic [3:0]   io_cmd_valid;
    logic [3:0]   io_data_valid;
    logic [3:0]   io_data_stream;
    logic [63:0]  io_data_word [4];
    logic [7:0]   io_coeff_credit;
    logic [7:0]   io_data_credit;
    logic [3:0]   io_coeff_valid;
    logic [3:0]   io_coeff_stream;
    logic [63:0]  io_coeff_value;
    logic [3:0]   io_coeff_last;

    logic [3:0]   slc_valid;
    logic [3:0]   slc_stream;
    logic [11:0]  slc_width [4];
    logic [3:0]   slc_short;
    logic [23:0]  slc_bytes [4];
    logic [1:0]   slc_done  [4];
    logic [3:0]   in_valid;
    logic [3:0]   in_stream;
    logic [63:0]  in_data   [4];
    logic [1:0]   in_credit [4];
    logic [3:0]   out_valid;
    logic [3:0]   out_stream;
    logic [15:0]  out_coeff [4];
    logic [3:0]   out_last;
    logic [1:0]   out_credit [4];

    // ==============================================================
    // Reset synchronizers
    // ==============================================================

    fulnek_reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_rst_n)
    );

    fulnek_reset_sync u_apb_reset (
        .clk        (pclk),
        .rst_n      (presetn),
        .test_mode  (test_mode),
        .rst_n_sync (apb_rst_n)
    );

    // Each domain's reset seen in the other domain; it clears the local
    // half of every crossing on the local clock
    fulnek_sync u_apb_seen (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (apb_rst_n),
        .q     (apb_running)
    );

    fulnek_sync u_core_seen (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (core_rst_n),
        .q     (core_running)
    );

    assign apb_clear  = !apb_running;
    assign core_clear = !core_running;

    // ==============================================================
    // Crossings between pclk and clk
    // ==============================================================

    fulnek_cdc_sync #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_enable_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .clear (apb_clear),
        .d     (enable_apb),
        .q     (enable_core)
    );

    fulnek_cdc_handshake #(
        .WIDTH (62)
    ) u_push_cdc (
        .scan_en   (scan_en),
        .src_clk   (pclk),
        .src_rst_n (apb_rst_n),
        .src_clear (core_clear),
        .src_start (push_start),
        .src_data  (push_source),
        .src_ready (push_ready),
        .dst_clk   (clk),
        .dst_rst_n (core_rst_n),
        .dst_clear (apb_clear),
        .dst_take  (push_take),
        .dst_valid (push_valid),
        .dst_data  (push_data)
    );

    fulnek_cdc_handshake #(
        .WIDTH (11)
    ) u_completion_cdc (
        .scan_en   (scan_en),
        .src_clk   (clk),
        .src_rst_n (core_rst_n),
        .src_clear (apb_clear),
        .src_start (completion_start),
        .src_data  (completion_source),
        .src_ready (completion_ready),
        .dst_clk   (pclk),
        .dst_rst_n (apb_rst_n),
        .dst_clear (core_clear),
        .dst_take  (1'b1),
        .dst_valid (completion_valid),
        .dst_data  (completion_data)
    );

    // ==============================================================
    // APB register file
    // ==============================================================

    fulnek_apb_regs u_apb (
        .pclk             (pclk),
        .rst_n            (apb_rst_n),
        .scan_en          (scan_en),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_paddr        (apb_paddr),
        .apb_pwdata       (apb_pwdata),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .irq              (irq),
        .core_ready       (core_running),
        .enable           (enable_apb),
        .push_start       (push_start),
        .push_data        (push_source),
        .push_ready       (push_ready),
        .completion_valid (completion_valid),
        .completion_data  (completion_data)
    );

    // ==============================================================
    // Pictures and dispatch
    // ==============================================================

    fulnek_picture u_picture (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .apb_clear            (apb_clear),
        .enable               (enable_core),
        .push_valid           (push_valid),
        .push_data            (push_data),
        .push_take            (push_take),
        .dispatch_valid       (dispatch_valid),
        .dispatch_slot        (dispatch_slot),
        .dispatch_header      (dispatch_header),
        .dispatch_output      (dispatch_output),
        .dispatch_done        (dispatch_done),
        .dispatch_error       (dispatch_error),
        .read_error           (picture_read_error),
        .read_error_slot      (picture_read_error_slot),
        .slice_start          (slice_start),
        .slice_start_slot     (slice_start_slot),
        .slice_end            (slice_end),
        .slice_end_slot       (slice_end_slot),
        .burst_issue          (burst_issue),
        .burst_issue_slot     (burst_issue_slot),
        .burst_response       (burst_response),
        .burst_response_slot  (burst_response_slot),
        .burst_response_error (burst_response_error),
        .pic_done_valid       (pic_done_valid),
        .pic_done_ready       (pic_done_ready),
        .pic_done_tag         (pic_done_tag),
        .pic_done_status      (pic_done_status),
        .completion_start     (completion_start),
        .completion_data      (completion_source),
        .completion_ready     (completion_ready)
    );

    fulnek_dispatch u_dispatch (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .picture_valid     (dispatch_valid),
        .picture_slot      (dispatch_slot),
        .picture_header    (dispatch_header),
        .picture_output    (dispatch_output),
        .picture_done      (dispatch_done),
        .picture_error     (dispatch_error),
        .req_valid         (read_req_valid[0]),
        .req_addr          (read_req_addr[28:0]),
        .req_grant         (read_req_grant[0]),
        .beat_valid        (beat_valid[0]),
        .beat_data         (beat_data[55:0]),
        .read_error_valid  (read_error_valid),
        .read_error_dest   (read_error_dest),
        .read_error_stream (read_error_stream),
        .error_valid       (picture_read_error),
        .error_slot        (picture_read_error_slot),
        .slice_start       (slice_start),
        .slice_start_slot  (slice_start_slot),
        .slice_end         (slice_end),
        .slice_end_slot    (slice_end_slot),
        .cmd_valid         (cmd_valid),
        .cmd_stream        (cmd_stream),
        .cmd_width         (cmd_width),
        .cmd_short         (cmd_short),
        .cmd_bytes         (cmd_bytes),
        .cmd_words         (cmd_words),
        .cmd_addr          (cmd_addr),
        .cmd_out           (cmd_out),
        .cmd_slot          (cmd_slot),
        .stream_done       (stream_done),
        .stream_idle       (stream_idle)
    );

    // Header and slice table reads are single beats
    assign read_req_len[3:0]    = 4'd0;
    assign read_req_stream[1:0] = 2'd0;

    // ==============================================================
    // AXI read master and prefetch
    // ==============================================================

    fulnek_axi_read u_read (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .req_valid     (read_req_valid),
        .req_addr      (read_req_addr),
        .req_len       (read_req_len),
        .req_stream    (read_req_stream),
        .req_grant     (read_req_grant),
        .beat_valid    (beat_valid),
        .beat_stream   (beat_stream),
        .beat_data     (beat_data),
        .error_valid   (read_error_valid),
        .error_dest    (read_error_dest),
        .error_stream  (read_error_stream),
        .m_axi_araddr  (m_axi_araddr),
        .m_axi_arlen   (m_axi_arlen),
        .m_axi_arvalid (m_axi_arvalid),
        .m_axi_arready (m_axi_arready),
        .m_axi_rdata   (m_axi_rdata),
        .m_axi_rresp   (m_axi_rresp),
        .m_axi_rlast   (m_axi_rlast),
        .m_axi_rvalid  (m_axi_rvalid),
        .m_axi_rready  (m_axi_rready)
    );

    for (genvar p = 0; p < 2; p++) begin : g_prefetch
        logic [1:0] data_valid;
        logic       data_stream;
        logic [63:0] data_word;

        fulnek_prefetch u_prefetch (
            .clk         (clk),
            .rst_n       (core_rst_n),
            .scan_en     (scan_en),
            .cmd_valid   (cmd_valid && (cmd_stream[2] == 1'(p))),
            .cmd_stream  (cmd_stream[1:0]),
            .cmd_addr    (cmd_addr),
            .cmd_words   (cmd_words),
            .req_valid   (read_req_valid[p+1]),
            .req_addr    (read_req_addr[29*(p+1) +: 29]),
            .req_len     (read_req_len[4*(p+1) +: 4]),
            .req_stream  (read_req_stream[2*(p+1) +: 2]),
            .req_grant   (read_req_grant[p+1]),
            .beat_valid  (beat_valid[p+1]),
            .beat_stream (beat_stream),
            .beat_data   (beat_data),
            .data_valid  (data_valid),
            .data_stream (data_stream),
            .data_word   (data_word),
            .data_credit (io_data_credit[4*p +: 4])
        );

        assign io_data_valid[2*p +: 2]  = data_valid;
        assign io_data_stream[2*p]      = data_stream;
        assign io_data_stream[2*p+1]    = data_stream;
        assign io_data_word[2*p]        = data_word;
        assign io_data_word[2*p+1]      = data_word;
    end

    // ==============================================================
    // Output packers and AXI write master
    // ==============================================================

    for (genvar p = 0; p < 2; p++) begin : g_packer
        fulnek_packer u_packer (
            .clk          (clk),
            .rst_n        (core_rst_n),
            .scan_en      (scan_en),
            .cmd_valid    (cmd_valid && (cmd_stream[2] == 1'(p))),
            .cmd_stream   (cmd_stream[1:0]),
            .coeff_valid  (io_coeff_valid[2*p +: 2]),
            .coeff_stream (io_coeff_stream[2*p +: 2]),
            .coeff_value  (io_coeff_value[32*p +: 32]),
            .coeff_last   (io_coeff_last[2*p +: 2]),
            .coeff_credit (io_coeff_credit[4*p +: 4]),
            .burst_ready  (burst_ready[4*p +: 4]),
            .burst_flags  (burst_flags[64*p +: 64]),
            .read_request (pack_read_request[p]),
            .read_stream  (pack_read_stream),
            .read_beat    (pack_read_beat),
            .read_grant   (pack_read_grant[p]),
            .burst_done   (pack_burst_done[p]),
            .burst_stream (pack_burst_stream),
            .read_data    (pack_read_data[64*p +: 64]),
            .stream_idle  (stream_idle[4*p +: 4])
        );
    end

    fulnek_axi_write u_write (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .cmd_valid      (cmd_valid),
        .cmd_stream     (cmd_stream),
        .cmd_out        (cmd_out),
        .cmd_slot       (cmd_slot),
        .burst_ready    (burst_ready),
        .burst_flags    (burst_flags),
        .read_request   (pack_read_request),
        .read_stream    (pack_read_stream),
        .read_beat      (pack_read_beat),
        .read_grant     (pack_read_grant),
        .burst_done     (pack_burst_done),
        .burst_stream   (pack_burst_stream),
        .read_data      (pack_read_data),
        .issue_valid    (burst_issue),
        .issue_slot     (burst_issue_slot),
        .response_valid (burst_response),
        .response_slot  (burst_response_slot),
        .response_error (burst_response_error),
        .m_axi_awaddr   (m_axi_awaddr),
        .m_axi_awlen    (m_axi_awlen),
        .m_axi_awvalid  (m_axi_awvalid),
        .m_axi_awready  (m_axi_awready),
        .m_axi_wdata    (m_axi_wdata),
        .m_axi_wlast    (m_axi_wlast),
        .m_axi_wvalid   (m_axi_wvalid),
        .m_axi_wready   (m_axi_wready),
        .m_axi_bresp    (m_axi_bresp),
        .m_axi_bvalid   (m_axi_bvalid),
        .m_axi_bready   (m_axi_bready)
    );

    // ==============================================================
    // Lane interface registers
    // ==============================================================

    for (genvar l = 0; l < 4; l++) begin : g_lane_io
        logic [1:0] done;

        assign io_cmd_valid[l] = cmd_valid && (cmd_stream[2:1] == 2'(l));

        fulnek_lane_io u_lane_io (
            .clk          (clk),
            .rst_n        (core_rst_n),
            .scan_en      (scan_en),
            .cmd_valid    (io_cmd_valid[l]),
            .cmd_stream   (cmd_stream[0]),
            .cmd_width    (cmd_width),
            .cmd_short    (cmd_short),
            .cmd_bytes    (cmd_bytes),
            .data_valid   (io_data_valid[l]),
            .data_stream  (io_data_stream[l]),
            .data_word    (io_data_word[l]),
            .coeff_credit (io_coeff_credit[2*l +: 2]),
            .done         (done),
            .data_credit  (io_data_credit[2*l +: 2]),
            .coeff_valid  (io_coeff_valid[l]),
            .coeff_stream (io_coeff_stream[l]),
            .coeff_value  (io_coeff_value[16*l +: 16]),
            .coeff_last   (io_coeff_last[l]),
            .slc_valid    (slc_valid[l]),
            .slc_stream   (slc_stream[l]),
            .slc_width    (slc_width[l]),
            .slc_short    (slc_short[l]),
            .slc_bytes    (slc_bytes[l]),
            .slc_done     (slc_done[l]),
            .in_valid     (in_valid[l]),
            .in_stream    (in_stream[l]),
            .in_data      (in_data[l]),
            .in_credit    (in_credit[l]),
            .out_valid    (out_valid[l]),
            .out_stream   (out_stream[l]),
            .out_coeff    (out_coeff[l]),
            .out_last     (out_last[l]),
            .out_credit   (out_credit[l])
        );

        assign stream_done[2*l +: 2] = done;
    end

    // ==============================================================
    // Lanes
    // ==============================================================

    fulnek_lane u_lane0 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[3:0]),
        .scan_out   (scan_out[3:0]),
        .slc_valid  (slc_valid[0]),
        .slc_stream (slc_stream[0]),
        .slc_width  (slc_width[0]),
        .slc_short  (slc_short[0]),
        .slc_bytes  (slc_bytes[0]),
        .slc_done   (slc_done[0]),
        .in_valid   (in_valid[0]),
        .in_stream  (in_stream[0]),
        .in_data    (in_data[0]),
        .in_credit  (in_credit[0]),
        .out_valid  (out_valid[0]),
        .out_stream (out_stream[0]),
        .out_coeff  (out_coeff[0]),
        .out_last   (out_last[0]),
        .out_credit (out_credit[0])
    );

    fulnek_lane u_lane1 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[7:4]),
        .scan_out   (scan_out[7:4]),
        .slc_valid  (slc_valid[1]),
        .slc_stream (slc_stream[1]),
        .slc_width  (slc_width[1]),
        .slc_short  (slc_short[1]),
        .slc_bytes  (slc_bytes[1]),
        .slc_done   (slc_done[1]),
        .in_valid   (in_valid[1]),
        .in_stream  (in_stream[1]),
        .in_data    (in_data[1]),
        .in_credit  (in_credit[1]),
        .out_valid  (out_valid[1]),
        .out_stream (out_stream[1]),
        .out_coeff  (out_coeff[1]),
        .out_last   (out_last[1]),
        .out_credit (out_credit[1])
    );

    fulnek_lane u_lane2 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[11:8]),
        .scan_out   (scan_out[11:8]),
        .slc_valid  (slc_valid[2]),
        .slc_stream (slc_stream[2]),
        .slc_width  (slc_width[2]),
        .slc_short  (slc_short[2]),
        .slc_bytes  (slc_bytes[2]),
        .slc_done   (slc_done[2]),
        .in_valid   (in_valid[2]),
        .in_stream  (in_stream[2]),
        .in_data    (in_data[2]),
        .in_credit  (in_credit[2]),
        .out_valid  (out_valid[2]),
        .out_stream (out_stream[2]),
        .out_coeff  (out_coeff[2]),
        .out_last   (out_last[2]),
        .out_credit (out_credit[2])
    );

    fulnek_lane u_lane3 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[15:12]),
        .scan_out   (scan_out[15:12]),
        .slc_valid  (slc_valid[3]),
        .slc_stream (slc_stream[3]),
        .slc_width  (slc_width[3]),
        .slc_short  (slc_short[3]),
        .slc_bytes  (slc_bytes[3]),
        .slc_done   (slc_done[3]),
        .in_valid   (in_valid[3]),
        .in_stream  (in_stream[3]),
        .in_data    (in_data[3]),
        .in_credit  (in_credit[3]),
        .out_valid  (out_valid[3]),
        .out_stream (out_stream[3]),
        .out_coeff  (out_coeff[3]),
        .out_last   (out_last[3]),
        .out_credit (out_credit[3])
    );

    // Chain 16 holds the pclk registers once scan is inserted
    assign scan_out[16] = 1'b0;

endmodule
