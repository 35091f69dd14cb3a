// ============================================================================
// dwu_cfg_event.v
// Event pulse crossing with a four-phase handshake
// ============================================================================

module dwu_cfg_event (
    input  wire src_clk,
    input  wire src_event,
    input  wire dst_in_reset,
    input  wire dst_clk,
    input  wire dst_rst_n,
    output reg  dst_event
);

    // ------------------------------------------------------------------------
    // Source side
    // ------------------------------------------------------------------------
    // Events that arrive while a handshake is open are merged into one.
    // Events are dropped while the destination is seen in reset. The source
    // reset clears neither the flag nor the pending event, so an event raised
    // before a core reset still reaches the destination, which the minimum
    // reset length leaves time for.
    reg  flag;
    reg  pending;
    reg  ack;
    wire ack_sync;

    dwu_sync_cell u_ack_sync (
        .clk (src_clk),
        .d   (ack),
        .q   (ack_sync)
    );

    always @(posedge src_clk) begin
        if (dst_in_reset) begin
            flag <= 1'b0;
            pending <= 1'b0;
        end else if (!flag && !ack_sync && (pending || src_event)) begin
            flag <= 1'b1;
            pending <= 1'b0;
        end else begin
            if (src_event)
                pending <= 1'b1;
            if (flag && ack_sync)
                flag <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Destination side
    // ------------------------------------------------------------------------
    wire flag_sync;

    dwu_sync_cell u_flag_sync (
        .clk (dst_clk),
        .d   (flag),
        .q   (flag_sync)
    );

    always @(posedge dst_clk) begin
        if (!dst_rst_n) begin
            ack <= 1'b0;
            dst_event <= 1'b0;
        end else begin
            ack <= flag_sync;
            dst_event <= flag_sync && !ack;
        end
    end

endmodule
