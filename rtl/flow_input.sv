// -----------------------------------------------------------------------------
// flow_input.sv
// Flow port handshake, stripe position and padding tokens
// -----------------------------------------------------------------------------

module flow_input (
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,

    input  logic               flow_valid,
    output logic               flow_ready,
    input  logic [71:0]        flow_data,

    input  logic               advance,
    input  logic               stripe_start,
    input  logic [7:0]         cfg_width_m1,
    input  logic [11:0]        cfg_height_m1,

    output logic               tok_valid,
    output logic               tok_pad,
    output logic [8:0]         tok_x,
    output logic signed [13:0] tok_y,
    output logic [71:0]        tok_data
);

    // -------------------------------------------------------------------------
    // Flow port
    // -------------------------------------------------------------------------

    // Port side state
    logic               accepting;
    logic               ready;
    logic [7:0]         accept_column;
    logic signed [13:0] accept_row;

    // Beat buffer
    logic [71:0] buffer [2];
    logic [1:0]  fill;
    logic [1:0]  fill_next;
    logic        write_pointer;
    logic        read_pointer;

    logic beat_accept;
    logic beat_issue;
    logic last_beat;

    assign beat_accept = flow_valid && flow_ready;
    assign last_beat   = accept_column == cfg_width_m1 && accept_row == $signed({2'b00, cfg_height_m1});
    assign fill_next   = fill + {1'b0, beat_accept} - {1'b0, beat_issue};

    // The ready register only drops for a full buffer or a finished stripe,
    // so the port sees no logic from the pipeline. The reset term covers
    // the first reset cycle, before the reset edge.
    assign flow_ready = ready && !reset;

    always_ff @(posedge clk) begin
        if (reset) begin
            accepting <= 1'b0;
            ready     <= 1'b0;
        end else if (stripe_start) begin
            accepting <= 1'b1;
            ready     <= 1'b1;
        end else begin
            if (beat_accept && last_beat) begin
                accepting <= 1'b0;
            end

            ready <= accepting && !(beat_accept && last_beat) && fill_next != 2'd2;
        end
    end

    // Position of the next beat. The gate opens only for an acceptance, a
    // stripe start or a reset, so flow_valid reaches the gate enable but
    // not the counter logic.
    logic accept_clock;

    clock_gate u_accept_gate (
        .clk        (clk),
        .enable     (beat_accept || stripe_start || reset),
        .test_enable(scan_en),
        .gated_clk  (accept_clock)
    );

    always_ff @(posedge accept_clock) begin
        if (reset) begin
            accept_column <= '0;
            accept_row    <= '0;
        end else if (stripe_start) begin
            accept_column <= '0;
            accept_row    <= -14'sd7;
        end else if (accept_column == cfg_width_m1) begin
            accept_column <= '0;
            accept_row    <= accept_row + 14'sd1;
        end else begin
            accept_column <= accept_column + 8'd1;
        end
    end

    // Buffer pointers and occupancy
    always_ff @(posedge clk) begin
        if (reset) begin
            fill          <= '0;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
        end else begin
            fill <= fill_next;

            if (beat_accept) begin
                write_pointer <= !write_pointer;
            end

            if (beat_issue) begin
                read_pointer <= !read_pointer;
            end
        end
    end

    // Buffer entries, one clock gate each
    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
        logic        entry_clock;
        logic [71:0] entry_data;

        clock_gate u_entry_gate (
            .clk        (clk),
            .enable     ((beat_accept && write_pointer == 1'(entry)) || reset),
            .test_enable(scan_en),
            .gated_clk  (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry_data <= flow_data;
        end

        assign buffer[entry] = entry_data;
    end

    // -------------------------------------------------------------------------
    // Token issue
    // -------------------------------------------------------------------------

    // Position of the next token
    logic               active;
    logic               phase;
    logic [8:0]         column;
    logic signed [13:0] row;

    // Position decode
    logic       column_in_stripe;
    logic       row_in_stripe;
    logic       row_padded;
    logic       position_beat;
    logic [8:0] row_last_column;
    logic       row_end;
    logic       stripe_end;

    assign column_in_stripe = column <= {1'b0, cfg_width_m1};
    assign row_in_stripe    = row <= $signed({2'b00, cfg_height_m1});
    assign row_padded       = !row[13];
    assign position_beat    = column_in_stripe && row_in_stripe;
    assign row_last_column  = row_padded ? {1'b0, cfg_width_m1} + 9'd2 : {1'b0, cfg_width_m1};
    assign row_end          = column == row_last_column;
    assign stripe_end       = row_end && row == $signed({2'b00, cfg_height_m1}) + 14'sd2;

    // Issue slots: even phase of an advancing cycle
    logic slot;
    logic pad_issue;
    logic issue;

    assign slot       = active && !phase && advance && !reset;
    assign beat_issue = slot && position_beat && fill != 2'd0;
    assign pad_issue  = slot && !position_beat;
    assign issue      = beat_issue || pad_issue;

    // Phase toggles in every advancing cycle
    always_ff @(posedge clk) begin
        if (reset) begin
            phase <= 1'b0;
        end else if (advance) begin
            phase <= !phase;
        end
    end

    // Stripe state and position
    always_ff @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
            column <= '0;
            row    <= '0;
        end else if (stripe_start) begin
            active <= 1'b1;
            column <= '0;
            row    <= -14'sd7;
        end else if (issue) begin
            if (stripe_end) begin
                active <= 1'b0;
            end

            if (row_end) begin
                column <= '0;
                row    <= row + 14'sd1;
            end else begin
                column <= column + 9'd1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Stage-0 token register
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            tok_valid <= 1'b0;
            tok_pad   <= 1'b0;
        end else if (advance) begin
            tok_valid <= issue;
            tok_pad   <= pad_issue;
        end
    end

    // Position and data load only with a token, so they hold their last
    // token between tokens. A padding token loads a stale buffer word.
    logic token_clock;

    clock_gate u_token_gate (
        .clk        (clk),
        .enable     (issue || reset),
        .test_enable(scan_en),
        .gated_clk  (token_clock)
    );

    always_ff @(posedge token_clock) begin
        tok_x    <= column;
        tok_y    <= row;
        tok_data <= buffer[read_pointer];
    end

endmodule
