// ==================================================================
// fulnek_tb_zero_write.sv
// Output packer: no all-zero word is written to its SRAM
// ==================================================================

// The specification's unit table (doc/plan.rst, section 3.1) has each
// output packer flag all-zero words in flops instead of writing them to
// its 256x64 write-combining SRAM. This check is bound to that macro's
// model, which only the two packers instantiate, so it serves the RTL
// and a netlist alike. It reaches inside the design, which the sign-off
// command's bench may not, so it runs in the project's own target
// `make sim-top-internal` with the top bench's runs (mk/sim.mk).

`timescale 1ns/1ps

module fulnek_tb_zero_write (
    input logic        clk,
    input logic        enable,
    input logic        write,
    input logic [7:0]  addr,
    input logic [63:0] data
);

    int unsigned writes      = 0;
    int unsigned zero_writes = 0;

    // Sampled at the macro's own clock edge, as the model samples them
    always @(posedge clk) begin
        if (enable === 1'b1 && write === 1'b1) begin
            writes++;
            if (data === '0) begin
                zero_writes++;
                if (zero_writes <= 4) begin
                    $display("BENCH FAIL: all-zero word written to %m at address %0d (at %0.2f ns)",
                             addr, $realtime);
                end
            end
        end
    end

    // One line an instance, after the bench's verdict; the target reads it
    // to see that both packers were checked and wrote words
    final begin
        $display("CHECK zero-write %m: %0d writes, %0d all-zero", writes, zero_writes);
    end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist fulnek_tb_zero_write u_zero_write_check (
    .clk    (A_CLK),
    .enable (A_MEN),
    .write  (A_WEN),
    .addr   (A_ADDR),
    .data   (A_DIN)
);
