// -----------------------------------------------------------------------------
// carry_save_tree.sv
// Carry-save reduction of many rows to two
// -----------------------------------------------------------------------------

module carry_save_tree #(
    parameter int ROWS  = 3,
    parameter int WIDTH = 8
) (
    input  logic [ROWS*WIDTH-1:0] rows,
    output logic [WIDTH-1:0]      sum,
    output logic [WIDTH-1:0]      carry
);

    // Row count after a number of 3:2 levels
    function automatic int rows_after(input int levels);
        int count;
        count = ROWS;
        for (int level = 0; level < levels; level++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    function automatic int level_count();
        int count;
        int levels;
        count  = ROWS;
        levels = 0;
        for (int step = 0; step < ROWS; step++) begin
            if (count > 2) begin
                count  = 2 * (count / 3) + count % 3;
                levels = levels + 1;
            end
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count();

    // Word-level 3:2 compressors, carries shifted one place
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int COUNT  = rows_after(level);
        localparam int GROUPS = COUNT / 3;
        localparam int REST   = COUNT % 3;

        logic [WIDTH-1:0] current [COUNT];
        logic [WIDTH-1:0] next    [2*GROUPS+REST];

        for (genvar row = 0; row < COUNT; row++) begin : g_current
            if (level == 0) begin : g_input
                assign current[row] = rows[row*WIDTH +: WIDTH];
            end else begin : g_previous
                assign current[row] = g_level[level-1].next[row];
            end
        end

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
            logic [WIDTH-1:0] first;
            logic [WIDTH-1:0] second;
            logic [WIDTH-1:0] third;
            logic [WIDTH-1:0] majority;

            assign first    = current[3*group];
            assign second   = current[3*group+1];
            assign third    = current[3*group+2];
            assign majority = (first & second) | (first & third) | (second & third);

            assign next[2*group]   = first ^ second ^ third;
            assign next[2*group+1] = majority << 1;
        end

        for (genvar rest = 0; rest < REST; rest++) begin : g_rest
            assign next[2*GROUPS+rest] = current[3*GROUPS+rest];
        end
    end

    // Two rows or fewer need no compressor
    if (LEVELS == 0) begin : g_direct
        assign sum = rows[WIDTH-1:0];

        if (ROWS > 1) begin : g_carry
            assign carry = rows[2*WIDTH-1:WIDTH];
        end else begin : g_no_carry
            assign carry = '0;
        end
    end else begin : g_result
        assign sum   = g_level[LEVELS-1].next[0];
        assign carry = g_level[LEVELS-1].next[1];
    end

endmodule
