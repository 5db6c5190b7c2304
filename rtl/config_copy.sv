// -----------------------------------------------------------------------------
// config_copy.sv
// Stripe configuration copy and stripe control
// -----------------------------------------------------------------------------

module config_copy (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic [7:0]   reg_width_m1,
    input  logic [11:0]  reg_height_m1,
    input  logic [7:0]   reg_alpha,
    input  logic [15:0]  reg_beta,
    input  logic [191:0] reg_table,
    input  logic         reg_parity_inject,
    input  logic         reg_start_pending,

    output logic         core_busy,
    output logic         core_take_toggle,
    output logic         core_done_toggle,
    output logic         core_parity_toggle,
    output logic         core_reset_active,

    input  logic         parity_error,
    input  logic         vector_taken,

    output logic [7:0]   cfg_width_m1,
    output logic [11:0]  cfg_height_m1,
    output logic [7:0]   cfg_alpha,
    output logic [15:0]  cfg_beta,
    output logic [191:0] cfg_table,
    output logic         cfg_parity_inject,
    output logic         stripe_start
);

    // ---------------------------------------------------------------- take

    // The pending bit clears on the aclk side up to two cycles after a take,
    // so no take is made in the two cycles that follow one.
    logic take;
    logic take_guard;

    assign take = reg_start_pending & ~core_busy & ~stripe_start & ~take_guard & ~reset;

    always_ff @(posedge clk) begin
        if (reset) begin
            stripe_start <= 1'b0;
            take_guard   <= 1'b0;
        end else begin
            stripe_start <= take;
            take_guard   <= stripe_start;
        end
    end

    // ---------------------------------------------------------------- configuration

    logic config_enable;
    logic config_clk;

    assign config_enable = take | reset;

    clock_gate u_config_gate (
        .clk        (clk),
        .enable     (config_enable),
        .test_enable(scan_en),
        .gated_clk  (config_clk)
    );

    always_ff @(posedge config_clk) begin
        if (reset) begin
            cfg_width_m1      <= 8'd255;
            cfg_height_m1     <= 12'd15;
            cfg_alpha         <= 8'd3;
            cfg_beta          <= 16'd128;
            cfg_parity_inject <= 1'b0;
            core_take_toggle  <= 1'b0;
        end else if (take) begin
            cfg_width_m1      <= reg_width_m1;
            cfg_height_m1     <= reg_height_m1;
            cfg_alpha         <= reg_alpha;
            cfg_beta          <= reg_beta;
            cfg_parity_inject <= reg_parity_inject;
            core_take_toggle  <= ~core_take_toggle;
        end
    end

    // Weight table
    for (genvar entry = 0; entry < 32; entry++) begin : g_weight
        always_ff @(posedge config_clk) begin
            if (reset) begin
                cfg_table[6*entry +: 6] <= 6'(63 - 2 * entry);
            end else if (take) begin
                cfg_table[6*entry +: 6] <= reg_table[6*entry +: 6];
            end
        end
    end

    // ---------------------------------------------------------------- stripe count

    logic [7:0]  column;
    logic [11:0] row;
    logic        count;
    logic        last_column;
    logic        last_row;
    logic        stripe_enable;
    logic        stripe_clk;

    assign count       = vector_taken & core_busy;
    assign last_column = column == cfg_width_m1;
    assign last_row    = row == cfg_height_m1;

    assign stripe_enable = take | vector_taken | reset;

    clock_gate u_stripe_gate (
        .clk        (clk),
        .enable     (stripe_enable),
        .test_enable(scan_en),
        .gated_clk  (stripe_clk)
    );

    always_ff @(posedge stripe_clk) begin
        if (reset) begin
            core_busy        <= 1'b0;
            core_done_toggle <= 1'b0;
            column           <= 8'd0;
            row              <= 12'd0;
        end else if (take) begin
            core_busy <= 1'b1;
            column    <= 8'd0;
            row       <= 12'd0;
        end else if (count) begin
            if (!last_column) begin
                column <= column + 8'd1;
            end else if (!last_row) begin
                column <= 8'd0;
                row    <= row + 12'd1;
            end else begin
                core_busy        <= 1'b0;
                core_done_toggle <= ~core_done_toggle;
            end
        end
    end

    // ---------------------------------------------------------------- parity events

    // Pulses are merged so that each toggle level lasts two cycles and is
    // seen by an aclk edge.
    logic parity_request;
    logic parity_recent;
    logic parity_flip;

    assign parity_flip = (parity_error | parity_request) & ~parity_recent;

    always_ff @(posedge clk) begin
        if (reset) begin
            core_parity_toggle <= 1'b0;
            parity_request     <= 1'b0;
            parity_recent      <= 1'b0;
        end else begin
            core_parity_toggle <= core_parity_toggle ^ parity_flip;
            parity_request     <= (parity_error | parity_request) & ~parity_flip;
            parity_recent      <= parity_flip;
        end
    end

    // ---------------------------------------------------------------- reset state

    always_ff @(posedge clk) begin
        core_reset_active <= reset;
    end

endmodule
