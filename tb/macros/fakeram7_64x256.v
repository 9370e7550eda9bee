// ----------------------------------------------------------------------
// fakeram7_64x256.v
// Simulation model of the 64x256 setup macro
// ----------------------------------------------------------------------

module fakeram7_64x256 (
    input  wire           clk,
    input  wire           ce_in,
    input  wire           we_in,
    input  wire [5:0]     addr_in,
    input  wire [255:0]   wd_in,
    output reg  [255:0]   rd_out
);

    reg [255:0] memory [0:63];

    // A write replaces the word and leaves the output unknown until the next read
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
            rd_out          <= {256{1'bx}};
        end
        if (ce_in && !we_in) begin
            rd_out <= memory[addr_in];
        end
    end

endmodule
