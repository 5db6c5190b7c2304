// -----------------------------------------------------------------------------
// squarer.sv
// Partial-product rows of a signed square
// -----------------------------------------------------------------------------

module squarer #(
    parameter int WIDTH     = 16,
    parameter int OUT_WIDTH = 2 * WIDTH
) (
    input  logic [WIDTH-1:0]           value,
    output logic [WIDTH*OUT_WIDTH-1:0] rows
);

    // value = magnitude - sign * 2^M, so
    // value^2 = magnitude^2 - sign * magnitude * 2^(M+1) + sign * 2^(2M)
    localparam int M = WIDTH - 1;

    logic [M-1:0] magnitude;
    logic         sign;

    assign magnitude = value[M-1:0];
    assign sign      = value[M];

    // Folded rows of magnitude^2: row i holds bit 2i and the cross terms above it
    for (genvar bit_index = 0; bit_index < M; bit_index++) begin : g_row
        logic [OUT_WIDTH-1:0] upper;
        logic [OUT_WIDTH-1:0] diagonal;
        logic [OUT_WIDTH-1:0] product;

        assign upper    = OUT_WIDTH'(magnitude >> (bit_index + 1)) << (2 * bit_index + 2);
        assign diagonal = OUT_WIDTH'(1) << (2 * bit_index);
        assign product  = {OUT_WIDTH{magnitude[bit_index]}} & (upper | diagonal);

        if (bit_index == 0) begin : g_first
            // Row 0 leaves bits M+1 and 2M free for the sign constants
            assign rows[0 +: OUT_WIDTH] = product
                                        | (OUT_WIDTH'(sign) << (M + 1))
                                        | (OUT_WIDTH'(sign) << (2 * M));
        end else begin : g_other
            assign rows[OUT_WIDTH*bit_index +: OUT_WIDTH] = product;
        end
    end

    // -magnitude * 2^(M+1) as its complement; row 0 holds the +2^(M+1)
    logic [OUT_WIDTH-1:0] negative;

    assign negative = {{(OUT_WIDTH-2*M-1){1'b1}}, ~magnitude, {(M+1){1'b0}}};

    assign rows[OUT_WIDTH*M +: OUT_WIDTH] = {OUT_WIDTH{sign}} & negative;

endmodule
