// -----------------------------------------------------------------------------
// window_unit.sv
// Window column, 5x5 window, weights and lane dispatch
// -----------------------------------------------------------------------------

module window_unit #(
    parameter int LANES = 5
) (
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,
    output logic               advance,
    input  logic [7:0]         cfg_width_m1,
    input  logic [11:0]        cfg_height_m1,
    input  logic [191:0]       cfg_table,
    input  logic               cfg_parity_inject,
    input  logic               tok_valid,
    input  logic               tok_pad,
    input  logic [8:0]         tok_x,
    input  logic signed [13:0] tok_y,
    input  logic [39:0]        tok_data,
    input  logic               chk_flag,
    output logic               parity_error,
    output logic [960:0]       stage_window,
    input  logic [LANES-1:0]   lane_free,
    output logic [LANES-1:0]   lane_load
);

    localparam int TAPS   = 25;
    localparam int CENTRE = 12;

    // Table index, the absolute luma difference in eighths
    function automatic logic [4:0] luma_index(
        input logic [7:0] tap_luma,
        input logic [7:0] centre_luma
    );
        logic [8:0] difference;
        logic [7:0] reverse_difference;

        difference         = {1'b0, tap_luma} - {1'b0, centre_luma};
        reverse_difference = centre_luma - tap_luma;
        luma_index         = difference[8] ? reverse_difference[7:3] : difference[7:3];
    endfunction

    typedef struct packed {
        logic [7:0]  column;
        logic [1:0]  slot;
        logic        read;
        logic        write;
        logic        emit;
        logic [4:0]  row_inside;
        logic [15:0] forward_u;
        logic [15:0] forward_v;
        logic [7:0]  luma;
    } token_fields_t;

    // -------------------------------------------------------------------------
    // Stage 0: token classification
    // -------------------------------------------------------------------------

    logic          token_enters;
    logic [4:0]    row_inside;
    logic [9:0]    centre_column;
    logic          centre_column_inside;
    token_fields_t token_fields;

    // Beats of rows above the stripe only feed the backward array
    assign token_enters = tok_valid & ~tok_y[13];

    // Rows y-4..y of the column
    for (genvar row = 0; row < 5; row++) begin : g_row_inside
        logic [13:0] tap_row;

        assign tap_row         = tok_y - 14'(4 - row);
        assign row_inside[row] = ~tap_row[13] & (tap_row[12:0] <= {1'b0, cfg_height_m1});
    end

    // Window centre (x-2, y-2) inside the stripe
    assign centre_column        = {1'b0, tok_x} - 10'd2;
    assign centre_column_inside = ~centre_column[9] & (centre_column[8:0] <= {1'b0, cfg_width_m1});

    assign token_fields.column     = tok_x[7:0];
    assign token_fields.slot       = tok_y[1:0];
    assign token_fields.read       = tok_x <= {1'b0, cfg_width_m1};
    assign token_fields.write      = ~tok_pad;
    assign token_fields.emit       = centre_column_inside & row_inside[2];
    assign token_fields.row_inside = row_inside;
    assign token_fields.forward_u  = tok_data[39:24];
    assign token_fields.forward_v  = tok_data[23:8];
    assign token_fields.luma       = tok_data[7:0];

    // -------------------------------------------------------------------------
    // Pipeline control
    // -------------------------------------------------------------------------

    logic [10:1]      valid;
    logic             stage_valid;
    logic             column_emit;
    logic [LANES-1:0] next_lane;
    logic             next_lane_free;

    // Stage k holds a token that entered k advancing edges ago
    always_ff @(posedge clk) begin
        if (reset) begin
            valid       <= '0;
            stage_valid <= 1'b0;
        end else if (advance) begin
            valid[1]    <= token_enters;
            valid[9:2]  <= valid[8:1];
            valid[10]   <= valid[9] & column_emit;
            stage_valid <= valid[10];
        end
    end

    // Round-robin dispatch
    assign next_lane_free = |(next_lane & lane_free);
    assign advance        = ~stage_valid | next_lane_free;
    assign lane_load      = next_lane & lane_free & {LANES{stage_valid}};

    always_ff @(posedge clk) begin
        if (reset) begin
            next_lane <= LANES'(1);
        end else if (stage_valid & next_lane_free) begin
            next_lane <= {next_lane[LANES-2:0], next_lane[LANES-1]};
        end
    end

    // -------------------------------------------------------------------------
    // Stages 1 to 8: token registers
    // -------------------------------------------------------------------------

    // Tokens are an even number of stages apart, so one register serves
    // two stages: token_stage1 holds stages 1-2, token_stage7 stages 7-8.
    token_fields_t token_stage1;
    token_fields_t token_stage3;
    token_fields_t token_stage5;
    token_fields_t token_stage7;
    logic [3:0]    token_load;
    logic [3:0]    token_clock;

    assign token_load[0] = advance & token_enters;
    assign token_load[1] = advance & valid[2];
    assign token_load[2] = advance & valid[4];
    assign token_load[3] = advance & valid[6];

    for (genvar pair = 0; pair < 4; pair++) begin : g_token_gate
        clock_gate u_gate (
            .clk        (clk),
            .enable     (token_load[pair] | reset),
            .test_enable(scan_en),
            .gated_clk  (token_clock[pair])
        );
    end

    always_ff @(posedge token_clock[0]) begin
        token_stage1 <= token_fields;
    end

    always_ff @(posedge token_clock[1]) begin
        token_stage3 <= token_stage1;
    end

    always_ff @(posedge token_clock[2]) begin
        token_stage5 <= token_stage3;
    end

    always_ff @(posedge token_clock[3]) begin
        token_stage7 <= token_stage5;
    end

    // -------------------------------------------------------------------------
    // Forward and luma arrays
    // -------------------------------------------------------------------------

    logic [7:0]  column_address;
    logic [1:0]  column_slot;
    logic        column_write;
    logic [15:0] column_u [5];
    logic [15:0] column_v [5];
    logic [7:0]  column_luma [5];
    logic [4:0]  column_flag;
    logic [4:0]  column_inside;
    logic [4:0]  column_parity_ok;

    logic        read_now;
    logic        read_issued;
    logic        write_pending;
    logic        write_now;
    logic [7:0]  array_address;
    logic [3:0]  forward_write;
    logic [3:0]  forward_enable;
    logic        forward_parity;
    logic [33:0] forward_write_data;
    logic [31:0] luma_write_data;
    logic [33:0] forward_read_data [4];
    logic [31:0] luma_read_data;
    logic [7:0]  centre_luma;

    // Reads at stage 6 and writes at stage 9 are three stages apart, so they
    // never meet on a macro, and a write lands before the next row's read of
    // that column (six stages behind when W = 1).
    assign read_now      = advance & valid[6] & token_stage5.read;
    assign write_pending = valid[9] & column_write;
    assign write_now     = advance & write_pending;
    assign array_address = write_pending ? column_address : token_stage5.column;

    // Live row word
    assign forward_parity     = ^{column_u[4], column_v[4], column_flag[4], cfg_parity_inject};
    assign forward_write_data = {column_u[4], column_v[4], column_flag[4], forward_parity};

    // Luma word: row y replaces row y-4, rows y-3..y-1 are written back
    for (genvar part = 0; part < 4; part++) begin : g_luma_part
        logic [1:0] row;

        assign row = 2'(part) - column_slot;
        assign luma_write_data[8*part +: 8] = (row == 2'd0) ? column_luma[4] : column_luma[3'(row)];
    end

    for (genvar macro = 0; macro < 4; macro++) begin : g_forward_array
        assign forward_write[macro]  = write_pending & (column_slot == 2'(macro));
        assign forward_enable[macro] = read_now | (advance & forward_write[macro]);

        sram_256x34 u_forward (
            .clk       (clk),
            .enable    (forward_enable[macro]),
            .write     (forward_write[macro]),
            .address   (array_address),
            .write_data(forward_write_data),
            .read_data (forward_read_data[macro])
        );
    end

    sram_256x32 u_luma (
        .clk       (clk),
        .enable    (read_now | write_now),
        .write     (write_pending),
        .address   (array_address),
        .write_data(luma_write_data),
        .read_data (luma_read_data)
    );

    // -------------------------------------------------------------------------
    // Read capture
    // -------------------------------------------------------------------------

    logic        hold_clock;
    logic        index_load;
    logic [33:0] forward_held [4];
    logic [31:0] luma_held;
    logic [4:0]  held_index [4];

    always_ff @(posedge clk) begin
        if (reset) begin
            read_issued <= 1'b0;
            index_load  <= 1'b0;
        end else begin
            read_issued <= read_now;
            index_load  <= token_load[3];
        end
    end

    // Captured on the edge after the read whether or not the pipeline
    // advances, because rd_out is not held after that cycle
    clock_gate u_gate_hold (
        .clk        (clk),
        .enable     (read_issued | reset),
        .test_enable(scan_en),
        .gated_clk  (hold_clock)
    );

    // Table index of each read luma byte against the centre of the window
    // that this column completes, which is already in the window register
    always_ff @(posedge hold_clock) begin
        for (int macro = 0; macro < 4; macro++) begin
            forward_held[macro] <= forward_read_data[macro];
        end
        luma_held <= luma_read_data;
        for (int part = 0; part < 4; part++) begin
            held_index[part] <= luma_index(luma_read_data[8*part +: 8], centre_luma);
        end
    end

    // -------------------------------------------------------------------------
    // Stage 8: window column entry
    // -------------------------------------------------------------------------

    logic        column_entry;
    logic [3:0]  held_parity_ok;
    logic [15:0] entry_u [5];
    logic [15:0] entry_v [5];
    logic [7:0]  entry_luma [5];
    logic [4:0]  entry_flag;
    logic [4:0]  entry_inside;
    logic [4:0]  entry_parity_ok;

    assign column_entry = advance & valid[8];

    for (genvar macro = 0; macro < 4; macro++) begin : g_held_parity
        assign held_parity_ok[macro] = ~^forward_held[macro];
    end

    // Stored rows y-4..y-1, row y-4+k in macro (y+k) mod 4
    for (genvar row = 0; row < 4; row++) begin : g_stored_row
        logic [1:0]  slot;
        logic [33:1] word;

        assign slot                 = token_stage7.slot + 2'(row);
        assign word                 = forward_held[slot][33:1];
        assign entry_u[row]         = word[33:18];
        assign entry_v[row]         = word[17:2];
        assign entry_flag[row]      = word[1];
        assign entry_luma[row]      = luma_held[8*slot +: 8];
        assign entry_parity_ok[row] = held_parity_ok[slot];
        assign entry_inside[row]    = token_stage7.read & token_stage7.row_inside[row];
    end

    // Live row y
    assign entry_u[4]         = token_stage7.forward_u;
    assign entry_v[4]         = token_stage7.forward_v;
    assign entry_luma[4]      = token_stage7.luma;
    assign entry_flag[4]      = chk_flag;
    assign entry_parity_ok[4] = 1'b1;
    assign entry_inside[4]    = token_stage7.read & token_stage7.row_inside[4];

    // Parity event
    always_ff @(posedge clk) begin
        if (reset) begin
            parity_error <= 1'b0;
        end else begin
            parity_error <= column_entry & |(entry_inside[3:0] & ~entry_parity_ok[3:0]);
        end
    end

    // -------------------------------------------------------------------------
    // Window column and window register
    // -------------------------------------------------------------------------

    logic        column_clock;
    logic        window_clock;
    logic [15:0] older_u [20];
    logic [15:0] older_v [20];
    logic [7:0]  older_luma [20];
    logic [19:0] older_flag;
    logic [19:0] older_inside;
    logic [19:0] older_parity_ok;

    clock_gate u_gate_column (
        .clk        (clk),
        .enable     (column_entry | reset),
        .test_enable(scan_en),
        .gated_clk  (column_clock)
    );

    clock_gate u_gate_window (
        .clk        (clk),
        .enable     (column_entry | reset),
        .test_enable(scan_en),
        .gated_clk  (window_clock)
    );

    // Window column: column x of rows y-4..y
    always_ff @(posedge column_clock) begin
        for (int row = 0; row < 5; row++) begin
            column_u[row]    <= entry_u[row];
            column_v[row]    <= entry_v[row];
            column_luma[row] <= entry_luma[row];
        end
        column_flag      <= entry_flag;
        column_inside    <= entry_inside;
        column_parity_ok <= entry_parity_ok;
        column_address   <= token_stage7.column;
        column_slot      <= token_stage7.slot;
        column_write     <= token_stage7.write;
        column_emit      <= token_stage7.emit;
    end

    // Columns x-4..x-1, entry 4*row + col
    always_ff @(posedge window_clock) begin
        for (int row = 0; row < 5; row++) begin
            for (int col = 0; col < 3; col++) begin
                older_u[4*row + col]         <= older_u[4*row + col + 1];
                older_v[4*row + col]         <= older_v[4*row + col + 1];
                older_luma[4*row + col]      <= older_luma[4*row + col + 1];
                older_flag[4*row + col]      <= older_flag[4*row + col + 1];
                older_inside[4*row + col]    <= older_inside[4*row + col + 1];
                older_parity_ok[4*row + col] <= older_parity_ok[4*row + col + 1];
            end
            older_u[4*row + 3]         <= column_u[row];
            older_v[4*row + 3]         <= column_v[row];
            older_luma[4*row + 3]      <= column_luma[row];
            older_flag[4*row + 3]      <= column_flag[row];
            older_inside[4*row + 3]    <= column_inside[row];
            older_parity_ok[4*row + 3] <= column_parity_ok[row];
        end
    end

    // Taps in window order, tap 5*row + col
    logic [15:0]     tap_u [TAPS];
    logic [15:0]     tap_v [TAPS];
    logic [TAPS-1:0] tap_flag;

    for (genvar row = 0; row < 5; row++) begin : g_tap_row
        for (genvar col = 0; col < 5; col++) begin : g_tap_col
            localparam int TAP = 5*row + col;

            if (col == 4) begin : g_column
                assign tap_u[TAP]    = column_u[row];
                assign tap_v[TAP]    = column_v[row];
                assign tap_flag[TAP] = column_flag[row];
            end else begin : g_older
                assign tap_u[TAP]    = older_u[4*row + col];
                assign tap_v[TAP]    = older_v[4*row + col];
                assign tap_flag[TAP] = older_flag[4*row + col];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Stage 7: table indices for the window that the next column completes
    // -------------------------------------------------------------------------

    // Indices are registered on the edge after the token enters stage 7.
    // Tokens are two stages apart, so the previous column has entered the
    // window by that edge and the next column enters one edge later at the
    // earliest. The window register, the centre luma and the live luma are
    // therefore settled, and the stored lumas are on the macro output.
    logic       index_clock;
    logic [4:0] older_index [20];
    logic [4:0] live_index;

    // After the next shift, column 3 is the window column, columns 0..2 the
    // window register's columns 1..3, and the centre is column 2 of row 2
    assign centre_luma = older_luma[4*2 + 3];

    clock_gate u_gate_index (
        .clk        (clk),
        .enable     (index_load | reset),
        .test_enable(scan_en),
        .gated_clk  (index_clock)
    );

    always_ff @(posedge index_clock) begin
        for (int row = 0; row < 5; row++) begin
            for (int col = 0; col < 3; col++) begin
                older_index[4*row + col] <= luma_index(older_luma[4*row + col + 1], centre_luma);
            end
            older_index[4*row + 3] <= luma_index(column_luma[row], centre_luma);
        end
        live_index <= luma_index(token_stage7.luma, centre_luma);
    end

    // -------------------------------------------------------------------------
    // Stage 8: table lookups for the window that this column completes
    // -------------------------------------------------------------------------

    logic [4:0]      next_index [TAPS];
    logic [TAPS-1:0] next_keep;
    logic [5:0]      lookup_weight [TAPS];

    for (genvar row = 0; row < 5; row++) begin : g_next_row
        for (genvar col = 0; col < 5; col++) begin : g_next_col
            localparam int TAP = 5*row + col;

            if (col == 4 && row == 4) begin : g_live
                assign next_index[TAP] = live_index;
                assign next_keep[TAP]  = entry_inside[row] & entry_parity_ok[row] & ~entry_flag[row];
            end else if (col == 4) begin : g_entry
                assign next_index[TAP] = held_index[token_stage7.slot + 2'(row)];
                assign next_keep[TAP]  = entry_inside[row] & entry_parity_ok[row] & ~entry_flag[row];
            end else if (col == 3) begin : g_column
                assign next_index[TAP] = older_index[4*row + col];
                assign next_keep[TAP]  = column_inside[row] & column_parity_ok[row] & ~column_flag[row];
            end else begin : g_older
                assign next_index[TAP] = older_index[4*row + col];
                assign next_keep[TAP]  = older_inside[4*row + col + 1] & older_parity_ok[4*row + col + 1] & ~older_flag[4*row + col + 1];
            end
        end
    end

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_lookup
        weight_lookup u_lookup (
            .index        (next_index[tap]),
            .table_entries(cfg_table),
            .weight       (lookup_weight[tap])
        );
    end

    // -------------------------------------------------------------------------
    // Stage 9: gating and carry-save total
    // -------------------------------------------------------------------------

    logic            lookup_clock;
    logic            lookup_load;
    logic [5:0]      table_weight [TAPS];
    logic [TAPS-1:0] weight_keep;
    logic [5:0]      gated_weight [TAPS];
    logic [143:0]    outer_weights;
    logic [10:0]     save_sum;
    logic [10:0]     save_carry;

    assign lookup_load = column_entry & token_stage7.emit;

    clock_gate u_gate_lookup (
        .clk        (clk),
        .enable     (lookup_load | reset),
        .test_enable(scan_en),
        .gated_clk  (lookup_clock)
    );

    always_ff @(posedge lookup_clock) begin
        for (int tap = 0; tap < TAPS; tap++) begin
            table_weight[tap] <= lookup_weight[tap];
        end
        weight_keep <= next_keep;
    end

    // Zero weights outside the stripe, for occluded taps and parity failures
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_gate_weight
        assign gated_weight[tap] = weight_keep[tap] ? table_weight[tap] : 6'd0;
    end

    // Taps 0..11 and 13..24, centre on its own port
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_outer_weight
        if (tap < CENTRE) begin : g_before
            assign outer_weights[6*tap +: 6] = gated_weight[tap];
        end else if (tap > CENTRE) begin : g_after
            assign outer_weights[6*(tap - 1) +: 6] = gated_weight[tap];
        end
    end

    vote_sum #(
        .CARRY_SAVE(1'b1)
    ) u_total (
        .weights(outer_weights),
        .centre ({1'b0, gated_weight[CENTRE]}),
        .sum    (save_sum),
        .carry  (save_carry)
    );

    // -------------------------------------------------------------------------
    // Stage 10: total
    // -------------------------------------------------------------------------

    logic        total_clock;
    logic        total_load;
    logic [10:0] total_sum;
    logic [10:0] total_carry;
    logic [10:0] total_rounded;

    assign total_load = advance & valid[9] & column_emit;

    clock_gate u_gate_total (
        .clk        (clk),
        .enable     (total_load | reset),
        .test_enable(scan_en),
        .gated_clk  (total_clock)
    );

    always_ff @(posedge total_clock) begin
        total_sum   <= save_sum;
        total_carry <= save_carry;
    end

    // Half-total k = ceil(T / 2), with T = sum + carry
    assign total_rounded = total_sum + total_carry + 11'd1;

    // -------------------------------------------------------------------------
    // Staging register
    // -------------------------------------------------------------------------

    logic stage_clock;
    logic stage_load;

    // The window register, table weights and keep bits still hold this
    // window here, because the next column enters on this same edge at the
    // earliest
    assign stage_load = advance & valid[10];

    clock_gate u_gate_stage (
        .clk        (clk),
        .enable     (stage_load | reset),
        .test_enable(scan_en),
        .gated_clk  (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
        for (int tap = 0; tap < TAPS; tap++) begin
            stage_window[38*tap +: 38] <= {tap_u[tap], tap_v[tap], gated_weight[tap]};
        end
        stage_window[959:950] <= total_rounded[10:1];
        stage_window[960]     <= tap_flag[CENTRE];
    end

endmodule
