// ----------------------------------------------------------------------
// mvr_slot_encode.v
// Ring slot of a one-hot patch entry
// ----------------------------------------------------------------------

module mvr_slot_encode (
    input  wire        down,
    input  wire [35:0] vector,
    output wire        hit,
    output wire [3:0]  slot
);

    // Slots follow the upward ring around corner A = (i, j): slot 4 is A,
    // 5 is B and 8 is C. A downward ring is the point reflection about
    // its corner A = (i + 1, j + 1), so its slots keep the corner roles.

    localparam [71:0] SLOT_UP   = {6'd26, 6'd25, 6'd21, 6'd20, 6'd19, 6'd16,
                                   6'd15, 6'd14, 6'd13, 6'd10, 6'd9,  6'd8};
    localparam [71:0] SLOT_DOWN = {6'd9,  6'd10, 6'd14, 6'd15, 6'd16, 6'd19,
                                   6'd20, 6'd21, 6'd22, 6'd25, 6'd26, 6'd27};

    wire [11:0] in_slot;

    genvar k;
    generate
        for (k = 0; k < 12; k = k + 1) begin : g_slot
            assign in_slot[k] = down ? vector[SLOT_DOWN[6*k +: 6]] : vector[SLOT_UP[6*k +: 6]];
        end
    endgenerate

    assign hit     = |in_slot;
    assign slot[0] = in_slot[1] | in_slot[3] | in_slot[5] | in_slot[7] | in_slot[9] | in_slot[11];
    assign slot[1] = in_slot[2] | in_slot[3] | in_slot[6] | in_slot[7] | in_slot[10] | in_slot[11];
    assign slot[2] = in_slot[4] | in_slot[5] | in_slot[6] | in_slot[7];
    assign slot[3] = in_slot[8] | in_slot[9] | in_slot[10] | in_slot[11];

endmodule
