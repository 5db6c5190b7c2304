// -----------------------------------------------------------------------------
// weight_lookup.sv
// Table index to tap weight
// -----------------------------------------------------------------------------

module weight_lookup (
    input  logic [4:0]   index,
    input  logic [191:0] table_entries,
    output logic [5:0]   weight
);

    logic [31:0] select;

    // Decoded select and AND-OR of the entries, which maps to fewer cells
    // than a 32-input multiplexer tree
    always_comb begin
        weight = 6'd0;
        for (int entry = 0; entry < 32; entry++) begin
            select[entry] = (index == 5'(entry));
            weight        = weight | ({6{select[entry]}} & table_entries[6*entry +: 6]);
        end
    end

endmodule
