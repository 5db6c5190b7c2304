// -----------------------------------------------------------------------------
// fakeram_256x128.v
// Overwriting simulation model of a 256-word, 128-bit SRAM
// -----------------------------------------------------------------------------

// A write replaces the word, unlike the kit model, which ORs it into the old
// one. With ce_in low rd_out is driven to all ones, so that logic which reads
// rd_out outside the cycle after an access is seen to fail.
module fakeram_256x128 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    parameter BITS       = 128;
    parameter WORD_DEPTH = 256;
    parameter ADDR_WIDTH = 8;

    output reg [BITS-1:0]       rd_out;
    input      [ADDR_WIDTH-1:0] addr_in;
    input                       we_in;
    input      [BITS-1:0]       wd_in;
    input                       clk;
    input                       ce_in;

    reg [BITS-1:0] mem [0:WORD_DEPTH-1];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {BITS{1'b1}};
        end
    end

endmodule
