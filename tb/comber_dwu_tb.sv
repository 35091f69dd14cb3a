// ============================================================================
// comber_dwu_tb.sv
// Self-checking top-level testbench of comber_dwu
// ============================================================================

`timescale 1ns / 1ps

module comber_dwu_tb;

    // ========================================================================
    // Register map and step codes
    // ========================================================================

    localparam logic [12:0] REG_ID          = 13'h000;
    localparam logic [12:0] REG_CTRL        = 13'h004;
    localparam logic [12:0] REG_STATUS      = 13'h008;
    localparam logic [12:0] REG_IRQ_STATUS  = 13'h00C;
    localparam logic [12:0] REG_IRQ_ENABLE  = 13'h010;
    localparam logic [12:0] REG_FRAME_COUNT = 13'h014;
    localparam logic [12:0] REG_MODE        = 13'h020;
    localparam logic [12:0] REG_WIN_SIZE    = 13'h028;
    localparam logic [12:0] GAIN_A          = 13'h800;
    localparam logic [12:0] GAIN_B          = 13'hC00;

    localparam logic [31:0] ID_VALUE = 32'h4457_0100;

    localparam int STATUS_FRAME_BUSY    = 0;
    localparam int STATUS_START_PENDING = 1;
    localparam int STATUS_CORE_IN_RESET = 2;
    localparam int STATUS_EXPOSURE_BUSY = 3;

    localparam int OP_END     = 0;
    localparam int OP_WRITE   = 1;
    localparam int OP_CHECK   = 2;
    localparam int OP_SEED    = 3;
    localparam int OP_FRAME   = 4;
    localparam int OP_LATENCY = 5;
    localparam int OP_MARK    = 6;
    localparam int OP_COUNT   = 7;
    localparam int OP_START   = 8;

    localparam int RESP_OKAY  = 0;
    localparam int RESP_ERROR = 1;
    localparam int RESP_RESET = 2;

    localparam int MAX_FRAMES = 64;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    real  core_period;
    real  core_high;
    real  core_low;
    bit   core_clk_run = 1'b1;
    logic core_clk = 1'b0;
    logic fab_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic fab_rst_n = 1'b0;

    // Split the period at a picosecond so that the clock keeps exactly the
    // requested period at 1 ps resolution.
    initial begin
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 0.909;
        core_high = $floor(core_period * 500.0) / 1000.0;
        core_low = core_period - core_high;
        forever begin
            #(core_low);
            if (core_clk_run)
                core_clk = 1'b1;
            #(core_high);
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

    logic         axi_arvalid;
    logic         axi_arready;
    logic [39:0]  axi_araddr;
    logic [7:0]   axi_arlen;
    logic [2:0]   axi_arsize;
    logic [1:0]   axi_arburst;
    logic         axi_rvalid;
    logic         axi_rready;
    logic [127:0] axi_rdata;
    logic [1:0]   axi_rresp;
    logic         axi_rlast;
    logic [31:0]  px_data;
    logic         px_valid;
    logic         px_ready = 1'b1;
    logic         px_sof;
    logic         px_eof;
    logic         ahb_hsel = 1'b0;
    logic [12:0]  ahb_haddr = '0;
    logic [1:0]   ahb_htrans = 2'b00;
    logic         ahb_hwrite = 1'b0;
    logic [2:0]   ahb_hsize = 3'd2;
    logic [31:0]  ahb_hwdata = '0;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic [31:0]  ahb_hrdata;
    logic         irq;
    logic [15:0]  scan_out;

    comber_dwu dut (
        .core_clk      (core_clk),
        .fab_clk       (fab_clk),
        .core_rst_n    (core_rst_n),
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
        .ahb_hsize     (ahb_hsize),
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
    // Failure reporting
    // ========================================================================

    string test_name;
    int    errors = 0;
    bit    finishing = 1'b0;

    event finish_request;

    task automatic fail(input string what);
        errors++;
        $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test_name, what);
        if (errors >= 20)
            -> finish_request;
    endtask

    // The caller stops here, and the verdict process at the end prints
    task automatic finish_run();
        -> finish_request;
        forever
            @(posedge fab_clk);
    endtask


    // ========================================================================
    // Case data
    // ========================================================================

    logic [63:0] steps [0:8191];
    logic [31:0] expected [0:65535];
    logic [31:0] alternate [0:65535];
    logic [31:0] gain_init [0:511];
    int          step_pointer = 0;
    int          count_samples = 0;
    int          count_probes = 0;
    int          count_tiles = 0;
    int          count_span = 0;

    // The cases are read from the tests folder beside this file's own tb
    // folder, so that a patched copy of the sources in the build folder reads
    // its own cases while the runs start from the project's root.
    function automatic string case_folder();
        string path;
        int slashes;
        path = `__FILE__;
        slashes = 0;
        for (int i = path.len() - 1; i >= 0; i--) begin
            if (path[i] == "/")
                slashes++;
            if (slashes == 2)
                return {path.substr(0, i), "tests/cases/"};
        end
        return "tests/cases/";
    endfunction

    task automatic load_case();
        string base;
        string folder;
        folder = case_folder();
        base = {folder, test_name};
        steps[0] = 64'hx;
        gain_init[0] = 32'hx;
        $readmemh({base, "_steps.hex"}, steps);
        $readmemh({base, "_pixels.hex"}, expected);
        $readmemh({folder, "gains.hex"}, gain_init);
        if (test_name == "gain_access")
            $readmemh({base, "_alternate.hex"}, alternate);
        if (steps[0][63:56] !== OP_SEED || unknown(gain_init[0])) begin
            fail($sformatf("case files missing or unreadable in %s", folder));
            finish_run();
        end
    endtask

    // ========================================================================
    // Core and fabric cycle counts
    // ========================================================================

    int core_cycle = 0;
    int fab_cycle = 0;

    realtime fab_edge_time = 0.0;

    always @(posedge fab_clk) begin
        fab_cycle++;
        fab_edge_time = $realtime;
    end

    // First fab_clk rising edge after a time, from the last edge seen
    function automatic realtime next_fab_edge(input realtime after);
        realtime fab_edge;
        fab_edge = fab_edge_time;
        while (fab_edge <= after)
            fab_edge += 2.5;
        return fab_edge;
    endfunction

    // ========================================================================
    // Pixel stream checker
    // ========================================================================

    int frame_end [0:MAX_FRAMES-1];
    int frame_start_cycle [0:MAX_FRAMES-1];
    int frame_first_cycle [0:MAX_FRAMES-1];
    int frame_last_cycle [0:MAX_FRAMES-1];
    int frames_scheduled = 0;
    int frame_checked = 0;
    int pixel_index = 0;
    int pixels_checked = 0;
    int last_progress_cycle = 0;
    bit splice_check = 1'b0;
    bit splice_switched = 1'b0;
    int splice_index = -1;

    logic        px_held = 1'b0;
    logic [33:0] px_held_value;

    function automatic int frame_begin(input int frame);
        return frame == 0 ? 0 : frame_end[frame - 1];
    endfunction

    always @(posedge core_clk) begin
        core_cycle++;
        if (core_rst_n && !finishing) begin

            // stream rules
            if (px_held && (!px_valid || {px_sof, px_eof, px_data} !== px_held_value))
                fail("px_valid or px_data changed before px_ready");
            if (px_valid && px_data[31:30] !== 2'b00)
                fail($sformatf("px_data bits 31:30 set: %h", px_data));

            // expected words
            if (px_valid && px_ready) begin
                if (frame_checked >= frames_scheduled) begin
                    fail($sformatf("pixel %h with no frame expected", px_data));
                end else begin
                    if (pixel_index == frame_begin(frame_checked))
                        frame_first_cycle[frame_checked] = core_cycle;
                    if (splice_check && !splice_switched && px_data === alternate[pixel_index]
                        && px_data !== expected[pixel_index]) begin
                        splice_switched = 1'b1;
                        splice_index = pixel_index;
                    end
                    if (splice_check && splice_switched) begin
                        if (px_data !== alternate[pixel_index])
                            fail($sformatf("frame %0d pixel %0d: %h, expected %h after the gain write",
                                           frame_checked, pixel_index - frame_begin(frame_checked),
                                           px_data, alternate[pixel_index]));
                    end else if (px_data !== expected[pixel_index]) begin
                        fail($sformatf("frame %0d pixel %0d: %h, expected %h", frame_checked,
                                       pixel_index - frame_begin(frame_checked), px_data,
                                       expected[pixel_index]));
                    end
                    if (px_sof !== (pixel_index == frame_begin(frame_checked)))
                        fail($sformatf("px_sof %b at pixel %0d", px_sof,
                                       pixel_index - frame_begin(frame_checked)));
                    if (px_eof !== (pixel_index == frame_end[frame_checked] - 1))
                        fail($sformatf("px_eof %b at pixel %0d", px_eof,
                                       pixel_index - frame_begin(frame_checked)));
                    pixel_index++;
                    pixels_checked++;
                    last_progress_cycle = core_cycle;
                    if (pixel_index == frame_end[frame_checked]) begin
                        frame_last_cycle[frame_checked] = core_cycle;
                        frame_checked++;
                    end
                end
            end
            px_held <= px_valid && !px_ready;
            px_held_value <= {px_sof, px_eof, px_data};
        end else begin
            px_held <= 1'b0;
        end
    end

    task automatic schedule_frame(input int pixels);
        if (frames_scheduled == MAX_FRAMES) begin
            fail("too many frames");
            finish_run();
        end
        frame_end[frames_scheduled] = frame_begin(frames_scheduled) + pixels;
        frames_scheduled++;
    endtask

    // Frame cut short by a core reset, or a start dropped by a fabric reset
    task automatic abandon_frame();
        pixel_index = frame_end[frame_checked];
        frame_checked++;
    endtask

    // ========================================================================
    // Pixel ready patterns
    // ========================================================================

    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_FILLS  = 2;
    localparam int READY_LONG   = 3;
    localparam int READY_PULSE  = 4;

    int ready_mode = READY_ALWAYS;
    int ready_low_from = 0;
    int ready_low_until = 0;
    int ready_offset = 0;
    int ready_length = 2;
    int pulse_at = 0;
    int pulse_until = 0;
    int pulse_width = 0;
    int pulse_gap = 0;
    int tile_pulse_at = -1;

    always @(posedge core_clk) begin
        case (ready_mode)
            READY_RANDOM:
                px_ready <= ($urandom % 100) < 60;
            READY_FILLS: begin
                // Drop ready at a sliding offset after each last beat, so that
                // the FIFO fills in a different cycle around each miss release.
                if (axi_rvalid && axi_rready && axi_rlast && core_cycle >= ready_low_until) begin
                    ready_low_from = core_cycle + ready_offset;
                    ready_low_until = ready_low_from + ready_length;
                    ready_offset = (ready_offset + 1) % 24;
                    ready_length = ready_length % 37 + 3;
                end
                px_ready <= !(core_cycle + 1 >= ready_low_from && core_cycle + 1 < ready_low_until);
            end
            READY_LONG:
                px_ready <= (core_cycle % 900) >= 300 && ($urandom % 100) < 80;
            READY_PULSE: begin
                // Ready stays low, so the FIFO sits at its limit through a
                // miss stall. One read just before the stall ends leaves one
                // free entry, and the released sample fills it at once.
                if (axi_rvalid && axi_rready && axi_rlast && tile_row(memory.beat_address) == 15)
                    tile_pulse_at = core_cycle + 1 + (ready_offset++ % 3);
                if (core_cycle >= pulse_until) begin
                    pulse_width = pulse_width % 8 + 1;
                    pulse_gap = 120 + (pulse_gap * 37 + 11) % 180;
                    pulse_at = core_cycle + pulse_gap;
                    pulse_until = pulse_at + pulse_width;
                end
                px_ready <= (core_cycle + 1 >= pulse_at && core_cycle + 1 < pulse_until)
                            || core_cycle + 1 == tile_pulse_at;
            end
            default:
                px_ready <= 1'b1;
        endcase
    end

    // Icarus 13 flags known concatenations as unknown in $isunknown, so an
    // unknown bit is found by XOR reduction instead.
    function automatic bit unknown(input logic [127:0] value);
        return (^value) === 1'bx;
    endfunction

    // ========================================================================
    // Port rules on core_clk
    // ========================================================================

    always @(negedge core_rst_n) begin
        #0.001;
        if (axi_arvalid !== 1'b0 || axi_rready !== 1'b0 || px_valid !== 1'b0)
            fail("axi_arvalid, axi_rready or px_valid not low at core reset assertion");
    end

    always @(posedge core_clk) begin
        if (!finishing) begin
            if (!core_rst_n) begin
                if (axi_arvalid !== 1'b0 || axi_rready !== 1'b0 || px_valid !== 1'b0)
                    fail("core port active during core reset");
            end else begin
                if (unknown({axi_arvalid, axi_rready, px_valid}))
                    fail($sformatf("unknown core port control: arvalid %b rready %b px_valid %b",
                                   axi_arvalid, axi_rready, px_valid));
                if (axi_arvalid && unknown(axi_araddr))
                    fail("unknown axi_araddr");
                if (px_valid && unknown({px_data, px_sof, px_eof}))
                    fail("unknown pixel");
            end
        end
    end

    // ========================================================================
    // Address window of the configured images
    // ========================================================================

    logic [31:0] mirror [0:1023];
    bit          mirror_valid = 1'b0;
    logic [39:0] image_base [0:3];
    int          image_pitch [0:3];
    int          image_width [0:3];
    int          image_height [0:3];
    bit          image_known [0:1];

    // Keep the camera images of the last two STARTs, because a START that
    // waits for the running frame must not narrow the running frame's window.
    task automatic stage_images();
        for (int cam = 0; cam < 2; cam++) begin
            int block;
            block = (13'h040 + cam * 13'h080) >> 2;
            image_base[cam + 2] = image_base[cam];
            image_pitch[cam + 2] = image_pitch[cam];
            image_width[cam + 2] = image_width[cam];
            image_height[cam + 2] = image_height[cam];
            image_base[cam] = {mirror[block + 1][7:0], mirror[block][31:6], 6'd0};
            image_pitch[cam] = {mirror[block + 2][15:6], 6'd0};
            image_width[cam] = mirror[block + 3][11:0];
            image_height[cam] = mirror[block + 3][27:16];
        end
        image_known[1] = image_known[0];
        image_known[0] = mirror_valid;
    endtask

    function automatic bit inside_image(input logic [39:0] address, input int set);
        logic [39:0] offset;
        int row;
        int column;
        if (address < image_base[set] || image_pitch[set] == 0)
            return 1'b0;
        offset = address - image_base[set];
        row = offset / image_pitch[set];
        column = (offset % image_pitch[set]) / 4;
        return row < image_height[set] && column < image_width[set] && column * 4 + 64 <= image_pitch[set];
    endfunction

    // Row of the source tile that a burst reads, or -1 outside both images
    function automatic int tile_row(input logic [39:0] address);
        for (int set = 0; set < 2; set++) begin
            if (inside_image(address, set))
                return ((address - image_base[set]) / image_pitch[set]) % 16;
        end
        return -1;
    endfunction

    always @(posedge core_clk) begin
        if (core_rst_n && axi_arvalid && axi_arready && !finishing && image_known[0] && image_known[1]) begin
            if (!(inside_image(axi_araddr, 0) || inside_image(axi_araddr, 1)
                  || inside_image(axi_araddr, 2) || inside_image(axi_araddr, 3)))
                fail($sformatf("burst address %h outside the configured images", axi_araddr));
        end
    end

    // ========================================================================
    // AHB-Lite response rules
    // ========================================================================

    bit ahb_data_phase = 1'b0;
    bit ahb_error_first = 1'b0;
    int fab_reset_edges = 0;

    always @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            fab_reset_edges++;
            if (fab_reset_edges >= 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
                fail("AHB response not idle during fabric reset");
            if (fab_reset_edges >= 4 && irq !== 1'b0)
                fail("irq high during fabric reset");
            ahb_data_phase = 1'b0;
            ahb_error_first = 1'b0;
        end else if (!finishing) begin
            fab_reset_edges = 0;
            if (unknown({ahb_hreadyout, ahb_hresp, irq}))
                fail($sformatf("unknown AHB response or irq: hreadyout %b hresp %b irq %b",
                               ahb_hreadyout, ahb_hresp, irq));
            if (!ahb_data_phase && (!ahb_hreadyout || ahb_hresp))
                fail("AHB wait or ERROR with no transfer in its data phase");
            if (ahb_error_first && !(ahb_hresp && ahb_hreadyout))
                fail("ERROR response not two cycles");
            if (ahb_hresp && ahb_hreadyout && !ahb_error_first)
                fail("ERROR response without its first cycle");
            ahb_error_first = ahb_hresp && !ahb_hreadyout;
            if (ahb_hreadyout)
                ahb_data_phase = ahb_hsel && ahb_htrans[1];
        end
    end

    // ========================================================================
    // AHB-Lite master
    // ========================================================================

    localparam int XFER_MAX = 600;

    logic [12:0] xfer_address [0:XFER_MAX-1];
    bit          xfer_write [0:XFER_MAX-1];
    logic [2:0]  xfer_size [0:XFER_MAX-1];
    logic [31:0] xfer_wdata [0:XFER_MAX-1];
    logic [31:0] xfer_rdata [0:XFER_MAX-1];
    realtime     xfer_time [0:XFER_MAX-1];
    logic [31:0] xfer_expect [0:XFER_MAX-1];
    bit          xfer_check [0:XFER_MAX-1];
    int          xfer_resp [0:XFER_MAX-1];
    bit          xfer_start [0:XFER_MAX-1];
    bit          xfer_refuse [0:XFER_MAX-1];
    logic [7:0]  xfer_trace [0:XFER_MAX-1];
    int          xfer_cycles [0:XFER_MAX-1];
    int          xfer_count = 0;
    int          start_core_cycle = 0;
    int          xfer_done_core_cycle = 0;
    int          ahb_gain_wait_max = 0;

    // Pipelined transfers: the address phase of one overlaps the data phase
    // of the one before. With ahb_now set, the first address phase is driven
    // at once instead of after a falling edge, so that it is sampled by the
    // first rising edge after a reset ends. The master is one process that
    // the tasks below trigger, which keeps the compiled bench small.
    event ahb_start;
    event ahb_done;
    bit   ahb_now = 1'b0;
    bit   ahb_judge = 1'b0;
    bit          single = 1'b0;
    bit          single_write;
    logic [12:0] single_address;
    logic [31:0] single_data;
    logic [2:0]  single_size;

    // Responses are captured at the edge by an always block, and the master
    // reads them 100 ps later. A task resumed by the edge may already see
    // the values that the edge produced.
    logic        seen_hreadyout;
    logic        seen_hresp;
    logic [31:0] seen_hrdata;
    logic        seen_fab_rst_n;
    int          seen_core_cycle;

    always @(posedge fab_clk) begin
        seen_hreadyout <= ahb_hreadyout;
        seen_hresp <= ahb_hresp;
        seen_hrdata <= ahb_hrdata;
        seen_fab_rst_n <= fab_rst_n;
        seen_core_cycle <= core_cycle;
    end

    task automatic fab_edge();
        @(posedge fab_clk);
        #0.1;
    endtask

    initial begin
        int issue;
        int data;
        int waits;
        forever begin
            @(ahb_start);
            if (single) begin
                xfer_count = 0;
                xfer_add(single_write, single_address, single_data, 1'b0);
                xfer_size[0] = single_size;
            end
            issue = 0;
            data = -1;
            waits = 0;
            if (!ahb_now)
                @(negedge fab_clk);
            while (issue < xfer_count || data >= 0) begin
                if (issue < xfer_count) begin
                    ahb_hsel <= 1'b1;
                    ahb_htrans <= 2'b10;
                    ahb_haddr <= xfer_address[issue];
                    ahb_hwrite <= xfer_write[issue];
                    ahb_hsize <= xfer_size[issue];
                end else begin
                    ahb_hsel <= 1'b0;
                    ahb_htrans <= 2'b00;
                end
                if (data >= 0)
                    ahb_hwdata <= xfer_wdata[data];
                fab_edge();
                if (!seen_fab_rst_n || !fab_rst_n) begin
                    for (int i = (data >= 0 ? data : issue); i < xfer_count; i++)
                        xfer_resp[i] = RESP_RESET;
                    break;
                end

                // {hreadyout, hresp} of each data phase cycle, last four kept
                if (data >= 0) begin
                    xfer_trace[data] = {xfer_trace[data][5:0], seen_hreadyout, seen_hresp};
                    xfer_cycles[data]++;
                end

                if (seen_hreadyout) begin
                    if (data >= 0) begin
                        xfer_resp[data] = seen_hresp ? RESP_ERROR : RESP_OKAY;
                        if (xfer_start[data])
                            start_core_cycle = seen_core_cycle;
                        xfer_rdata[data] = seen_hrdata;
                        xfer_time[data] = $realtime - 0.1;
                        if (xfer_address[data] >= GAIN_A && waits > ahb_gain_wait_max)
                            ahb_gain_wait_max = waits;
                    end
                    waits = 0;
                    data = issue < xfer_count ? issue : -1;
                    if (issue < xfer_count)
                        issue++;
                end else begin
                    waits++;
                    if (waits > 2000) begin
                        fail($sformatf("AHB transfer to %h held for 2000 cycles", xfer_address[data]));
                        finish_run();
                    end
                end
            end
            ahb_hsel <= 1'b0;
            ahb_htrans <= 2'b00;
            xfer_done_core_cycle = seen_core_cycle;

            // Writes are mirrored for the address checks, reads marked check
            // are compared. A START from the case file stages the images
            // that the mirror holds at its place in the list.
            for (int i = 0; i < xfer_count; i++) begin
                if (xfer_resp[i] == RESP_OKAY && xfer_write[i])
                    mirror[xfer_address[i] >> 2] = xfer_wdata[i];
                if (xfer_start[i] && xfer_resp[i] == RESP_OKAY && xfer_wdata[i][0]) begin
                    mirror_valid = 1'b1;
                    stage_images();
                end
                if (!ahb_judge || xfer_resp[i] == RESP_RESET)
                    continue;
                if (xfer_start[i])
                    judge_start(i);
                else if (xfer_resp[i] != RESP_OKAY)
                    fail($sformatf("AHB %s %h: ERROR response", xfer_write[i] ? "write" : "read",
                                   xfer_address[i]));
                else if (!xfer_write[i] && xfer_check[i] && xfer_rdata[i] !== xfer_expect[i])
                    fail($sformatf("AHB read %h: %h, expected %h", xfer_address[i], xfer_rdata[i],
                                   xfer_expect[i]));
            end
            -> ahb_done;
        end
    end

    // A CTRL write takes one wait state, then ends OKAY, or with the two
    // ERROR cycles when START is refused.
    task automatic judge_start(input int i);
        if (xfer_refuse[i]) begin
            if (xfer_resp[i] != RESP_ERROR)
                fail($sformatf("START %h with an empty camera image: OKAY, expected ERROR", xfer_wdata[i]));
            else if (xfer_cycles[i] != 3 || xfer_trace[i][5:0] != 6'b00_01_11)
                fail($sformatf("refused START: %0d cycles, {hreadyout, hresp} %b, expected 00 01 11",
                               xfer_cycles[i], xfer_trace[i][5:0]));
        end else begin
            if (xfer_resp[i] != RESP_OKAY)
                fail($sformatf("CTRL write %h with legal camera sizes: ERROR", xfer_wdata[i]));
            else if (xfer_cycles[i] != 2 || xfer_trace[i][3:0] != 4'b00_10)
                fail($sformatf("CTRL write: %0d cycles, {hreadyout, hresp} %b, expected 00 10",
                               xfer_cycles[i], xfer_trace[i][3:0]));
        end
    endtask

    task automatic ahb_run(input bit now, input bit judge);
        ahb_now = now;
        ahb_judge = judge;
        -> ahb_start;
        @(ahb_done);
    endtask

    function automatic void xfer_add(input bit write, input logic [12:0] address, input logic [31:0] data,
                                     input bit check);
        if (xfer_count == XFER_MAX) begin
            $display("BENCH FAIL transfer list full");
            return;
        end
        xfer_address[xfer_count] = address;
        xfer_write[xfer_count] = write;
        xfer_size[xfer_count] = 3'd2;
        xfer_wdata[xfer_count] = data;
        xfer_expect[xfer_count] = data;
        xfer_check[xfer_count] = check;
        xfer_resp[xfer_count] = RESP_RESET;
        xfer_start[xfer_count] = 1'b0;
        xfer_refuse[xfer_count] = 1'b0;
        xfer_trace[xfer_count] = 8'h00;
        xfer_cycles[xfer_count] = 0;
        xfer_count++;
    endfunction

    task automatic ahb_flush(input bit now);
        if (xfer_count == 0)
            return;
        ahb_run(now, 1'b1);
        xfer_count = 0;
    endtask

    task automatic ahb_write(input logic [12:0] address, input logic [31:0] data);
        logic [31:0] rdata;
        int resp;
        ahb_raw(1'b1, address, data, 3'd2, 1'b0, rdata, resp);
        if (resp != RESP_OKAY)
            fail($sformatf("AHB write %h: response %0d", address, resp));
    endtask

    task automatic ahb_check(input logic [12:0] address, input logic [31:0] data);
        logic [31:0] rdata;
        int resp;
        ahb_raw(1'b0, address, 32'h0, 3'd2, 1'b0, rdata, resp);
        if (resp != RESP_OKAY || rdata !== data)
            fail($sformatf("AHB read %h: %h response %0d, expected %h", address, rdata, resp, data));
    endtask

    // One transfer whose response is returned rather than judged
    task automatic ahb_raw(input bit write, input logic [12:0] address, input logic [31:0] data,
                           input logic [2:0] size, input bit now, output logic [31:0] rdata,
                           output int resp);
        single = 1'b1;
        single_write = write;
        single_address = address;
        single_data = data;
        single_size = size;
        ahb_run(now, 1'b0);
        single = 1'b0;
        rdata = xfer_rdata[0];
        resp = xfer_resp[0];
        xfer_count = 0;
    endtask

    task automatic ahb_read(input logic [12:0] address, output logic [31:0] data);
        int resp;
        ahb_raw(1'b0, address, 32'h0, 3'd2, 1'b0, data, resp);
        if (resp != RESP_OKAY)
            fail($sformatf("AHB read %h: response %0d", address, resp));
    endtask

    // ========================================================================
    // Steps from the case file
    // ========================================================================

    int frame_pixels = 0;

    // Runs steps up to and including the next FRAME, MARK or END, and
    // returns that step's code.
    event step_start;
    event step_done;
    int   step_op;

    initial begin
        logic [63:0] entry;
        forever begin
            @(step_start);
            forever begin
                entry = steps[step_pointer];
                step_pointer++;
                step_op = entry[63:56];
                case (step_op)
                    OP_WRITE:
                        xfer_add(1'b1, entry[44:32], entry[31:0], 1'b0);
                    OP_CHECK:
                        xfer_add(1'b0, entry[44:32], entry[31:0], 1'b1);
                    OP_START: begin
                        xfer_add(1'b1, REG_CTRL, entry[31:0], 1'b0);
                        xfer_start[xfer_count - 1] = 1'b1;
                        xfer_refuse[xfer_count - 1] = entry[32];
                    end
                    OP_SEED: begin
                        ahb_flush(1'b0);
                        wait_memory_idle_body();
                        memory.seed = entry[31:0];
                    end
                    OP_LATENCY: begin
                        ahb_flush(1'b0);
                        memory.latency = entry[31:0];
                    end
                    OP_COUNT: begin
                        case (entry[55:32])
                            1: count_samples = entry[31:0];
                            2: count_probes = entry[31:0];
                            3: count_tiles = entry[31:0];
                            default: count_span = entry[31:0];
                        endcase
                    end
                    OP_FRAME: begin
                        ahb_flush(1'b0);
                        mirror_valid = 1'b1;
                        frame_pixels = entry[31:0];
                        schedule_frame(frame_pixels);
                        break;
                    end
                    OP_MARK, OP_END: begin
                        ahb_flush(1'b0);
                        break;
                    end
                    default: begin
                        fail($sformatf("bad step %h at %0d", entry, step_pointer - 1));
                        finish_run();
                    end
                endcase
                if (xfer_count >= XFER_MAX - 1)
                    ahb_flush(1'b0);
            end
            -> step_done;
        end
    end

    task automatic run_block(output int op);
        -> step_start;
        @(step_done);
        op = step_op;
    endtask

    task automatic expect_block(input int code);
        int op;
        run_block(op);
        if (op != code) begin
            fail($sformatf("case file out of step: code %0d where %0d was expected", op, code));
            finish_run();
        end
    endtask

    // ========================================================================
    // Frame control
    // ========================================================================

    int frames_counted = 0;

    task automatic wait_memory_idle_body();
        int start;
        start = core_cycle;
        while (memory.outstanding != 0 || axi_arvalid) begin
            @(posedge core_clk);
            if (core_cycle - start > 20000) begin
                fail("memory traffic does not end");
                finish_run();
            end
        end
    endtask

    // START, retried while another START is pending. Returns the core
    // cycle at which the START write completed.
    task automatic start_frame_body(input int frame);
        logic [31:0] rdata;
        int resp;
        int tries;
        tries = 0;
        forever begin
            ahb_raw(1'b1, REG_CTRL, 32'h1, 3'd2, 1'b0, rdata, resp);
            if (resp == RESP_OKAY)
                break;
            tries++;
            if (tries > 200) begin
                fail("START refused");
                finish_run();
            end
            repeat (20) @(posedge fab_clk);
        end
        frame_start_cycle[frame] = xfer_done_core_cycle;
        stage_images();
    endtask

    task automatic wait_pixels_body(input int index);
        last_progress_cycle = core_cycle;
        while (pixel_index < index) begin
            @(posedge core_clk);
            if (core_cycle - last_progress_cycle > 40000) begin
                fail($sformatf("stream stopped at pixel %0d", pixel_index));
                finish_run();
            end
        end
    endtask

    task automatic wait_frame_body(input int frame);
        last_progress_cycle = core_cycle;
        while (frame_checked <= frame) begin
            @(posedge core_clk);
            if (core_cycle - last_progress_cycle > 40000) begin
                fail($sformatf("frame %0d stopped at pixel %0d of %0d", frame,
                               pixel_index - frame_begin(frame), frame_end[frame] - frame_begin(frame)));
                finish_run();
            end
        end
    endtask

    // Frame done reaches IRQ_STATUS and FRAME_COUNT, and irq follows
    task automatic check_frame_done_body();
        int start;
        start = fab_cycle;
        while (!irq) begin
            @(posedge fab_clk);
            if (fab_cycle - start > 400) begin
                fail("no frame done interrupt");
                return;
            end
        end
        frames_counted++;
        ahb_check(REG_IRQ_STATUS, 32'h1);
        ahb_check(REG_FRAME_COUNT, frames_counted);
        ahb_write(REG_IRQ_STATUS, 32'h1);
        repeat (2) @(posedge fab_clk);
        if (irq)
            fail("irq stays high after IRQ_STATUS was cleared");
    endtask

    task automatic wait_idle_body();
        logic [31:0] status;
        int start;
        start = fab_cycle;
        forever begin
            ahb_read(REG_STATUS, status);
            if (status[STATUS_FRAME_BUSY] == 1'b0 && status[STATUS_EXPOSURE_BUSY] == 1'b0
                && status[STATUS_START_PENDING] == 1'b0)
                break;
            if (fab_cycle - start > 20000) begin
                fail($sformatf("STATUS stays busy: %h", status));
                finish_run();
            end
            repeat (8) @(posedge fab_clk);
        end
    endtask

    // A frame on resident tiles with px_ready high issues no burst and
    // takes no stall, so its pixels leave in exactly the cycles of the
    // samples and probes issued between its first and last pixel.
    task automatic check_resident(input int frame, input int span, input int bursts);
        int cycles;
        cycles = frame_last_cycle[frame] - frame_first_cycle[frame] + 1;
        if (memory.bursts != bursts)
            fail($sformatf("frame %0d: %0d bursts with every tile resident", frame, memory.bursts - bursts));
        if (cycles != span)
            fail($sformatf("frame %0d: pixels span %0d cycles on resident tiles, expected %0d",
                           frame, cycles, span));
    endtask

    task automatic run_frame_body();
        int frame;
        int span;
        int bursts;
        frame = frames_scheduled - 1;
        span = count_span;
        count_span = 0;
        bursts = memory.bursts;
        start_frame_body(frame);
        wait_frame_body(frame);
        if (span != 0)
            check_resident(frame, span, bursts);
        check_frame_done_body();
    endtask

    // Every remaining frame in order, checks after each
    task automatic run_remaining_body();
        int op;
        forever begin
            wait_idle_body();
            run_block(op);
            if (op == OP_END)
                break;
            if (op == OP_FRAME)
                run_frame_body();
        end
    endtask

    // ========================================================================
    // Control process
    // ========================================================================

    // Frame control runs in one process that the wrappers below trigger, so
    // that each body is compiled once instead of at every call.
    localparam int CMD_START_FRAME  = 1;
    localparam int CMD_WAIT_PIXELS  = 2;
    localparam int CMD_WAIT_FRAME   = 3;
    localparam int CMD_FRAME_DONE   = 4;
    localparam int CMD_WAIT_IDLE    = 5;
    localparam int CMD_RUN_FRAME    = 6;
    localparam int CMD_REMAINING    = 7;
    localparam int CMD_CORE_READY   = 8;
    localparam int CMD_MEMORY_IDLE  = 9;

    event control_start;
    event control_done;
    int   control_command;
    int   control_argument;

    initial begin
        forever begin
            @(control_start);
            case (control_command)
                CMD_START_FRAME: start_frame_body(control_argument);
                CMD_WAIT_PIXELS: wait_pixels_body(control_argument);
                CMD_WAIT_FRAME:  wait_frame_body(control_argument);
                CMD_FRAME_DONE:  check_frame_done_body();
                CMD_WAIT_IDLE:   wait_idle_body();
                CMD_RUN_FRAME:   run_frame_body();
                CMD_REMAINING:   run_remaining_body();
                CMD_CORE_READY:  wait_core_ready_body();
                CMD_MEMORY_IDLE: wait_memory_idle_body();
                default:         fail("bad control command");
            endcase
            -> control_done;
        end
    end

    task automatic control(input int command, input int argument);
        control_command = command;
        control_argument = argument;
        -> control_start;
        @(control_done);
    endtask

    task automatic start_frame(input int frame);
        control(CMD_START_FRAME, frame);
    endtask

    task automatic wait_pixels(input int index);
        control(CMD_WAIT_PIXELS, index);
    endtask

    task automatic wait_frame(input int frame);
        control(CMD_WAIT_FRAME, frame);
    endtask

    task automatic check_frame_done();
        control(CMD_FRAME_DONE, 0);
    endtask

    task automatic wait_idle();
        control(CMD_WAIT_IDLE, 0);
    endtask

    task automatic run_frame();
        control(CMD_RUN_FRAME, 0);
    endtask

    task automatic run_remaining();
        control(CMD_REMAINING, 0);
    endtask

    task automatic wait_core_ready();
        control(CMD_CORE_READY, 0);
    endtask

    task automatic wait_memory_idle();
        control(CMD_MEMORY_IDLE, 0);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    localparam real RESET_NS = 40.0;

    task automatic load_gains();
        for (int i = 0; i < 512; i++) begin
            xfer_add(1'b1, (i < 256 ? GAIN_A : GAIN_B) + 13'(4 * (i % 256)), gain_init[i], 1'b0);
            if (xfer_count == 256)
                ahb_flush(1'b0);
        end
        ahb_flush(1'b0);
    endtask

    // Both resets from time zero for the minimum length, then the gains
    task automatic power_on();
        core_rst_n = 1'b0;
        fab_rst_n = 1'b0;
        #(RESET_NS);
        @(negedge fab_clk);
        fab_rst_n = 1'b1;
        #0.37;
        core_rst_n = 1'b1;
        ahb_check(REG_ID, ID_VALUE);
        ahb_write(REG_IRQ_ENABLE, 32'h1);
        wait_core_ready();
        load_gains();
    endtask

    task automatic wait_core_ready_body();
        logic [31:0] status;
        int start;
        start = fab_cycle;
        forever begin
            ahb_read(REG_STATUS, status);
            if (!status[STATUS_CORE_IN_RESET])
                break;
            if (fab_cycle - start > 200) begin
                fail("STATUS.CORE_IN_RESET stays set");
                finish_run();
            end
        end
    endtask

    task automatic after_fab_reset();
        mirror_valid = 1'b0;
        frames_counted = 0;
    endtask

    // ========================================================================
    // Run: workload
    // ========================================================================

    task automatic test_workload();
        int cycles;
        int bursts;
        real ppc;
        power_on();

        expect_block(OP_FRAME);
        bursts = memory.bursts;
        run_frame();
        cycles = frame_last_cycle[0] - (frame_start_cycle[0] + 2);
        ppc = real'(frame_end[0]) / real'(cycles);
        $display("FIGURE pixels_per_cycle %0.4f", ppc);
        $display("FIGURE cycles %0d", cycles);
        $display("FIGURE tile_fills %0d", (memory.bursts - bursts) / 16);
        $display("FIGURE probe_samples %0d", count_probes);
        $display("FIGURE source_tiles %0d", count_tiles);
        $display("FIGURE stall_cycles %0d", cycles - count_samples - count_probes);
        $display("FIGURE workload_start_ns %0.1f", real'(frame_start_cycle[0]) * core_period);
        $display("FIGURE workload_end_ns %0.1f", real'(frame_last_cycle[0]) * core_period);
        if (ppc < 0.80)
            fail($sformatf("throughput %0.4f pixels a cycle is below 0.80", ppc));

        wait_idle();
        expect_block(OP_FRAME);
        run_frame();

        // resident tiles: no fill and no stall
        wait_idle();
        expect_block(OP_FRAME);
        bursts = memory.bursts;
        run_frame();
        cycles = frame_first_cycle[2] - (frame_start_cycle[2] + 2);
        $display("FIGURE latency_cycles %0d", cycles);
        if (memory.bursts != bursts)
            fail($sformatf("%0d bursts in a frame with every tile resident", memory.bursts - bursts));
        if (cycles > 72)
            fail($sformatf("latency %0d cycles is above 72", cycles));
        if (frame_last_cycle[2] - frame_first_cycle[2] + 1 > count_samples + count_probes)
            fail("stall in the frame with every tile resident");

        run_remaining();
    endtask

    // ========================================================================
    // Run: backpressure
    // ========================================================================

    task automatic test_backpressure();
        int op;
        power_on();
        ready_mode = READY_PULSE;
        expect_block(OP_FRAME);
        run_frame();
        ready_mode = READY_FILLS;
        wait_idle();
        expect_block(OP_FRAME);
        run_frame();
        ready_mode = READY_RANDOM;
        wait_idle();
        expect_block(OP_FRAME);
        run_frame();
        ready_mode = READY_ALWAYS;
        run_remaining();
    endtask

    // ========================================================================
    // Run: core_reset
    // ========================================================================

    // Asserts core_rst_n between edges and checks the port at once. With
    // stop_clock the core clock is held low around the assertion.
    realtime core_reset_time;

    task automatic core_reset_now(input bit stop_clock);
        int frame;
        frame = frame_checked;
        if (stop_clock) begin
            @(posedge core_clk);
            core_clk_run = 1'b0;
            #2.0;
        end else begin
            @(posedge core_clk);
            #0.2;
        end
        $display("%0.3f ns: core reset with arvalid %b rready %b px_valid %b", $realtime,
                 axi_arvalid, axi_rready, px_valid);
        core_rst_n = 1'b0;
        core_reset_time = $realtime;
        #0.001;
        if (axi_arvalid !== 1'b0 || axi_rready !== 1'b0 || px_valid !== 1'b0)
            fail("core port not low at once on reset assertion");
        if (stop_clock) begin
            #2.0;
            core_clk_run = 1'b1;
        end
        if (frame < frames_scheduled && frame_checked == frame)
            abandon_frame();
    endtask

    task automatic test_core_reset();
        logic [31:0] rdata;
        int resp;
        int start;
        power_on();

        // cut the first frame in mid-burst with the clock running
        expect_block(OP_FRAME);
        start_frame(0);
        wait_pixels(frame_end[0] / 3);
        memory.ar_block = 1'b1;
        start = core_cycle;
        while (!(axi_arvalid && axi_rready && axi_rvalid) && core_cycle - start < 3000)
            @(posedge core_clk);
        core_reset_now(1'b0);
        memory.ar_block = 1'b0;
        repeat (4) @(posedge fab_clk);
        ahb_read(REG_STATUS, rdata);
        if (!rdata[STATUS_CORE_IN_RESET])
            fail("STATUS.CORE_IN_RESET clear during core reset");
        ahb_raw(1'b0, GAIN_A + 13'd64, 32'h0, 3'd2, 1'b0, rdata, resp);
        if (resp != RESP_ERROR)
            fail("gain read during core reset not ERROR");
        ahb_check(REG_WIN_SIZE, mirror[REG_WIN_SIZE >> 2]);
        while ($realtime < core_reset_time + RESET_NS)
            @(negedge fab_clk);
        core_rst_n = 1'b1;

        // first access after the reset: a gain read, refused or exact
        ahb_raw(1'b0, GAIN_A + 13'd64, 32'h0, 3'd2, 1'b1, rdata, resp);
        if (resp == RESP_OKAY && rdata !== gain_init[16])
            fail($sformatf("gain read after core reset: %h, expected %h", rdata, gain_init[16]));
        $display("first gain read after core reset: response %0d", resp);
        if (frames_scheduled != 1 || frame_checked != 1)
            fail("bench: first frame not abandoned");
        wait_core_ready();

        // tags must be invalid after the reset although KEEP_TILES is set
        wait_idle();
        expect_block(OP_FRAME);
        run_frame();

        // cut the third frame with the clock stopped at assertion
        wait_idle();
        expect_block(OP_FRAME);
        start_frame(2);

        // the next frame's registers go in while this one runs
        expect_block(OP_FRAME);
        wait_pixels(frame_begin(2) + 200);
        core_reset_now(1'b1);
        repeat (16) @(posedge fab_clk);
        @(negedge fab_clk);
        core_rst_n = 1'b1;
        begin
            int tries;
            tries = 0;
            forever begin
                ahb_raw(1'b1, REG_CTRL, 32'h1, 3'd2, 1'b1, rdata, resp);
                if (resp == RESP_OKAY)
                    break;
                tries++;
                if (tries == 1)
                    $display("START in the first cycle after core reset: ERROR, retried");
                if (tries > 100) begin
                    fail("START refused after core reset");
                    finish_run();
                end
                repeat (4) @(posedge fab_clk);
            end
            frame_start_cycle[3] = xfer_done_core_cycle;
            stage_images();
        end
        wait_frame(3);
        check_frame_done();
        core_release_timing();
        frame_done_sweep();
        run_remaining();
    endtask

    // The core leaves reset on the second core_clk edge after the pin rises,
    // and CORE_IN_RESET follows through a two-flop synchronizer. The pin is
    // released in the high phase of core_clk with a fab_clk edge between
    // the first and second core_clk edges after it, so a release on the
    // first edge would show one fab_clk cycle early.
    task automatic core_release_timing();
        realtime first_edge;
        realtime second_edge;
        realtime last_set;
        realtime fab_edge;
        wait_idle();
        @(posedge core_clk);
        #0.2;
        core_rst_n = 1'b0;
        #(RESET_NS);
        forever begin
            @(posedge core_clk);
            first_edge = $realtime + core_period;
            second_edge = first_edge + core_period;
            fab_edge = next_fab_edge(first_edge);
            if (fab_edge > first_edge + 0.15 && fab_edge < second_edge - 0.15)
                break;
        end
        #0.2;
        core_rst_n = 1'b1;
        last_set = next_fab_edge(second_edge) + 2.5;
        xfer_count = 0;
        for (int i = 0; i < 10; i++)
            xfer_add(1'b0, REG_STATUS, 32'h0, 1'b0);
        ahb_run(1'b1, 1'b0);
        for (int i = 0; i < 10; i++) begin
            if (xfer_resp[i] != RESP_OKAY)
                fail("STATUS read after core reset not OKAY");
            else if (xfer_time[i] < last_set + 1.0 && !xfer_rdata[i][STATUS_CORE_IN_RESET])
                fail($sformatf("CORE_IN_RESET clear in the read at %0.3f ns, before the core leaves reset",
                               xfer_time[i]));
            else if (xfer_time[i] > last_set + 1.5 && xfer_rdata[i][STATUS_CORE_IN_RESET])
                fail($sformatf("CORE_IN_RESET still set in the read at %0.3f ns", xfer_time[i]));
        end
        if (xfer_time[0] > last_set - 1.5 || xfer_time[9] < last_set + 1.5)
            fail("bench: STATUS reads do not cover the release");
        xfer_count = 0;
    endtask

    // ========================================================================
    // Core reset sweeps
    // ========================================================================

    localparam int SEEN_EOF        = 0;
    localparam int SEEN_ERROR_BEAT = 1;
    localparam int SEEN_BEATS      = 2;

    // The watch fires port_seen from the core_clk edge of the handshake
    // itself, so that a reset can follow that edge by less than a cycle.
    event    port_seen;
    bit      watch_armed = 1'b0;
    bit      watch_hit;
    bit      watch_timeout;
    int      watch_kind;
    int      watch_beats;
    int      watch_deadline;
    realtime watch_time;

    always @(posedge core_clk) begin
        if (watch_armed && core_rst_n) begin
            if (axi_rvalid && axi_rready)
                watch_beats--;
            case (watch_kind)
                SEEN_EOF:        watch_hit = px_valid && px_ready && px_eof;
                SEEN_ERROR_BEAT: watch_hit = axi_rvalid && axi_rready && axi_rresp != 2'b00;
                default:         watch_hit = watch_beats == 0;
            endcase
            watch_timeout = !watch_hit && core_cycle >= watch_deadline;
            if (watch_hit || watch_timeout) begin
                watch_armed = 1'b0;
                watch_time = $realtime;
                -> port_seen;
            end
        end
    end

    task automatic watch_arm(input int kind, input int beats);
        watch_kind = kind;
        watch_beats = beats;
        watch_deadline = core_cycle + 20000;
        watch_timeout = 1'b0;
        watch_armed = 1'b1;
    endtask

    task automatic watch_wait(input string what);
        if (watch_armed)
            @(port_seen);
        if (watch_timeout) begin
            fail($sformatf("no %s within 20000 core_clk cycles", what));
            finish_run();
        end
    endtask

    // Reset delay after the watched edge, in 0.2 ns steps up to 3.9 ns,
    // where the event is still in the core's flops, then coarser
    function automatic realtime sweep_delay(input int point, input realtime step);
        if (point < 20)
            return 0.1 + 0.2 * point;
        return 3.9 + step * (point - 19);
    endfunction

    // Core reset of the minimum length, then 10 fab_clk cycles after
    // CORE_IN_RESET clears
    task automatic core_reset_after(input realtime delay);
        #(watch_time + delay - $realtime);
        core_rst_n = 1'b0;
        core_reset_time = $realtime;
        if (frame_checked < frames_scheduled)
            abandon_frame();
        while ($realtime < core_reset_time + RESET_NS)
            @(negedge fab_clk);
        core_rst_n = 1'b1;
        wait_core_ready();
        repeat (10) @(posedge fab_clk);
    endtask

    // A frame whose last pixel is taken before the pin falls is counted
    // once, for resets from 0.1 ns to 17 core_clk cycles after that edge.
    // Each START is held back by 0 to 3 fab_clk cycles, which moves the
    // frame's core_clk edges against fab_clk by 227 ps a cycle.
    localparam int FRAME_DONE_POINTS = 27;

    task automatic frame_done_sweep();
        logic [31:0] events;
        logic [31:0] count;
        realtime     delay;
        realtime     fab_phase;
        int          frame;
        int          lost;
        lost = 0;
        for (int point = 0; point < FRAME_DONE_POINTS; point++) begin
            delay = sweep_delay(point, 1.6);
            wait_idle();
            expect_block(OP_FRAME);
            frame = frames_scheduled - 1;
            watch_arm(SEEN_EOF, 0);
            repeat (point % 4) @(posedge fab_clk);
            start_frame(frame);
            watch_wait("last pixel");
            fab_phase = next_fab_edge(watch_time) - watch_time;
            core_reset_after(delay);
            if (frame_checked != frame + 1)
                fail($sformatf("bench: frame %0d not complete at its last pixel", frame));
            ahb_read(REG_FRAME_COUNT, count);
            ahb_read(REG_IRQ_STATUS, events);
            if (count != frames_counted + 1 || events != 32'h1) begin
                lost++;
                fail($sformatf("core reset %0.1f ns after the last pixel (fab_clk edge %0.3f ns after it): FRAME_COUNT %0d, expected %0d, IRQ_STATUS %h, expected 1",
                               delay, fab_phase, count, frames_counted + 1, events));
            end
            frames_counted = count;
            ahb_write(REG_IRQ_STATUS, 32'h3);
        end
        $display("frame done sweep: %0d of %0d core resets from 0.1 to %0.1f ns after the last pixel lost the frame done",
                 lost, FRAME_DONE_POINTS, delay);
    endtask

    // An error beat taken before the pin falls sets AXI_ERROR, for resets
    // from 0.1 ns to 11 core_clk cycles after that edge. The error is beat
    // 5 to 12 of the frame, so it takes every place in a burst. The last
    // two points reset after an OKAY beat and must raise no event.
    localparam int AXI_ERROR_POINTS   = 27;
    localparam int AXI_ERROR_CONTROLS = 2;

    task automatic axi_error_sweep();
        logic [31:0] events;
        logic [31:0] count;
        logic [31:0] expect_events;
        realtime     delay;
        realtime     last_delay;
        realtime     fab_phase;
        bit          control;
        int          frame;
        int          beat;
        int          lost;
        int          invented;
        lost = 0;
        invented = 0;
        for (int point = 0; point < AXI_ERROR_POINTS; point++) begin
            control = point >= AXI_ERROR_POINTS - AXI_ERROR_CONTROLS;
            beat = 5 + point % 8;
            if (control) begin
                delay = sweep_delay((point - AXI_ERROR_POINTS + AXI_ERROR_CONTROLS) * 8, 0.0);
            end else begin
                delay = sweep_delay(point, 1.2);
                last_delay = delay;
            end
            wait_idle();
            ahb_write(REG_IRQ_STATUS, 32'h3);
            expect_block(OP_FRAME);
            frame = frames_scheduled - 1;
            memory.error_resp = point % 2 == 0 ? 2'b10 : 2'b11;
            memory.error_beat = control ? 0 : beat;
            watch_arm(control ? SEEN_BEATS : SEEN_ERROR_BEAT, beat);
            repeat (point / 4 % 4) @(posedge fab_clk);
            start_frame(frame);
            watch_wait(control ? "beat" : "error beat");
            fab_phase = next_fab_edge(watch_time) - watch_time;
            core_reset_after(delay);
            if (frame_checked != frame + 1)
                fail($sformatf("bench: frame %0d not abandoned", frame));
            ahb_read(REG_IRQ_STATUS, events);
            ahb_read(REG_FRAME_COUNT, count);
            expect_events = control ? 32'h0 : 32'h2;
            if (events != expect_events || count != frames_counted) begin
                if (control)
                    invented++;
                else
                    lost++;
                fail($sformatf("core reset %0.1f ns after %s beat %0d (fab_clk edge %0.3f ns after it): IRQ_STATUS %h, expected %h, FRAME_COUNT %0d, expected %0d",
                               delay, control ? "OKAY" : "error", beat, fab_phase, events, expect_events,
                               count, frames_counted));
            end
            frames_counted = count;
        end
        ahb_write(REG_IRQ_STATUS, 32'h3);
        $display("AXI error sweep: %0d of %0d core resets from 0.1 to %0.1f ns after an error beat lost AXI_ERROR or counted a frame, %0d of %0d after an OKAY beat set an event",
                 lost, AXI_ERROR_POINTS - AXI_ERROR_CONTROLS, last_delay, invented, AXI_ERROR_CONTROLS);
    endtask

    // ========================================================================
    // Run: fab_reset
    // ========================================================================

    task automatic fab_reset_pulse(input bit first_access);
        logic [31:0] rdata;
        int resp;
        fab_rst_n = 1'b0;
        after_fab_reset();
        repeat (16) @(posedge fab_clk);
        @(negedge fab_clk);
        fab_rst_n = 1'b1;
        if (first_access) begin
            ahb_raw(1'b1, REG_IRQ_ENABLE, 32'h3, 3'd2, 1'b1, rdata, resp);
            if (resp != RESP_OKAY)
                fail("first AHB write after fabric reset refused");
            ahb_check(REG_IRQ_ENABLE, 32'h3);
            ahb_write(REG_IRQ_ENABLE, 32'h1);
        end else begin
            ahb_write(REG_IRQ_ENABLE, 32'h1);
        end
    endtask

    int starts_dropped = 0;

    // A frame whose START meets a fabric reset runs in full or not at all
    task automatic maybe_frame(input int frame);
        int start;
        int bursts;
        start = core_cycle;
        bursts = memory.bursts;
        while (core_cycle - start < 3000 && pixel_index == frame_begin(frame) && memory.bursts == bursts)
            @(posedge core_clk);
        if (pixel_index == frame_begin(frame) && memory.bursts == bursts) begin
            starts_dropped++;
            abandon_frame();
        end else begin
            wait_frame(frame);
        end
    endtask

    task automatic test_fab_reset();
        logic [31:0] rdata;
        int resp;
        power_on();

        // reset in mid-frame during a gain read that waits on the core
        expect_block(OP_FRAME);
        start_frame(0);
        wait_pixels(frame_end[0] / 3);
        fork
            ahb_raw(1'b0, GAIN_B + 13'd8, 32'h0, 3'd2, 1'b0, rdata, resp);
            begin
                @(posedge ahb_hsel);
                @(posedge fab_clk);
                @(posedge fab_clk);
                #0.4;
                fab_reset_pulse(1'b1);
            end
        join
        expect_block(OP_MARK);
        wait_frame(0);
        repeat (40) @(posedge fab_clk);
        ahb_write(REG_IRQ_STATUS, 32'h3);
        ahb_read(REG_FRAME_COUNT, rdata);
        frames_counted = rdata;

        // configuration rewritten after the reset
        wait_idle();
        expect_block(OP_FRAME);
        run_frame();

        // Fabric reset swept across the START transfer and the core's load
        // in 0.6 ns steps from its address phase. Each START must either
        // run its frame in full or be dropped.
        for (int offset = 0; offset < 10; offset++) begin
            int frame;
            wait_idle();
            expect_block(OP_FRAME);
            frame = frames_scheduled - 1;
            fork
                ahb_raw(1'b1, REG_CTRL, 32'h1, 3'd2, 1'b0, rdata, resp);
                begin
                    @(posedge ahb_hsel);
                    @(posedge fab_clk);
                    #(0.4 + 0.6 * offset);
                    fab_reset_pulse(1'b0);
                end
            join
            stage_images();
            maybe_frame(frame);
            wait_memory_idle();
        end
        $display("fabric reset during START: %0d of 10 frames dropped", starts_dropped);

        wait_idle();
        ahb_write(REG_IRQ_STATUS, 32'h3);
        ahb_read(REG_FRAME_COUNT, rdata);
        frames_counted = rdata;
        run_remaining();
    endtask

    // ========================================================================
    // Run: both_resets
    // ========================================================================

    task automatic both_resets_pulse();
        logic [31:0] rdata;
        int resp;
        #0.2;
        core_rst_n = 1'b0;
        fab_rst_n = 1'b0;
        after_fab_reset();
        #0.001;
        if (axi_arvalid !== 1'b0 || axi_rready !== 1'b0 || px_valid !== 1'b0)
            fail("core port not low at once on reset assertion");
        if (frame_checked < frames_scheduled && pixel_index != frame_begin(frame_checked))
            abandon_frame();
        #(RESET_NS);
        @(negedge fab_clk);
        fab_rst_n = 1'b1;
        core_rst_n = 1'b1;
        ahb_raw(1'b1, REG_IRQ_ENABLE, 32'h1, 3'd2, 1'b1, rdata, resp);
        if (resp != RESP_OKAY)
            fail("first AHB write after both resets refused");
        wait_core_ready();
    endtask

    // No transfer may follow a reset that cut a START or a frame done
    task automatic expect_quiet(input int cycles);
        int start;
        int bursts;
        logic [31:0] rdata;
        start = core_cycle;
        bursts = memory.bursts;
        while (core_cycle - start < cycles) begin
            @(posedge core_clk);
            if (px_valid)
                fail("pixel after both resets");
        end
        if (memory.bursts != bursts)
            fail("burst after both resets");
        ahb_read(REG_STATUS, rdata);
        if (rdata[3:0] != 4'b0000)
            fail($sformatf("STATUS %h after both resets", rdata));
        ahb_check(REG_IRQ_STATUS, 32'h0);
        ahb_check(REG_FRAME_COUNT, 32'h0);
    endtask

    task automatic test_both_resets();
        logic [31:0] rdata;
        logic [31:0] value;
        logic [31:0] held;
        int resp;
        int length;
        int start;
        power_on();

        // length of a gain write crossing
        start = fab_cycle;
        ahb_write(GAIN_B, 32'h0ABC_DEF0);
        length = fab_cycle - start;
        held = 32'h0ABC_DEF0;
        $display("gain write takes %0d fabric cycles", length);

        // resets in every cycle of a gain write crossing
        for (int offset = 0; offset <= length + 1; offset++) begin
            value = 32'h0100_0000 + offset;
            fork
                ahb_raw(1'b1, GAIN_B, value, 3'd2, 1'b0, rdata, resp);
                begin
                    @(posedge ahb_hsel);
                    repeat (offset) @(posedge fab_clk);
                    #0.4;
                    both_resets_pulse();
                end
            join
            ahb_read(GAIN_B, rdata);
            if (rdata !== held && rdata !== value)
                fail($sformatf("gain word %h after reset at cycle %0d of its write; %h or %h expected",
                               rdata, offset, held, value));
            held = rdata;
        end
        ahb_write(GAIN_B, gain_init[256]);

        // resets in every cycle of the START crossing
        for (int offset = 0; offset < 12; offset++) begin
            ahb_write(REG_WIN_SIZE, 32'h0008_0010);
            fork
                ahb_raw(1'b1, REG_CTRL, 32'h1, 3'd2, 1'b0, rdata, resp);
                begin
                    @(posedge ahb_hsel);
                    repeat (offset) @(posedge fab_clk);
                    #0.4;
                    both_resets_pulse();
                end
            join
            expect_quiet(400);
        end

        // resets in every cycle of the frame done crossing
        for (int offset = 0; offset < 6; offset++) begin
            int frame;
            wait_idle();
            expect_block(OP_FRAME);
            frame = frames_scheduled - 1;
            start_frame(frame);
            wait_frame(frame);
            repeat (offset * 2) @(posedge core_clk);
            both_resets_pulse();
            expect_quiet(200);
        end

        run_remaining();
    endtask

    // ========================================================================
    // Run: start_rewrite
    // ========================================================================

    task automatic test_start_rewrite();
        logic [31:0] rdata;
        int resp;
        power_on();

        // second START back to back with the first
        expect_block(OP_FRAME);
        xfer_add(1'b1, REG_CTRL, 32'h1, 1'b0);
        xfer_add(1'b1, REG_CTRL, 32'h1, 1'b0);
        ahb_run(1'b0, 1'b0);
        if (xfer_resp[0] != RESP_OKAY || xfer_resp[1] != RESP_ERROR)
            fail($sformatf("START then START: responses %0d %0d, expected OKAY then ERROR",
                           xfer_resp[0], xfer_resp[1]));
        xfer_count = 0;
        frame_start_cycle[0] = xfer_done_core_cycle;
        stage_images();

        // the next frame's registers, written at once
        expect_block(OP_FRAME);
        ahb_read(REG_STATUS, rdata);
        $display("STATUS after rewrite %h", rdata);
        start_frame(1);
        if (pixel_index > frame_end[0] / 2)
            fail("bench: second START taken after half of the first frame");

        // registers of the frame after, then a START refused while pending
        expect_block(OP_MARK);
        ahb_read(REG_STATUS, rdata);
        if (rdata[STATUS_START_PENDING]) begin
            ahb_raw(1'b1, REG_CTRL, 32'h1, 3'd2, 1'b0, rdata, resp);
            if (resp != RESP_ERROR)
                fail("START accepted while another START is pending");
        end else begin
            fail("bench: second START not pending while the first frame runs");
        end
        wait_frame(0);
        check_frame_done();
        wait_frame(1);
        check_frame_done();

        // unmapped addresses and sizes other than a word
        ahb_raw(1'b0, 13'h018, 32'h0, 3'd2, 1'b0, rdata, resp);
        if (resp != RESP_ERROR)
            fail("read of unmapped 0x018 not ERROR");
        ahb_raw(1'b1, 13'h300, 32'h5, 3'd2, 1'b0, rdata, resp);
        if (resp != RESP_ERROR)
            fail("write of unmapped 0x300 not ERROR");
        ahb_raw(1'b1, REG_MODE, 32'h7, 3'd1, 1'b0, rdata, resp);
        if (resp != RESP_ERROR)
            fail("halfword write not ERROR");
        ahb_raw(1'b1, REG_MODE + 13'd2, 32'h7, 3'd2, 1'b0, rdata, resp);
        if (resp != RESP_ERROR)
            fail("misaligned write not ERROR");
        ahb_raw(1'b1, REG_ID, 32'h7, 3'd2, 1'b0, rdata, resp);
        if (resp != RESP_ERROR)
            fail("write to ID not ERROR");
        ahb_raw(1'b1, REG_FRAME_COUNT, 32'h7, 3'd2, 1'b0, rdata, resp);
        if (resp != RESP_ERROR)
            fail("write to FRAME_COUNT not ERROR");
        ahb_raw(1'b0, 13'h058, 32'h0, 3'd2, 1'b0, rdata, resp);
        if (resp != RESP_ERROR)
            fail("read of camera offset 0x18 not ERROR");
        ahb_raw(1'b0, 13'h1000, 32'h0, 3'd2, 1'b0, rdata, resp);
        if (resp != RESP_ERROR)
            fail("read of 0x1000 not ERROR");
        ahb_check(REG_MODE, mirror[REG_MODE >> 2]);
        ahb_check(REG_ID, ID_VALUE);
        ahb_check(REG_FRAME_COUNT, 32'd2);
        run_remaining();
    endtask

    // ========================================================================
    // Run: gain_access
    // ========================================================================

    task automatic test_gain_access();
        logic [31:0] status;
        power_on();

        // reads and writes while the corrector fetches corners
        expect_block(OP_FRAME);
        splice_check = 1'b1;
        start_frame(0);
        wait_pixels(16);
        expect_block(OP_MARK);
        wait_pixels(frame_end[0] / 2);
        expect_block(OP_MARK);
        if (frame_checked != 0 || pixel_index > frame_end[0] - 128)
            fail("bench: gain write during the frame came too late");
        wait_frame(0);
        check_frame_done();
        if (!splice_switched)
            fail("gain write during the frame never reached the output");
        else
            $display("gain write reached the output at pixel %0d", splice_index);
        splice_check = 1'b0;

        // reads and writes during the exposure rewrite
        wait_idle();
        expect_block(OP_FRAME);
        start_frame(1);
        wait_frame(1);
        ahb_read(REG_STATUS, status);
        $display("STATUS at the last pixel %h", status);
        expect_block(OP_MARK);
        $display("FIGURE ahb_gain_wait_cycles %0d", ahb_gain_wait_max);
        if (ahb_gain_wait_max > 200)
            fail($sformatf("gain access held %0d cycles", ahb_gain_wait_max));
        check_frame_done();
        run_remaining();
    endtask

    // ========================================================================
    // Run: pending_hit
    // ========================================================================

    task automatic test_pending_hit();
        power_on();
        wait_idle();
        expect_block(OP_FRAME);
        run_frame();
        wait_idle();
        memory.ar_throttle = 30;
        expect_block(OP_FRAME);
        run_frame();
        memory.ar_throttle = 0;
        run_remaining();
    endtask

    // ========================================================================
    // Run: new_image
    // ========================================================================

    // Frame done pulse, frame end seen by the start logic, two idle
    // cycles, load, walker start, and 57 cycles from the walker to the port
    localparam int PENDING_GAP = 63;

    task automatic test_new_image();
        int span;
        int bursts;
        int gap;
        power_on();
        for (int frame = 0; frame < 5; frame++) begin
            wait_idle();
            expect_block(OP_FRAME);
            if (frame < 4)
                run_frame();
            else
                start_frame(frame);
        end

        // The last frame is started while the one before runs, on the tiles
        // that that frame fetches.
        expect_block(OP_FRAME);
        span = count_span;
        count_span = 0;
        start_frame(5);
        if (frame_checked != 4)
            fail("bench: last START not taken while the frame before runs");
        wait_frame(4);
        bursts = memory.bursts;
        check_frame_done();
        wait_frame(5);
        check_resident(5, span, bursts);
        gap = frame_first_cycle[5] - frame_last_cycle[4];
        if (gap != PENDING_GAP)
            fail($sformatf("first pixel %0d cycles after the last pixel of the frame before, expected %0d",
                           gap, PENDING_GAP));
        check_frame_done();
        run_remaining();
    endtask

    // ========================================================================
    // Run: gain_corner
    // ========================================================================

    task automatic test_gain_corner();
        logic [31:0] rdata;
        int start;
        power_on();

        // a beat with SLVERR still fills its tile and raises AXI_ERROR
        ahb_write(REG_IRQ_ENABLE, 32'h2);
        expect_block(OP_FRAME);
        memory.error_beat = 40;
        start_frame(0);
        start = fab_cycle;
        while (!irq && fab_cycle - start < 4000)
            @(posedge fab_clk);
        if (!irq)
            fail("no AXI error interrupt");
        ahb_read(REG_IRQ_STATUS, rdata);
        if (rdata[1] !== 1'b1)
            fail($sformatf("IRQ_STATUS %h after a SLVERR beat", rdata));
        ahb_write(REG_IRQ_STATUS, 32'h2);
        ahb_write(REG_IRQ_ENABLE, 32'h1);
        wait_frame(0);
        check_frame_done();

        // frames up to the sweep with random px_ready
        ready_mode = READY_RANDOM;
        forever begin
            int op;
            wait_idle();
            run_block(op);
            if (op == OP_MARK)
                break;
            if (op != OP_FRAME) begin
                fail($sformatf("case file out of step: code %0d where a frame was expected", op));
                finish_run();
            end
            run_frame();
        end
        ready_mode = READY_ALWAYS;
        axi_error_sweep();
        run_remaining();
    endtask

    // ========================================================================
    // Run: size_check
    // ========================================================================

    // Reset section and reset kinds
    localparam int RESET_SECTION = 'h100;
    localparam int RESET_FABRIC  = 0;
    localparam int RESET_CORE    = 1;
    localparam int RESET_BOTH    = 2;

    bit refusal_done = 1'b0;

    // Nothing may follow a refused START: no burst, no pixel, no handshake,
    // and irq holds its level (irq_level 0 or 1, -1 for either).
    task automatic expect_no_start(input int cycles, input int irq_level);
        logic [31:0] status;
        int start;
        int bursts;
        start = core_cycle;
        bursts = memory.bursts;
        while (core_cycle - start < cycles) begin
            @(posedge core_clk);
            if (axi_arvalid)
                fail("axi_arvalid after a refused START");
            if (px_valid)
                fail("pixel after a refused START");
            if (irq_level >= 0 && irq !== irq_level[0])
                fail($sformatf("irq %b after a refused START, expected %0d", irq, irq_level));
        end
        if (memory.bursts != bursts)
            fail("burst after a refused START");
        ahb_read(REG_STATUS, status);
        if (status[3:0] != 4'b0000)
            fail($sformatf("STATUS %h after a refused START", status));
    endtask

    task automatic test_size_check();
        logic [31:0] status;
        logic [31:0] events;
        int start;
        power_on();

        // refused START while frame 0 runs
        expect_block(OP_FRAME);
        start_frame(0);
        wait_pixels(16);
        expect_block(OP_MARK);
        ahb_read(REG_STATUS, status);
        if (status[1:0] != 2'b01)
            fail($sformatf("bench: STATUS %h before the refused START, frame 0 not running alone", status));
        expect_block(OP_MARK);
        ahb_read(REG_STATUS, status);
        if (status[STATUS_START_PENDING])
            fail("START_PENDING set by a refused START while a frame runs");
        if (frame_checked != 0 || !status[STATUS_FRAME_BUSY])
            fail("bench: frame 0 ended before the refused START");
        wait_frame(0);
        wait_memory_idle();
        expect_no_start(400, -1);

        // frame done left pending through the first two refusals
        start = fab_cycle;
        while (!irq && fab_cycle - start < 400)
            @(posedge fab_clk);
        if (!irq)
            fail("no frame done interrupt");
        frames_counted++;
        ahb_check(REG_IRQ_STATUS, 32'h1);
        ahb_check(REG_FRAME_COUNT, frames_counted);

        // refused STARTs on an idle core, each size field empty alone
        for (int number = 0; number < 4; number++) begin
            if (number == 2) begin
                ahb_write(REG_IRQ_STATUS, 32'h1);
                repeat (2) @(posedge fab_clk);
            end
            events = number < 2 ? 32'h1 : 32'h0;
            expect_block(OP_MARK);
            expect_block(OP_MARK);
            expect_no_start(400, events);
            ahb_check(REG_IRQ_STATUS, events);
            ahb_check(REG_IRQ_ENABLE, 32'h1);
            ahb_check(REG_FRAME_COUNT, frames_counted);
            ahb_check(REG_CTRL, 32'h0);
            ahb_check(REG_ID, ID_VALUE);
        end

        // STARTs from the case file: one right after a refused one, the
        // smallest images, the size sweep and a size write right before
        // START for each field
        forever begin
            int op;
            wait_idle();
            run_block(op);
            if (op == OP_MARK)
                break;
            if (op != OP_FRAME) begin
                fail($sformatf("case file out of step: code %0d where a frame was expected", op));
                finish_run();
            end
            run_case_frame();
        end
        if (steps[step_pointer - 1][31:0] != RESET_SECTION) begin
            fail("case file out of step: reset section expected");
            finish_run();
        end

        // resets during a refused START
        for (int kind = RESET_FABRIC; kind <= RESET_BOTH; kind++)
            for (int cycle = 1; cycle <= 3; cycle++)
                refusal_reset(kind, cycle, kind * 3 + cycle - 1);
        expect_block(OP_END);
        wait_memory_idle();
        expect_no_start(400, 0);
    endtask

    // Frame of the START taken in the last block
    task automatic run_case_frame();
        int frame;
        frame = frames_scheduled - 1;
        frame_start_cycle[frame] = start_core_cycle;
        wait_frame(frame);
        check_frame_done();
    endtask

    task automatic expect_mark(input int number);
        int op;
        run_block(op);
        if (op != OP_MARK || steps[step_pointer - 1][31:0] != number) begin
            fail($sformatf("case file out of step: code %0d where mark %0h was expected", op, number));
            finish_run();
        end
    endtask

    // ========================================================================
    // Resets during a refused START
    // ========================================================================

    function automatic string response_name(input int resp);
        if (resp == RESP_OKAY)
            return "OKAY";
        if (resp == RESP_ERROR)
            return "ERROR";
        return "cut by the reset";
    endfunction

    // The reset is asserted 0.4 ns into cycle 1 (the wait state), 2 or 3
    // (the two ERROR cycles) of a START refused for an empty size, and held
    // for the minimum length. A fabric reset cuts the response short, so
    // the cycles seen before it must begin the refusal's 00 01 11.
    task automatic refusal_reset(input int kind, input int cycle, input int number);
        string       name;
        bit          fabric;
        bit          core;
        logic [1:0]  response;
        logic [31:0] status;
        logic [31:0] rdata;
        int          resp;
        int          op;
        int          bursts;
        int          refusal_resp;
        int          refusal_cycles;
        logic [7:0]  refusal_trace;
        int          first_cycles;
        realtime     asserted;
        fabric = kind != RESET_CORE;
        core = kind != RESET_FABRIC;
        if (kind == RESET_FABRIC)
            name = "fabric";
        else if (kind == RESET_CORE)
            name = "core";
        else
            name = "fabric and core";
        name = $sformatf("%s reset from cycle %0d of a refused START", name, cycle);

        wait_idle();
        expect_mark(RESET_SECTION + 'h10 + number);
        bursts = memory.bursts;

        refusal_done = 1'b0;
        fork
            begin
                expect_mark(RESET_SECTION + 'h20 + number);
                refusal_resp = xfer_resp[0];
                refusal_cycles = xfer_cycles[0];
                refusal_trace = xfer_trace[0];
                refusal_done = 1'b1;
            end
            begin
                @(posedge ahb_hsel);
                repeat (cycle) @(posedge fab_clk);
                #0.4;
                response = cycle == 1 ? 2'b00 : cycle == 2 ? 2'b01 : 2'b11;
                if ({ahb_hreadyout, ahb_hresp} !== response)
                    fail($sformatf("%s: {hreadyout, hresp} %b%b at the reset, expected %b", name,
                                   ahb_hreadyout, ahb_hresp, response));
                if (fabric)
                    fab_rst_n = 1'b0;
                if (core)
                    core_rst_n = 1'b0;
                asserted = $realtime;
                if (fabric) begin
                    after_fab_reset();
                    for (int count = 1; count <= 16; count++) begin
                        fab_edge();
                        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
                            fail($sformatf("%s: hreadyout %b hresp %b after fab_clk edge %0d of the reset",
                                           name, ahb_hreadyout, ahb_hresp, count));
                    end
                end else begin
                    repeat (3) @(posedge fab_clk);
                    wait (refusal_done);
                    ahb_read(REG_STATUS, status);
                    if (!status[STATUS_CORE_IN_RESET] || status[STATUS_START_PENDING])
                        fail($sformatf("%s: STATUS %h during the reset", name, status));
                end
                wait (refusal_done);
                if ($realtime < asserted + RESET_NS)
                    #(asserted + RESET_NS - $realtime);
                fab_rst_n = 1'b1;
                core_rst_n = 1'b1;
            end
        join

        // response cut by a fabric reset
        if (fabric && (refusal_resp != RESP_RESET || refusal_cycles != cycle - 1
                       || (cycle == 2 && refusal_trace[1:0] != 2'b00)
                       || (cycle == 3 && refusal_trace[3:0] != 4'b00_01)))
            fail($sformatf("%s: START %s after %0d cycles of {hreadyout, hresp} %b, expected %0d cycles of 00 01 11",
                           name, response_name(refusal_resp), refusal_cycles, refusal_trace[3:0], cycle - 1));

        // first transfer, in the first cycle after the reset
        if (fabric) begin
            ahb_raw(1'b1, REG_IRQ_ENABLE, 32'h1, 3'd2, 1'b1, rdata, resp);
            if (resp != RESP_OKAY || xfer_cycles[0] != 3 || xfer_trace[0][5:0] != 6'b00_00_10)
                fail($sformatf("%s: first transfer %s after %0d cycles of {hreadyout, hresp} %b, expected OKAY after 2 wait states",
                               name, response_name(resp), xfer_cycles[0], xfer_trace[0][5:0]));
            first_cycles = xfer_cycles[0];
            ahb_check(REG_IRQ_ENABLE, 32'h1);
        end else begin
            ahb_raw(1'b0, REG_STATUS, 32'h0, 3'd2, 1'b1, status, resp);
            first_cycles = xfer_cycles[0];
            if (resp != RESP_OKAY || xfer_cycles[0] != 1)
                fail($sformatf("%s: first transfer %s after %0d cycles, expected OKAY at once", name,
                               response_name(resp), xfer_cycles[0]));
            else if (status[STATUS_START_PENDING] || status[STATUS_FRAME_BUSY])
                fail($sformatf("%s: STATUS %h in the first transfer", name, status));
        end
        if (core)
            wait_core_ready();

        // nothing staged or started, registers as the case file gives them
        expect_no_start(400, 0);
        if (memory.bursts != bursts)
            fail($sformatf("%s: %0d bursts", name, memory.bursts - bursts));
        ahb_check(REG_IRQ_STATUS, 32'h0);
        ahb_check(REG_FRAME_COUNT, frames_counted);
        ahb_check(REG_CTRL, 32'h0);
        expect_mark(RESET_SECTION + 'h30 + number);
        $display("%s: START %s after %0d cycles, first transfer after the reset %0d cycles",
                 name, response_name(refusal_resp), refusal_cycles, first_cycles);

        // a legal START runs its frame
        wait_idle();
        run_block(op);
        if (op != OP_FRAME) begin
            fail($sformatf("case file out of step: code %0d where a frame was expected", op));
            finish_run();
        end
        run_case_frame();
    endtask

    // ========================================================================
    // Run selection and watchdog
    // ========================================================================

    // Each run is a process of its own, which keeps the compiled bench small
    // enough to build in parallel.
    bit test_go = 1'b0;

    task automatic end_of_run();
        if (frame_checked != frames_scheduled || pixel_index != frame_begin(frames_scheduled))
            fail($sformatf("%0d of %0d frames checked", frame_checked, frames_scheduled));
        finish_run();
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        load_case();
        #0.001;
        test_go = 1'b1;
    end

    initial begin
        @(posedge test_go);
        if (test_name == "workload") begin
            test_workload();
            end_of_run();
        end
    end

    initial begin
        @(posedge test_go);
        if (test_name == "backpressure") begin
            test_backpressure();
            end_of_run();
        end
    end

    initial begin
        @(posedge test_go);
        if (test_name == "core_reset") begin
            test_core_reset();
            end_of_run();
        end
    end

    initial begin
        @(posedge test_go);
        if (test_name == "fab_reset") begin
            test_fab_reset();
            end_of_run();
        end
    end

    initial begin
        @(posedge test_go);
        if (test_name == "both_resets") begin
            test_both_resets();
            end_of_run();
        end
    end

    initial begin
        @(posedge test_go);
        if (test_name == "start_rewrite") begin
            test_start_rewrite();
            end_of_run();
        end
    end

    initial begin
        @(posedge test_go);
        if (test_name == "gain_access") begin
            test_gain_access();
            end_of_run();
        end
    end

    initial begin
        @(posedge test_go);
        if (test_name == "refill") begin
            ready_mode = READY_LONG;
            power_on();
            run_remaining();
            end_of_run();
        end
    end

    initial begin
        @(posedge test_go);
        if (test_name == "pending_hit") begin
            test_pending_hit();
            end_of_run();
        end
    end

    initial begin
        @(posedge test_go);
        if (test_name == "new_image") begin
            test_new_image();
            end_of_run();
        end
    end

    initial begin
        @(posedge test_go);
        if (test_name == "gain_corner") begin
            test_gain_corner();
            end_of_run();
        end
    end

    initial begin
        @(posedge test_go);
        if (test_name == "size_check") begin
            test_size_check();
            end_of_run();
        end
    end

    initial begin
        #400000.0;
        fail("watchdog: run longer than 400 us");
        finish_run();
    end

    // ========================================================================
    // Verdict
    // ========================================================================

    initial begin
        @(finish_request);
        finishing = 1'b1;
        errors += memory.errors;
        $display("%s: %0d pixels in %0d frames, %0d bursts, %0d errors",
                 test_name, pixels_checked, frame_checked, memory.bursts, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s: %0d errors", test_name, errors);
        $finish;
    end

endmodule
