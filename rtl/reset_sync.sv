// -----------------------------------------------------------------------------
// reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// -----------------------------------------------------------------------------

module reset_sync (
    input  logic clk,
    input  logic arst_n,
    output logic rst_sync_n
);

    logic release_n;

    // These two flops stay out of the scan chains.
    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            release_n  <= 1'b0;
            rst_sync_n <= 1'b0;
        end else begin
            release_n  <= 1'b1;
            rst_sync_n <= release_n;
        end
    end

endmodule
