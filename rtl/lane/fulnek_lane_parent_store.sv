// ==================================================================
// fulnek_lane_parent_store.sv
// Parent-significance SRAM shared by both streams
// ==================================================================

module fulnek_lane_parent_store (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [1:0]  read_request,
    input  logic [7:0]  read_address [2],
    output logic [1:0]  read_grant,
    input  logic [1:0]  write_request,
    input  logic [7:0]  write_address [2],
    input  logic [63:0] write_data [2],
    output logic [1:0]  write_grant,
    output logic [63:0] capture
);

    // Writes go first, then reads, alternating between the streams when
    // both read in the same cycle. Each stream owns one half.
    logic       read_turn;
    logic       write_stream;
    logic       read_stream;
    logic       any_write;
    logic       any_read;
    logic [8:0] address;

    assign any_write    = (write_request != '0);
    assign write_stream = ~write_request[0];
    assign any_read     = ~any_write & (read_request != '0);
    assign read_stream  = (read_request == 2'b11) ? read_turn : read_request[1];

    assign write_grant = any_write ? (write_stream ? 2'b10 : 2'b01) : 2'b00;
    assign read_grant  = any_read ? (read_stream ? 2'b10 : 2'b01) : 2'b00;

    always_comb begin
        if (any_write) begin
            address = {write_stream, write_address[write_stream]};
        end else begin
            address = {read_stream, read_address[read_stream]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_turn <= 1'b0;
        end else if (any_read & (read_request == 2'b11)) begin
            read_turn <= ~read_turn;
        end
    end

    logic [63:0] read_data;

    fulnek_sram_512x64 u_parent_store (
        .clk        (clk),
        .enable     (any_write | any_read),
        .write      (any_write),
        .addr       (address),
        .write_data (write_data[write_stream]),
        .read_data  (read_data)
    );

    // Read data is registered next to the macro, without logic
    always_ff @(posedge clk) begin
        capture <= read_data;
    end

endmodule
