// ==================================================================
// fulnek_axi_read.sv
// AXI4 read master shared by dispatcher and prefetch
// ==================================================================

module fulnek_axi_read (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Requesters: 0 dispatcher, 1 and 2 prefetch
    input  logic [2:0]   req_valid,
    input  logic [86:0]  req_addr,
    input  logic [11:0]  req_len,
    input  logic [5:0]   req_stream,
    output logic [2:0]   req_grant,

    // Read data to the requester of the oldest burst
    output logic [2:0]   beat_valid,
    output logic [1:0]   beat_stream,
    output logic [63:0]  beat_data,

    // Read error for the burst of the current beat
    output logic         error_valid,
    output logic [1:0]   error_dest,
    output logic [1:0]   error_stream,

    // AXI4 read channels
    output logic [31:0]  m_axi_araddr,
    output logic [7:0]   m_axi_arlen,
    output logic         m_axi_arvalid,
    input  logic         m_axi_arready,
    input  logic [63:0]  m_axi_rdata,
    input  logic [1:0]   m_axi_rresp,
    input  logic         m_axi_rlast,
    input  logic         m_axi_rvalid,
    output logic         m_axi_rready
);

    localparam int OUTSTANDING = 4;

    logic [1:0]  pick;
    logic [1:0]  pick_start;
    logic        issue;
    logic [2:0]  outstanding;
    logic        address_clk;

    logic [1:0]  burst_dest   [OUTSTANDING];
    logic [1:0]  burst_stream [OUTSTANDING];
    logic [1:0]  burst_write;
    logic [1:0]  burst_read;

    logic        r_valid;
    logic        r_last;
    logic        r_error;
    logic        r_clk;
    logic [1:0]  head_dest;

    // ==============================================================
    // Request arbitration, round robin
    // ==============================================================

    always_comb begin
        pick = pick_start;
        for (int k = 2; k >= 0; k--) begin
            if (req_valid[(32'(pick_start) + k) % 3]) begin
                pick = 2'((32'(pick_start) + k) % 3);
            end
        end
    end

    assign issue = (req_valid != '0)
                   && (!m_axi_arvalid || m_axi_arready)
                   && (outstanding < 3'(OUTSTANDING));

    always_comb begin
        req_grant = '0;
        if (issue) begin
            req_grant[pick] = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_start <= '0;
        end else if (issue) begin
            pick_start <= (pick == 2'd2) ? 2'd0 : pick + 2'd1;
        end
    end

    // ==============================================================
    // Read address channel
    // ==============================================================

    fulnek_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axi_araddr <= '0;
            m_axi_arlen  <= '0;
        end else begin
            m_axi_araddr <= {req_addr[29*pick +: 29], 3'b000};
            m_axi_arlen  <= {4'b0000, req_len[4*pick +: 4]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axi_arvalid <= 1'b0;
        end else if (issue) begin
            m_axi_arvalid <= 1'b1;
        end else if (m_axi_arready) begin
            m_axi_arvalid <= 1'b0;
        end
    end

    // ==============================================================
    // Outstanding bursts; data returns in request order
    // ==============================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < OUTSTANDING; i++) begin
                burst_dest[i]   <= '0;
                burst_stream[i] <= '0;
            end
            burst_write <= '0;
            burst_read  <= '0;
            outstanding <= '0;
        end else begin
            if (issue) begin
                burst_dest[burst_write]   <= pick;
                burst_stream[burst_write] <= req_stream[2*pick +: 2];
                burst_write               <= burst_write + 2'd1;
            end
            if (r_valid && r_last) begin
                burst_read <= burst_read + 2'd1;
            end
            outstanding <= outstanding + 3'(issue) - 3'(r_valid && r_last);
        end
    end

    // ==============================================================
    // Read data channel, registered at the pins
    // ==============================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axi_rready <= 1'b0;
            r_valid      <= 1'b0;
            r_last       <= 1'b0;
            r_error      <= 1'b0;
        end else begin
            m_axi_rready <= 1'b1;
            r_valid      <= m_axi_rvalid && m_axi_rready;
            r_last       <= m_axi_rlast;
            r_error      <= m_axi_rresp != 2'b00;
        end
    end

    fulnek_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (m_axi_rvalid && m_axi_rready),
        .test_enable (scan_en),
        .gated_clk   (r_clk)
    );

    always_ff @(posedge r_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_data <= '0;
        end else begin
            beat_data <= m_axi_rdata;
        end
    end

    assign head_dest   = burst_dest[burst_read];
    assign beat_stream = burst_stream[burst_read];

    always_comb begin
        beat_valid = '0;
        if (r_valid) begin
            beat_valid[head_dest] = 1'b1;
        end
    end

    assign error_valid  = r_valid && r_error;
    assign error_dest   = head_dest;
    assign error_stream = beat_stream;

endmodule
