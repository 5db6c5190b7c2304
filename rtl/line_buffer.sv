// -----------------------------------------------------------------------------
// line_buffer.sv
// Backward-vector word assembly, writes, reads and bypass
// -----------------------------------------------------------------------------

module line_buffer (
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,
    input  logic               advance,

    input  logic [7:0]         cfg_width_m1,
    input  logic [11:0]        cfg_height_m1,

    // Stage 0 token
    input  logic               tok_valid,
    input  logic               tok_pad,
    input  logic [8:0]         tok_x,
    input  logic signed [13:0] tok_y,
    input  logic [31:0]        tok_backward,

    // Checker read, stage 1
    input  logic               read_request,
    input  logic [3:0]         read_macro,
    input  logic [7:0]         read_address,

    // Checker selection, stage 2
    input  logic               select_bypass,
    input  logic [3:0]         select_macro,
    input  logic [1:0]         select_lane,

    // Backward vector at the target, stage 3
    output logic [31:0]        backward_vector,

    // Backward macros
    output logic [3:0]         sram_enable,
    output logic               sram_write,
    output logic [7:0]         sram_address,
    output logic [127:0]       sram_write_data,
    input  logic [511:0]       sram_read_data
);

    // Input row r = y + 7 of the beat's backward vector
    logic signed [13:0] input_row;
    logic               row_stored;
    logic               assembly_load;
    logic               word_end;

    assign input_row     = tok_y + 14'sd7;
    assign row_stored    = input_row <= $signed({2'b00, cfg_height_m1});
    assign assembly_load = advance && tok_valid && !tok_pad && row_stored;
    assign word_end      = tok_x[1:0] == 2'd3 || tok_x[7:0] == cfg_width_m1;

    // Assembly register, one clock gate a lane
    logic [31:0] assembly [4];

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic        lane_clock;
        logic [31:0] lane_vector;

        clock_gate u_lane_gate (
            .clk        (clk),
            .enable     ((assembly_load && tok_x[1:0] == 2'(lane)) || reset),
            .test_enable(scan_en),
            .gated_clk  (lane_clock)
        );

        always_ff @(posedge lane_clock) begin
            lane_vector <= tok_backward;
        end

        assign assembly[lane] = lane_vector;
    end

    // Write pipeline: a finished word is written from stage 2
    logic       stage_clock;
    logic       stage1_write;
    logic [3:0] stage1_macro;
    logic [7:0] stage1_address;
    logic       stage2_write;
    logic [3:0] stage2_macro;
    logic [7:0] stage2_address;

    clock_gate u_stage_gate (
        .clk        (clk),
        .enable     (advance || reset),
        .test_enable(scan_en),
        .gated_clk  (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
        if (reset) begin
            stage1_write <= 1'b0;
            stage2_write <= 1'b0;
        end else begin
            stage1_write <= tok_valid && !tok_pad && row_stored && word_end;
            stage2_write <= stage1_write;
        end
    end

    always_ff @(posedge stage_clock) begin
        stage1_macro   <= 4'd1 << input_row[1:0];
        stage1_address <= {input_row[3:2], tok_x[7:2]};
        stage2_macro   <= stage1_macro;
        stage2_address <= stage1_address;
    end

    // Macro access. Tokens are an even number of stages apart, so a read
    // from stage 1 and a write from stage 2 never meet in one cycle.
    for (genvar macro = 0; macro < 4; macro++) begin : g_enable
        assign sram_enable[macro] = advance
                                  && ((read_request && read_macro[macro])
                                   || (stage2_write && stage2_macro[macro]));
    end

    assign sram_write      = stage2_write;
    assign sram_address    = stage2_write ? stage2_address : read_address;
    assign sram_write_data = {assembly[3], assembly[2], assembly[1], assembly[0]};

    // Read data is captured on the edge after the read, in any cycle
    logic read_issued;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_issued <= 1'b0;
        end else begin
            read_issued <= advance && read_request;
        end
    end

    // Macro and lane selection
    logic [127:0] read_word;
    logic [31:0]  read_vector;

    always_comb begin
        read_word = '0;
        for (int macro = 0; macro < 4; macro++) begin
            read_word = read_word | ({128{select_macro[macro]}} & sram_read_data[128*macro +: 128]);
        end
    end

    assign read_vector = read_word[32*select_lane +: 32];

    // Target vector register: macro data or, for the word still being
    // assembled, the assembly lane. The assembly register holds the
    // token's own column until the token leaves stage 2.
    logic capture_clock;

    clock_gate u_capture_gate (
        .clk        (clk),
        .enable     (read_issued || (advance && select_bypass) || reset),
        .test_enable(scan_en),
        .gated_clk  (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
        if (read_issued) begin
            backward_vector <= read_vector;
        end else begin
            backward_vector <= assembly[select_lane];
        end
    end

    // Slot rule check
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(read_request && stage2_write));
        end
    end

endmodule
