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

    // One access: setup phase on the next pclk edge, then access phase
    // until pready. Signals change 1 ns after an edge and are sampled on
    // it. Returns with aborted set when presetn cut the access.
    task automatic access(input  bit          write,
                          input  logic [11:0] address,
                          input  logic [31:0] write_data,
                          output logic [31:0] read_data,
                          output bit          error,
                          output bit          aborted);
        int cycles;
        read_data = 32'd0;
        error     = 1'b0;
        aborted   = 1'b0;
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
        pwrite  = write;
        paddr   = address;
        pwdata  = write_data;
        @(posedge pclk);
        #1;
        if (reset_seen) begin
            aborted = 1'b1;
            psel    = 1'b0;
            return;
        end
        penable = 1'b1;
        cycles = 0;
        forever begin
            @(posedge pclk);
            if (reset_seen) begin
                aborted = 1'b1;
                break;
            end
            if (pready) begin
                break;
            end
            cycles++;
            if (cycles == TIMEOUT_CYCLES) begin
                errors++;
                $display("BENCH FAIL: APB access to 0x%03x got no pready in %0d cycles (at %0.2f ns)",
                         address, TIMEOUT_CYCLES, $realtime);
                aborted = 1'b1;
                break;
            end
        end
        if (!aborted) begin
            read_data    = prdata;
            error        = pslverr;
            completed_at = $realtime;
        end
        #1;
        psel    = 1'b0;
        penable = 1'b0;
    endtask

endmodule
