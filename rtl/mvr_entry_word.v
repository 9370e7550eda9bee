// ----------------------------------------------------------------------
// mvr_entry_word.v
// Evaluation word of one picked patch entry
// ----------------------------------------------------------------------

module mvr_entry_word (
    input  wire [35:0]  pick,
    input  wire         down,
    input  wire [1:0]   shift_ref,
    input  wire [35:0]  bottom,
    input  wire [35:0]  diagonal,
    input  wire [35:0]  left,
    input  wire [35:0]  on_bottom,
    input  wire [35:0]  on_diagonal,
    input  wire [35:0]  on_left,
    input  wire [252:0] patch,
    output wire [36:0]  entry
);

    // pick is one-hot or zero. bottom, diagonal and left mark decimated
    // ring vertices by edge, on_* the entries on each base edge line.
    // The word layout is given in mvr_entry_select.

    localparam [137:0] FETCHED_AT = {6'd32, 6'd31, 6'd30, 6'd27, 6'd26, 6'd25,
                                     6'd22, 6'd21, 6'd20, 6'd19, 6'd17, 6'd16,
                                     6'd15, 6'd14, 6'd13, 6'd12, 6'd11, 6'd10,
                                     6'd9,  6'd8,  6'd7,  6'd5,  6'd2};

    // Patch index bits of row and column
    localparam [35:0] ROW_BIT0    = 36'hF_C0FC_0FC0;
    localparam [35:0] ROW_BIT1    = 36'h0_00FF_F000;
    localparam [35:0] ROW_BIT2    = 36'hF_FF00_0000;
    localparam [35:0] COLUMN_BIT0 = 36'hA_AAAA_AAAA;
    localparam [35:0] COLUMN_BIT1 = 36'h3_0C30_C30C;
    localparam [35:0] COLUMN_BIT2 = 36'hC_30C3_0C30;

    // ------------------------------------------------------------------
    // Offsets from the reference entry
    // ------------------------------------------------------------------

    wire [2:0] row    = {|(pick & ROW_BIT2), |(pick & ROW_BIT1), |(pick & ROW_BIT0)};
    wire [2:0] column = {|(pick & COLUMN_BIT2), |(pick & COLUMN_BIT1), |(pick & COLUMN_BIT0)};

    // The reference is patch entry (2, 2), moved to row or column 3 when
    // the hit fetches from row or column 5, so every offset lies in -2
    // to 2 and is one Booth digit {two, one, negative}.
    wire [2:0] column_offset = column - 3'd2 - {2'd0, shift_ref[0]};
    wire [2:0] row_offset    = row - 3'd2 - {2'd0, shift_ref[1]};

    wire [2:0] column_digit = {column_offset[1] & ~column_offset[0], column_offset[0], column_offset[2]};
    wire [2:0] row_digit    = {row_offset[1] & ~row_offset[0], row_offset[0], row_offset[2]};

    // ------------------------------------------------------------------
    // Displacement
    // ------------------------------------------------------------------

    reg [10:0] displacement;
    integer    n;

    always @* begin
        displacement = 11'd0;
        for (n = 0; n < 23; n = n + 1) begin
            displacement = displacement | ({11{pick[FETCHED_AT[6*n +: 6]]}} & patch[11*n +: 11]);
        end
    end

    // ------------------------------------------------------------------
    // Writes
    // ------------------------------------------------------------------

    // A vertex completes a decimated neighbour when it is the second of
    // that neighbour's two edge vertices in patch index order.
    wire [35:0] completes_low      = ({1'b0, pick[35:1]} & bottom) | ({6'd0, pick[35:6]} & left);
    wire [35:0] completes_diagonal = {5'd0, pick[35:5]} & diagonal;
    wire        low_on_left        = |({6'd0, pick[35:6]} & left);

    wire [3:0] direct_slot;
    wire [3:0] low_slot;
    wire [3:0] diagonal_slot;
    wire       direct_hit;
    wire       low_hit;
    wire       diagonal_hit;

    mvr_slot_encode u_direct (
        .down   (down),
        .vector (pick),
        .hit    (direct_hit),
        .slot   (direct_slot)
    );

    mvr_slot_encode u_low (
        .down   (down),
        .vector (completes_low),
        .hit    (low_hit),
        .slot   (low_slot)
    );

    mvr_slot_encode u_diagonal (
        .down   (down),
        .vector (completes_diagonal),
        .hit    (diagonal_hit),
        .slot   (diagonal_slot)
    );

    assign entry = {|(pick & on_left), |(pick & on_diagonal), |(pick & on_bottom),
                    diagonal_slot, diagonal_hit,
                    low_on_left, low_slot, low_hit,
                    direct_slot, direct_hit,
                    row_digit, column_digit,
                    displacement,
                    |pick};

endmodule
