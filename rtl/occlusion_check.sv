// -----------------------------------------------------------------------------
// occlusion_check.sv
// Forward-backward consistency check of each forward vector
// -----------------------------------------------------------------------------

module occlusion_check (
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,
    input  logic               advance,

    input  logic [7:0]         cfg_width_m1,
    input  logic [11:0]        cfg_height_m1,
    input  logic [7:0]         cfg_alpha,
    input  logic [15:0]        cfg_beta,

    input  logic               tok_valid,
    input  logic               tok_pad,
    input  logic [8:0]         tok_x,
    input  logic signed [13:0] tok_y,
    input  logic [63:0]        tok_data,

    output logic               chk_flag
);

    // Stage clocks, all enabled by advance; the flag shares stage 7's gate
    logic [7:1] stage_clock;

    for (genvar stage = 1; stage <= 7; stage++) begin : g_stage_gate
        clock_gate u_stage_gate (
            .clk        (clk),
            .enable     (advance || reset),
            .test_enable(scan_en),
            .gated_clk  (stage_clock[stage])
        );
    end

    // =========================================================================
    // Stage 1: target and macro address
    // =========================================================================

    logic [15:0] forward_u;
    logic [15:0] forward_v;

    assign forward_u = tok_data[31:16];
    assign forward_v = tok_data[15:0];

    // Round half up to whole pixels
    logic signed [16:0] rounded_u;
    logic signed [16:0] rounded_v;
    logic signed [12:0] shift_u;
    logic signed [12:0] shift_v;

    assign rounded_u = $signed({forward_u[15], forward_u}) + 17'sd8;
    assign rounded_v = $signed({forward_v[15], forward_v}) + 17'sd8;
    assign shift_u   = 13'(rounded_u >>> 4);
    assign shift_v   = 13'(rounded_v >>> 4);

    logic signed [13:0] target_x;
    logic signed [14:0] target_y;

    assign target_x = $signed({5'd0, tok_x}) + 14'(shift_u);
    assign target_y = 15'(tok_y) + 15'(shift_v);

    // Forced occlusion
    logic outside;
    logic out_of_reach;
    logic not_arrived;
    logic forced;

    assign outside      = target_x < 14'sd0
                       || target_x > $signed({6'd0, cfg_width_m1})
                       || target_y < 15'sd0
                       || target_y > $signed({3'd0, cfg_height_m1});
    assign out_of_reach = shift_v > 13'sd7 || shift_v < -13'sd7;
    assign not_arrived  = shift_v == 13'sd7 && shift_u > 13'sd0;
    assign forced       = outside || out_of_reach || not_arrived;

    // Row r at the word of column x is still in the assembly register
    logic real_vector;
    logic live_word;

    assign real_vector = tok_valid && !tok_pad && !tok_y[13];
    assign live_word   = shift_v == 13'sd7 && target_x[8:2] == tok_x[8:2];

    logic       stage1_real;
    logic       stage1_forced;
    logic       stage1_read;
    logic       stage1_bypass;
    logic [3:0] stage1_macro;
    logic [7:0] stage1_address;
    logic [1:0] stage1_lane;

    always_ff @(posedge stage_clock[1]) begin
        if (reset) begin
            stage1_real   <= 1'b0;
            stage1_read   <= 1'b0;
            stage1_bypass <= 1'b0;
        end else begin
            stage1_real   <= real_vector;
            stage1_read   <= real_vector && !forced && !live_word;
            stage1_bypass <= real_vector && !forced && live_word;
        end
    end

    always_ff @(posedge stage_clock[1]) begin
        stage1_forced  <= forced;
        stage1_macro   <= 4'd1 << target_y[1:0];
        stage1_address <= {target_y[3:2], target_x[7:2]};
        stage1_lane    <= target_x[1:0];
    end

    // Forward energy rows, reduced to carry-save form
    logic [16*34-1:0] forward_u_rows;
    logic [16*34-1:0] forward_v_rows;
    logic [33:0]      forward_energy_sum;
    logic [33:0]      forward_energy_carry;

    squarer #(
        .WIDTH    (16),
        .OUT_WIDTH(34)
    ) u_forward_u_square (
        .value(forward_u),
        .rows (forward_u_rows)
    );

    squarer #(
        .WIDTH    (16),
        .OUT_WIDTH(34)
    ) u_forward_v_square (
        .value(forward_v),
        .rows (forward_v_rows)
    );

    carry_save_tree #(
        .ROWS (32),
        .WIDTH(34)
    ) u_forward_energy_tree (
        .rows ({forward_v_rows, forward_u_rows}),
        .sum  (forward_energy_sum),
        .carry(forward_energy_carry)
    );

    logic [15:0] stage1_forward_u;
    logic [15:0] stage1_forward_v;
    logic [33:0] stage1_forward_energy_sum;
    logic [33:0] stage1_forward_energy_carry;

    always_ff @(posedge stage_clock[1]) begin
        stage1_forward_u            <= forward_u;
        stage1_forward_v            <= forward_v;
        stage1_forward_energy_sum   <= forward_energy_sum;
        stage1_forward_energy_carry <= forward_energy_carry;
    end

    // =========================================================================
    // Stage 2: macro read; forward energy
    // =========================================================================

    logic [31:0] forward_energy;

    assign forward_energy = 32'(stage1_forward_energy_sum + stage1_forward_energy_carry);

    logic        stage2_real;
    logic        stage2_forced;
    logic        stage2_bypass;
    logic [3:0]  stage2_macro;
    logic [1:0]  stage2_lane;
    logic [15:0] stage2_forward_u;
    logic [15:0] stage2_forward_v;
    logic [31:0] stage2_forward_energy;

    always_ff @(posedge stage_clock[2]) begin
        if (reset) begin
            stage2_real   <= 1'b0;
            stage2_bypass <= 1'b0;
        end else begin
            stage2_real   <= stage1_real;
            stage2_bypass <= stage1_bypass;
        end
    end

    always_ff @(posedge stage_clock[2]) begin
        stage2_forced         <= stage1_forced;
        stage2_macro          <= stage1_macro;
        stage2_lane           <= stage1_lane;
        stage2_forward_u      <= stage1_forward_u;
        stage2_forward_v      <= stage1_forward_v;
        stage2_forward_energy <= forward_energy;
    end

    // =========================================================================
    // Stage 3: read data capture
    // =========================================================================

    logic [31:0]  backward_vector;
    logic [3:0]   sram_enable;
    logic         sram_write;
    logic [7:0]   sram_address;
    logic [127:0] sram_write_data;
    logic [511:0] sram_read_data;

    line_buffer u_line_buffer (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .advance        (advance),
        .cfg_width_m1   (cfg_width_m1),
        .cfg_height_m1  (cfg_height_m1),
        .tok_valid      (tok_valid),
        .tok_pad        (tok_pad),
        .tok_x          (tok_x),
        .tok_y          (tok_y),
        .tok_backward   (tok_data[63:32]),
        .read_request   (stage1_read),
        .read_macro     (stage1_macro),
        .read_address   (stage1_address),
        .select_bypass  (stage2_bypass),
        .select_macro   (stage2_macro),
        .select_lane    (stage2_lane),
        .backward_vector(backward_vector),
        .sram_enable    (sram_enable),
        .sram_write     (sram_write),
        .sram_address   (sram_address),
        .sram_write_data(sram_write_data),
        .sram_read_data (sram_read_data)
    );

    for (genvar macro = 0; macro < 4; macro++) begin : g_macro
        sram_256x128 u_backward_sram (
            .clk       (clk),
            .enable    (sram_enable[macro]),
            .write     (sram_write),
            .address   (sram_address),
            .write_data(sram_write_data),
            .read_data (sram_read_data[128*macro +: 128])
        );
    end

    logic        stage3_real;
    logic        stage3_forced;
    logic [15:0] stage3_forward_u;
    logic [15:0] stage3_forward_v;
    logic [31:0] stage3_forward_energy;

    always_ff @(posedge stage_clock[3]) begin
        if (reset) begin
            stage3_real <= 1'b0;
        end else begin
            stage3_real <= stage2_real;
        end
    end

    always_ff @(posedge stage_clock[3]) begin
        stage3_forced         <= stage2_forced;
        stage3_forward_u      <= stage2_forward_u;
        stage3_forward_v      <= stage2_forward_v;
        stage3_forward_energy <= stage2_forward_energy;
    end

    // =========================================================================
    // Stage 4: round-trip error; |f|^2 + |b|^2 in carry-save form
    // =========================================================================

    logic [15:0] backward_u;
    logic [15:0] backward_v;
    logic [16:0] error_u;
    logic [16:0] error_v;

    assign backward_u = backward_vector[31:16];
    assign backward_v = backward_vector[15:0];
    assign error_u    = {stage3_forward_u[15], stage3_forward_u} + {backward_u[15], backward_u};
    assign error_v    = {stage3_forward_v[15], stage3_forward_v} + {backward_v[15], backward_v};

    logic [16*34-1:0] backward_u_rows;
    logic [16*34-1:0] backward_v_rows;
    logic [33:0]      energy_sum;
    logic [33:0]      energy_carry;

    squarer #(
        .WIDTH    (16),
        .OUT_WIDTH(34)
    ) u_backward_u_square (
        .value(backward_u),
        .rows (backward_u_rows)
    );

    squarer #(
        .WIDTH    (16),
        .OUT_WIDTH(34)
    ) u_backward_v_square (
        .value(backward_v),
        .rows (backward_v_rows)
    );

    carry_save_tree #(
        .ROWS (33),
        .WIDTH(34)
    ) u_energy_tree (
        .rows ({34'(stage3_forward_energy), backward_v_rows, backward_u_rows}),
        .sum  (energy_sum),
        .carry(energy_carry)
    );

    logic        stage4_real;
    logic        stage4_forced;
    logic [16:0] stage4_error_u;
    logic [16:0] stage4_error_v;
    logic [33:0] stage4_energy_sum;
    logic [33:0] stage4_energy_carry;

    always_ff @(posedge stage_clock[4]) begin
        if (reset) begin
            stage4_real <= 1'b0;
        end else begin
            stage4_real <= stage3_real;
        end
    end

    always_ff @(posedge stage_clock[4]) begin
        stage4_forced       <= stage3_forced;
        stage4_error_u      <= error_u;
        stage4_error_v      <= error_v;
        stage4_energy_sum   <= energy_sum;
        stage4_energy_carry <= energy_carry;
    end

    // =========================================================================
    // Stage 5: |e|^2 in carry-save form; |f|^2 + |b|^2
    // =========================================================================

    logic [17*34-1:0] error_u_rows;
    logic [17*34-1:0] error_v_rows;
    logic [33:0]      error_energy_sum;
    logic [33:0]      error_energy_carry;

    squarer #(
        .WIDTH    (17),
        .OUT_WIDTH(34)
    ) u_error_u_square (
        .value(stage4_error_u),
        .rows (error_u_rows)
    );

    squarer #(
        .WIDTH    (17),
        .OUT_WIDTH(34)
    ) u_error_v_square (
        .value(stage4_error_v),
        .rows (error_v_rows)
    );

    carry_save_tree #(
        .ROWS (34),
        .WIDTH(34)
    ) u_error_energy_tree (
        .rows ({error_v_rows, error_u_rows}),
        .sum  (error_energy_sum),
        .carry(error_energy_carry)
    );

    logic        stage5_real;
    logic        stage5_forced;
    logic [32:0] stage5_energy;
    logic [33:0] stage5_error_energy_sum;
    logic [33:0] stage5_error_energy_carry;

    always_ff @(posedge stage_clock[5]) begin
        if (reset) begin
            stage5_real <= 1'b0;
        end else begin
            stage5_real <= stage4_real;
        end
    end

    always_ff @(posedge stage_clock[5]) begin
        stage5_forced             <= stage4_forced;
        stage5_energy             <= 33'(stage4_energy_sum + stage4_energy_carry);
        stage5_error_energy_sum   <= error_energy_sum;
        stage5_error_energy_carry <= error_energy_carry;
    end

    // =========================================================================
    // Stage 6: ALPHA * (|f|^2 + |b|^2) + 256 * BETA in carry-save form; |e|^2
    // =========================================================================

    logic [9*41-1:0] threshold_rows;
    logic [40:0]     threshold_sum;
    logic [40:0]     threshold_carry;

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_alpha
        assign threshold_rows[41*bit_index +: 41] =
            {41{cfg_alpha[bit_index]}} & (41'(stage5_energy) << bit_index);
    end

    assign threshold_rows[41*8 +: 41] = 41'(cfg_beta) << 8;

    carry_save_tree #(
        .ROWS (9),
        .WIDTH(41)
    ) u_threshold_tree (
        .rows (threshold_rows),
        .sum  (threshold_sum),
        .carry(threshold_carry)
    );

    logic        stage6_real;
    logic        stage6_forced;
    logic [40:0] stage6_threshold_sum;
    logic [40:0] stage6_threshold_carry;
    logic [33:0] stage6_error_energy;

    always_ff @(posedge stage_clock[6]) begin
        if (reset) begin
            stage6_real <= 1'b0;
        end else begin
            stage6_real <= stage5_real;
        end
    end

    always_ff @(posedge stage_clock[6]) begin
        stage6_forced          <= stage5_forced;
        stage6_threshold_sum   <= threshold_sum;
        stage6_threshold_carry <= threshold_carry;
        stage6_error_energy    <= stage5_error_energy_sum + stage5_error_energy_carry;
    end

    // =========================================================================
    // Stage 7: threshold
    // =========================================================================

    logic        stage7_real;
    logic        stage7_forced;
    logic [40:0] stage7_threshold;
    logic [33:0] stage7_error_energy;

    always_ff @(posedge stage_clock[7]) begin
        if (reset) begin
            stage7_real <= 1'b0;
        end else begin
            stage7_real <= stage6_real;
        end
    end

    always_ff @(posedge stage_clock[7]) begin
        stage7_forced       <= stage6_forced;
        stage7_threshold    <= stage6_threshold_sum + stage6_threshold_carry;
        stage7_error_energy <= stage6_error_energy;
    end

    // =========================================================================
    // Stage 8: compare
    // =========================================================================

    logic exceeds;

    assign exceeds = {stage7_error_energy, 8'd0} > {1'b0, stage7_threshold};

    always_ff @(posedge stage_clock[7]) begin
        chk_flag <= stage7_real && (stage7_forced || exceeds);
    end

endmodule
