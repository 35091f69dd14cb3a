// ============================================================================
// dwu_scan_shift_tb.v
// Scan shift flush and marker through every chain
// ============================================================================

`timescale 1ns / 1ps

module dwu_scan_shift_tb;

    localparam CHAINS     = 16;
    localparam MAX_CYCLES = 32768;

    // ========================================================================
    // Shift mode
    // ========================================================================

    // Both resets are held asserted. With test_mode high they reach the logic
    // straight from the pins, so the reset-gated port valids stay low, while
    // SE selects SI on every scan flop and shift must not depend on them.
    reg core_clk = 1'b0;
    reg fab_clk  = 1'b0;
    reg [CHAINS-2:0] core_scan_in = 0;
    reg              fab_scan_in  = 1'b0;
    wire [CHAINS-1:0] scan_out;

    // 100 MHz on both clocks, with the fab_clk edges offset
    always #5 core_clk = ~core_clk;

    initial begin
        #2;
        forever #5 fab_clk = ~fab_clk;
    end

    comber_dwu dut (
        .core_clk    (core_clk),
        .core_rst_n  (1'b0),
        .fab_clk     (fab_clk),
        .fab_rst_n   (1'b0),
        .scan_en     (1'b1),
        .test_mode   (1'b1),
        .scan_in     ({fab_scan_in, core_scan_in}),
        .scan_out    (scan_out),
        .axi_arready (1'b0),
        .axi_rvalid  (1'b0),
        .axi_rdata   (128'd0),
        .axi_rresp   (2'd0),
        .axi_rlast   (1'b0),
        .px_ready    (1'b0),
        .ahb_hsel    (1'b0),
        .ahb_haddr   (13'd0),
        .ahb_htrans  (2'd0),
        .ahb_hwrite  (1'b0),
        .ahb_hsize   (3'd0),
        .ahb_hwdata  (32'd0),
        .ahb_hready  (1'b1)
    );

    // ========================================================================
    // Pattern
    // ========================================================================

    // Alternating pairs for two windows, zeros for one, then a single marker
    // and zeros. The phase and the marker cycle follow the chain index, so a
    // chain that reaches another chain's output is seen.
    integer window;

    function stimulus;
        input integer chain;
        input integer cycle;
        begin
            if (cycle < 2 * window)
                stimulus = ((cycle + chain) >> 1) & 1;
            else
                stimulus = (cycle == 3 * window + chain);
        end
    endfunction

    // ========================================================================
    // Shift
    // ========================================================================

    // scan_out is sampled before each rising edge, so sample s of a chain of
    // N flops holds the bit applied in cycle s - N.
    reg [CHAINS-2:0] core_samples [0:MAX_CYCLES-1];
    reg              fab_samples  [0:MAX_CYCLES-1];
    integer cycles;
    integer core_cycle;
    integer fab_cycle;
    integer i;

    task shift_core;
        integer chain;
        begin
            for (core_cycle = 0; core_cycle < cycles; core_cycle = core_cycle + 1) begin
                core_samples[core_cycle] = scan_out[CHAINS-2:0];
                for (chain = 0; chain < CHAINS - 1; chain = chain + 1)
                    core_scan_in[chain] = stimulus(chain, core_cycle);
                @(posedge core_clk);
                @(negedge core_clk);
            end
        end
    endtask

    task shift_fab;
        begin
            for (fab_cycle = 0; fab_cycle < cycles; fab_cycle = fab_cycle + 1) begin
                fab_samples[fab_cycle] = scan_out[CHAINS-1];
                fab_scan_in = stimulus(CHAINS - 1, fab_cycle);
                @(posedge fab_clk);
                @(negedge fab_clk);
            end
        end
    endtask

    // ========================================================================
    // Check
    // ========================================================================

    function sample;
        input integer chain;
        input integer cycle;
        begin
            if (chain < CHAINS - 1)
                sample = core_samples[cycle][chain];
            else
                sample = fab_samples[cycle];
        end
    endfunction

    // Parity is the chain output while zeros fill it, and the length is the
    // delay of the marker. Every sample after the length must then match.
    task report_chain;
        input integer chain;
        integer marker;
        integer length;
        integer parity;
        integer errors;
        integer s;
        begin
            marker = 3 * window + chain;
            parity = sample(chain, marker - 1);
            length = -1;
            for (s = cycles - 1; s >= marker; s = s - 1)
                if (sample(chain, s) != parity)
                    length = s - marker;
            errors = 0;
            if (length >= 0)
                for (s = length; s < cycles; s = s + 1)
                    if (sample(chain, s) != (stimulus(chain, s - length) ^ parity))
                        errors = errors + 1;
            $display("chain %0d length %0d parity %0d errors %0d", chain, length, parity, errors);
        end
    endtask

    initial begin
        if (!$value$plusargs("window=%d", window))
            window = 2500;
        cycles = 4 * window;
        if (cycles > MAX_CYCLES) begin
            $display("window %0d is over the sample memory", window);
            $finish;
        end

        fork
            shift_core;
            shift_fab;
        join

        for (i = 0; i < CHAINS; i = i + 1)
            report_chain(i);
        $display("shift done");
        $finish;
    end

endmodule
