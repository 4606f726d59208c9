// ==================================================================
// fulnek_tb_axi_memory.sv
// AXI4 memory slave with latency and back-pressure
// ==================================================================

`timescale 1ns/1ps

module fulnek_tb_axi_memory (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        active,
    input  logic [31:0] araddr,
    input  logic [7:0]  arlen,
    input  logic        arvalid,
    output logic        arready,
    output logic [63:0] rdata,
    output logic [1:0]  rresp,
    output logic        rlast,
    output logic        rvalid,
    input  logic        rready,
    input  logic [31:0] awaddr,
    input  logic [7:0]  awlen,
    input  logic        awvalid,
    output logic        awready,
    input  logic [63:0] wdata,
    input  logic        wlast,
    input  logic        wvalid,
    output logic        wready,
    output logic [1:0]  bresp,
    output logic        bvalid,
    input  logic        bready
);

    localparam int WORDS = 1 << 22;

    // 32 MB of 64-bit words, indexed by byte address >> 3, cleared at
    // time 0 by a loop to keep a 4M-entry initializer out of the C++
    logic [63:0] mem         [0:WORDS-1];
    logic [7:0]  write_count [0:WORDS-1];

    initial begin
        foreach (mem[i]) begin
            mem[i]         = '0;
            write_count[i] = '0;
        end
    end

    // Bus windows, each serving [bus, bus + size) from the words at word
    // and up, so that a picture can sit anywhere in the 32-bit space. An
    // address outside every window decodes its low 25 bits.
    typedef struct {
        logic [31:0] bus;
        logic [31:0] size;
        int          word;
    } window_t;

    window_t windows [$];

    // Settings, written by the test before the core leaves reset
    int read_latency_min     = 32;
    int read_latency_max     = 32;
    int response_latency_min = 2;
    int response_latency_max = 2;
    int stall_percent        = 0;
    int read_capacity        = 6;
    bit address_with_data    = 1'b0;
    int unsigned random_state = 32'h1234_5678;

    // Error injection: the burst numbered *_error_index among those
    // starting inside [*_error_low, *_error_high) gets SLVERR
    int read_error_low    = 0;
    int read_error_high   = 0;
    int read_error_index  = -1;
    int read_error_seen   = 0;
    bit read_error_done   = 1'b0;
    int write_error_low   = 0;
    int write_error_high  = 0;
    int write_error_index = -1;
    int write_error_seen  = 0;
    bit write_error_done  = 1'b0;

    int errors = 0;
    longint cycle = 0;

    typedef struct {
        int     word;
        int     beats;
        longint due;
        bit     error;
    } read_burst_t;

    typedef struct {
        int word;
        int beats;
        bit error;
    } write_burst_t;

    typedef struct {
        longint due;
        bit     error;
    } response_t;

    read_burst_t  read_queue     [$];
    write_burst_t write_queue    [$];
    logic [63:0]  data_queue     [$];
    response_t    response_queue [$];
    int           read_beat;
    int           write_beat;
    longint       last_read_due;

    // ------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic bit stall();
        return (next_random() % 100) < stall_percent;
    endfunction

    function automatic int pick(int low, int high);
        if (high <= low) begin
            return low;
        end
        return low + int'(next_random() % (high - low + 1));
    endfunction

    function automatic void report(string message);
        if (!active) begin
            return;
        end
        errors++;
        $display("BENCH FAIL: %s (at %0.2f ns)", message, $realtime);
    endfunction

    function automatic void map_window(logic [31:0] bus, logic [31:0] size, int word);
        window_t window;
        window.bus  = bus;
        window.size = size;
        window.word = word;
        windows.push_back(window);
    endfunction

    // Windows never overlap, so the first match is the only one
    function automatic int locate(logic [31:0] address);
        logic [31:0] offset;
        foreach (windows[i]) begin
            offset = address - windows[i].bus;
            if (offset < windows[i].size) begin
                return windows[i].word + int'(offset >> 3);
            end
        end
        return int'(address[24:3]);
    endfunction

    function automatic logic [63:0] read_word(int word);
        if (word < 0 || word >= WORDS) begin
            report($sformatf("AXI read beyond the memory model, byte address 0x%08x", word * 8));
            return 64'hDEAD_BEEF_DEAD_BEEF;
        end
        return mem[word];
    endfunction

    function automatic void accept_read(logic [31:0] address, logic [7:0] length);
        read_burst_t burst;
        burst.word  = locate(address);
        burst.beats = int'(length) + 1;
        burst.due   = cycle + longint'(pick(read_latency_min, read_latency_max));
        if (read_queue.size() != 0 && burst.due < last_read_due) begin
            burst.due = last_read_due;
        end
        last_read_due = burst.due;
        burst.error = 1'b0;
        if (read_error_index >= 0 && burst.word >= read_error_low && burst.word < read_error_high) begin
            if (read_error_seen == read_error_index) begin
                burst.error     = 1'b1;
                read_error_done = 1'b1;
            end
            read_error_seen++;
        end
        read_queue.push_back(burst);
    endfunction

    function automatic void accept_write(logic [31:0] address, logic [7:0] length);
        write_burst_t burst;
        burst.word  = locate(address);
        burst.beats = int'(length) + 1;
        burst.error = 1'b0;
        if (write_error_index >= 0 && burst.word >= write_error_low && burst.word < write_error_high) begin
            if (write_error_seen == write_error_index) begin
                burst.error      = 1'b1;
                write_error_done = 1'b1;
            end
            write_error_seen++;
        end
        write_queue.push_back(burst);
    endfunction

    // Beats are held in order until their burst's address has been
    // taken, since AXI4 lets write data come ahead of its address. A
    // burst's response is queued once both its address and its last beat
    // are in.
    function automatic void write_held_beats();
        int word;
        response_t response;
        while (write_queue.size() != 0 && data_queue.size() != 0) begin
            word = write_queue[0].word + write_beat;
            if (word < 0 || word >= WORDS) begin
                report($sformatf("AXI write beyond the memory model, byte address 0x%08x", word * 8));
                void'(data_queue.pop_front());
            end else begin
                mem[word] = data_queue.pop_front();
                if (write_count[word] != 8'hFF) begin
                    write_count[word] = write_count[word] + 8'd1;
                end
            end
            write_beat++;
            if (write_beat == write_queue[0].beats) begin
                response.due   = cycle + longint'(pick(response_latency_min, response_latency_max));
                response.error = write_queue[0].error;
                response_queue.push_back(response);
                void'(write_queue.pop_front());
                write_beat = 0;
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // Ready signals keep toggling through reset, so that a valid raised
    // in reset or in the first cycle after it would be taken
    // ------------------------------------------------------------------

    logic awready_drawn;
    logic wready_drawn;

    always @(posedge clk) begin
        arready       <= (read_queue.size() < read_capacity) && !stall();
        awready_drawn <= !stall();
        wready_drawn  <= !stall();
    end

    // With address_with_data set, an address is taken only in a cycle in
    // which WVALID is 1, as AXI4 allows a slave to do
    assign awready = address_with_data ? wvalid : awready_drawn;
    assign wready  = address_with_data ? 1'b1 : wready_drawn;

    // ------------------------------------------------------------------
    // Channels, reset with the core as the interconnect is
    // ------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_queue.delete();
            write_queue.delete();
            data_queue.delete();
            response_queue.delete();
            read_beat  = 0;
            write_beat = 0;
            rvalid <= 1'b0;
            rlast  <= 1'b0;
            rresp  <= 2'd0;
            rdata  <= 64'd0;
            bvalid <= 1'b0;
            bresp  <= 2'd0;
        end else begin
            cycle++;

            // read address and data
            if (arvalid && arready) begin
                accept_read(araddr, arlen);
            end
            if (rvalid && rready) begin
                read_beat++;
                if (read_beat == read_queue[0].beats) begin
                    void'(read_queue.pop_front());
                    read_beat = 0;
                end
            end
            if (!rvalid || rready) begin
                if (read_queue.size() != 0 && read_queue[0].due <= cycle && !stall()) begin
                    rvalid <= 1'b1;
                    rdata  <= read_word(read_queue[0].word + read_beat);
                    rresp  <= read_queue[0].error ? 2'd2 : 2'd0;
                    rlast  <= (read_beat == read_queue[0].beats - 1);
                end else begin
                    rvalid <= 1'b0;
                end
            end

            // write address, data and response
            if (awvalid && awready) begin
                accept_write(awaddr, awlen);
            end
            if (wvalid && wready) begin
                data_queue.push_back(wdata);
            end
            write_held_beats();
            if (bvalid && bready) begin
                void'(response_queue.pop_front());
            end
            if (!bvalid || bready) begin
                if (response_queue.size() != 0 && response_queue[0].due <= cycle && !stall()) begin
                    bvalid <= 1'b1;
                    bresp  <= response_queue[0].error ? 2'd2 : 2'd0;
                end else begin
                    bvalid <= 1'b0;
                end
            end
        end
    end

endmodule
