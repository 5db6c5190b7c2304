// -----------------------------------------------------------------------------
// weight_lookup.sv
// Luma difference to tap weight through the table
// -----------------------------------------------------------------------------

module weight_lookup (
    input  logic [7:0]   tap_luma,
    input  logic [7:0]   centre_luma,
    input  logic [191:0] table_entries,
    output logic [5:0]   weight
);

    logic [8:0]  difference;
    logic [7:0]  reverse_difference;
    logic [4:0]  index;
    logic [31:0] select;

    // Absolute difference, eighths
    assign difference         = {1'b0, tap_luma} - {1'b0, centre_luma};
    assign reverse_difference = centre_luma - tap_luma;
    assign index              = difference[8] ? reverse_difference[7:3] : difference[7:3];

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
