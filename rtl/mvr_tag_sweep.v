// ----------------------------------------------------------------------
// mvr_tag_sweep.v
// Tag sweep after reset and invalidate
// ----------------------------------------------------------------------

module mvr_tag_sweep (
    input  wire       clk,
    input  wire       rst,

    input  wire       cmd_invalidate,
    input  wire       drained,

    output reg        sweep_active,
    output reg  [7:0] sweep_set,
    output wire       sweep_next,
    output wire       hold_next,

    output wire       st_sweep,
    output wire       st_invalidate
);

    reg from_reset;
    reg invalidating;

    wire last  = sweep_active & (&sweep_set);
    wire start = invalidating & ~sweep_active & drained;

    // ------------------------------------------------------------------
    // Sweep counter
    // ------------------------------------------------------------------

    // The reset arms the sweep, so its first tag write is sampled at the
    // first edge after the reset is released.
    always @(posedge clk) begin
        if (rst) begin
            sweep_active <= 1'b1;
            from_reset   <= 1'b1;
            sweep_set    <= 8'd0;
        end else begin
            if (start) begin
                sweep_active <= 1'b1;
                from_reset   <= 1'b0;
            end else if (last) begin
                sweep_active <= 1'b0;
            end

            if (sweep_active) begin
                sweep_set <= sweep_set + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Invalidate
    // ------------------------------------------------------------------

    // A pulse during a running invalidate is merged into it. A pulse
    // during the reset sweep waits for it and then drains and sweeps.
    wire invalidate_done = last & ~from_reset;

    always @(posedge clk) begin
        if (rst) begin
            invalidating <= 1'b0;
        end else if (invalidate_done) begin
            invalidating <= 1'b0;
        end else if (cmd_invalidate) begin
            invalidating <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Next-cycle view for the ready flops
    // ------------------------------------------------------------------

    assign sweep_next = (sweep_active & ~last) | start;
    assign hold_next  = sweep_next | ((invalidating | cmd_invalidate) & ~invalidate_done);

    assign st_sweep      = sweep_active & from_reset;
    assign st_invalidate = invalidating;

endmodule
