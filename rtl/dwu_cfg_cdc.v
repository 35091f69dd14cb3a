// ============================================================================
// dwu_cfg_cdc.v
// Frame start, gain access and status clock crossings
// ============================================================================

module dwu_cfg_cdc (
    input  wire        fab_clk,
    input  wire        fab_rst_n,
    input  wire        core_clk,
    input  wire        core_rst_n,

    // fab_clk side
    input  wire        start_request,
    output wire        start_pending,
    output wire        core_in_reset,
    output wire        fab_frame_busy,
    output wire        fab_exposure_busy,
    output wire        fab_frame_done,
    output wire        fab_axi_error,
    input  wire        gain_valid,
    input  wire        gain_cam,
    input  wire [7:0]  gain_index,
    input  wire        gain_write,
    input  wire [29:0] gain_wdata,
    output reg         gain_done,
    output reg         gain_fail,
    output reg  [29:0] gain_rdata,
    input  wire        cfg_keep_tiles,

    // core_clk side
    input  wire        walker_idle,
    input  wire        pipe_empty,
    input  wire        fill_idle,
    input  wire        exposure_idle,
    input  wire        frame_done,
    input  wire        axi_error,
    output reg         cfg_load,
    output reg         tile_flush,
    output reg         gain_flush,
    output reg         frame_go,
    output reg         gain_ahb_req,
    output reg         gain_ahb_cam,
    output reg  [7:0]  gain_ahb_index,
    output reg         gain_ahb_write,
    output reg  [29:0] gain_ahb_wdata,
    input  wire        gain_ahb_done,
    input  wire [29:0] gain_ahb_rdata
);

    localparam [2:0] START_IDLE  = 3'd0;
    localparam [2:0] START_WAIT  = 3'd1;
    localparam [2:0] START_LOAD  = 3'd2;
    localparam [2:0] START_GO    = 3'd3;
    localparam [2:0] START_ACK   = 3'd4;

    localparam [1:0] ACCESS_IDLE  = 2'd0;
    localparam [1:0] ACCESS_BUSY  = 2'd1;
    localparam [1:0] ACCESS_CLOSE = 2'd2;

    // ------------------------------------------------------------------------
    // Reset of each domain as seen by the other
    // ------------------------------------------------------------------------
    wire core_out_of_reset;
    wire fab_out_of_reset;
    wire fab_in_reset = !fab_out_of_reset;

    dwu_sync_cell u_core_reset_sync (
        .clk (fab_clk),
        .d   (core_rst_n),
        .q   (core_out_of_reset)
    );

    dwu_sync_cell u_fab_reset_sync (
        .clk (core_clk),
        .d   (fab_rst_n),
        .q   (fab_out_of_reset)
    );

    assign core_in_reset = !core_out_of_reset;

    // ------------------------------------------------------------------------
    // Frame start, fab_clk side
    // ------------------------------------------------------------------------
    reg  start_req;
    reg  start_ack;
    wire start_req_sync;
    wire start_ack_sync;

    dwu_sync_cell u_start_ack_sync (
        .clk (fab_clk),
        .d   (start_ack),
        .q   (start_ack_sync)
    );

    // A core reset abandons the request, so the core never serves it later
    always @(posedge fab_clk) begin
        if (!fab_rst_n || core_in_reset)
            start_req <= 1'b0;
        else if (start_request)
            start_req <= 1'b1;
        else if (start_ack_sync)
            start_req <= 1'b0;
    end

    assign start_pending = start_req || start_ack_sync;

    // ------------------------------------------------------------------------
    // Frame start, core_clk side
    // ------------------------------------------------------------------------
    dwu_sync_cell u_start_req_sync (
        .clk (core_clk),
        .d   (start_req),
        .q   (start_req_sync)
    );

    reg  [2:0] start_state;
    reg        frame_running;
    reg        frame_ended;
    reg        idle_now;
    reg        idle_before;

    // Idle must hold for two cycles, so an idle flag that falls one cycle
    // after frame_done cannot let a start slip in ahead of the rewrite.
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            start_state <= START_IDLE;
            start_ack <= 1'b0;
            cfg_load <= 1'b0;
            tile_flush <= 1'b0;
            gain_flush <= 1'b0;
            frame_go <= 1'b0;
            frame_running <= 1'b0;
            frame_ended <= 1'b0;
            idle_now <= 1'b0;
            idle_before <= 1'b0;
        end else begin
            idle_now <= walker_idle && pipe_empty && fill_idle && exposure_idle && (!frame_running || frame_ended);
            idle_before <= idle_now;
            cfg_load <= 1'b0;
            tile_flush <= 1'b0;
            gain_flush <= 1'b0;
            frame_go <= 1'b0;

            case (start_state)
                START_IDLE: begin
                    if (start_req_sync && !fab_in_reset)
                        start_state <= START_WAIT;
                end

                START_WAIT: begin
                    if (!start_req_sync || fab_in_reset) begin
                        start_state <= START_IDLE;
                    end else if (idle_now && idle_before) begin
                        start_state <= START_LOAD;
                        cfg_load <= 1'b1;
                        tile_flush <= !cfg_keep_tiles;
                        gain_flush <= 1'b1;
                    end
                end

                START_LOAD: begin
                    start_state <= START_GO;
                    frame_go <= 1'b1;
                end

                START_GO: begin
                    start_state <= START_ACK;
                    start_ack <= 1'b1;
                end

                default: begin
                    if (!start_req_sync) begin
                        start_state <= START_IDLE;
                        start_ack <= 1'b0;
                    end
                end
            endcase

            // The levels that cross as STATUS bits change on separate edges.
            // frame_running rises ahead of start_ack and falls a cycle after
            // exposure_running rises. The functional constraints hold the
            // three crossing paths to arrivals less than a cycle apart, so
            // no fab_clk edge can read a frame and its rewrite both idle.
            frame_ended <= frame_done;
            if (start_state == START_LOAD)
                frame_running <= 1'b1;
            else if (frame_ended)
                frame_running <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Status levels to fab_clk
    // ------------------------------------------------------------------------
    reg exposure_running;

    always @(posedge core_clk) begin
        if (!core_rst_n)
            exposure_running <= 1'b0;
        else
            exposure_running <= !exposure_idle;
    end

    // No edge outside reset changes two crossing levels. Icarus has no
    // $past, so there the check is left to the Verilator bench.
`ifndef __ICARUS__
    always @(posedge core_clk)
        if (core_rst_n && $past(core_rst_n))
            status_one_change: assert ($countones({start_ack, frame_running, exposure_running}
                                                  ^ $past({start_ack, frame_running, exposure_running})) <= 1);
`endif

    dwu_sync_cell u_frame_busy_sync (
        .clk (fab_clk),
        .d   (frame_running),
        .q   (fab_frame_busy)
    );

    dwu_sync_cell u_exposure_busy_sync (
        .clk (fab_clk),
        .d   (exposure_running),
        .q   (fab_exposure_busy)
    );

    // ------------------------------------------------------------------------
    // Events to fab_clk
    // ------------------------------------------------------------------------
    dwu_cfg_event u_frame_done_event (
        .src_clk      (core_clk),
        .src_event    (frame_done),
        .dst_in_reset (fab_in_reset),
        .dst_clk      (fab_clk),
        .dst_rst_n    (fab_rst_n),
        .dst_event    (fab_frame_done)
    );

    dwu_cfg_event u_axi_error_event (
        .src_clk      (core_clk),
        .src_event    (axi_error),
        .dst_in_reset (fab_in_reset),
        .dst_clk      (fab_clk),
        .dst_rst_n    (fab_rst_n),
        .dst_event    (fab_axi_error)
    );

    // ------------------------------------------------------------------------
    // Gain access, fab_clk side
    // ------------------------------------------------------------------------
    reg  [1:0]  fab_access_state;
    reg         access_req;
    reg         access_cam;
    reg  [7:0]  access_index;
    reg         access_write;
    reg  [29:0] access_wdata;
    reg         access_ack;
    reg  [29:0] access_rdata;
    wire        access_ack_sync;
    wire        access_req_sync;

    dwu_sync_cell u_access_ack_sync (
        .clk (fab_clk),
        .d   (access_ack),
        .q   (access_ack_sync)
    );

    // The close state lasts at least one cycle, because gain_valid from the
    // bus falls only on the edge after done or fail.
    always @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            fab_access_state <= ACCESS_IDLE;
            access_req <= 1'b0;
            gain_done <= 1'b0;
            gain_fail <= 1'b0;
            gain_rdata <= 30'd0;
        end else begin
            gain_done <= 1'b0;
            gain_fail <= 1'b0;

            case (fab_access_state)
                ACCESS_IDLE: begin
                    if (gain_valid && core_in_reset) begin
                        gain_fail <= 1'b1;
                        fab_access_state <= ACCESS_CLOSE;
                    end else if (gain_valid && !access_ack_sync) begin
                        access_req <= 1'b1;
                        fab_access_state <= ACCESS_BUSY;
                    end
                end

                ACCESS_BUSY: begin
                    if (core_in_reset) begin
                        access_req <= 1'b0;
                        gain_fail <= 1'b1;
                        fab_access_state <= ACCESS_CLOSE;
                    end else if (access_ack_sync) begin
                        access_req <= 1'b0;
                        gain_rdata <= access_rdata;
                        gain_done <= 1'b1;
                        fab_access_state <= ACCESS_CLOSE;
                    end
                end

                default: begin
                    if (!access_ack_sync)
                        fab_access_state <= ACCESS_IDLE;
                end
            endcase
        end
    end

    // Request fields, held while the request is up
    always @(posedge fab_clk) begin
        if (fab_access_state == ACCESS_IDLE) begin
            access_cam <= gain_cam;
            access_index <= gain_index;
            access_write <= gain_write;
            access_wdata <= gain_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // Gain access, core_clk side
    // ------------------------------------------------------------------------
    dwu_sync_cell u_access_req_sync (
        .clk (core_clk),
        .d   (access_req),
        .q   (access_req_sync)
    );

    reg  [1:0] core_access_state;
    reg        abandoned;

    // A request that falls while the arbiter is busy (fab_clk reset) is
    // finished on the macro but never acknowledged, so a later request is
    // not answered with stale data.
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_access_state <= ACCESS_IDLE;
            gain_ahb_req <= 1'b0;
            access_ack <= 1'b0;
            abandoned <= 1'b0;
        end else begin
            case (core_access_state)
                ACCESS_IDLE: begin
                    if (access_req_sync && !fab_in_reset) begin
                        gain_ahb_req <= 1'b1;
                        abandoned <= 1'b0;
                        core_access_state <= ACCESS_BUSY;
                    end
                end

                ACCESS_BUSY: begin
                    if (!access_req_sync)
                        abandoned <= 1'b1;
                    if (gain_ahb_done) begin
                        gain_ahb_req <= 1'b0;
                        if (abandoned || !access_req_sync) begin
                            core_access_state <= ACCESS_IDLE;
                        end else begin
                            access_ack <= 1'b1;
                            core_access_state <= ACCESS_CLOSE;
                        end
                    end
                end

                default: begin
                    if (!access_req_sync) begin
                        access_ack <= 1'b0;
                        core_access_state <= ACCESS_IDLE;
                    end
                end
            endcase
        end
    end

    // Request fields copied once the request is seen, read data on done
    always @(posedge core_clk) begin
        if (core_access_state == ACCESS_IDLE && access_req_sync) begin
            gain_ahb_cam <= access_cam;
            gain_ahb_index <= access_index;
            gain_ahb_write <= access_write;
            gain_ahb_wdata <= access_wdata;
        end
        if (core_access_state == ACCESS_BUSY && gain_ahb_done)
            access_rdata <= gain_ahb_rdata;
    end

endmodule
