// -----------------------------------------------------------------------------
// vote_sum.sv
// Carry-save sum of 25 tap weights
// -----------------------------------------------------------------------------

// The total is always sum + carry. With CARRY_SAVE = 0 the final add is done
// here and carry is zero; with CARRY_SAVE = 1 the two carry-save words leave
// unadded, so the user can fold the add into its next cycle.
// The centre operand keeps its own 7-bit port and this boundary is kept
// through synthesis, so a later netlist change can rewire that port alone.
(* keep_hierarchy *)
module vote_sum #(
    parameter bit CARRY_SAVE = 1'b0
) (
    input  logic [143:0] weights,
    input  logic [6:0]   centre,
    output logic [10:0]  sum,
    output logic [10:0]  carry
);

    function automatic logic [10:0] save_sum(
        input logic [10:0] first,
        input logic [10:0] second,
        input logic [10:0] third
    );
        save_sum = first ^ second ^ third;
    endfunction

    function automatic logic [10:0] save_carry(
        input logic [10:0] first,
        input logic [10:0] second,
        input logic [10:0] third
    );
        save_carry = ((first & second) | (first & third) | (second & third)) << 1;
    endfunction

    // Operands, tap order 0..11, 13..24, then the centre
    logic [24:0][10:0] level0;

    for (genvar tap = 0; tap < 24; tap++) begin : g_operand
        assign level0[tap] = {5'd0, weights[6*tap +: 6]};
    end

    assign level0[24] = {4'd0, centre};

    // Level 1: 25 words to 17
    logic [16:0][10:0] level1;

    for (genvar group = 0; group < 8; group++) begin : g_level1
        assign level1[2*group]     = save_sum(level0[3*group], level0[3*group + 1], level0[3*group + 2]);
        assign level1[2*group + 1] = save_carry(level0[3*group], level0[3*group + 1], level0[3*group + 2]);
    end

    assign level1[16] = level0[24];

    // Level 2: 17 words to 12
    logic [11:0][10:0] level2;

    for (genvar group = 0; group < 5; group++) begin : g_level2
        assign level2[2*group]     = save_sum(level1[3*group], level1[3*group + 1], level1[3*group + 2]);
        assign level2[2*group + 1] = save_carry(level1[3*group], level1[3*group + 1], level1[3*group + 2]);
    end

    assign level2[10] = level1[15];
    assign level2[11] = level1[16];

    // Level 3: 12 words to 8
    logic [7:0][10:0] level3;

    for (genvar group = 0; group < 4; group++) begin : g_level3
        assign level3[2*group]     = save_sum(level2[3*group], level2[3*group + 1], level2[3*group + 2]);
        assign level3[2*group + 1] = save_carry(level2[3*group], level2[3*group + 1], level2[3*group + 2]);
    end

    // Level 4: 8 words to 6
    logic [5:0][10:0] level4;

    for (genvar group = 0; group < 2; group++) begin : g_level4
        assign level4[2*group]     = save_sum(level3[3*group], level3[3*group + 1], level3[3*group + 2]);
        assign level4[2*group + 1] = save_carry(level3[3*group], level3[3*group + 1], level3[3*group + 2]);
    end

    assign level4[4] = level3[6];
    assign level4[5] = level3[7];

    // Level 5: 6 words to 4
    logic [3:0][10:0] level5;

    for (genvar group = 0; group < 2; group++) begin : g_level5
        assign level5[2*group]     = save_sum(level4[3*group], level4[3*group + 1], level4[3*group + 2]);
        assign level5[2*group + 1] = save_carry(level4[3*group], level4[3*group + 1], level4[3*group + 2]);
    end

    // Level 6: 4 words to 3
    logic [2:0][10:0] level6;

    assign level6[0] = save_sum(level5[0], level5[1], level5[2]);
    assign level6[1] = save_carry(level5[0], level5[1], level5[2]);

    assign level6[2] = level5[3];

    // Level 7: 3 words to 2
    logic [1:0][10:0] level7;

    assign level7[0] = save_sum(level6[0], level6[1], level6[2]);
    assign level7[1] = save_carry(level6[0], level6[1], level6[2]);

    // Final carry-propagate add, Kogge-Stone prefix
    if (CARRY_SAVE) begin : g_carry_save
        assign sum   = level7[0];
        assign carry = level7[1];
    end else begin : g_complete
        logic [10:0] half_sum;
        logic [10:0] carry_generate;
        logic [10:0] carry_propagate;

        assign half_sum = level7[0] ^ level7[1];

        always_comb begin
            carry_generate  = level7[0] & level7[1];
            carry_propagate = half_sum;
            for (int level = 0; level < 4; level++) begin
                for (int position = 10; position >= 0; position--) begin
                    if (position >= (1 << level)) begin
                        carry_generate[position]  = carry_generate[position] | (carry_propagate[position] & carry_generate[position - (1 << level)]);
                        carry_propagate[position] = carry_propagate[position] & carry_propagate[position - (1 << level)];
                    end
                end
            end
        end

        assign sum   = half_sum ^ {carry_generate[9:0], 1'b0};
        assign carry = 11'd0;
    end

endmodule
