// ============================================================================
// dwu_status_skew_tb.sv
// Status crossings of dwu_cfg_cdc with their paths set apart
// ============================================================================

`timescale 1ns/1ps

module dwu_status_skew_tb;

    // The frame ends on this core_clk cycle, counted from the edge that
    // fab_clk is aligned to, and its rewrite lasts REWRITE_CYCLES.
    localparam int END_CYCLE      = 150;
    localparam int REWRITE_CYCLES = 40;

    // ========================================================================
    // Settings
    // ========================================================================

    int  ack_ps;
    int  frame_ps;
    int  exposure_ps;
    int  phases;
    int  step_ps;

    initial begin : settings
        if (!$value$plusargs("ack_ps=%d", ack_ps))           ack_ps = 0;
        if (!$value$plusargs("frame_ps=%d", frame_ps))       frame_ps = 0;
        if (!$value$plusargs("exposure_ps=%d", exposure_ps)) exposure_ps = 0;
        if (!$value$plusargs("phases=%d", phases))           phases = 250;
        if (!$value$plusargs("step_ps=%d", step_ps))         step_ps = 10;
    end

    // ========================================================================
    // Clocks
    // ========================================================================

    logic core_clk = 1'b0;
    logic fab_clk = 1'b0;
    real  fab_first_rise_ns = 1.25;

    always begin
        #0.454;
        core_clk = 1'b1;
        #0.455;
        core_clk = 1'b0;
    end

    // Disabling the block restarts fab_clk low, with its next rising edge
    // fab_first_rise_ns later.
    always begin : fab_gen
        fab_clk = 1'b0;
        #(fab_first_rise_ns);
        forever begin
            fab_clk = 1'b1;
            #1.25;
            fab_clk = 1'b0;
            #1.25;
        end
    end

    // ========================================================================
    // Device under test
    // ========================================================================

    logic        fab_rst_n = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        start_request = 1'b0;
    logic        walker_idle = 1'b1;
    logic        frame_done = 1'b0;
    logic        exposure_idle = 1'b1;

    wire         start_pending;
    wire         core_in_reset;
    wire         fab_frame_busy;
    wire         fab_exposure_busy;
    wire         fab_frame_done;
    wire         fab_axi_error;
    wire         gain_done;
    wire         gain_fail;
    wire [29:0]  gain_rdata;
    wire         cfg_load;
    wire         tile_flush;
    wire         gain_flush;
    wire         frame_go;
    wire         gain_ahb_req;
    wire         gain_ahb_cam;
    wire [7:0]   gain_ahb_index;
    wire         gain_ahb_write;
    wire [29:0]  gain_ahb_wdata;

    dwu_cfg_cdc dut (
        .fab_clk           (fab_clk),
        .fab_rst_n         (fab_rst_n),
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .start_request     (start_request),
        .start_pending     (start_pending),
        .core_in_reset     (core_in_reset),
        .fab_frame_busy    (fab_frame_busy),
        .fab_exposure_busy (fab_exposure_busy),
        .fab_frame_done    (fab_frame_done),
        .fab_axi_error     (fab_axi_error),
        .gain_valid        (1'b0),
        .gain_cam          (1'b0),
        .gain_index        (8'd0),
        .gain_write        (1'b0),
        .gain_wdata        (30'd0),
        .gain_done         (gain_done),
        .gain_fail         (gain_fail),
        .gain_rdata        (gain_rdata),
        .cfg_keep_tiles    (1'b0),
        .walker_idle       (walker_idle),
        .pipe_empty        (1'b1),
        .fill_idle         (1'b1),
        .exposure_idle     (exposure_idle),
        .frame_done        (frame_done),
        .axi_error         (1'b0),
        .cfg_load          (cfg_load),
        .tile_flush        (tile_flush),
        .gain_flush        (gain_flush),
        .frame_go          (frame_go),
        .gain_ahb_req      (gain_ahb_req),
        .gain_ahb_cam      (gain_ahb_cam),
        .gain_ahb_index    (gain_ahb_index),
        .gain_ahb_write    (gain_ahb_write),
        .gain_ahb_wdata    (gain_ahb_wdata),
        .gain_ahb_done     (1'b0),
        .gain_ahb_rdata    (30'd0)
    );

    // ========================================================================
    // Crossing paths
    // ========================================================================

    // Each level reaches the first flop of its synchronizer through the
    // delay of that flop's model below, in ps from +ack_ps, +frame_ps and
    // +exposure_ps.
    initial begin
        dut.u_start_ack_sync.u_meta.d_delay_ps     = ack_ps;
        dut.u_frame_busy_sync.u_meta.d_delay_ps    = frame_ps;
        dut.u_exposure_busy_sync.u_meta.d_delay_ps = exposure_ps;
    end

    // ========================================================================
    // Checks
    // ========================================================================

    // Orders read at each fab_clk edge: a combination of the three levels
    // that the core held, the busy levels not both clear inside the frame,
    // START_PENDING clear only after FRAME_BUSY set, and FRAME_BUSY clear by
    // the edge that sets FRAME_DONE (the one after fab_frame_done).
    // held has one bit for each {start_ack, frame_running, exposure_running}.
    logic [7:0] held;
    bit         watching;
    bit         frame_seen;
    bit         exposure_seen;
    int         foreign_reads;
    int         clear_reads;
    int         pending_reads;
    int         done_reads;
    bit         pending_before;
    bit         done_before;

    int core_count;

    always @(posedge core_clk) begin
        core_count++;
        #0.001;
        if (watching)
            held[{dut.start_ack, dut.frame_running, dut.exposure_running}] = 1'b1;
    end

    always @(posedge fab_clk) begin
        logic [2:0] seen;
        #0.001;
        if (watching) begin
            seen = {dut.start_ack_sync, fab_frame_busy, fab_exposure_busy};
            if (!held[seen])
                foreign_reads++;
            if (fab_frame_busy)
                frame_seen = 1'b1;
            if (fab_exposure_busy)
                exposure_seen = 1'b1;
            if (frame_seen && !exposure_seen && !fab_frame_busy && !fab_exposure_busy)
                clear_reads++;
            if (pending_before && !start_pending && !frame_seen)
                pending_reads++;
            if (done_before && fab_frame_busy)
                done_reads++;
            pending_before = start_pending;
            done_before = fab_frame_done;
        end
    end

    // ========================================================================
    // Steps
    // ========================================================================

    task automatic core_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic fab_cycles(input int count);
        repeat (count) @(posedge fab_clk);
    endtask

    int steps_failed = 0;
    int steps_done = 0;

    task automatic run_step(input int phase_ps);
        bit started;

        // Both domains in reset, idle inputs
        core_rst_n = 1'b0;
        fab_rst_n = 1'b0;
        start_request = 1'b0;
        walker_idle = 1'b1;
        frame_done = 1'b0;
        exposure_idle = 1'b1;
        fab_cycles(4);
        core_cycles(4);

        // Align fab_clk: its next rising edge lies phase_ps after this
        // core_clk edge, so every core_clk edge of the step keeps the same
        // place against the fab_clk edges.
        @(posedge core_clk);
        #0;
        core_count = 0;
        fab_first_rise_ns = 1.25 + phase_ps / 1000.0;
        disable fab_gen;
        fab_cycles(2);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        @(negedge fab_clk);
        fab_rst_n = 1'b1;
        fab_cycles(6);

        // The reset state is held from the start.
        held = 8'b1;
        frame_seen = 1'b0;
        exposure_seen = 1'b0;
        foreign_reads = 0;
        clear_reads = 0;
        pending_reads = 0;
        done_reads = 0;
        pending_before = 1'b0;
        done_before = 1'b0;
        watching = 1'b1;

        // START, one fab_clk cycle
        @(negedge fab_clk);
        start_request = 1'b1;
        @(negedge fab_clk);
        start_request = 1'b0;

        // The walker runs from frame_go. The frame ends on core_clk cycle
        // END_CYCLE, with the rewrite starting in the frame_done cycle as in
        // dwu_exposure.
        started = 1'b0;
        while (core_count < END_CYCLE) begin
            @(negedge core_clk);
            if (frame_go) begin
                walker_idle = 1'b0;
                started = 1'b1;
            end
        end
        frame_done = 1'b1;
        exposure_idle = 1'b0;
        walker_idle = 1'b1;
        @(negedge core_clk);
        frame_done = 1'b0;
        repeat (REWRITE_CYCLES) @(negedge core_clk);
        exposure_idle = 1'b1;

        fab_cycles(12);
        watching = 1'b0;

        steps_done++;
        if (!started || !frame_seen || !exposure_seen || foreign_reads || clear_reads ||
            pending_reads || done_reads || fab_frame_busy || fab_exposure_busy || start_pending) begin
            steps_failed++;
            $display("status_skew: phase %0d ps FAIL: frame started %0d, FRAME_BUSY seen %0d, EXPOSURE_BUSY seen %0d, %0d reads of a combination the core never held, %0d reads of both clear inside the frame, %0d of START_PENDING clear ahead of FRAME_BUSY, %0d of FRAME_BUSY with FRAME_DONE, idle at the end %0d",
                     phase_ps, started, frame_seen, exposure_seen, foreign_reads, clear_reads,
                     pending_reads, done_reads, !(fab_frame_busy || fab_exposure_busy || start_pending));
        end else begin
            $display("status_skew: phase %0d ps pass", phase_ps);
        end
    endtask

    initial begin
        #0.01;
        $display("status_skew: delays start_ack %0d ps, frame_running %0d ps, exposure_running %0d ps, %0d phases of %0d ps",
                 ack_ps, frame_ps, exposure_ps, phases, step_ps);
        for (int step = 0; step < phases; step++)
            run_step(step * step_ps);
        // The runner reads this line as the sign that every step ran
        $display("status_skew: %0d steps, %0d failed", steps_done, steps_failed);
        $finish;
    end

endmodule

// ============================================================================
// First and second synchronizer flops, with a transport delay on D
// ============================================================================
// The bench's own model of the cell that dwu_sync_cell instantiates. The
// delay stands for the path from the level's register to the pin, and is zero
// unless the bench sets it.
module DFFHQNx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire D,
    output reg  QN
);

    int   d_delay_ps = 0;
    logic d_late;

    always @(D)
        d_late <= #(d_delay_ps * 1ps) D;

    always @(posedge CLK)
        QN <= ~d_late;

endmodule
