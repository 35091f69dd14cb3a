// ============================================================================
// dwu_tb_axi_memory.sv
// AXI4 read memory holding the test image
// ============================================================================

`timescale 1ns / 1ps

module dwu_tb_axi_memory (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         arvalid,
    output logic         arready,
    input  logic [39:0]  araddr,
    input  logic [7:0]   arlen,
    input  logic [2:0]   arsize,
    input  logic [1:0]   arburst,
    output logic         rvalid,
    input  logic         rready,
    output logic [127:0] rdata,
    output logic [1:0]   rresp,
    output logic         rlast
);

    // ------------------------------------------------------------------------
    // Settings and counters, driven and read by the testbench
    // ------------------------------------------------------------------------

    logic [31:0] seed = 32'd0;
    int          latency = 100;
    bit          ar_block = 1'b0;
    int          ar_throttle = 0;
    int          error_beat = 0;
    logic [1:0]  error_resp = 2'b10;
    int          errors = 0;
    int          bursts = 0;
    int          outstanding = 0;
    int          cycle = 0;
    logic [39:0] beat_address;

    localparam int DEPTH = 32;

    logic [39:0] queue_address [0:DEPTH-1];
    int          queue_due [0:DEPTH-1];
    int          head = 0;
    int          tail = 0;
    int          beat = 0;

    logic        ar_waiting = 1'b0;
    logic [39:0] ar_held_address;
    logic [12:0] ar_held_control;

    function automatic logic [31:0] image_word(input logic [39:0] address, input logic [31:0] image_seed);
        logic [31:0] h;
        h = (address[33:2] ^ image_seed) * 32'h9E37_79B1;
        h = h ^ (h >> 15);
        return {2'b00, h[29:0]};
    endfunction

    function automatic logic [127:0] image_beat(input logic [39:0] address);
        return {image_word(address + 40'd12, seed), image_word(address + 40'd8, seed),
                image_word(address + 40'd4, seed), image_word(address, seed)};
    endfunction

    task automatic fail(input string what);
        errors++;
        $display("BENCH FAIL %0.3f ns axi: %s", $realtime, what);
    endtask

    // ------------------------------------------------------------------------
    // Reset of the router port
    // ------------------------------------------------------------------------

    // The port is reset with core_rst_n, so queued bursts are dropped at once.
    always @(negedge rst_n) begin
        rvalid <= 1'b0;
        rlast <= 1'b0;
        arready <= 1'b0;
        ar_waiting <= 1'b0;
        head = 0;
        tail = 0;
        beat = 0;
        outstanding = 0;
    end

    // ------------------------------------------------------------------------
    // Address and data channels
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        cycle++;
        if (!rst_n) begin
            rvalid <= 1'b0;
            rlast <= 1'b0;
            arready <= 1'b0;
            ar_waiting <= 1'b0;
            head = 0;
            tail = 0;
            beat = 0;
            outstanding = 0;
        end else begin

            // address held while not accepted
            if (ar_waiting) begin
                if (!arvalid)
                    fail("axi_arvalid fell before axi_arready");
                else if (araddr !== ar_held_address || {arlen, arsize, arburst} !== ar_held_control)
                    fail($sformatf("AR changed while waiting: %h to %h", ar_held_address, araddr));
            end
            ar_waiting <= arvalid && !arready;
            ar_held_address <= araddr;
            ar_held_control <= {arlen, arsize, arburst};

            // burst legality
            if (arvalid && arready) begin
                if (arlen !== 8'd3 || arsize !== 3'd4 || arburst !== 2'd1)
                    fail($sformatf("illegal burst len %0d size %0d type %0d", arlen, arsize, arburst));
                if (araddr[5:0] !== 6'd0)
                    fail($sformatf("burst address %h not 64-byte aligned", araddr));
                for (int i = 0; i < outstanding; i++) begin
                    if (queue_address[(head + i) % DEPTH] == araddr)
                        fail($sformatf("burst %h requested again while outstanding", araddr));
                end
                if (outstanding >= DEPTH)
                    fail("more than 32 bursts outstanding");
                queue_address[tail] = araddr;
                queue_due[tail] = cycle + latency;
                tail = (tail + 1) % DEPTH;
                outstanding++;
                bursts++;
            end

            // beat transfer
            if (rvalid && rready) begin
                if (error_beat > 0)
                    error_beat--;
                beat++;
                if (beat == 4) begin
                    beat = 0;
                    head = (head + 1) % DEPTH;
                    outstanding--;
                end
            end

            // next beat, in order, one a cycle
            if (outstanding > 0 && cycle + 1 >= queue_due[head]) begin
                rvalid <= 1'b1;
                rdata <= image_beat(queue_address[head] + 40'(beat * 16));
                beat_address <= queue_address[head];
                rlast <= beat == 3;
                rresp <= error_beat == 1 ? error_resp : 2'b00;
            end else begin
                rvalid <= 1'b0;
                rlast <= 1'b0;
            end

            arready <= outstanding < DEPTH && !ar_block && ($urandom_range(99) >= ar_throttle);
        end
    end

endmodule
