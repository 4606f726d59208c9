// ==================================================================
// fulnek_tb_apb.sv
// APB3 master for the register file
// ==================================================================

`timescale 1ns/1ps

module fulnek_tb_apb (
    input  logic        pclk,
    input  logic        presetn,
    output logic        psel,
    output logic        penable,
    output logic        pwrite,
    output logic [11:0] paddr,
    output logic [31:0] pwdata,
    input  logic [31:0] prdata,
    input  logic        pready,
    input  logic        pslverr
);

    localparam int TIMEOUT_CYCLES = 200;

    int errors = 0;
    bit reset_seen = 1'b0;
    realtime completed_at;

    initial begin
        psel    = 1'b0;
        penable = 1'b0;
        pwrite  = 1'b0;
        paddr   = 12'd0;
        pwdata  = 32'd0;
    end

    // The APB master is reset with presetn, so a reset cuts the access
    always @(negedge presetn) begin
        reset_seen = 1'b1;
        psel    = 1'b0;
        penable = 1'b0;
    end

    // Requests waiting for the driver below
    bit          request_write   = 1'b0;
    logic [11:0] request_address = 12'd0;
    logic [31:0] request_data    = 32'd0;
    logic [31:0] reply_data      = 32'd0;
    bit          reply_error     = 1'b0;
    bit          reply_aborted   = 1'b0;
    int          requested       = 0;
    int          served          = 0;

    // One access, made by the driver. The bench calls access from several
    // hundred places and Verilator inlines every call, so the waits stay
    // in the driver to keep the generated C++ small.
    task automatic access(input  bit          write,
                          input  logic [11:0] address,
                          input  logic [31:0] write_data,
                          output logic [31:0] read_data,
                          output bit          error,
                          output bit          aborted);
        request_write   = write;
        request_address = address;
        request_data    = write_data;
        requested++;
        wait (served == requested);
        read_data = reply_data;
        error     = reply_error;
        aborted   = reply_aborted;
    endtask

    // Setup phase on the next pclk edge, then access phase until pready.
    // Signals change 1 ns after an edge and are sampled on it. A request
    // ends with reply_aborted set when presetn cut the access.
    initial begin : driver
        int cycles;
        forever begin
            wait (requested != served);
            reply_data    = 32'd0;
            reply_error   = 1'b0;
            reply_aborted = 1'b0;
            @(posedge pclk);
            #1;

            // The master is held in reset with presetn, so an access starts
            // on the first pclk edge after the release
            if (!presetn) begin
                wait (presetn);
                @(posedge pclk);
                #1;
            end
            reset_seen = 1'b0;
            psel    = 1'b1;
            penable = 1'b0;
            pwrite  = request_write;
            paddr   = request_address;
            pwdata  = request_data;
            @(posedge pclk);
            #1;
            if (reset_seen) begin
                reply_aborted = 1'b1;
                psel          = 1'b0;
            end else begin
                penable = 1'b1;
                cycles = 0;
                forever begin
                    @(posedge pclk);
                    if (reset_seen) begin
                        reply_aborted = 1'b1;
                        break;
                    end
                    if (pready) begin
                        break;
                    end
                    cycles++;
                    if (cycles == TIMEOUT_CYCLES) begin
                        errors++;
                        $display("BENCH FAIL: APB access to 0x%03x got no pready in %0d cycles (at %0.2f ns)",
                                 request_address, TIMEOUT_CYCLES, $realtime);
                        reply_aborted = 1'b1;
                        break;
                    end
                end
                if (!reply_aborted) begin
                    reply_data   = prdata;
                    reply_error  = pslverr;
                    completed_at = $realtime;
                end
                #1;
                psel    = 1'b0;
                penable = 1'b0;
            end
            served++;
        end
    end

endmodule
