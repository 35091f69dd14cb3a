// ============================================================================
// dwu_ahb_regs.v
// AHB-Lite slave, register file and frame staging set
// ============================================================================

module dwu_ahb_regs (
    input  wire         fab_clk,
    input  wire         fab_rst_n,
    input  wire         fab_rst_n_sync,

    // AHB-Lite slave
    input  wire         ahb_hsel,
    input  wire [12:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    output reg  [31:0]  ahb_hrdata,
    output reg          irq,

    // Frame start and status, fab_clk side of the crossing
    output wire         start_request,
    input  wire         start_pending,
    input  wire         core_in_reset,
    input  wire         frame_busy,
    input  wire         exposure_busy,
    input  wire         frame_done,
    input  wire         axi_error,

    // Gain grid access, fab_clk side of the crossing
    output wire         gain_valid,
    output wire         gain_cam,
    output wire [7:0]   gain_index,
    output wire         gain_write,
    output wire [29:0]  gain_wdata,
    input  wire         gain_done,
    input  wire         gain_fail,
    input  wire [29:0]  gain_rdata,

    // Staging set
    output wire [12:0]  cfg_win_x0,
    output wire [11:0]  cfg_win_y0,
    output wire [13:0]  cfg_win_w,
    output wire [12:0]  cfg_win_h,
    output wire [12:0]  cfg_seam0,
    output wire [12:0]  cfg_seam1,
    output wire         cfg_keep_tiles,
    output wire         cfg_exp_en,
    output wire         cfg_two_probes,
    output wire [9:0]   cfg_exp_step,
    output wire [255:0] cfg_exp_cell,
    output wire [39:0]  cfg_cam0_base,
    output wire [15:0]  cfg_cam0_pitch,
    output wire [11:0]  cfg_cam0_width,
    output wire [11:0]  cfg_cam0_height,
    output wire [15:0]  cfg_cam0_cx,
    output wire [15:0]  cfg_cam0_cy,
    output wire [15:0]  cfg_cam0_gscale_x,
    output wire [15:0]  cfg_cam0_gscale_y,
    output wire [161:0] cfg_cam0_m,
    output wire [95:0]  cfg_cam0_k,
    output wire [39:0]  cfg_cam1_base,
    output wire [15:0]  cfg_cam1_pitch,
    output wire [11:0]  cfg_cam1_width,
    output wire [11:0]  cfg_cam1_height,
    output wire [15:0]  cfg_cam1_cx,
    output wire [15:0]  cfg_cam1_cy,
    output wire [15:0]  cfg_cam1_gscale_x,
    output wire [15:0]  cfg_cam1_gscale_y,
    output wire [161:0] cfg_cam1_m,
    output wire [95:0]  cfg_cam1_k
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam [31:0] BLOCK_ID        = 32'h4457_0100;

    localparam [10:0] WORD_ID         = 11'h000;
    localparam [10:0] WORD_CTRL       = 11'h001;
    localparam [10:0] WORD_STATUS     = 11'h002;
    localparam [10:0] WORD_IRQ_STATUS = 11'h003;
    localparam [10:0] WORD_IRQ_ENABLE = 11'h004;
    localparam [10:0] WORD_FRAMES     = 11'h005;
    localparam [10:0] WORD_MODE       = 11'h008;
    localparam [10:0] WORD_WIN_ORIGIN = 11'h009;
    localparam [10:0] WORD_WIN_SIZE   = 11'h00A;
    localparam [10:0] WORD_SEAM_COLS  = 11'h00B;
    localparam [10:0] WORD_EXP_STEP   = 11'h00C;
    localparam [10:0] WORD_CAM_FIRST  = 11'h010;
    localparam [10:0] WORD_CAM_END    = 11'h050;

    localparam [4:0]  OFF_BASE_LO     = 5'd0;
    localparam [4:0]  OFF_BASE_HI     = 5'd1;
    localparam [4:0]  OFF_PITCH       = 5'd2;
    localparam [4:0]  OFF_SIZE        = 5'd3;
    localparam [4:0]  OFF_CENTRE      = 5'd4;
    localparam [4:0]  OFF_GAIN_SCALE  = 5'd5;
    localparam [4:0]  OFF_MATRIX      = 5'd8;
    localparam [4:0]  OFF_MATRIX_LAST = 5'd16;
    localparam [4:0]  OFF_K           = 5'd20;
    localparam [4:0]  OFF_K_LAST      = 5'd23;

    // Reset values, full 8K frame and two 2880 x 2880 equidistant cameras
    localparam [13:0] RESET_WIN_W     = 14'd7680;
    localparam [12:0] RESET_WIN_H     = 13'd3840;
    localparam [12:0] RESET_SEAM0     = 13'd1920;
    localparam [12:0] RESET_SEAM1     = 13'd5760;
    localparam [9:0]  RESET_EXP_STEP  = 10'd4;
    localparam [9:0]  RESET_PITCH     = 10'd180;
    localparam [11:0] RESET_SIZE      = 12'd2880;
    localparam [15:0] RESET_CENTRE    = 16'd23032;
    localparam [15:0] RESET_GSCALE    = 16'd341;
    localparam [17:0] M_ONE           = 18'h10000;
    localparam [17:0] M_MINUS_ONE     = 18'h30000;
    localparam [17:0] M_ZERO          = 18'h00000;
    localparam [23:0] RESET_K1        = 24'h311C55;
    localparam [23:0] K_ZERO          = 24'h000000;

    // Seam cells of the default cameras, entry 31 first
    localparam [255:0] RESET_EXP_CELL = 256'hD6C3B28161322316D8CBBC8D6D3C2B18D8CBBC8D6D3C2B18D6C3B28161322316;

    localparam [323:0] RESET_M = {M_MINUS_ONE, M_ZERO, M_ZERO,
                                  M_ZERO, M_ONE, M_ZERO,
                                  M_ZERO, M_ZERO, M_MINUS_ONE,
                                  M_ONE, M_ZERO, M_ZERO,
                                  M_ZERO, M_ONE, M_ZERO,
                                  M_ZERO, M_ZERO, M_ONE};
    localparam [191:0] RESET_K = {K_ZERO, K_ZERO, K_ZERO, RESET_K1,
                                  K_ZERO, K_ZERO, K_ZERO, RESET_K1};

    // Bus states, coded as {hresp, ~hreadyout}
    localparam [1:0]  ST_READY        = 2'b00;
    localparam [1:0]  ST_WAIT         = 2'b01;
    localparam [1:0]  ST_ERROR_FIRST  = 2'b11;
    localparam [1:0]  ST_ERROR_LAST   = 2'b10;

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------
    function access_legal;
        input [10:0] word;
        input        write;
        reg   [4:0]  offset;
        begin
            offset = word[4:0] - WORD_CAM_FIRST[4:0];
            access_legal = 1'b0;
            if (word == WORD_ID || word == WORD_STATUS || word == WORD_FRAMES)
                access_legal = !write;
            if (word == WORD_CTRL || word == WORD_IRQ_STATUS || word == WORD_IRQ_ENABLE)
                access_legal = 1'b1;
            if (word >= WORD_MODE && word <= WORD_EXP_STEP)
                access_legal = 1'b1;
            if (word >= WORD_CAM_FIRST && word < WORD_CAM_END) begin
                if (offset <= OFF_GAIN_SCALE)
                    access_legal = 1'b1;
                if (offset >= OFF_MATRIX && offset <= OFF_MATRIX_LAST)
                    access_legal = 1'b1;
                if (offset >= OFF_K && offset <= OFF_K_LAST)
                    access_legal = 1'b1;
            end
            if (word[10:5] == 6'b000100)
                access_legal = 1'b1;
            if (word[10:9] == 2'b01)
                access_legal = 1'b1;
        end
    endfunction

    wire [10:0] address_word = ahb_haddr[12:2];
    wire        address_ok   = access_legal(address_word, ahb_hwrite) && ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;
    wire        address_gain = address_word[10:9] == 2'b01;
    wire        address_ctrl = address_word == WORD_CTRL && ahb_hwrite;
    wire        accept       = ahb_hsel && ahb_hready && ahb_htrans[1];

    // ------------------------------------------------------------------------
    // Data phase, released by the bus reset pin
    // ------------------------------------------------------------------------
    // The bus side leaves reset on the first edge with fab_rst_n high, so a
    // transfer in that cycle is taken. Its data phase then waits with
    // hreadyout low until the register file's own reset has released.
    reg  [1:0]  state;
    reg         data_active;
    reg         data_write;
    reg         data_gain;
    reg         data_ctrl;
    reg  [10:0] data_word;

    wire size_empty;
    wire start_refused = ahb_hwdata[0] && (start_pending || core_in_reset || size_empty);

    always @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            state <= ST_READY;
            data_active <= 1'b0;
            data_write <= 1'b0;
            data_gain <= 1'b0;
            data_ctrl <= 1'b0;
            data_word <= 11'd0;
        end else begin
            case (state)
                ST_READY, ST_ERROR_LAST: begin
                    if (accept) begin
                        data_active <= 1'b1;
                        data_write <= ahb_hwrite;
                        data_gain <= address_gain;
                        data_ctrl <= address_ctrl;
                        data_word <= address_word;
                        if (!address_ok)
                            state <= ST_ERROR_FIRST;
                        else if (address_gain && core_in_reset)
                            state <= ST_ERROR_FIRST;
                        else if (address_gain || address_ctrl || !fab_rst_n_sync)
                            state <= ST_WAIT;
                        else
                            state <= ST_READY;
                    end else begin
                        data_active <= 1'b0;
                        state <= ST_READY;
                    end
                end

                ST_WAIT: begin
                    if (fab_rst_n_sync) begin
                        if (data_gain) begin
                            if (gain_fail)
                                state <= ST_ERROR_FIRST;
                            else if (gain_done)
                                state <= ST_READY;
                        end else if (data_ctrl && start_refused) begin
                            state <= ST_ERROR_FIRST;
                        end else begin
                            state <= ST_READY;
                        end
                    end
                end

                default: begin
                    state <= ST_ERROR_LAST;
                end
            endcase
        end
    end

    assign ahb_hreadyout = !state[0];
    assign ahb_hresp     = state[1];

    wire register_write = state == ST_READY && data_active && data_write && !data_gain && !data_ctrl && fab_rst_n_sync;
    wire start_accept   = state == ST_WAIT && data_ctrl && fab_rst_n_sync && ahb_hwdata[0] && !start_pending && !core_in_reset &&
                          !size_empty;

    assign start_request = start_accept;

    assign gain_valid = state == ST_WAIT && data_gain && fab_rst_n_sync;
    assign gain_cam   = data_word[8];
    assign gain_index = data_word[7:0];
    assign gain_write = data_write;
    assign gain_wdata = ahb_hwdata[29:0];

    // Decode of the data phase word
    wire [5:0]  data_camera_word = data_word[5:0] - WORD_CAM_FIRST[5:0];
    wire        data_in_camera   = data_word >= WORD_CAM_FIRST && data_word < WORD_CAM_END;
    wire        data_camera      = data_camera_word[5];
    wire [4:0]  data_offset      = data_camera_word[4:0];
    wire        data_in_cell     = data_word[10:5] == 6'b000100;
    wire [4:0]  data_cell        = data_word[4:0];
    wire [3:0]  data_matrix      = data_offset[3:0] - OFF_MATRIX[3:0];
    wire [1:0]  data_k           = data_offset[1:0];
    wire [4:0]  matrix_slot      = data_camera ? 5'd9 + {1'b0, data_matrix} : {1'b0, data_matrix};
    wire [2:0]  k_slot           = {data_camera, data_k};

    // SEQ and NONSEQ are treated alike
    wire        unused_htrans    = ahb_htrans[0];

    // ------------------------------------------------------------------------
    // Live registers
    // ------------------------------------------------------------------------
    reg  [2:0]   live_mode;
    reg  [12:0]  live_win_x0;
    reg  [11:0]  live_win_y0;
    reg  [13:0]  live_win_w;
    reg  [12:0]  live_win_h;
    reg  [12:0]  live_seam0;
    reg  [12:0]  live_seam1;
    reg  [9:0]   live_exp_step;
    reg  [255:0] live_exp_cell;
    reg  [67:0]  live_base;
    reg  [19:0]  live_pitch;
    reg  [23:0]  live_width;
    reg  [23:0]  live_height;
    reg  [31:0]  live_cx;
    reg  [31:0]  live_cy;
    reg  [31:0]  live_gscale_x;
    reg  [31:0]  live_gscale_y;
    reg  [323:0] live_m;
    reg  [191:0] live_k;
    integer      i;
    integer      c;

    // A camera image of zero width or height leaves the sampler's clamp range
    // empty, so a START with one is refused before it reaches the staging set.
    assign size_empty = live_width[11:0] == 12'd0 || live_width[23:12] == 12'd0 ||
                        live_height[11:0] == 12'd0 || live_height[23:12] == 12'd0;

    always @(posedge fab_clk) begin
        if (!fab_rst_n_sync) begin
            live_mode <= 3'b100;
            live_win_x0 <= 13'd0;
            live_win_y0 <= 12'd0;
            live_win_w <= RESET_WIN_W;
            live_win_h <= RESET_WIN_H;
            live_seam0 <= RESET_SEAM0;
            live_seam1 <= RESET_SEAM1;
            live_exp_step <= RESET_EXP_STEP;
            live_exp_cell <= RESET_EXP_CELL;
            live_base <= 68'd0;
            live_pitch <= {RESET_PITCH, RESET_PITCH};
            live_width <= {RESET_SIZE, RESET_SIZE};
            live_height <= {RESET_SIZE, RESET_SIZE};
            live_cx <= {RESET_CENTRE, RESET_CENTRE};
            live_cy <= {RESET_CENTRE, RESET_CENTRE};
            live_gscale_x <= {RESET_GSCALE, RESET_GSCALE};
            live_gscale_y <= {RESET_GSCALE, RESET_GSCALE};
            live_m <= RESET_M;
            live_k <= RESET_K;
        end else if (register_write) begin
            case (data_word)
                WORD_MODE: begin
                    live_mode <= ahb_hwdata[2:0];
                end
                WORD_WIN_ORIGIN: begin
                    live_win_x0 <= ahb_hwdata[12:0];
                    live_win_y0 <= ahb_hwdata[27:16];
                end
                WORD_WIN_SIZE: begin
                    live_win_w <= ahb_hwdata[13:0];
                    live_win_h <= ahb_hwdata[28:16];
                end
                WORD_SEAM_COLS: begin
                    live_seam0 <= ahb_hwdata[12:0];
                    live_seam1 <= ahb_hwdata[28:16];
                end
                WORD_EXP_STEP: begin
                    live_exp_step <= ahb_hwdata[9:0];
                end
                default: begin
                end
            endcase

            // Fields are written through decoded loops. A variable
            // part-select on the left becomes a negative-offset select in the
            // Yosys netlist, which Verilator treats as wholly out of range.
            if (data_in_cell)
                for (i = 0; i < 32; i = i + 1)
                    if (data_cell == i[4:0])
                        live_exp_cell[i * 8 +: 8] <= ahb_hwdata[7:0];

            if (data_in_camera) begin
                for (c = 0; c < 2; c = c + 1) begin
                    if (data_camera == c[0]) begin
                        case (data_offset)
                            OFF_BASE_LO: begin
                                live_base[c * 34 +: 26] <= ahb_hwdata[31:6];
                            end
                            OFF_BASE_HI: begin
                                live_base[c * 34 + 26 +: 8] <= ahb_hwdata[7:0];
                            end
                            OFF_PITCH: begin
                                live_pitch[c * 10 +: 10] <= ahb_hwdata[15:6];
                            end
                            OFF_SIZE: begin
                                live_width[c * 12 +: 12] <= ahb_hwdata[11:0];
                                live_height[c * 12 +: 12] <= ahb_hwdata[27:16];
                            end
                            OFF_CENTRE: begin
                                live_cx[c * 16 +: 16] <= ahb_hwdata[15:0];
                                live_cy[c * 16 +: 16] <= ahb_hwdata[31:16];
                            end
                            OFF_GAIN_SCALE: begin
                                live_gscale_x[c * 16 +: 16] <= ahb_hwdata[15:0];
                                live_gscale_y[c * 16 +: 16] <= ahb_hwdata[31:16];
                            end
                            default: begin
                            end
                        endcase
                    end
                end

                if (data_offset >= OFF_MATRIX && data_offset <= OFF_MATRIX_LAST)
                    for (i = 0; i < 18; i = i + 1)
                        if (matrix_slot == i[4:0])
                            live_m[i * 18 +: 18] <= ahb_hwdata[17:0];

                if (data_offset >= OFF_K && data_offset <= OFF_K_LAST)
                    for (i = 0; i < 8; i = i + 1)
                        if (k_slot == i[2:0])
                            live_k[i * 24 +: 24] <= ahb_hwdata[23:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Interrupt and frame counter
    // ------------------------------------------------------------------------
    reg  [1:0]  irq_status;
    reg  [1:0]  irq_enable;
    reg  [15:0] frame_count;

    wire irq_status_write = register_write && data_word == WORD_IRQ_STATUS;
    wire irq_enable_write = register_write && data_word == WORD_IRQ_ENABLE;

    // A new event in the cycle of a clearing write stays set
    always @(posedge fab_clk) begin
        if (!fab_rst_n_sync) begin
            irq_status <= 2'b00;
            irq_enable <= 2'b00;
            frame_count <= 16'd0;
            irq <= 1'b0;
        end else begin
            if (irq_status_write)
                irq_status <= (irq_status & ~ahb_hwdata[1:0]) | {axi_error, frame_done};
            else
                irq_status <= irq_status | {axi_error, frame_done};

            if (irq_enable_write)
                irq_enable <= ahb_hwdata[1:0];

            if (frame_done)
                frame_count <= frame_count + 16'd1;

            irq <= |(irq_status & irq_enable);
        end
    end

    // ------------------------------------------------------------------------
    // Staging set
    // ------------------------------------------------------------------------
    // No reset: the set is loaded only by START and read by the core only
    // after the START handshake, and a reset must not disturb a copy.
    reg  [2:0]   stage_mode;
    reg  [12:0]  stage_win_x0;
    reg  [11:0]  stage_win_y0;
    reg  [13:0]  stage_win_w;
    reg  [12:0]  stage_win_h;
    reg  [12:0]  stage_seam0;
    reg  [12:0]  stage_seam1;
    reg  [9:0]   stage_exp_step;
    reg  [255:0] stage_exp_cell;
    reg  [67:0]  stage_base;
    reg  [19:0]  stage_pitch;
    reg  [23:0]  stage_width;
    reg  [23:0]  stage_height;
    reg  [31:0]  stage_cx;
    reg  [31:0]  stage_cy;
    reg  [31:0]  stage_gscale_x;
    reg  [31:0]  stage_gscale_y;
    reg  [323:0] stage_m;
    reg  [191:0] stage_k;

    always @(posedge fab_clk) begin
        if (start_accept) begin
            stage_mode <= live_mode;
            stage_win_x0 <= live_win_x0;
            stage_win_y0 <= live_win_y0;
            stage_win_w <= live_win_w;
            stage_win_h <= live_win_h;
            stage_seam0 <= live_seam0;
            stage_seam1 <= live_seam1;
            stage_exp_step <= live_exp_step;
            stage_exp_cell <= live_exp_cell;
            stage_base <= live_base;
            stage_pitch <= live_pitch;
            stage_width <= live_width;
            stage_height <= live_height;
            stage_cx <= live_cx;
            stage_cy <= live_cy;
            stage_gscale_x <= live_gscale_x;
            stage_gscale_y <= live_gscale_y;
            stage_m <= live_m;
            stage_k <= live_k;
        end
    end

    assign cfg_keep_tiles    = stage_mode[0];
    assign cfg_exp_en        = stage_mode[1];
    assign cfg_two_probes    = stage_mode[2];
    assign cfg_win_x0        = stage_win_x0;
    assign cfg_win_y0        = stage_win_y0;
    assign cfg_win_w         = stage_win_w;
    assign cfg_win_h         = stage_win_h;
    assign cfg_seam0         = stage_seam0;
    assign cfg_seam1         = stage_seam1;
    assign cfg_exp_step      = stage_exp_step;
    assign cfg_exp_cell      = stage_exp_cell;
    assign cfg_cam0_base     = {stage_base[33:0], 6'd0};
    assign cfg_cam0_pitch    = {stage_pitch[9:0], 6'd0};
    assign cfg_cam0_width    = stage_width[11:0];
    assign cfg_cam0_height   = stage_height[11:0];
    assign cfg_cam0_cx       = stage_cx[15:0];
    assign cfg_cam0_cy       = stage_cy[15:0];
    assign cfg_cam0_gscale_x = stage_gscale_x[15:0];
    assign cfg_cam0_gscale_y = stage_gscale_y[15:0];
    assign cfg_cam0_m        = stage_m[161:0];
    assign cfg_cam0_k        = stage_k[95:0];
    assign cfg_cam1_base     = {stage_base[67:34], 6'd0};
    assign cfg_cam1_pitch    = {stage_pitch[19:10], 6'd0};
    assign cfg_cam1_width    = stage_width[23:12];
    assign cfg_cam1_height   = stage_height[23:12];
    assign cfg_cam1_cx       = stage_cx[31:16];
    assign cfg_cam1_cy       = stage_cy[31:16];
    assign cfg_cam1_gscale_x = stage_gscale_x[31:16];
    assign cfg_cam1_gscale_y = stage_gscale_y[31:16];
    assign cfg_cam1_m        = stage_m[323:162];
    assign cfg_cam1_k        = stage_k[191:96];

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    reg  [31:0] camera_read;

    always @(*) begin
        camera_read = 32'd0;
        case (data_offset)
            OFF_BASE_LO: begin
                camera_read = {live_base[data_camera * 34 +: 26], 6'd0};
            end
            OFF_BASE_HI: begin
                camera_read = {24'd0, live_base[data_camera * 34 + 26 +: 8]};
            end
            OFF_PITCH: begin
                camera_read = {16'd0, live_pitch[data_camera * 10 +: 10], 6'd0};
            end
            OFF_SIZE: begin
                camera_read = {4'd0, live_height[data_camera * 12 +: 12], 4'd0, live_width[data_camera * 12 +: 12]};
            end
            OFF_CENTRE: begin
                camera_read = {live_cy[data_camera * 16 +: 16], live_cx[data_camera * 16 +: 16]};
            end
            OFF_GAIN_SCALE: begin
                camera_read = {live_gscale_y[data_camera * 16 +: 16], live_gscale_x[data_camera * 16 +: 16]};
            end
            default: begin
            end
        endcase

        if (data_offset >= OFF_MATRIX && data_offset <= OFF_MATRIX_LAST)
            camera_read = {14'd0, live_m[matrix_slot * 18 +: 18]};

        if (data_offset >= OFF_K && data_offset <= OFF_K_LAST)
            camera_read = {8'd0, live_k[k_slot * 24 +: 24]};
    end

    always @(*) begin
        ahb_hrdata = 32'd0;
        case (data_word)
            WORD_ID: begin
                ahb_hrdata = BLOCK_ID;
            end
            WORD_STATUS: begin
                ahb_hrdata = {28'd0, exposure_busy, core_in_reset, start_pending, frame_busy};
            end
            WORD_IRQ_STATUS: begin
                ahb_hrdata = {30'd0, irq_status};
            end
            WORD_IRQ_ENABLE: begin
                ahb_hrdata = {30'd0, irq_enable};
            end
            WORD_FRAMES: begin
                ahb_hrdata = {16'd0, frame_count};
            end
            WORD_MODE: begin
                ahb_hrdata = {29'd0, live_mode};
            end
            WORD_WIN_ORIGIN: begin
                ahb_hrdata = {4'd0, live_win_y0, 3'd0, live_win_x0};
            end
            WORD_WIN_SIZE: begin
                ahb_hrdata = {3'd0, live_win_h, 2'd0, live_win_w};
            end
            WORD_SEAM_COLS: begin
                ahb_hrdata = {3'd0, live_seam1, 3'd0, live_seam0};
            end
            WORD_EXP_STEP: begin
                ahb_hrdata = {22'd0, live_exp_step};
            end
            default: begin
            end
        endcase

        if (data_in_camera)
            ahb_hrdata = camera_read;

        if (data_in_cell)
            ahb_hrdata = {24'd0, live_exp_cell[data_cell * 8 +: 8]};

        if (data_gain)
            ahb_hrdata = {2'b00, gain_rdata};
    end

endmodule
