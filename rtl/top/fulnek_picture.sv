// ==================================================================
// fulnek_picture.sv
// Pictures in flight and in-order picture done
// ==================================================================

module fulnek_picture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        apb_clear,
    input  logic        enable,

    // Descriptor push from pclk
    input  logic        push_valid,
    input  logic [61:0] push_data,
    output logic        push_take,

    // Dispatcher
    output logic        dispatch_valid,
    output logic        dispatch_slot,
    output logic [31:3] dispatch_header,
    output logic [31:7] dispatch_output,
    input  logic        dispatch_done,
    input  logic        dispatch_error,

    // Picture events
    input  logic        read_error,
    input  logic        read_error_slot,
    input  logic        slice_start,
    input  logic        slice_start_slot,
    input  logic        slice_end,
    input  logic        slice_end_slot,
    input  logic        burst_issue,
    input  logic        burst_issue_slot,
    input  logic        burst_response,
    input  logic        burst_response_slot,
    input  logic        burst_response_error,

    // Picture-done handshake
    output logic        pic_done_valid,
    input  logic        pic_done_ready,
    output logic [7:0]  pic_done_tag,
    output logic [2:0]  pic_done_status,

    // Completion to pclk
    output logic        completion_start,
    output logic [10:0] completion_data,
    input  logic        completion_ready
);

    logic [1:0]  active;
    logic [1:0]  orphan;
    logic [1:0]  dispatched;
    logic [2:0]  status  [2];
    logic [3:0]  slices  [2];
    logic [4:0]  bursts  [2];
    logic [31:3] header  [2];
    logic [31:7] output_base [2];
    logic [7:0]  tag     [2];

    logic        head;
    logic        tail;
    logic        head_complete;
    logic        head_orphan;
    logic        raise;
    logic        handshake;
    logic        done_clk;

    // ==============================================================
    // Slot order: the head is the oldest picture
    // ==============================================================

    assign tail      = active[head] ? !head : head;
    assign push_take = push_valid && enable && !active[tail] && !apb_clear;

    assign dispatch_slot   = (active[head] && !dispatched[head]) ? head : !head;
    assign dispatch_valid  = active[dispatch_slot] && !dispatched[dispatch_slot];
    assign dispatch_header = header[dispatch_slot];
    assign dispatch_output = output_base[dispatch_slot];

    // ==============================================================
    // Slots
    // ==============================================================

    for (genvar i = 0; i < 2; i++) begin : g_slot
        logic        descriptor_clk;
        logic [61:0] descriptor;
        logic take;
        logic release_slot;

        assign take         = push_take && (tail == 1'(i));
        assign release_slot = handshake && (head == 1'(i));

        fulnek_clock_gate u_descriptor_gate (
            .clk         (clk),
            .enable      (take),
            .test_enable (scan_en),
            .gated_clk   (descriptor_clk)
        );

        always_ff @(posedge descriptor_clk or negedge rst_n) begin
            if (!rst_n) begin
                descriptor <= '0;
            end else begin
                descriptor <= push_data;
            end
        end

        assign header[i]      = descriptor[28:0];
        assign output_base[i] = descriptor[53:29];
        assign tag[i]         = descriptor[61:54];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                active[i]     <= 1'b0;
                orphan[i]     <= 1'b0;
                dispatched[i] <= 1'b0;
                status[i]     <= '0;
                slices[i]     <= '0;
                bursts[i]     <= '0;
            end else if (take) begin
                active[i]     <= 1'b1;
                orphan[i]     <= 1'b0;
                dispatched[i] <= 1'b0;
                status[i]     <= '0;
                slices[i]     <= '0;
                bursts[i]     <= '0;
            end else begin
                if (release_slot) begin
                    active[i] <= 1'b0;
                end

                // Pictures in flight when pclk logic is reset are finished
                // without a completion to pclk
                if (apb_clear && active[i]) begin
                    orphan[i] <= 1'b1;
                end

                if (dispatch_done && (dispatch_slot == 1'(i))) begin
                    dispatched[i] <= 1'b1;
                end

                if (dispatch_error && (dispatch_slot == 1'(i))) begin
                    status[i][0] <= 1'b1;
                end
                if (read_error && (read_error_slot == 1'(i))) begin
                    status[i][1] <= 1'b1;
                end
                if (burst_response && burst_response_error && (burst_response_slot == 1'(i))) begin
                    status[i][2] <= 1'b1;
                end

                slices[i] <= slices[i]
                    + 4'(slice_start && (slice_start_slot == 1'(i)))
                    - 4'(slice_end && (slice_end_slot == 1'(i)));
                bursts[i] <= bursts[i]
                    + 5'(burst_issue && (burst_issue_slot == 1'(i)))
                    - 5'(burst_response && (burst_response_slot == 1'(i)));
            end
        end
    end

    // ==============================================================
    // Picture done, strictly in order
    // ==============================================================

    assign head_complete = active[head]
        && dispatched[head]
        && (slices[head] == '0)
        && (bursts[head] == '0);

    assign head_orphan = orphan[head] || apb_clear;
    assign raise       = !pic_done_valid && head_complete && (head_orphan || completion_ready);
    assign handshake   = pic_done_valid && pic_done_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pic_done_valid <= 1'b0;
            head           <= 1'b0;
        end else if (raise) begin
            pic_done_valid <= 1'b1;
        end else if (handshake) begin
            pic_done_valid <= 1'b0;
            head           <= !head;
        end
    end

    fulnek_clock_gate u_done_gate (
        .clk         (clk),
        .enable      (raise),
        .test_enable (scan_en),
        .gated_clk   (done_clk)
    );

    always_ff @(posedge done_clk or negedge rst_n) begin
        if (!rst_n) begin
            pic_done_tag    <= '0;
            pic_done_status <= '0;
        end else begin
            pic_done_tag    <= tag[head];
            pic_done_status <= status[head];
        end
    end

    assign completion_start = handshake && !head_orphan;
    assign completion_data  = {pic_done_status, pic_done_tag};

endmodule
