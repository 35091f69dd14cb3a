// ============================================================================
// dwu_reset_x_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module dwu_reset_x_tb;

    // ========================================================================
    // Settings
    // ========================================================================

    localparam real RESET_NS    = 40.0;
    localparam real STAGGER_NS  = 200.0;
    localparam real WATCHDOG_NS = 5000.0;

    localparam [12:0] REG_CTRL       = 13'h004;
    localparam [12:0] REG_STATUS     = 13'h008;
    localparam [12:0] REG_IRQ_STATUS = 13'h00C;
    localparam [12:0] REG_IRQ_ENABLE = 13'h010;
    localparam [12:0] REG_UNMAPPED   = 13'h018;
    localparam [12:0] REG_WIN_ORIGIN = 13'h024;
    localparam [12:0] REG_WIN_SIZE   = 13'h028;
    localparam [12:0] GAIN_A         = 13'h800;

    // Unity gain in all three channels, unsigned 1.9
    localparam [31:0] GAIN_UNITY = {2'b00, 10'd512, 10'd512, 10'd512};

    // ========================================================================
    // Clocks
    // ========================================================================

    reg core_clk = 1'b0;
    reg fab_clk = 1'b0;

    initial begin
        forever begin
            #0.455;
            core_clk = 1'b1;
            #0.454;
            core_clk = 1'b0;
        end
    end

    initial begin
        #0.3;
        forever begin
            #1.25;
            fab_clk = ~fab_clk;
        end
    end

    // ========================================================================
    // Device under test
    // ========================================================================

    reg          core_rst_n = 1'b1;
    reg          fab_rst_n = 1'b1;
    reg          px_ready = 1'b1;
    reg          ahb_hsel = 1'b0;
    reg  [12:0]  ahb_haddr = 13'd0;
    reg  [1:0]   ahb_htrans = 2'b00;
    reg          ahb_hwrite = 1'b0;
    reg  [31:0]  ahb_hwdata = 32'd0;

    wire [15:0]  scan_out;
    wire         axi_arvalid;
    wire         axi_arready;
    wire [39:0]  axi_araddr;
    wire [7:0]   axi_arlen;
    wire [2:0]   axi_arsize;
    wire [1:0]   axi_arburst;
    wire         axi_rvalid;
    wire         axi_rready;
    wire [127:0] axi_rdata;
    wire [1:0]   axi_rresp;
    wire         axi_rlast;
    wire [31:0]  px_data;
    wire         px_valid;
    wire         px_sof;
    wire         px_eof;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire [31:0]  ahb_hrdata;
    wire         irq;

    comber_dwu dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .fab_clk       (fab_clk),
        .fab_rst_n     (fab_rst_n),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (16'h0000),
        .scan_out      (scan_out),
        .axi_arvalid   (axi_arvalid),
        .axi_arready   (axi_arready),
        .axi_araddr    (axi_araddr),
        .axi_arlen     (axi_arlen),
        .axi_arsize    (axi_arsize),
        .axi_arburst   (axi_arburst),
        .axi_rvalid    (axi_rvalid),
        .axi_rready    (axi_rready),
        .axi_rdata     (axi_rdata),
        .axi_rresp     (axi_rresp),
        .axi_rlast     (axi_rlast),
        .px_data       (px_data),
        .px_valid      (px_valid),
        .px_ready      (px_ready),
        .px_sof        (px_sof),
        .px_eof        (px_eof),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (3'd2),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .irq           (irq)
    );

    dwu_tb_axi_memory memory (
        .clk     (core_clk),
        .rst_n   (core_rst_n),
        .arvalid (axi_arvalid),
        .arready (axi_arready),
        .araddr  (axi_araddr),
        .arlen   (axi_arlen),
        .arsize  (axi_arsize),
        .arburst (axi_arburst),
        .rvalid  (axi_rvalid),
        .rready  (axi_rready),
        .rdata   (axi_rdata),
        .rresp   (axi_rresp),
        .rlast   (axi_rlast)
    );

    // ========================================================================
    // Unknown-value monitors
    // ========================================================================

    localparam OUTPUTS = 12;

    reg  [8*24-1:0] name [0:OUTPUTS-1];
    integer         x_count [0:OUTPUTS-1];
    realtime        x_first [0:OUTPUTS-1];
    reg             seen_low [0:OUTPUTS-1];
    reg             seen_high [0:OUTPUTS-1];
    reg             scan_chains = 1'b0;
    reg             checking = 1'b0;
    reg             read_phase = 1'b0;
    integer         core_samples = 0;
    integer         fab_samples = 0;
    integer         i;

    initial begin
        name[0]  = "axi_arvalid";
        name[1]  = "axi_rready";
        name[2]  = "px_valid";
        name[3]  = "px_sof";
        name[4]  = "px_eof";
        name[5]  = "ahb_hreadyout";
        name[6]  = "ahb_hresp";
        name[7]  = "irq";
        name[8]  = "scan_out";
        name[9]  = "axi_ar* with arvalid";
        name[10] = "px_data with px_valid";
        name[11] = "ahb_hrdata on read";
        for (i = 0; i < OUTPUTS; i = i + 1) begin
            x_count[i] = 0;
            x_first[i] = 0.0;
            seen_low[i] = 1'b0;
            seen_high[i] = 1'b0;
        end
    end

    task sample(input integer index, input bit unknown, input bit value);
        if (unknown) begin
            if (x_count[index] == 0)
                x_first[index] = $realtime;
            x_count[index] = x_count[index] + 1;
        end else if (value) begin
            seen_high[index] = 1'b1;
        end else begin
            seen_low[index] = 1'b1;
        end
    endtask

    // Outputs are sampled on the falling edge, half a cycle after they change
    always @(negedge core_clk) begin
        if (checking) begin
            core_samples = core_samples + 1;
            sample(0, ^axi_arvalid === 1'bx, axi_arvalid);
            sample(1, ^axi_rready === 1'bx, axi_rready);
            sample(2, ^px_valid === 1'bx, px_valid);
            sample(3, ^px_sof === 1'bx, px_sof);
            sample(4, ^px_eof === 1'bx, px_eof);
            sample(8, ^scan_out === 1'bx, |scan_out);
            if (axi_arvalid === 1'b1)
                sample(9, ^{axi_araddr, axi_arlen, axi_arsize, axi_arburst} === 1'bx, 1'b1);
            if (px_valid === 1'b1)
                sample(10, ^px_data === 1'bx, 1'b1);
        end
    end

    always @(negedge fab_clk) begin
        if (checking) begin
            fab_samples = fab_samples + 1;
            sample(5, ^ahb_hreadyout === 1'bx, ahb_hreadyout);
            sample(6, ^ahb_hresp === 1'bx, ahb_hresp);
            sample(7, ^irq === 1'bx, irq);
            sample(8, ^scan_out === 1'bx, |scan_out);
            if (read_phase && ahb_hreadyout === 1'b1)
                sample(11, ^ahb_hrdata === 1'bx, 1'b1);
        end
    end

    // ========================================================================
    // AHB-Lite master
    // ========================================================================

    reg [31:0] read_data;

    // One transfer at a time, address phase driven after a falling edge
    task ahb_transfer(input bit write, input [12:0] address, input [31:0] data);
        @(negedge fab_clk);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = address;
        ahb_hwrite = write;
        @(posedge fab_clk);
        while (ahb_hreadyout !== 1'b1)
            @(posedge fab_clk);
        @(negedge fab_clk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = write ? data : 32'd0;
        read_phase = !write;
        @(posedge fab_clk);
        while (ahb_hreadyout !== 1'b1)
            @(posedge fab_clk);
        read_data = ahb_hrdata;
        @(negedge fab_clk);
        read_phase = 1'b0;
    endtask

    // ========================================================================
    // Reset and traffic
    // ========================================================================

    reg [8*16-1:0] order;
    realtime       core_release;
    realtime       fab_release;
    integer        frames = 0;
    integer        pixels = 0;
    integer        bursts = 0;
    integer        x;
    integer        y;

    always @(posedge core_clk) begin
        if (px_valid === 1'b1 && px_ready)
            pixels = pixels + 1;
        if (axi_arvalid === 1'b1 && axi_arready === 1'b1)
            bursts = bursts + 1;
    end

    initial begin
        if (!$value$plusargs("order=%s", order))
            order = "together";
        scan_chains = $test$plusargs("scan_chains");
        core_release = 45.0;
        fab_release = 45.0;
        if (order == "core_first")
            fab_release = 45.0 + STAGGER_NS;
        if (order == "fab_first")
            core_release = 45.0 + STAGGER_NS;

        // Both resets are asserted between clock edges, with every flop still
        // unknown, and held for exactly the minimum length. Order none leaves
        // them deasserted and must fail.
        #5.0;
        if (order != "none") begin
            core_rst_n = 1'b0;
            fab_rst_n = 1'b0;
        end
        #(RESET_NS);

        // Checks start once the minimum length has passed, also in the domain
        // that stays in reset longer.
        checking = 1'b1;
        fork
            begin
                #(core_release - $realtime);
                core_rst_n = 1'b1;
            end
            begin
                #(fab_release - $realtime);
                fab_rst_n = 1'b1;
            end
        join
        $display("%0.3f ns: both resets released", $realtime);

        // An unmapped read for one ERROR response
        repeat (20) @(posedge fab_clk);
        ahb_transfer(1'b0, REG_UNMAPPED, 32'd0);
        ahb_transfer(1'b1, REG_IRQ_ENABLE, 32'h1);

        // Only the grid points around the centre of camera A are written,
        // because the window below maps there alone.
        for (y = 6; y < 10; y = y + 1)
            for (x = 6; x < 10; x = x + 1)
                ahb_transfer(1'b1, GAIN_A + 4 * (16 * y + x), GAIN_UNITY);

        // A 16 x 8 window at the centre of camera A
        ahb_transfer(1'b1, REG_WIN_ORIGIN, {4'd0, 12'd1912, 3'd0, 13'd3840});
        ahb_transfer(1'b1, REG_WIN_SIZE, {3'd0, 13'd8, 2'd0, 14'd16});
        ahb_transfer(1'b1, REG_CTRL, 32'h1);
        $display("%0.3f ns: frame started", $realtime);

        // Frame done interrupt, then idle cycles
        while (irq !== 1'b1)
            @(posedge fab_clk);
        $display("%0.3f ns: frame done", $realtime);
        ahb_transfer(1'b0, REG_IRQ_STATUS, 32'd0);
        if (read_data[0] === 1'b1)
            frames = frames + 1;
        ahb_transfer(1'b1, REG_IRQ_STATUS, 32'h1);
        ahb_transfer(1'b0, REG_STATUS, 32'd0);
        repeat (200) @(posedge core_clk);
        finish_run();
    end

    initial begin
        #(WATCHDOG_NS);
        $display("watchdog: end not reached in %0.0f ns", WATCHDOG_NS);
        finish_run();
    end

    // ========================================================================
    // Verdict
    // ========================================================================

    // A stitched netlist drives scan_out from the chain tails, which hold
    // pipeline data in functional mode, so there it is reported but not
    // judged.
    task finish_run();
        integer errors;
        errors = 0;
        $display("order %0s: %0d core and %0d fab samples, %0d bursts, %0d pixels, %0d frames",
                 order, core_samples, fab_samples, bursts, pixels, frames);
        for (i = 0; i < OUTPUTS; i = i + 1) begin
            if (x_count[i] != 0)
                $display("RESULT %0s: X from %0.3f ns, %0d samples%0s", name[i], x_first[i], x_count[i],
                         i == 8 && scan_chains ? ", not judged" : "");
            else if (i < 9 && !seen_high[i])
                $display("RESULT %0s: known, constant 0", name[i]);
            else if (i < 9 && !seen_low[i])
                $display("RESULT %0s: known, constant 1", name[i]);
            else
                $display("RESULT %0s: known", name[i]);
            if (!(i == 8 && scan_chains))
                errors = errors + x_count[i];
        end
        if (frames == 1 && pixels == 128) begin
            $display("RESULT frame: 128 pixels");
        end else begin
            $display("RESULT frame: %0d pixels in %0d frames, 128 in 1 expected", pixels, frames);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("RESET-X PASS");
        else
            $display("RESET-X FAIL");
        $finish;
    endtask

endmodule
