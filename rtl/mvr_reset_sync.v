// ----------------------------------------------------------------------
// mvr_reset_sync.v
// Reset input to synchronous active-high reset
// ----------------------------------------------------------------------

module mvr_reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire rst
);

    wire released;

    // First edge sampling rst_n low is R0, so rst is high from R1 and acts at R2
    mvr_sync u_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (released)
    );

    assign rst = ~released;

endmodule
