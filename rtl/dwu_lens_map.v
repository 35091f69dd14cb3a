// ============================================================================
// dwu_lens_map.v
// Camera ray to fisheye source coordinate
// ============================================================================

module dwu_lens_map (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        tile_miss,
    input  wire        fifo_afull,
    input  wire        gain_miss,
    input  wire        cfg_load,
    input  wire [11:0] cfg_cam0_width,
    input  wire [11:0] cfg_cam0_height,
    input  wire [11:0] cfg_cam1_width,
    input  wire [11:0] cfg_cam1_height,
    input  wire [15:0] cfg_cam0_cx,
    input  wire [15:0] cfg_cam0_cy,
    input  wire [15:0] cfg_cam1_cx,
    input  wire [15:0] cfg_cam1_cy,
    input  wire [95:0] cfg_cam0_k,
    input  wire [95:0] cfg_cam1_k,
    input  wire        rg_valid,
    input  wire [15:0] rg_info,
    input  wire [17:0] rg_x,
    input  wire [17:0] rg_y,
    input  wire [17:0] rg_z,
    output wire        lm_valid,
    output wire [15:0] lm_info,
    output reg  [16:0] lm_src_x,
    output reg  [16:0] lm_src_y,
    output wire        lm_busy
);

    localparam STAGES = 22;

    localparam [19:0] HALF_PI = 20'd411775;

    wire advance = ~(tile_miss | fifo_afull | gain_miss);

    // ------------------------------------------------------------------------
    // Shadow registers
    // ------------------------------------------------------------------------

    reg [95:0] poly0;
    reg [95:0] poly1;
    reg [15:0] centre_x0;
    reg [15:0] centre_y0;
    reg [15:0] centre_x1;
    reg [15:0] centre_y1;
    reg [16:0] limit_x0;
    reg [16:0] limit_y0;
    reg [16:0] limit_x1;
    reg [16:0] limit_y1;

    always @(posedge clk) begin
        if (cfg_load) begin
            poly0     <= cfg_cam0_k;
            poly1     <= cfg_cam1_k;
            centre_x0 <= cfg_cam0_cx;
            centre_y0 <= cfg_cam0_cy;
            centre_x1 <= cfg_cam1_cx;
            centre_y1 <= cfg_cam1_cy;
            limit_x0  <= (cfg_cam0_width == 12'd0) ? 17'd0 : {cfg_cam0_width - 12'd1, 5'd0};
            limit_y0  <= (cfg_cam0_height == 12'd0) ? 17'd0 : {cfg_cam0_height - 12'd1, 5'd0};
            limit_x1  <= (cfg_cam1_width == 12'd0) ? 17'd0 : {cfg_cam1_width - 12'd1, 5'd0};
            limit_y1  <= (cfg_cam1_height == 12'd0) ? 17'd0 : {cfg_cam1_height - 12'd1, 5'd0};
        end
    end

    // ------------------------------------------------------------------------
    // Stage valid bits and clocks
    // ------------------------------------------------------------------------

    reg  [STAGES:1] valid;
    wire [STAGES:1] stage_clk;
    wire [STAGES:1] stage_enable = {valid[STAGES-1:1], rg_valid} & {STAGES{advance}};

    always @(posedge clk) begin
        if (!rst_n)
            valid <= {STAGES{1'b0}};
        else if (advance)
            valid <= {valid[STAGES-1:1], rg_valid};
    end

    genvar g;
    generate
        for (g = 1; g <= STAGES; g = g + 1) begin : gate
            dwu_clock_gate u_gate (.clk(clk), .enable(stage_enable[g]), .scan_en(scan_en), .gclk(stage_clk[g]));
        end
    endgenerate

    assign lm_valid = valid[STAGES];
    assign lm_busy  = |valid;

    // ------------------------------------------------------------------------
    // Fields carried along the stages
    // ------------------------------------------------------------------------

    wire signed [16:0] ray_x = rg_x[16:0];
    wire signed [16:0] ray_y = rg_y[16:0];
    wire signed [16:0] ray_z = rg_z[16:0];

    wire [16*STAGES-1:0] info_taps;
    wire [17*15-1:0]     ray_x_taps;
    wire [17*15-1:0]     ray_y_taps;
    wire [17*4-1:0]      ray_z_taps;

    dwu_geo_delay #(.WIDTH(16), .DEPTH(STAGES)) u_info (.stage_clk(stage_clk), .d(rg_info), .taps(info_taps));
    dwu_geo_delay #(.WIDTH(17), .DEPTH(15)) u_ray_x (.stage_clk(stage_clk[15:1]), .d(ray_x), .taps(ray_x_taps));
    dwu_geo_delay #(.WIDTH(17), .DEPTH(15)) u_ray_y (.stage_clk(stage_clk[15:1]), .d(ray_y), .taps(ray_y_taps));
    dwu_geo_delay #(.WIDTH(17), .DEPTH(4)) u_ray_z (.stage_clk(stage_clk[4:1]), .d(ray_z), .taps(ray_z_taps));

    wire               cam_12   = info_taps[16*11+1];
    wire               cam_13   = info_taps[16*12+1];
    wire               cam_15   = info_taps[16*14+1];
    wire               cam_18   = info_taps[16*17+1];
    wire               cam_19   = info_taps[16*18+1];
    wire signed [16:0] ray_x_15 = ray_x_taps[17*14 +: 17];
    wire signed [16:0] ray_y_15 = ray_y_taps[17*14 +: 17];
    wire signed [16:0] ray_z_4  = ray_z_taps[17*3 +: 17];

    assign lm_info = info_taps[16*STAGES-1 -: 16];

    // ------------------------------------------------------------------------
    // Stages 1 to 3: squares and norm
    // ------------------------------------------------------------------------

    wire [33:0] square_x_save;
    wire [33:0] square_y_save;
    wire [33:0] square_z_save;
    wire [33:0] square_x_carry;
    wire [33:0] square_y_carry;
    wire [33:0] square_z_carry;

    dwu_geo_mult #(.A_W(17), .B_W(17), .P_W(34), .ADDEND_LSB(7), .READ_LSB(8)) u_square_x (
        .clk(stage_clk[1]), .a(ray_x), .b(ray_x), .addend(34'sh80), .sum(square_x_save), .carry(square_x_carry));
    dwu_geo_mult #(.A_W(17), .B_W(17), .P_W(34), .ADDEND_LSB(7), .READ_LSB(8)) u_square_y (
        .clk(stage_clk[1]), .a(ray_y), .b(ray_y), .addend(34'sh80), .sum(square_y_save), .carry(square_y_carry));
    dwu_geo_mult #(.A_W(17), .B_W(17), .P_W(34), .ADDEND_LSB(7), .READ_LSB(8)) u_square_z (
        .clk(stage_clk[1]), .a(ray_z), .b(ray_z), .addend(34'sh80), .sum(square_z_save), .carry(square_z_carry));

    wire signed [33:0] square_x_sum = square_x_save + square_x_carry;
    wire signed [33:0] square_y_sum = square_y_save + square_y_carry;
    wire signed [33:0] square_z_sum = square_z_save + square_z_carry;

    reg [24:0] square_x;
    reg [24:0] square_y;
    reg [24:0] square_z;

    always @(posedge stage_clk[2]) begin
        square_x <= square_x_sum[32:8];
        square_y <= square_y_sum[32:8];
        square_z <= square_z_sum[32:8];
    end

    reg [25:0] square_3;
    reg [26:0] norm_3;

    always @(posedge stage_clk[3]) begin
        square_3 <= square_x + square_y;
        norm_3   <= square_x + square_y + square_z;
    end

    // ------------------------------------------------------------------------
    // Stage 4: Newton step toward a unit ray
    // ------------------------------------------------------------------------

    // 1/n is taken as 2 - n and 1/sqrt(n) as (3 - n)/2, clamped to a norm
    // error of 0.05 %. The sine tables leave at most 0.015 %.
    wire signed [27:0] norm_signed = {1'b0, norm_3};
    wire signed [27:0] excess_full = 28'sd16777216 - norm_signed;
    wire signed [27:0] half_full   = (28'sd16777217 - norm_signed) >>> 1;

    reg        [25:0] square_4;
    reg signed [13:0] excess_4;
    reg signed [12:0] half_4;

    always @(posedge stage_clk[4]) begin
        square_4 <= square_3;
        if (excess_full > 28'sd8191)
            excess_4 <= 14'sd8191;
        else if (excess_full < -28'sd8192)
            excess_4 <= -14'sd8192;
        else
            excess_4 <= excess_full[13:0];
        if (half_full > 28'sd4095)
            half_4 <= 13'sd4095;
        else if (half_full < -28'sd4096)
            half_4 <= -13'sd4096;
        else
            half_4 <= half_full[12:0];
    end

    wire [13*9-1:0] half_taps;

    dwu_geo_delay #(.WIDTH(13), .DEPTH(9)) u_half (.stage_clk(stage_clk[13:5]), .d(half_4), .taps(half_taps));

    wire signed [12:0] half_13 = half_taps[13*8 +: 13];

    // ------------------------------------------------------------------------
    // Stages 5 and 6: unit square and unit axial component
    // ------------------------------------------------------------------------

    wire [40:0] unit_square_save;
    wire [40:0] unit_square_carry;
    wire [41:0] unit_z_save;
    wire [41:0] unit_z_carry;

    dwu_geo_mult #(.A_W(17), .B_W(14), .P_W(41), .ADDEND_LSB(13), .READ_LSB(19)) u_unit_square (
        .clk(stage_clk[5]), .a({1'b0, square_4[25:10]}), .b(excess_4), .addend({1'b0, square_4, 14'h2000}),
        .sum(unit_square_save), .carry(unit_square_carry));
    dwu_geo_mult #(.A_W(17), .B_W(13), .P_W(42), .ADDEND_LSB(23), .READ_LSB(24)) u_unit_z (
        .clk(stage_clk[5]), .a(ray_z_4), .b(half_4), .addend({ray_z_4[16], ray_z_4, 24'h800000}),
        .sum(unit_z_save), .carry(unit_z_carry));

    wire signed [40:0] unit_square_sum = unit_square_save + unit_square_carry;
    wire signed [41:0] unit_z_sum      = unit_z_save + unit_z_carry;

    reg        [26:5] unit_square;
    reg signed [17:0] unit_z;

    always @(posedge stage_clk[6]) begin
        unit_square <= unit_square_sum[40:19];
        unit_z      <= unit_z_sum[41:24];
    end

    // ------------------------------------------------------------------------
    // Stage 7: cone selection and table addresses
    // ------------------------------------------------------------------------

    wire rsqrt_high = unit_square[26:24] != 3'd0;
    wire rsqrt_low  = unit_square[26:22] < 5'd3;

    reg        inner_7;
    reg        negative_7;
    reg [17:0] axial_7;
    reg [5:0]  theta_index_7;
    reg [11:0] theta_fraction_7;
    reg [5:0]  rsqrt_index_7;
    reg [11:0] rsqrt_fraction_7;

    always @(posedge stage_clk[7]) begin
        inner_7          <= ~unit_z[17] & rsqrt_low;
        negative_7       <= unit_z[17];
        axial_7          <= unit_z[17] ? -unit_z : unit_z;
        theta_index_7    <= (unit_square[26:18] > 9'd47) ? 6'd47 : unit_square[23:18];
        theta_fraction_7 <= unit_square[17:6];
        rsqrt_index_7    <= rsqrt_high ? 6'd32 : (rsqrt_low ? 6'd0 : {1'b0, unit_square[21:17]});
        rsqrt_fraction_7 <= (rsqrt_high | rsqrt_low) ? 12'd0 : unit_square[16:5];
    end

    // ------------------------------------------------------------------------
    // Stage 8: table reads
    // ------------------------------------------------------------------------

    wire [15:0] axial = (axial_7[17:15] != 3'd0) ? 16'h8000 : axial_7[15:0];

    wire [17:0] asin_base;
    wire [12:0] asin_step;
    wire [14:0] theta_sq_base;
    wire [10:0] theta_sq_step;
    wire [18:0] theta_rho_base;
    wire [12:0] theta_rho_step;
    wire [18:0] rsqrt_base;
    wire [11:0] rsqrt_step;

    dwu_geo_asin_rom u_asin_rom (.address(axial[15:9]), .base(asin_base), .step(asin_step));
    dwu_geo_theta_rom u_theta_rom (
        .address(theta_index_7), .square_base(theta_sq_base), .square_step(theta_sq_step),
        .ratio_base(theta_rho_base), .ratio_step(theta_rho_step));
    dwu_geo_rsqrt_rom u_rsqrt_rom (.address(rsqrt_index_7), .base(rsqrt_base), .step(rsqrt_step));

    reg               inner_8;
    reg               negative_8;
    reg        [17:0] asin_base_8;
    reg signed [12:0] asin_step_8;
    reg        [8:0]  asin_fraction_8;
    reg        [14:0] theta_sq_base_8;
    reg signed [10:0] theta_sq_step_8;
    reg        [18:0] theta_rho_base_8;
    reg signed [12:0] theta_rho_step_8;
    reg        [11:0] theta_fraction_8;
    reg        [18:0] rsqrt_base_8;
    reg signed [11:0] rsqrt_step_8;
    reg        [11:0] rsqrt_fraction_8;

    always @(posedge stage_clk[8]) begin
        inner_8          <= inner_7;
        negative_8       <= negative_7;
        asin_base_8      <= asin_base;
        asin_step_8      <= asin_step;
        asin_fraction_8  <= axial[8:0];
        theta_sq_base_8  <= theta_sq_base;
        theta_sq_step_8  <= theta_sq_step;
        theta_rho_base_8 <= theta_rho_base;
        theta_rho_step_8 <= theta_rho_step;
        theta_fraction_8 <= theta_fraction_7;
        rsqrt_base_8     <= rsqrt_base;
        rsqrt_step_8     <= rsqrt_step;
        rsqrt_fraction_8 <= rsqrt_fraction_7;
    end

    // ------------------------------------------------------------------------
    // Stages 9 and 10: interpolation
    // ------------------------------------------------------------------------

    wire [27:0] asin_save;
    wire [27:0] asin_carry;
    wire [27:0] theta_sq_save;
    wire [27:0] theta_sq_carry;
    wire [31:0] theta_rho_save;
    wire [31:0] theta_rho_carry;
    wire [31:0] rsqrt_save;
    wire [31:0] rsqrt_carry;

    dwu_geo_mult #(.A_W(13), .B_W(10), .P_W(28), .ADDEND_LSB(8), .READ_LSB(9)) u_asin_mult (
        .clk(stage_clk[9]), .a(asin_step_8), .b({1'b0, asin_fraction_8}), .addend({1'b0, asin_base_8, 9'h100}),
        .sum(asin_save), .carry(asin_carry));
    dwu_geo_mult #(.A_W(11), .B_W(13), .P_W(28), .ADDEND_LSB(11), .READ_LSB(12)) u_theta_sq_mult (
        .clk(stage_clk[9]), .a(theta_sq_step_8), .b({1'b0, theta_fraction_8}), .addend({1'b0, theta_sq_base_8, 12'h800}),
        .sum(theta_sq_save), .carry(theta_sq_carry));
    // Every ratio step in the table is positive, so this product is formed
    // unsigned. The signed form leaves a sum bit that is always one.
    dwu_geo_mult #(.A_W(13), .B_W(13), .P_W(32), .SIGNED(0), .ADDEND_LSB(12), .READ_LSB(14)) u_theta_rho_mult (
        .clk(stage_clk[9]), .a(theta_rho_step_8), .b({1'b0, theta_fraction_8}), .addend({1'b0, theta_rho_base_8, 12'h000}),
        .sum(theta_rho_save), .carry(theta_rho_carry));
    dwu_geo_mult #(.A_W(12), .B_W(13), .P_W(32), .ADDEND_LSB(11), .READ_LSB(12)) u_rsqrt_mult (
        .clk(stage_clk[9]), .a(rsqrt_step_8), .b({1'b0, rsqrt_fraction_8}), .addend({1'b0, rsqrt_base_8, 12'h800}),
        .sum(rsqrt_save), .carry(rsqrt_carry));

    reg inner_9;
    reg negative_9;

    always @(posedge stage_clk[9]) begin
        inner_9    <= inner_8;
        negative_9 <= negative_8;
    end

    wire signed [27:0] asin_sum      = asin_save + asin_carry;
    wire signed [27:0] theta_sq_sum  = theta_sq_save + theta_sq_carry;
    wire signed [31:0] theta_rho_sum = theta_rho_save + theta_rho_carry;
    wire signed [31:0] rsqrt_sum     = rsqrt_save + rsqrt_carry;

    reg        inner_10;
    reg        negative_10;
    reg [17:0] arc_10;
    reg [14:0] theta_sq_10;
    reg [16:0] theta_rho_10;
    reg [18:0] reciprocal_10;

    always @(posedge stage_clk[10]) begin
        inner_10      <= inner_9;
        negative_10   <= negative_9;
        arc_10        <= asin_sum[26:9];
        theta_sq_10   <= theta_sq_sum[26:12];
        theta_rho_10  <= theta_rho_sum[30:14];
        reciprocal_10 <= rsqrt_sum[30:12];
    end

    // ------------------------------------------------------------------------
    // Stage 11: angle from the axis in the outer cone
    // ------------------------------------------------------------------------

    reg        inner_11;
    reg [19:0] theta_11;
    reg [14:0] theta_sq_11;
    reg [16:0] theta_rho_11;
    reg [18:0] reciprocal_11;

    always @(posedge stage_clk[11]) begin
        inner_11      <= inner_10;
        theta_11      <= negative_10 ? HALF_PI + {2'b00, arc_10} : HALF_PI - {2'b00, arc_10};
        theta_sq_11   <= theta_sq_10;
        theta_rho_11  <= theta_rho_10;
        reciprocal_11 <= reciprocal_10;
    end

    // ------------------------------------------------------------------------
    // Stages 12 and 13: theta squared and theta over rho
    // ------------------------------------------------------------------------

    wire [41:0] outer_sq_save;
    wire [41:0] outer_sq_carry;
    wire [40:0] outer_rho_save;
    wire [40:0] outer_rho_carry;

    dwu_geo_mult #(.A_W(21), .B_W(21), .P_W(42), .ADDEND_LSB(21), .READ_LSB(22)) u_outer_sq (
        .clk(stage_clk[12]), .a({1'b0, theta_11}), .b({1'b0, theta_11}), .addend(42'sh200000),
        .sum(outer_sq_save), .carry(outer_sq_carry));
    dwu_geo_mult #(.A_W(21), .B_W(20), .P_W(41), .ADDEND_LSB(19), .READ_LSB(20)) u_outer_rho (
        .clk(stage_clk[12]), .a({1'b0, theta_11}), .b({1'b0, reciprocal_11}), .addend(41'sh80000),
        .sum(outer_rho_save), .carry(outer_rho_carry));

    reg        inner_12;
    reg [14:0] theta_sq_12;
    reg [16:0] theta_rho_12;

    always @(posedge stage_clk[12]) begin
        inner_12     <= inner_11;
        theta_sq_12  <= theta_sq_11;
        theta_rho_12 <= theta_rho_11;
    end

    wire signed [41:0] outer_sq_sum  = outer_sq_save + outer_sq_carry;
    wire signed [40:0] outer_rho_sum = outer_rho_save + outer_rho_carry;

    reg [16:0] theta_sq_13;
    reg [17:0] unit_ratio_13;

    // Each stage takes its camera's coefficients from a register chosen one
    // cycle ahead by its own copy of the camera tag.
    reg [47:0] poly_high_13;

    always @(posedge stage_clk[13]) begin
        theta_sq_13   <= inner_12 ? {2'b00, theta_sq_12} : outer_sq_sum[38:22];
        unit_ratio_13 <= inner_12 ? {1'b0, theta_rho_12} : outer_rho_sum[37:20];
        poly_high_13  <= cam_12 ? poly1[95:48] : poly0[95:48];
    end

    wire [17*4-1:0] theta_sq_taps;

    dwu_geo_delay #(.WIDTH(17), .DEPTH(4)) u_theta_sq (.stage_clk(stage_clk[17:14]), .d(theta_sq_13), .taps(theta_sq_taps));

    wire [16:0] theta_sq_15 = theta_sq_taps[17*1 +: 17];
    wire [16:0] theta_sq_17 = theta_sq_taps[17*3 +: 17];

    // ------------------------------------------------------------------------
    // Stages 14 and 15: first Horner step and ratio rescale
    // ------------------------------------------------------------------------

    wire signed [23:0] k5 = poly_high_13[23:0];
    wire signed [23:0] k7 = poly_high_13[47:24];

    wire [42:0] horner1_save;
    wire [42:0] horner1_carry;
    wire [42:0] ratio_save;
    wire [42:0] ratio_carry;

    dwu_geo_mult #(.A_W(24), .B_W(18), .P_W(43), .ADDEND_LSB(13), .READ_LSB(14)) u_horner1 (
        .clk(stage_clk[14]), .a(k7), .b({1'b0, theta_sq_13}), .addend({{5{k5[23]}}, k5, 14'h2000}),
        .sum(horner1_save), .carry(horner1_carry));
    dwu_geo_mult #(.A_W(19), .B_W(13), .P_W(43), .ADDEND_LSB(23), .READ_LSB(24)) u_ratio (
        .clk(stage_clk[14]), .a({1'b0, unit_ratio_13}), .b(half_13), .addend({1'b0, unit_ratio_13, 24'h800000}),
        .sum(ratio_save), .carry(ratio_carry));

    reg [23:0] k3_14;

    always @(posedge stage_clk[14]) begin
        k3_14 <= cam_13 ? poly1[47:24] : poly0[47:24];
    end

    wire signed [42:0] horner1_sum = horner1_save + horner1_carry;
    wire signed [42:0] ratio_sum   = ratio_save + ratio_carry;

    wire signed [28:0] horner1_value = horner1_sum[42:14];

    reg signed [23:0] horner1_15;
    reg        [17:0] ratio_15;
    reg        [23:0] k3_15;

    always @(posedge stage_clk[15]) begin
        horner1_15 <= saturate(horner1_value);
        ratio_15   <= ratio_sum[41:24];
        k3_15      <= k3_14;
    end

    // ------------------------------------------------------------------------
    // Stages 16 and 17: second Horner step and ray scaling
    // ------------------------------------------------------------------------

    wire [42:0] horner2_save;
    wire [42:0] horner2_carry;
    wire [35:0] scaled_x_save;
    wire [35:0] scaled_x_carry;
    wire [35:0] scaled_y_save;
    wire [35:0] scaled_y_carry;

    dwu_geo_mult #(.A_W(24), .B_W(18), .P_W(43), .ADDEND_LSB(13), .READ_LSB(14)) u_horner2 (
        .clk(stage_clk[16]), .a(horner1_15), .b({1'b0, theta_sq_15}), .addend({{5{k3_15[23]}}, k3_15, 14'h2000}),
        .sum(horner2_save), .carry(horner2_carry));
    dwu_geo_mult #(.A_W(17), .B_W(19), .P_W(36), .ADDEND_LSB(15), .READ_LSB(16)) u_scaled_x (
        .clk(stage_clk[16]), .a(ray_x_15), .b({1'b0, ratio_15}), .addend(36'sh8000),
        .sum(scaled_x_save), .carry(scaled_x_carry));
    dwu_geo_mult #(.A_W(17), .B_W(19), .P_W(36), .ADDEND_LSB(15), .READ_LSB(16)) u_scaled_y (
        .clk(stage_clk[16]), .a(ray_y_15), .b({1'b0, ratio_15}), .addend(36'sh8000),
        .sum(scaled_y_save), .carry(scaled_y_carry));

    reg [23:0] k1_16;

    always @(posedge stage_clk[16]) begin
        k1_16 <= cam_15 ? poly1[23:0] : poly0[23:0];
    end

    wire signed [42:0] horner2_sum  = horner2_save + horner2_carry;
    wire signed [35:0] scaled_x_sum = scaled_x_save + scaled_x_carry;
    wire signed [35:0] scaled_y_sum = scaled_y_save + scaled_y_carry;

    wire signed [28:0] horner2_value = horner2_sum[42:14];

    reg signed [23:0] horner2_17;
    reg signed [18:0] scaled_x_17;
    reg signed [18:0] scaled_y_17;
    reg        [23:0] k1_17;

    always @(posedge stage_clk[17]) begin
        horner2_17  <= saturate(horner2_value);
        scaled_x_17 <= scaled_x_sum[34:16];
        scaled_y_17 <= scaled_y_sum[34:16];
        k1_17       <= k1_16;
    end

    // ------------------------------------------------------------------------
    // Stages 18 and 19: last Horner step gives the radial gain
    // ------------------------------------------------------------------------

    wire [42:0] horner3_save;
    wire [42:0] horner3_carry;

    dwu_geo_mult #(.A_W(24), .B_W(18), .P_W(43), .ADDEND_LSB(13), .READ_LSB(14)) u_horner3 (
        .clk(stage_clk[18]), .a(horner2_17), .b({1'b0, theta_sq_17}), .addend({{5{k1_17[23]}}, k1_17, 14'h2000}),
        .sum(horner3_save), .carry(horner3_carry));

    reg signed [18:0] scaled_x_18;
    reg signed [18:0] scaled_y_18;

    always @(posedge stage_clk[18]) begin
        scaled_x_18 <= scaled_x_17;
        scaled_y_18 <= -scaled_y_17;
    end

    wire signed [42:0] horner3_sum   = horner3_save + horner3_carry;
    wire signed [28:0] horner3_value = horner3_sum[42:14];

    reg signed [23:0] gain_19;
    reg signed [18:0] scaled_x_19;
    reg signed [18:0] scaled_y_19;
    reg        [31:0] centre_19;

    always @(posedge stage_clk[19]) begin
        gain_19     <= saturate(horner3_value);
        scaled_x_19 <= scaled_x_18;
        scaled_y_19 <= scaled_y_18;
        centre_19   <= cam_18 ? {centre_y1, centre_x1} : {centre_y0, centre_x0};
    end

    // ------------------------------------------------------------------------
    // Stages 20 and 21: source coordinate about the centre
    // ------------------------------------------------------------------------

    wire [42:0] source_x_save;
    wire [42:0] source_x_carry;
    wire [42:0] source_y_save;
    wire [42:0] source_y_carry;

    dwu_geo_mult #(.A_W(24), .B_W(19), .P_W(43), .ADDEND_LSB(22), .READ_LSB(23)) u_source_x (
        .clk(stage_clk[20]), .a(gain_19), .b(scaled_x_19), .addend({3'd0, centre_19[15:0], 2'b01, 22'd0}),
        .sum(source_x_save), .carry(source_x_carry));
    dwu_geo_mult #(.A_W(24), .B_W(19), .P_W(43), .ADDEND_LSB(22), .READ_LSB(23)) u_source_y (
        .clk(stage_clk[20]), .a(gain_19), .b(scaled_y_19), .addend({3'd0, centre_19[31:16], 2'b01, 22'd0}),
        .sum(source_y_save), .carry(source_y_carry));

    reg [33:0] limit_20;

    always @(posedge stage_clk[20]) begin
        limit_20 <= cam_19 ? {limit_y1, limit_x1} : {limit_y0, limit_x0};
    end

    wire signed [42:0] source_x_sum = source_x_save + source_x_carry;
    wire signed [42:0] source_y_sum = source_y_save + source_y_carry;

    reg signed [19:0] source_x_21;
    reg signed [19:0] source_y_21;
    reg        [33:0] limit_21;

    always @(posedge stage_clk[21]) begin
        source_x_21 <= source_x_sum[42:23];
        source_y_21 <= source_y_sum[42:23];
        limit_21    <= limit_20;
    end

    // ------------------------------------------------------------------------
    // Stage 22: clamp to the image
    // ------------------------------------------------------------------------

    wire signed [19:0] limit_x = {3'd0, limit_21[16:0]};
    wire signed [19:0] limit_y = {3'd0, limit_21[33:17]};

    always @(posedge stage_clk[22]) begin
        if (source_x_21 < 20'sd0)
            lm_src_x <= 17'd0;
        else if (source_x_21 > limit_x)
            lm_src_x <= limit_21[16:0];
        else
            lm_src_x <= source_x_21[16:0];
        if (source_y_21 < 20'sd0)
            lm_src_y <= 17'd0;
        else if (source_y_21 > limit_y)
            lm_src_y <= limit_21[33:17];
        else
            lm_src_y <= source_y_21[16:0];
    end

    // ------------------------------------------------------------------------
    // Saturation to Q12.12
    // ------------------------------------------------------------------------

    function [23:0] saturate;
        input signed [31:0] value;
        begin
            if (value > 32'sd8388607)
                saturate = 24'h7FFFFF;
            else if (value < -32'sd8388608)
                saturate = 24'h800000;
            else
                saturate = value[23:0];
        end
    endfunction

endmodule
