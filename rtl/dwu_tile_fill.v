// ============================================================================
// dwu_tile_fill.v
// Tile fill AXI4 read master and beat steering
// ============================================================================

module dwu_tile_fill (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         cfg_load,
    input  wire [39:0]  cfg_cam0_base,
    input  wire [15:0]  cfg_cam0_pitch,
    input  wire [11:0]  cfg_cam0_height,
    input  wire [39:0]  cfg_cam1_base,
    input  wire [15:0]  cfg_cam1_pitch,
    input  wire [11:0]  cfg_cam1_height,

    input  wire [271:0] tag_bus,
    input  wire         alloc_valid,
    input  wire [3:0]   alloc_slot,
    input  wire         alloc_demand,
    input  wire [15:0]  promote,
    output wire         pf_room,
    output wire [15:0]  fill_busy,
    output reg          fill_idle,

    output wire         axi_arvalid,
    input  wire         axi_arready,
    output wire [39:0]  axi_araddr,
    output wire [7:0]   axi_arlen,
    output wire [2:0]   axi_arsize,
    output wire [1:0]   axi_arburst,
    input  wire         axi_rvalid,
    output reg          axi_rready,
    input  wire [127:0] axi_rdata,
    input  wire [1:0]   axi_rresp,
    input  wire         axi_rlast,
    output reg          axi_error,

    output wire [3:0]   wbuf_push,
    output wire [8:0]   wbuf_word,
    output wire [59:0]  wbuf_even,
    output wire [59:0]  wbuf_odd,
    input  wire         wbuf_room,
    input  wire [15:0]  wbuf_slots
);

    assign axi_arlen   = 8'd3;
    assign axi_arsize  = 3'd4;
    assign axi_arburst = 2'd1;

    function [15:0] decode16;
        input [3:0] index;
        integer k;
        begin
            for (k = 0; k < 16; k = k + 1)
                decode16[k] = (index == k[3:0]);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Camera geometry shadow
    // ------------------------------------------------------------------------

    reg [33:0] cam0_base;
    reg [11:0] cam0_base_up;
    reg [9:0]  cam0_pitch;
    reg [11:0] cam0_ymax;
    reg [33:0] cam1_base;
    reg [11:0] cam1_base_up;
    reg [9:0]  cam1_pitch;
    reg [11:0] cam1_ymax;

    always @(posedge clk) begin
        if (cfg_load) begin
            cam0_base    <= cfg_cam0_base[39:6];
            cam0_base_up <= cfg_cam0_base[39:28] + 12'd1;
            cam0_pitch   <= cfg_cam0_pitch[15:6];
            cam0_ymax    <= cfg_cam0_height - 12'd1;
            cam1_base    <= cfg_cam1_base[39:6];
            cam1_base_up <= cfg_cam1_base[39:28] + 12'd1;
            cam1_pitch   <= cfg_cam1_pitch[15:6];
            cam1_ymax    <= cfg_cam1_height - 12'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Fill state per slot
    // ------------------------------------------------------------------------

    reg [15:0] active;
    reg [15:0] demand;
    reg [15:0] issue_done;
    reg [63:0] next_row;
    reg [79:0] inflight;

    reg [15:0] drained;
    reg [15:0] row_last;
    integer s;
    integer e;

    // The last-row flag of every slot is formed from registers, so the burst
    // choice never waits for a tag or a row compare.
    always @* begin
        for (s = 0; s < 16; s = s + 1) begin
            drained[s]  = issue_done[s] & (inflight[s*5 +: 5] == 5'd0);
            row_last[s] = (next_row[s*4 +: 4] == 4'd15) |
                          ({tag_bus[s*17 +: 8], next_row[s*4 +: 4]} == (tag_bus[s*17+16] ? cam1_ymax : cam0_ymax));
        end
    end

    assign fill_busy = active & ~drained;

    wire [15:0] prefetch_open = active & ~issue_done;
    wire [15:0] demand_open   = prefetch_open & demand;

    // ------------------------------------------------------------------------
    // Prefetch order
    // ------------------------------------------------------------------------

    reg [63:0] order;
    reg [3:0]  order_head;
    reg [3:0]  order_tail;
    reg [4:0]  order_count;
    reg [15:0] order_first;

    wire [15:0] order_open  = order_first & prefetch_open;
    wire        order_stale = (order_count != 5'd0) & ~(|order_open);
    wire        order_push  = alloc_valid & ~alloc_demand;

    assign pf_room = (order_count != 5'd16);

    // head entry kept decoded
    wire [3:0] order_after   = order_head + 4'd1;
    wire       order_empties = (order_count == 5'd0) | ((order_count == 5'd1) & order_stale);
    reg [15:0] after_first;

    always @* begin
        after_first = 16'd0;
        for (e = 0; e < 16; e = e + 1)
            if (order_after == e[3:0])
                after_first = decode16(order[e*4 +: 4]);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            order_head  <= 4'd0;
            order_tail  <= 4'd0;
            order_count <= 5'd0;
            order_first <= 16'd0;
        end else begin
            if (order_push)
                order_tail <= order_tail + 4'd1;
            if (order_stale)
                order_head <= order_after;
            order_count <= order_count + {4'd0, order_push} - {4'd0, order_stale};
            if (order_empties)
                order_first <= order_push ? decode16(alloc_slot) : 16'd0;
            else if (order_stale)
                order_first <= after_first;
        end
    end

    // Queue entries are written through a decoded loop. A variable
    // part-select on the left becomes a negative-offset select in the Yosys
    // netlist, which Verilator treats as wholly out of range.
    always @(posedge clk) begin
        for (e = 0; e < 16; e = e + 1)
            if (order_push & (order_tail == e[3:0]))
                order[e*4 +: 4] <= alloc_slot;
    end

    // ------------------------------------------------------------------------
    // Burst choice
    // ------------------------------------------------------------------------

    // The choice is registered one-hot and issued in the next cycle. A choice
    // made in the cycle of an issue is dropped, because it saw the slot state
    // from before that issue.
    reg  [15:0] current;
    reg  [15:0] pick;
    reg         pick_valid;
    reg  [5:0]  outstanding;
    reg  [1:0]  ar_used;

    wire [15:0] demand_first = demand_open & (~demand_open + 16'd1);
    wire        demand_any   = |demand_open;
    wire        keep_demand  = |(current & demand_open);
    wire        keep_open    = |(current & prefetch_open);
    wire        choice_valid = demand_any | keep_open | (|order_open);
    reg  [15:0] choice;

    always @* begin
        if (keep_demand)
            choice = current;
        else if (demand_any)
            choice = demand_first;
        else if (keep_open)
            choice = current;
        else
            choice = order_first;
    end

    wire take = pick_valid & (ar_used != 2'd2) & (outstanding != 6'd32);

    always @(posedge clk) begin
        if (!rst_n)
            pick_valid <= 1'b0;
        else
            pick_valid <= choice_valid & ~take;
    end

    always @(posedge clk)
        pick <= choice;

    reg [3:0]  pick_slot;
    reg [3:0]  pick_row;
    reg [16:0] pick_tag;

    always @* begin
        pick_slot = 4'd0;
        pick_row  = 4'd0;
        pick_tag  = 17'd0;
        for (s = 0; s < 16; s = s + 1) begin
            if (pick[s]) begin
                pick_slot = pick_slot | s[3:0];
                pick_row  = pick_row | next_row[s*4 +: 4];
                pick_tag  = pick_tag | tag_bus[s*17 +: 17];
            end
        end
    end

    wire [15:0] issue    = {16{take}} & pick;
    wire        pick_cam = pick_tag[16];
    wire [11:0] pick_y   = {pick_tag[7:0], pick_row};

    // ------------------------------------------------------------------------
    // Burst descriptors, in AXI order
    // ------------------------------------------------------------------------

    reg [255:0] descriptor;
    reg [4:0]   desc_head;
    reg [4:0]   desc_tail;

    always @(posedge clk) begin
        if (!rst_n)
            desc_tail <= 5'd0;
        else if (take)
            desc_tail <= desc_tail + 5'd1;
    end

    always @(posedge clk) begin
        for (e = 0; e < 32; e = e + 1)
            if (take & (desc_tail == e[4:0]))
                descriptor[e*8 +: 8] <= {pick_slot, pick_row};
    end

    // ------------------------------------------------------------------------
    // Beat register and steering
    // ------------------------------------------------------------------------

    reg         beat_valid;
    reg [127:0] beat_data;
    reg [1:0]   beat_resp;
    reg         beat_last;
    reg [1:0]   beat_index;

    always @(posedge clk) begin
        beat_data <= axi_rdata;
        beat_resp <= axi_rresp;
        beat_last <= axi_rlast;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_index <= 2'd0;
            desc_head  <= 5'd0;
        end else begin
            beat_valid <= axi_rvalid & axi_rready;
            if (beat_valid) begin
                beat_index <= beat_last ? 2'd0 : beat_index + 2'd1;
                if (beat_last)
                    desc_head <= desc_head + 5'd1;
            end
        end
    end

    // The error pulse is left out of reset, so an error beat taken just
    // before a core reset still raises its event.
    always @(posedge clk)
        axi_error <= beat_valid & (beat_resp != 2'd0);

    // The head descriptor is read a cycle early. An entry is written at least
    // five cycles before the first beat of its burst can arrive.
    reg  [7:0]  beat_desc;
    wire [4:0]  desc_after = desc_head + 5'd1;
    wire        burst_end  = beat_valid & beat_last;

    always @(posedge clk)
        beat_desc <= burst_end ? descriptor[desc_after*8 +: 8] : descriptor[desc_head*8 +: 8];

    wire [3:0]  beat_slot = beat_desc[7:4];
    wire [3:0]  beat_row  = beat_desc[3:0];
    wire [15:0] beat_end  = {16{burst_end}} & decode16(beat_slot);

    assign wbuf_push = {4{beat_valid}} & {beat_row[0], beat_row[0], ~beat_row[0], ~beat_row[0]};
    assign wbuf_word = {beat_slot, beat_row[3:1], beat_index};
    assign wbuf_even = {beat_data[93:64], beat_data[29:0]};
    assign wbuf_odd  = {beat_data[125:96], beat_data[61:32]};

    always @(posedge clk) begin
        if (!rst_n)
            axi_rready <= 1'b0;
        else
            axi_rready <= wbuf_room;
    end

    // ------------------------------------------------------------------------
    // Slot state updates
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            active      <= 16'd0;
            demand      <= 16'd0;
            issue_done  <= 16'd0;
            next_row    <= 64'd0;
            inflight    <= 80'd0;
            current     <= 16'd0;
            outstanding <= 6'd0;
        end else begin
            for (s = 0; s < 16; s = s + 1) begin
                if (alloc_valid & (alloc_slot == s[3:0])) begin
                    active[s]          <= 1'b1;
                    demand[s]          <= alloc_demand;
                    issue_done[s]      <= 1'b0;
                    next_row[s*4 +: 4] <= 4'd0;
                end else begin
                    if (drained[s])
                        active[s] <= 1'b0;
                    if (promote[s] & active[s])
                        demand[s] <= 1'b1;
                    if (issue[s]) begin
                        next_row[s*4 +: 4] <= next_row[s*4 +: 4] + 4'd1;
                        issue_done[s]      <= row_last[s];
                    end
                end

                case ({issue[s], beat_end[s]})
                    2'b10:   inflight[s*5 +: 5] <= inflight[s*5 +: 5] + 5'd1;
                    2'b01:   inflight[s*5 +: 5] <= inflight[s*5 +: 5] - 5'd1;
                    default: inflight[s*5 +: 5] <= inflight[s*5 +: 5];
                endcase
            end

            if (take)
                current <= pick;

            outstanding <= outstanding + {5'd0, take} - {5'd0, burst_end};
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            fill_idle <= 1'b0;
        else
            fill_idle <= ~(|fill_busy) & ~(|wbuf_slots) & (outstanding == 6'd0);
    end

    // ------------------------------------------------------------------------
    // Address pipeline
    // ------------------------------------------------------------------------

    // The pipeline never stalls. A burst is issued only while fewer than two
    // bursts sit in the pipeline and the AR queue, so axi_arready reaches just
    // the queue pointers and not the burst selection.
    reg        a_valid;
    reg        a_cam;
    reg [9:0]  a_pitch;
    reg [7:0]  a_tx;
    reg [11:0] a_y;
    reg        b_valid;
    reg        b_cam;
    reg [7:0]  b_tx;
    reg [16:0] b_low;
    reg [16:0] b_high;
    reg        c_valid;
    reg [33:0] c_base;
    reg [11:0] c_base_up;
    reg [21:0] c_offset;

    always @(posedge clk) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
            c_valid <= 1'b0;
        end else begin
            a_valid <= take;
            b_valid <= a_valid;
            c_valid <= b_valid;
        end
    end

    always @(posedge clk) begin
        a_cam     <= pick_cam;
        a_pitch   <= pick_cam ? cam1_pitch : cam0_pitch;
        a_tx      <= pick_tag[15:8];
        a_y       <= pick_y;
        b_cam     <= a_cam;
        b_tx      <= a_tx;
        b_low     <= a_y * a_pitch[4:0];
        b_high    <= a_y * a_pitch[9:5];
        c_base    <= b_cam ? cam1_base : cam0_base;
        c_base_up <= b_cam ? cam1_base_up : cam0_base_up;
        c_offset  <= {5'd0, b_low} + {b_high, 5'd0} + {14'd0, b_tx};
    end

    // ------------------------------------------------------------------------
    // AR queue
    // ------------------------------------------------------------------------

    reg [67:0] ar_entry;
    reg        ar_head;
    reg        ar_tail;
    reg [1:0]  ar_count;

    wire ar_accept = axi_arvalid & axi_arready;

    always @(posedge clk) begin
        if (!rst_n) begin
            ar_head  <= 1'b0;
            ar_tail  <= 1'b0;
            ar_count <= 2'd0;
            ar_used  <= 2'd0;
        end else begin
            if (c_valid)
                ar_tail <= ~ar_tail;
            if (ar_accept)
                ar_head <= ~ar_head;
            ar_count <= ar_count + {1'b0, c_valid} - {1'b0, ar_accept};
            ar_used  <= ar_used + {1'b0, take} - {1'b0, ar_accept};
        end
    end

    // The offset has 22 bits, so the upper base bits only take a carry and
    // come from the incremented copy made at cfg_load.
    wire [22:0] c_low     = {1'b0, c_base[21:0]} + {1'b0, c_offset};
    wire [33:0] c_address = {c_low[22] ? c_base_up : c_base[33:22], c_low[21:0]};

    always @(posedge clk) begin
        for (e = 0; e < 2; e = e + 1)
            if (c_valid & (ar_tail == e[0]))
                ar_entry[e*34 +: 34] <= c_address;
    end

    assign axi_arvalid = (ar_count != 2'd0);
    assign axi_araddr  = {ar_entry[ar_head*34 +: 34], 6'd0};

endmodule
