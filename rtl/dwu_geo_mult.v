// ============================================================================
// dwu_geo_mult.v
// Signed multiply with addend, carry-save result
// ============================================================================

module dwu_geo_mult #(
    parameter A_W        = 18,
    parameter B_W        = 18,
    parameter P_W        = 36,
    parameter SIGNED     = 1,
    parameter ADDEND_LSB = 0,
    parameter READ_LSB   = 0
) (
    input  wire                  clk,
    input  wire signed [A_W-1:0] a,
    input  wire signed [B_W-1:0] b,
    input  wire signed [P_W-1:0] addend,
    output wire        [P_W-1:0] sum,
    output wire        [P_W-1:0] carry
);

    // The registered pair adds up to a * b + addend modulo 2^P_W, so the next
    // stage needs one carry-propagate adder and this one none. Result bits
    // below READ_LSB are never read, and addend bits below ADDEND_LSB must be
    // zero. SIGNED = 0 takes a and b as unsigned.

    // ------------------------------------------------------------------------
    // Tree shape
    // ------------------------------------------------------------------------

    localparam ROWS   = SIGNED ? B_W + 3 : B_W + 1;
    localparam LEVELS = level_count(ROWS);
    localparam TOTAL  = level_offset(ROWS, LEVELS + 1);

    function integer level_rows;
        input integer rows;
        input integer level;
        integer i;
        begin
            level_rows = rows;
            for (i = 0; i < level; i = i + 1)
                level_rows = level_rows - level_rows / 3;
        end
    endfunction

    function integer level_count;
        input integer rows;
        integer n;
        begin
            level_count = 0;
            n = rows;
            while (n > 2) begin
                n = n - n / 3;
                level_count = level_count + 1;
            end
        end
    endfunction

    function integer level_offset;
        input integer rows;
        input integer level;
        integer i;
        begin
            level_offset = 0;
            for (i = 0; i < level; i = i + 1)
                level_offset = level_offset + level_rows(rows, i);
        end
    endfunction

    // The reduction is run on masks of the bits each row can hold. Low carry
    // bits that are always zero are not registered, nor are the sum bits
    // beside them when the next stage reads nothing there. Synthesis would
    // remove such registers and leave the netlist without their partners.
    function [P_W-1:0] carry_reach;
        input integer dummy;
        reg   [TOTAL*P_W-1:0] reach;
        reg   [P_W-1:0]       x;
        reg   [P_W-1:0]       y;
        reg   [P_W-1:0]       z;
        integer i;
        integer level;
        integer g;
        integer n;
        integer base;
        integer next;
        begin
            reach = {(TOTAL*P_W){1'b0}};
            for (i = 0; i < B_W; i = i + 1)
                reach[i*P_W +: P_W] = {{(P_W-A_W){1'b0}}, {A_W{1'b1}}} << i;
            if (SIGNED) begin
                reach[(B_W-1)*P_W +: P_W] = {{(P_W-A_W-1){1'b0}}, {(A_W+1){1'b1}}} << (B_W - 1);
                reach[B_W*P_W +: P_W]     = {{(P_W-1){1'b0}}, 1'b1} << (B_W - 1);
                reach[(B_W+1)*P_W +: P_W] = {P_W{1'b1}} << ADDEND_LSB;
                reach[(B_W+2)*P_W +: P_W] = sign_constant(0);
            end else begin
                reach[B_W*P_W +: P_W] = {P_W{1'b1}} << ADDEND_LSB;
            end
            for (level = 0; level < LEVELS; level = level + 1) begin
                n    = level_rows(ROWS, level);
                base = level_offset(ROWS, level);
                next = level_offset(ROWS, level + 1);
                for (g = 0; g < n / 3; g = g + 1) begin
                    x = reach[(base + 3*g)*P_W +: P_W];
                    y = reach[(base + 3*g + 1)*P_W +: P_W];
                    z = reach[(base + 3*g + 2)*P_W +: P_W];
                    reach[(next + 2*g)*P_W +: P_W]     = x | y | z;
                    reach[(next + 2*g + 1)*P_W +: P_W] = ((x & y) | (x & z) | (y & z)) << 1;
                end
                for (i = 3 * (n / 3); i < n; i = i + 1)
                    reach[(next + 2*(n/3) + i - 3*(n/3))*P_W +: P_W] = reach[(base + i)*P_W +: P_W];
            end
            carry_reach = reach[(level_offset(ROWS, LEVELS) + 1)*P_W +: P_W];
        end
    endfunction

    function integer lowest_one;
        input [P_W-1:0] mask;
        integer i;
        begin
            lowest_one = P_W - 1;
            for (i = P_W - 1; i >= 0; i = i - 1)
                if (mask[i])
                    lowest_one = i;
        end
    endfunction

    // Each partial product keeps only its own bits with the sign bit
    // inverted. The constant row removes the 2^k that every inversion adds,
    // which replaces all sign extension.
    function [P_W-1:0] sign_constant;
        input integer dummy;
        integer j;
        begin
            sign_constant = {P_W{1'b0}};
            for (j = 0; j < B_W - 1; j = j + 1)
                sign_constant = sign_constant - ({{(P_W-1){1'b0}}, 1'b1} << (j + A_W - 1));
            sign_constant = sign_constant - ({{(P_W-1){1'b0}}, 1'b1} << (B_W - 1 + A_W));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    wire [TOTAL*P_W-1:0] tree;

    genvar j;
    generate
        if (SIGNED) begin : signed_rows
            for (j = 0; j < B_W - 1; j = j + 1) begin : product
                wire [A_W-1:0] field = {~(b[j] & a[A_W-1]), a[A_W-2:0] & {(A_W-1){b[j]}}};
                assign tree[j*P_W +: P_W] = {{(P_W-A_W){1'b0}}, field} << j;
            end

            // The sign bit of b weighs -2^(B_W-1): its row is the one's complement of
            // a, one bit wider, and the missing 1 enters as a row of its own.
            wire [A_W:0] negative_field = {~(b[B_W-1] & ~a[A_W-1]), ~{a[A_W-1], a[A_W-2:0]} & {(A_W){b[B_W-1]}}};

            assign tree[(B_W-1)*P_W +: P_W] = {{(P_W-A_W-1){1'b0}}, negative_field} << (B_W - 1);
            assign tree[B_W*P_W +: P_W]     = {{(P_W-1){1'b0}}, b[B_W-1]} << (B_W - 1);
            assign tree[(B_W+1)*P_W +: P_W] = addend;
            assign tree[(B_W+2)*P_W +: P_W] = sign_constant(0);
        end else begin : unsigned_rows
            for (j = 0; j < B_W; j = j + 1) begin : product
                wire [A_W-1:0] field = a & {A_W{b[j]}};
                assign tree[j*P_W +: P_W] = {{(P_W-A_W){1'b0}}, field} << j;
            end

            assign tree[B_W*P_W +: P_W] = addend;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Carry-save reduction
    // ------------------------------------------------------------------------

    genvar level;
    genvar g;
    genvar k;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : reduce
            localparam N      = level_rows(ROWS, level);
            localparam BASE   = level_offset(ROWS, level);
            localparam NEXT   = level_offset(ROWS, level + 1);
            localparam GROUPS = N / 3;

            for (g = 0; g < GROUPS; g = g + 1) begin : adder
                wire [P_W-1:0] x = tree[(BASE + 3*g)*P_W +: P_W];
                wire [P_W-1:0] y = tree[(BASE + 3*g + 1)*P_W +: P_W];
                wire [P_W-1:0] z = tree[(BASE + 3*g + 2)*P_W +: P_W];

                assign tree[(NEXT + 2*g)*P_W +: P_W]     = x ^ y ^ z;
                assign tree[(NEXT + 2*g + 1)*P_W +: P_W] = ((x & y) | (x & z) | (y & z)) << 1;
            end

            for (k = 3 * GROUPS; k < N; k = k + 1) begin : pass
                assign tree[(NEXT + 2*GROUPS + k - 3*GROUPS)*P_W +: P_W] = tree[(BASE + k)*P_W +: P_W];
            end
        end
    endgenerate

    localparam LAST      = level_offset(ROWS, LEVELS);
    localparam CARRY_LSB = lowest_one(carry_reach(0));
    localparam SUM_LSB   = (READ_LSB < CARRY_LSB) ? READ_LSB : CARRY_LSB;

    // ------------------------------------------------------------------------
    // Result registers
    // ------------------------------------------------------------------------

    wire [P_W-1:0] tree_sum   = tree[LAST*P_W +: P_W];
    wire [P_W-1:0] tree_carry = tree[(LAST+1)*P_W +: P_W];

    reg [P_W-1:SUM_LSB]   sum_high;
    reg [P_W-1:CARRY_LSB] carry_high;

    always @(posedge clk) begin
        sum_high   <= tree_sum[P_W-1:SUM_LSB];
        carry_high <= tree_carry[P_W-1:CARRY_LSB];
    end

    assign sum[P_W-1:SUM_LSB]     = sum_high;
    assign carry[P_W-1:CARRY_LSB] = carry_high;

    generate
        if (SUM_LSB > 0) begin : sum_low
            assign sum[SUM_LSB-1:0] = {SUM_LSB{1'b0}};
        end
        if (CARRY_LSB > 0) begin : carry_low
            assign carry[CARRY_LSB-1:0] = {CARRY_LSB{1'b0}};
        end
    endgenerate

endmodule
