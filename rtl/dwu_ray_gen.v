// ============================================================================
// dwu_ray_gen.v
// Output pixel to rotated camera ray
// ============================================================================

module dwu_ray_gen (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         tile_miss,
    input  wire         fifo_afull,
    input  wire         gain_miss,
    input  wire         cfg_load,
    input  wire [12:0]  cfg_seam0,
    input  wire [12:0]  cfg_seam1,
    input  wire [161:0] cfg_cam0_m,
    input  wire [161:0] cfg_cam1_m,
    input  wire         wk_valid,
    input  wire [15:0]  wk_info,
    input  wire [12:0]  wk_col,
    input  wire [11:0]  wk_row,
    output wire         rg_valid,
    output wire [15:0]  rg_info,
    output wire [17:0]  rg_x,
    output wire [17:0]  rg_y,
    output wire [17:0]  rg_z,
    output wire         rg_busy
);

    localparam STAGES = 10;

    wire advance = ~(tile_miss | fifo_afull | gain_miss);

    // ------------------------------------------------------------------------
    // Shadow registers
    // ------------------------------------------------------------------------

    reg [12:0]  seam0;
    reg [12:0]  seam1;
    reg [161:0] matrix0;
    reg [161:0] matrix1;

    always @(posedge clk) begin
        if (cfg_load) begin
            seam0   <= cfg_seam0;
            seam1   <= cfg_seam1;
            matrix0 <= cfg_cam0_m;
            matrix1 <= cfg_cam1_m;
        end
    end

    // ------------------------------------------------------------------------
    // Stage valid bits and clocks
    // ------------------------------------------------------------------------

    reg  [STAGES:1] valid;
    wire [STAGES:1] stage_clk;
    wire [STAGES:1] stage_enable = {valid[STAGES-1:1], wk_valid} & {STAGES{advance}};

    always @(posedge clk) begin
        if (!rst_n)
            valid <= {STAGES{1'b0}};
        else if (advance)
            valid <= {valid[STAGES-1:1], wk_valid};
    end

    genvar g;
    generate
        for (g = 1; g <= STAGES; g = g + 1) begin : gate
            dwu_clock_gate u_gate (.clk(clk), .enable(stage_enable[g]), .scan_en(scan_en), .gclk(stage_clk[g]));
        end
    endgenerate

    assign rg_valid = valid[STAGES];
    assign rg_busy  = |valid;


    reg [15:0] info_1;
    reg [15:0] info_2;
    reg [15:0] info_3;
    reg [15:0] info_4;
    reg [15:0] info_5;
    reg [15:0] info_6;
    reg [15:0] info_7;
    reg [15:0] info_8;
    reg [15:0] info_9;
    reg [15:0] info_10;

    // ------------------------------------------------------------------------
    // Stage 1: phase products, blend position, segment compares
    // ------------------------------------------------------------------------

    // phase = (2n + 1) * 0x11111111 >> 20 turns the count into 2^22 steps
    // per turn of 15360 half steps, with no remainder error.
    wire [13:0] col_odd = {wk_col, 1'b1};
    wire [12:0] row_odd = {wk_row, 1'b1};

    // Bit 0 of the products and of the blend position is always set, so it
    // is not registered.
    wire [26:0] col_product = col_odd + (col_odd << 4) + (col_odd << 8) + (col_odd << 12);
    wire [25:0] row_product = row_odd + (row_odd << 4) + (row_odd << 8) + (row_odd << 12);

    reg [26:1] col_partial;
    reg [25:1] row_partial;
    reg [9:1]  blend_position;
    reg [6:0]  segment_above;

    wire [9:0] blend_left  = {seam0[8:0], 1'b0} - {wk_col[8:0], 1'b0} + 10'd459;
    wire [9:0] blend_right = {wk_col[8:0], 1'b0} - {seam1[8:0], 1'b0} + 10'd461;

    always @(posedge stage_clk[1]) begin
        info_1        <= wk_info;
        col_partial    <= col_product[26:1];
        row_partial    <= row_product[25:1];
        blend_position <= wk_info[13] ? blend_right[9:1] : blend_left[9:1];
        segment_above  <= {wk_row >= 12'd3360, wk_row >= 12'd2880, wk_row >= 12'd2400, wk_row >= 12'd1920,
                           wk_row >= 12'd1440, wk_row >= 12'd960, wk_row >= 12'd480};
    end

    // ------------------------------------------------------------------------
    // Stage 2: phases, blend partial sums, segment index
    // ------------------------------------------------------------------------

    wire [41:0] col_phase_full = {15'd0, col_partial, 1'b1} + {col_partial, 1'b1, 16'd0};
    wire [41:0] row_phase_full = {16'd0, row_partial, 1'b1} + {row_partial, 1'b1, 16'd0};

    reg [21:0] longitude;
    reg [21:0] colatitude;
    reg [21:8] blend_upper;
    reg [16:7] blend_lower;
    reg [2:0]  segment_row;

    // 2280 = 2^11 + 2^7 + 2^6 + 2^5 + 2^3, the B weight step of 32/460
    // per column in units of 2^-16. With blend_m odd, bits 6:0 of the upper
    // term are zero and its bit 7 is one, so the low bits of the lower term
    // never carry and neither term keeps them.
    wire [9:0]  blend_m           = {blend_position, 1'b1};
    wire [21:0] blend_upper_value = ({12'd0, blend_m} << 11) + ({12'd0, blend_m} << 7) + 22'd32768;
    wire [21:0] blend_lower_value = ({12'd0, blend_m} << 6) + ({12'd0, blend_m} << 5) + ({12'd0, blend_m} << 3);

    always @(posedge stage_clk[2]) begin
        info_2     <= info_1;
        longitude   <= col_phase_full[41:20] ^ 22'h200000;
        colatitude  <= row_phase_full[41:20];
        blend_upper <= blend_upper_value[21:8];
        blend_lower <= blend_lower_value[16:7];
        segment_row <= segment_above[0] + segment_above[1] + segment_above[2] + segment_above[3]
                     + segment_above[4] + segment_above[5] + segment_above[6];
    end

    // ------------------------------------------------------------------------
    // Stage 3: quadrant folding and table reads
    // ------------------------------------------------------------------------

    wire [1:0] lon_quadrant = longitude[21:20];
    wire [1:0] col_quadrant = colatitude[21:20];

    // sine of quadrant q reads the table at p, or at ~p for odd q; the
    // cosine is the sine a quadrant later
    wire [19:0] sin_lon_arg = lon_quadrant[0] ? ~longitude[19:0] : longitude[19:0];
    wire [19:0] cos_lon_arg = lon_quadrant[0] ? longitude[19:0] : ~longitude[19:0];
    wire [19:0] sin_col_arg = col_quadrant[0] ? ~colatitude[19:0] : colatitude[19:0];
    wire [19:0] cos_col_arg = col_quadrant[0] ? colatitude[19:0] : ~colatitude[19:0];

    wire sin_lon_neg = lon_quadrant[1];
    wire cos_lon_neg = lon_quadrant[1] ^ lon_quadrant[0];
    wire sin_col_neg = col_quadrant[1];
    wire cos_col_neg = col_quadrant[1] ^ col_quadrant[0];

    wire [17:0] sin_lon_base;
    wire [12:0] sin_lon_step;
    wire [17:0] cos_lon_base;
    wire [12:0] cos_lon_step;
    wire [17:0] sin_col_base;
    wire [12:0] sin_col_step;
    wire [17:0] cos_col_base;
    wire [12:0] cos_col_step;

    dwu_sine_rom u_sin_lon (.address({sin_lon_neg, sin_lon_arg[19:14]}), .base(sin_lon_base), .step(sin_lon_step));
    dwu_sine_rom u_cos_lon (.address({cos_lon_neg, cos_lon_arg[19:14]}), .base(cos_lon_base), .step(cos_lon_step));
    dwu_sine_rom u_sin_col (.address({sin_col_neg, sin_col_arg[19:14]}), .base(sin_col_base), .step(sin_col_step));
    dwu_sine_rom u_cos_col (.address({cos_col_neg, cos_col_arg[19:14]}), .base(cos_col_base), .step(cos_col_step));

    wire [21:7] blend_sum = {blend_upper, 1'b1} + {5'd0, blend_lower};
    wire [5:0]  blend_weight = info_2[2] ? blend_sum[21:16] : 6'd0;
    wire [2:0]  segment_low = info_2[2] ? segment_row : 3'd0;

    reg signed [17:0] sin_lon_b;
    reg signed [12:0] sin_lon_s;
    reg signed [17:0] cos_lon_b;
    reg signed [12:0] cos_lon_s;
    reg signed [17:0] sin_col_b;
    reg signed [12:0] sin_col_s;
    reg signed [17:0] cos_col_b;
    reg signed [12:0] cos_col_s;
    reg        [11:0] sin_lon_f;
    reg        [11:0] cos_lon_f;
    reg        [11:0] sin_col_f;
    reg        [11:0] cos_col_f;

    always @(posedge stage_clk[3]) begin
        info_3   <= {info_2[15:13], segment_low, blend_weight, info_2[3:0]};
        sin_lon_b <= sin_lon_base;
        sin_lon_s <= sin_lon_step;
        sin_lon_f <= sin_lon_arg[13:2];
        cos_lon_b <= cos_lon_base;
        cos_lon_s <= cos_lon_step;
        cos_lon_f <= cos_lon_arg[13:2];
        sin_col_b <= sin_col_base;
        sin_col_s <= sin_col_step;
        sin_col_f <= sin_col_arg[13:2];
        cos_col_b <= cos_col_base;
        cos_col_s <= cos_col_step;
        cos_col_f <= cos_col_arg[13:2];
    end

    // ------------------------------------------------------------------------
    // Stages 4 and 5: linear interpolation
    // ------------------------------------------------------------------------

    wire [30:0] sin_lon_save;
    wire [30:0] cos_lon_save;
    wire [30:0] sin_col_save;
    wire [30:0] cos_col_save;
    wire [30:0] sin_lon_carry;
    wire [30:0] cos_lon_carry;
    wire [30:0] sin_col_carry;
    wire [30:0] cos_col_carry;

    dwu_geo_mult #(.A_W(13), .B_W(13), .P_W(31), .ADDEND_LSB(11), .READ_LSB(12)) u_sin_lon_mult (
        .clk(stage_clk[4]), .a(sin_lon_s), .b({1'b0, sin_lon_f}), .addend({sin_lon_b[17], sin_lon_b, 12'h800}),
        .sum(sin_lon_save), .carry(sin_lon_carry));
    dwu_geo_mult #(.A_W(13), .B_W(13), .P_W(31), .ADDEND_LSB(11), .READ_LSB(12)) u_cos_lon_mult (
        .clk(stage_clk[4]), .a(cos_lon_s), .b({1'b0, cos_lon_f}), .addend({cos_lon_b[17], cos_lon_b, 12'h800}),
        .sum(cos_lon_save), .carry(cos_lon_carry));
    dwu_geo_mult #(.A_W(13), .B_W(13), .P_W(31), .ADDEND_LSB(11), .READ_LSB(12)) u_sin_col_mult (
        .clk(stage_clk[4]), .a(sin_col_s), .b({1'b0, sin_col_f}), .addend({sin_col_b[17], sin_col_b, 12'h800}),
        .sum(sin_col_save), .carry(sin_col_carry));
    dwu_geo_mult #(.A_W(13), .B_W(13), .P_W(31), .ADDEND_LSB(11), .READ_LSB(12)) u_cos_col_mult (
        .clk(stage_clk[4]), .a(cos_col_s), .b({1'b0, cos_col_f}), .addend({cos_col_b[17], cos_col_b, 12'h800}),
        .sum(cos_col_save), .carry(cos_col_carry));

    always @(posedge stage_clk[4]) begin
        info_4 <= info_3;
    end

    wire signed [30:0] sin_lon_sum = sin_lon_save + sin_lon_carry;
    wire signed [30:0] cos_lon_sum = cos_lon_save + cos_lon_carry;
    wire signed [30:0] sin_col_sum = sin_col_save + sin_col_carry;
    wire signed [30:0] cos_col_sum = cos_col_save + cos_col_carry;

    reg signed [17:0] sin_lon;
    reg signed [17:0] cos_lon;
    reg signed [17:0] sin_col;
    reg signed [17:0] cos_col;

    always @(posedge stage_clk[5]) begin
        info_5 <= info_4;
        sin_lon <= sin_lon_sum[29:12];
        cos_lon <= cos_lon_sum[29:12];
        sin_col <= sin_col_sum[29:12];
        cos_col <= cos_col_sum[29:12];
    end

    // ------------------------------------------------------------------------
    // Stages 6 and 7: world ray
    // ------------------------------------------------------------------------

    wire [35:0] ray_x_save;
    wire [35:0] ray_z_save;
    wire [35:0] ray_x_carry;
    wire [35:0] ray_z_carry;

    dwu_geo_mult #(.A_W(18), .B_W(18), .P_W(36), .ADDEND_LSB(17), .READ_LSB(18)) u_ray_x_mult (
        .clk(stage_clk[6]), .a(sin_col), .b(sin_lon), .addend(36'sh20000),
        .sum(ray_x_save), .carry(ray_x_carry));
    dwu_geo_mult #(.A_W(18), .B_W(18), .P_W(36), .ADDEND_LSB(17), .READ_LSB(18)) u_ray_z_mult (
        .clk(stage_clk[6]), .a(sin_col), .b(cos_lon), .addend(36'sh20000),
        .sum(ray_z_save), .carry(ray_z_carry));

    reg signed [16:0] ray_y_6;

    always @(posedge stage_clk[6]) begin
        info_6  <= info_5;
        ray_y_6 <= (cos_col + 18'sd1) >>> 1;
    end

    wire signed [35:0] ray_x_sum = ray_x_save + ray_x_carry;
    wire signed [35:0] ray_z_sum = ray_z_save + ray_z_carry;

    reg signed [16:0] world_x;
    reg signed [16:0] world_y;
    reg signed [16:0] world_z;

    // Each stage takes its matrix from a register chosen one cycle ahead by
    // its own copy of the camera tag, so no select crosses the lane.
    reg [161:0] matrix;

    always @(posedge stage_clk[7]) begin
        info_7 <= info_6;
        world_x <= ray_x_sum[34:18];
        world_y <= ray_y_6;
        world_z <= ray_z_sum[34:18];
        matrix  <= info_6[1] ? matrix1 : matrix0;
    end

    // ------------------------------------------------------------------------
    // Stages 8 to 10: rotation
    // ------------------------------------------------------------------------

    wire [37*9-1:0] term_save;
    wire [37*9-1:0] term_carry;
    wire [17*3-1:0] world = {world_z, world_y, world_x};

    generate
        for (g = 0; g < 9; g = g + 1) begin : term
            dwu_geo_mult #(.A_W(18), .B_W(17), .P_W(37), .ADDEND_LSB(15)) u_mult (
                .clk(stage_clk[8]), .a(matrix[g*18 +: 18]), .b(world[(g % 3)*17 +: 17]),
                .addend((g % 3 == 0) ? 37'sh8000 : 37'sh0),
                .sum(term_save[g*37 +: 37]), .carry(term_carry[g*37 +: 37]));
        end
    endgenerate

    always @(posedge stage_clk[8]) begin
        info_8 <= info_7;
    end

    wire [17*3-1:0] camera;

    // Stage 9 folds the three carry-save products of a row into one pair,
    // stage 10 adds the pair and saturates.
    generate
        for (g = 0; g < 3; g = g + 1) begin : axis
            wire [36:0] save0  = term_save[(3*g)*37 +: 37];
            wire [36:0] save1  = term_save[(3*g+1)*37 +: 37];
            wire [36:0] save2  = term_save[(3*g+2)*37 +: 37];
            wire [36:0] carry0 = term_carry[(3*g)*37 +: 37];
            wire [36:0] carry1 = term_carry[(3*g+1)*37 +: 37];
            wire [36:0] carry2 = term_carry[(3*g+2)*37 +: 37];

            wire [36:0] first_sum    = save0 ^ carry0 ^ save1;
            wire [36:0] first_carry  = ((save0 & carry0) | (save0 & save1) | (carry0 & save1)) << 1;
            wire [36:0] second_sum   = carry1 ^ save2 ^ carry2;
            wire [36:0] second_carry = ((carry1 & save2) | (carry1 & carry2) | (save2 & carry2)) << 1;
            wire [36:0] third_sum    = first_sum ^ first_carry ^ second_sum;
            wire [36:0] third_carry  = ((first_sum & first_carry) | (first_sum & second_sum) | (first_carry & second_sum)) << 1;
            wire [36:0] last_sum     = third_sum ^ third_carry ^ second_carry;
            wire [36:0] last_carry   = ((third_sum & third_carry) | (third_sum & second_carry) | (third_carry & second_carry)) << 1;

            // Bits 1:0 of the carry word are always zero, so the sum word's
            // bits there reach no bit that is read.
            reg [36:2] row_save;
            reg [36:2] row_carry;

            always @(posedge stage_clk[9]) begin
                row_save  <= last_sum[36:2];
                row_carry <= last_carry[36:2];
            end

            wire [36:2] total    = row_save + row_carry;
            wire        overflow = total[36:32] != {5{total[32]}};

            reg [16:0] value;

            always @(posedge stage_clk[10]) begin
                if (overflow)
                    value <= total[36] ? 17'h10000 : 17'h0FFFF;
                else
                    value <= total[32:16];
            end

            assign camera[17*g +: 17] = value;
        end
    endgenerate

    always @(posedge stage_clk[9]) begin
        info_9 <= info_8;
    end

    always @(posedge stage_clk[10]) begin
        info_10 <= info_9;
    end

    assign rg_info = info_10;
    // The ports keep a copy of the sign in bit 17.
    assign rg_x    = {camera[16], camera[16:0]};
    assign rg_y    = {camera[33], camera[33:17]};
    assign rg_z    = {camera[50], camera[50:34]};

endmodule
