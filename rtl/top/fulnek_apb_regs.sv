// ==================================================================
// fulnek_apb_regs.sv
// APB3 register file and descriptor queue on pclk
// ==================================================================

module fulnek_apb_regs (
    input  logic        pclk,
    input  logic        rst_n,
    input  logic        scan_en,

    // APB3 slave
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        irq,

    // Core state seen on pclk
    input  logic        core_ready,
    output logic        enable,

    // Descriptor push to the core
    output logic        push_start,
    output logic [61:0] push_data,
    input  logic        push_ready,

    // Completion from the core
    input  logic        completion_valid,
    input  logic [10:0] completion_data
);

    localparam logic [31:0] ID_VALUE = 32'h464E_4B31;

    localparam logic [9:0] ID          = 10'h000;
    localparam logic [9:0] CTRL        = 10'h001;
    localparam logic [9:0] STATUS      = 10'h002;
    localparam logic [9:0] IRQ_STATUS  = 10'h003;
    localparam logic [9:0] IRQ_ENABLE  = 10'h004;
    localparam logic [9:0] DESC_HEADER = 10'h005;
    localparam logic [9:0] DESC_OUTPUT = 10'h006;
    localparam logic [9:0] DESC_PUSH   = 10'h007;
    localparam logic [9:0] DONE_COUNT  = 10'h008;
    localparam logic [9:0] DONE_LAST   = 10'h009;

    // IRQ_STATUS bits
    localparam int DONE    = 0;
    localparam int ERROR   = 1;
    localparam int LOST    = 2;
    localparam int REFUSED = 3;

    logic [9:0]  index;
    logic        prepare;
    logic        write_access;
    logic        mapped;
    logic        refuse;
    logic [31:0] read_value;
    logic        push_accept;
    logic        push_refused;
    logic        core_clear;

    logic [3:0]  irq_status;
    logic [3:0]  irq_enable;
    logic [3:0]  irq_set;
    logic [3:0]  irq_clear;
    logic [31:3] desc_header;
    logic [31:7] desc_output;
    logic [1:0]  queue_count;
    logic [15:0] done_count;
    logic [7:0]  done_tag;
    logic [2:0]  done_status;

    logic [61:0] pending [2];
    logic        pending_write;
    logic        pending_read;
    logic [1:0]  pending_count;
    logic        pending_pop;

    logic        header_clk;
    logic        output_clk;
    logic        done_clk;
    logic        done_clear;
    logic        done_enable;

    assign core_clear = !core_ready;

    // ==============================================================
    // Access decode
    // ==============================================================

    assign index        = apb_paddr[11:2];
    assign prepare      = apb_psel && !(apb_penable && apb_pready);
    assign write_access = apb_psel && apb_penable && apb_pready && apb_pwrite;
    assign mapped       = index <= DONE_LAST;
    assign refuse       = (queue_count == 2'd2) || !core_ready;

    always_comb begin
        case (index)
            ID:          read_value = ID_VALUE;
            CTRL:        read_value = {31'b0, enable};
            STATUS:      read_value = {28'b0, queue_count != 2'd0, queue_count, core_ready};
            IRQ_STATUS:  read_value = {28'b0, irq_status};
            IRQ_ENABLE:  read_value = {28'b0, irq_enable};
            DESC_HEADER: read_value = {desc_header, 3'b000};
            DESC_OUTPUT: read_value = {desc_output, 7'b0000000};
            DONE_COUNT:  read_value = {16'b0, done_count};
            DONE_LAST:   read_value = {21'b0, done_status, done_tag};
            default:     read_value = '0;
        endcase
    end

    // Read data and error are formed in every cycle of a transfer before
    // the one that completes it, which covers a setup phase seen during
    // reset, and held after it on both sides of the completing edge
    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            apb_pready  <= 1'b0;
            apb_prdata  <= '0;
            apb_pslverr <= 1'b0;
        end else begin
            apb_pready <= 1'b1;
            if (prepare) begin
                apb_prdata  <= apb_pwrite ? '0 : read_value;
                apb_pslverr <= !mapped || (apb_pwrite && (index == DESC_PUSH) && refuse);
            end
        end
    end

    assign push_accept  = write_access && (index == DESC_PUSH) && !apb_pslverr;
    assign push_refused = write_access && (index == DESC_PUSH) && apb_pslverr;

    // ==============================================================
    // Control registers
    // ==============================================================

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            enable     <= 1'b0;
            irq_enable <= '0;
        end else begin
            if (write_access && (index == CTRL)) begin
                enable <= apb_pwdata[0];
            end
            if (write_access && (index == IRQ_ENABLE)) begin
                irq_enable <= apb_pwdata[3:0];
            end
        end
    end

    fulnek_clock_gate u_header_gate (
        .clk         (pclk),
        .enable      (write_access && (index == DESC_HEADER)),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_header <= '0;
        end else begin
            desc_header <= apb_pwdata[31:3];
        end
    end

    fulnek_clock_gate u_output_gate (
        .clk         (pclk),
        .enable      (write_access && (index == DESC_OUTPUT)),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_output <= '0;
        end else begin
            desc_output <= apb_pwdata[31:7];
        end
    end

    // ==============================================================
    // Interrupt status, hardware events win over a clear
    // ==============================================================

    always_comb begin
        irq_set          = '0;
        irq_set[DONE]    = completion_valid;
        irq_set[ERROR]   = completion_valid && (completion_data[10:8] != 3'b000);
        irq_set[LOST]    = core_clear && ((queue_count != 2'd0) || push_accept);
        irq_set[REFUSED] = push_refused;
    end

    assign irq_clear = (write_access && (index == IRQ_STATUS)) ? apb_pwdata[3:0] : 4'b0000;

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= '0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_set;
        end
    end

    assign irq = (irq_status & irq_enable) != '0;

    // ==============================================================
    // Descriptor queue
    // ==============================================================

    // Pictures are counted from the push until their completion; a core
    // reset empties the queue
    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= '0;
        end else if (core_clear) begin
            queue_count <= '0;
        end else begin
            queue_count <= queue_count
                + 2'(push_accept)
                - 2'(completion_valid && (queue_count != 2'd0));
        end
    end

    // Pushes not yet sent to the core
    assign pending_pop = push_start && push_ready;
    assign push_start  = pending_count != 2'd0;
    assign push_data   = pending[pending_read];

    for (genvar e = 0; e < 2; e++) begin : g_pending
        logic        entry_clk;
        logic [61:0] entry;

        fulnek_clock_gate u_entry_gate (
            .clk         (pclk),
            .enable      (push_accept && (pending_write == 1'(e))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry <= '0;
            end else begin
                entry <= {apb_pwdata[7:0], desc_output, desc_header};
            end
        end

        assign pending[e] = entry;
    end

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            pending_write <= 1'b0;
            pending_read  <= 1'b0;
            pending_count <= '0;
        end else if (core_clear) begin
            pending_write <= 1'b0;
            pending_read  <= 1'b0;
            pending_count <= '0;
        end else begin
            if (push_accept) begin
                pending_write <= !pending_write;
            end
            if (pending_pop) begin
                pending_read <= !pending_read;
            end
            pending_count <= pending_count + 2'(push_accept) - 2'(pending_pop);
        end
    end

    // ==============================================================
    // Completions
    // ==============================================================

    // A write to DONE_COUNT clears it, and a completion in the same
    // cycle counts after the clear. DONE_LAST loads only on a completion,
    // since the gate now also opens for the write.
    assign done_clear  = write_access && (index == DONE_COUNT);
    assign done_enable = completion_valid || done_clear;

    fulnek_clock_gate u_done_gate (
        .clk         (pclk),
        .enable      (done_enable),
        .test_enable (scan_en),
        .gated_clk   (done_clk)
    );

    always_ff @(posedge done_clk or negedge rst_n) begin
        if (!rst_n) begin
            done_count  <= '0;
            done_tag    <= '0;
            done_status <= '0;
        end else begin
            if (done_clear) begin
                done_count <= 16'(completion_valid);
            end else begin
                done_count <= done_count + 16'd1;
            end
            if (completion_valid) begin
                done_tag    <= completion_data[7:0];
                done_status <= completion_data[10:8];
            end
        end
    end

endmodule
