// ==================================================================
// fulnek_tb_parent_read.sv
// Neighbour store: each parent word read once per slice
// ==================================================================

// A stream reads a parent-significance word into its window once, and
// reads the parent store again only for another word, or after its next
// slice start (doc/plan.rst, section 5.3). Bound to each stream's
// neighbour store, so it runs on the RTL only, in the project's own
// target `make sim-top-internal` (mk/sim.mk).

`timescale 1ns/1ps

module fulnek_tb_parent_read (
    input logic       clk,
    input logic       rst_n,
    input logic       start,
    input logic       request,
    input logic       grant,
    input logic [7:0] address
);

    int unsigned reads          = 0;
    int unsigned repeated_reads = 0;
    logic        held           = 1'b0;
    logic [7:0]  held_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held = 1'b0;
        end else if (start === 1'b1) begin
            held = 1'b0;
        end else if (request === 1'b1 && grant === 1'b1) begin
            reads++;
            if (held && address === held_address) begin
                repeated_reads++;
                if (repeated_reads <= 4) begin
                    $display("BENCH FAIL: parent word %0d read again by %m with no slice start between (at %0.2f ns)",
                             address, $realtime);
                end
            end
            held         = 1'b1;
            held_address = address;
        end
    end

    final begin
        $display("CHECK parent-read %m: %0d reads, %0d repeated", reads, repeated_reads);
    end

endmodule

bind fulnek_lane_neighbour fulnek_tb_parent_read u_parent_read_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .request (parent_read_request),
    .grant   (parent_read_grant),
    .address (parent_read_address)
);
