// -----------------------------------------------------------------------------
// reset_tree.sv
// Registered distribution of a synchronized reset
// -----------------------------------------------------------------------------

module reset_tree #(
    parameter int COPIES = 4
) (
    input  logic              clk,
    input  logic              reset_in,
    output logic [COPIES-1:0] reset_out
);

    // Common stages
    // The synchronizer asserts asynchronously, so its output can reach two
    // copies in different cycles. Two unreplicated stages align every copy.
    logic reset_first;
    logic reset_second;

    always_ff @(posedge clk) begin
        reset_first  <= reset_in;
        reset_second <= reset_first;
    end

    // Copies
    // The keep attribute stops synthesis from merging the equal registers.
    if (COPIES > 8) begin : g_two_levels
        localparam int BRANCHES = (COPIES + 7) / 8;

        logic [BRANCHES-1:0] reset_branch;

        for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_branch
            (* keep *)
            always_ff @(posedge clk) begin
                reset_branch[branch] <= reset_second;
            end
        end

        for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
            logic reset_copy;

            (* keep *)
            always_ff @(posedge clk) begin
                reset_copy <= reset_branch[copy % BRANCHES];
            end

            assign reset_out[copy] = reset_copy;
        end
    end else begin : g_one_level
        for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
            logic reset_copy;

            (* keep *)
            always_ff @(posedge clk) begin
                reset_copy <= reset_second;
            end

            assign reset_out[copy] = reset_copy;
        end
    end

endmodule
