// -----------------------------------------------------------------------------
// window_unit_unit_tb.sv
// Window unit against a behavioural window model
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module window_unit_unit_tb;

    localparam int LANES      = 5;
    localparam int MAX_WIDTH  = 256;
    localparam int MAX_HEIGHT = 8;
    localparam int LATENCY    = 11;
    localparam int WATCHDOG   = 400000;

    // -------------------------------------------------------------------------
    // Clock, reset and device
    // -------------------------------------------------------------------------

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #0.4545 clk = ~clk;

    logic               advance;
    logic [7:0]         cfg_width_m1;
    logic [11:0]        cfg_height_m1;
    logic [191:0]       cfg_table;
    logic               cfg_parity_inject;
    logic               tok_valid;
    logic               tok_pad;
    logic [8:0]         tok_x;
    logic signed [13:0] tok_y;
    logic [39:0]        tok_data;
    logic               chk_flag;
    logic               parity_error;
    logic [960:0]       stage_window;
    logic [LANES-1:0]   lane_free;
    logic [LANES-1:0]   lane_load;

    window_unit #(
        .LANES(LANES)
    ) dut (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (1'b0),
        .advance          (advance),
        .cfg_width_m1     (cfg_width_m1),
        .cfg_height_m1    (cfg_height_m1),
        .cfg_table        (cfg_table),
        .cfg_parity_inject(cfg_parity_inject),
        .tok_valid        (tok_valid),
        .tok_pad          (tok_pad),
        .tok_x            (tok_x),
        .tok_y            (tok_y),
        .tok_data         (tok_data),
        .chk_flag         (chk_flag),
        .parity_error     (parity_error),
        .stage_window     (stage_window),
        .lane_free        (lane_free),
        .lane_load        (lane_load)
    );

    // -------------------------------------------------------------------------
    // Stripe contents and expected windows
    // -------------------------------------------------------------------------

    typedef struct packed {
        logic               pad;
        logic [8:0]         x;
        logic signed [13:0] y;
        logic [39:0]        data;
        logic               flag;
    } token_t;

    int          width;
    int          height;
    logic [15:0] forward_u    [MAX_HEIGHT][MAX_WIDTH];
    logic [15:0] forward_v    [MAX_HEIGHT][MAX_WIDTH];
    logic [7:0]  luma         [MAX_HEIGHT][MAX_WIDTH];
    logic        flag         [MAX_HEIGHT][MAX_WIDTH];

    logic [64:0]  pending_tokens   [$];
    logic [960:0] expected_window  [$];
    logic [960:0] expected_mask    [$];
    longint       window_issue     [$];

    int issue_percent;
    int busy_limit;
    int errors;
    int windows_checked;
    int parity_count;
    int expected_parity_count;
    int stall_cycles;

    function automatic logic [5:0] table_entry(input int index);
        return cfg_table[6*index +: 6];
    endfunction

    // Window centred on (centre_x, centre_y), and the bits that must match
    task automatic build_window(input int centre_x, input int centre_y);
        logic [960:0] window;
        logic [960:0] mask;
        int           total;
        int           difference;
        int           tap_x;
        int           tap_y;
        int           tap;
        logic [5:0]   weight;
        logic         in_stripe;
        logic         parity_ok;

        window = '0;
        mask   = '0;
        total  = 0;
        for (int row = 0; row < 5; row++) begin
            for (int col = 0; col < 5; col++) begin
                tap       = 5*row + col;
                tap_x     = centre_x - 2 + col;
                tap_y     = centre_y - 2 + row;
                in_stripe    = (tap_x >= 0) && (tap_x < width) && (tap_y >= 0) && (tap_y < height);
                parity_ok = (row == 4) || !cfg_parity_inject;
                weight    = 6'd0;
                if (in_stripe) begin
                    difference = int'(luma[tap_y][tap_x]) - int'(luma[centre_y][centre_x]);
                    if (difference < 0) begin
                        difference = -difference;
                    end
                    if (!flag[tap_y][tap_x] && parity_ok) begin
                        weight = table_entry(difference >> 3);
                    end
                    window[38*tap + 6 +: 32] = {forward_u[tap_y][tap_x], forward_v[tap_y][tap_x]};
                    mask[38*tap + 6 +: 32]   = '1;
                end
                window[38*tap +: 6] = weight;
                mask[38*tap +: 6]   = '1;
                total += int'(weight);
            end
        end
        window[959:950] = 10'((total + 1) >> 1);
        mask[959:950]   = '1;
        window[960]     = flag[centre_y][centre_x];
        mask[960]       = 1'b1;
        expected_window.push_back(window);
        expected_mask.push_back(mask);
    endtask

    // Tokens of one stripe in flow_input order, with padding
    task automatic build_stripe(input int stripe_width, input int stripe_height, input logic inject);
        token_t token;

        width             = stripe_width;
        height            = stripe_height;
        cfg_width_m1      = 8'(stripe_width - 1);
        cfg_height_m1     = 12'(stripe_height - 1);
        cfg_parity_inject = inject;
        for (int entry = 0; entry < 32; entry++) begin
            cfg_table[6*entry +: 6] = 6'($urandom);
        end
        if ($urandom_range(3) == 0) begin
            for (int entry = 0; entry < 32; entry++) begin
                cfg_table[6*entry +: 6] = 6'(63 - 2*entry);
            end
        end

        for (int y = 0; y < stripe_height; y++) begin
            for (int x = 0; x < stripe_width; x++) begin
                forward_u[y][x] = 16'($urandom);
                forward_v[y][x] = 16'($urandom);
                luma[y][x]      = 8'($urandom);
                flag[y][x]      = ($urandom_range(3) == 0);
            end
        end

        expected_parity_count = 0;
        for (int r = 0; r < stripe_height + 7; r++) begin
            for (int x = 0; x < stripe_width + 2; x++) begin
                if (x >= stripe_width && r < 7) begin
                    continue;
                end
                token.pad  = (x >= stripe_width);
                token.x    = 9'(x);
                token.y    = 14'(r - 7);
                token.data = {$urandom, 8'($urandom)};
                token.flag = 1'($urandom);
                if (!token.pad && r >= 7) begin
                    token.data = {forward_u[r-7][x], forward_v[r-7][x], luma[r-7][x]};
                    token.flag = flag[r-7][x];
                end
                pending_tokens.push_back(token);
            end
        end
        for (int y = stripe_height; y < stripe_height + 2; y++) begin
            for (int x = 0; x < stripe_width + 2; x++) begin
                token.pad  = 1'b1;
                token.x    = 9'(x);
                token.y    = 14'(y);
                token.data = {$urandom, 8'($urandom)};
                token.flag = 1'($urandom);
                pending_tokens.push_back(token);
            end
        end

        // Windows in raster order and parity events
        for (int y = 0; y < stripe_height; y++) begin
            for (int x = 0; x < stripe_width; x++) begin
                build_window(x, y);
            end
        end
        if (inject) begin
            for (int y = 1; y < stripe_height + 2; y++) begin
                if (y - 4 <= stripe_height - 1) begin
                    expected_parity_count += stripe_width;
                end
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Token source and check flag, as flow_input and occlusion_check
    // -------------------------------------------------------------------------

    logic        phase;
    logic [8:0]  flag_pipe;
    longint      advance_count;
    token_t      token;

    assign chk_flag = flag_pipe[8];

    function automatic logic token_emits(input token_t candidate);
        return (candidate.x >= 2) && (int'(candidate.x) <= width + 1) && (candidate.y >= 2) && (int'(candidate.y) <= height + 1);
    endfunction

    always @(posedge clk) begin
        if (reset) begin
            phase     <= 1'b0;
            tok_valid <= 1'b0;
            flag_pipe <= 9'($urandom);
        end else if (!advance) begin
            stall_cycles++;
        end else begin
            advance_count <= advance_count + 1;
            phase         <= ~phase;
            flag_pipe     <= {flag_pipe[7:0], 1'($urandom)};
            if (!phase && pending_tokens.size() > 0 && $urandom_range(99) < issue_percent) begin
                token = token_t'(pending_tokens.pop_front());
                tok_valid    <= 1'b1;
                tok_pad      <= token.pad;
                tok_x        <= token.x;
                tok_y        <= token.y;
                tok_data     <= token.data;
                flag_pipe[0] <= token.flag;
                if (token_emits(token)) begin
                    window_issue.push_back(advance_count + 1);
                end
            end else begin
                tok_valid <= 1'b0;
                tok_pad   <= 1'($urandom);
                tok_x     <= 9'($urandom);
                tok_y     <= 14'($urandom);
                tok_data  <= {$urandom, 8'($urandom)};
            end
        end
    end

    // -------------------------------------------------------------------------
    // Lanes and dispatch checks
    // -------------------------------------------------------------------------

    int lane_busy [LANES];
    int next_lane;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_free
        assign lane_free[lane] = (lane_busy[lane] == 0);
    end

    always @(posedge clk) begin
        logic staged;
        logic [960:0] difference;

        if (reset) begin
            for (int lane = 0; lane < LANES; lane++) begin
                lane_busy[lane] <= 0;
            end
            next_lane = 0;
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (lane_busy[lane] > 0) begin
                    lane_busy[lane] <= lane_busy[lane] - 1;
                end
            end

            staged = (window_issue.size() > 0) && (advance_count - window_issue[0] >= LATENCY);
            if (staged && advance_count - window_issue[0] != LATENCY) begin
                $error("window held past its load: %0d advances", advance_count - window_issue[0]);
                errors++;
            end

            // Advance falls only for a staged window and a busy next lane
            if (advance !== (!staged || lane_free[next_lane])) begin
                $error("advance %b with staged %b, next lane %0d free %b", advance, staged, next_lane, lane_free[next_lane]);
                errors++;
            end

            if (lane_load !== '0) begin
                if (lane_load !== LANES'(1 << next_lane) || !lane_free[next_lane] || !staged) begin
                    $error("lane_load %b, expected lane %0d, staged %b", lane_load, next_lane, staged);
                    errors++;
                end else begin
                    difference = (stage_window ^ expected_window[0]) & expected_mask[0];
                    if (difference !== '0) begin
                        $error("window %0d differs, bits %h", windows_checked, difference);
                        errors++;
                    end
                    void'(expected_window.pop_front());
                    void'(expected_mask.pop_front());
                    void'(window_issue.pop_front());
                    windows_checked++;
                    lane_busy[next_lane] <= $urandom_range(busy_limit);
                    next_lane = (next_lane + 1) % LANES;
                end
            end else if (staged && lane_free[next_lane]) begin
                $error("staged window not loaded into free lane %0d", next_lane);
                errors++;
            end

            // Macro accesses only in advancing cycles
            if (!advance && (dut.u_luma.enable || dut.forward_enable !== 4'd0)) begin
                $error("macro access in a stalled cycle");
                errors++;
            end

            if (parity_error === 1'b1) begin
                parity_count++;
            end else if (parity_error !== 1'b0) begin
                $error("parity_error unknown");
                errors++;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Stripe sequence
    // -------------------------------------------------------------------------

    task automatic run_stripe(input int stripe_width, input int stripe_height, input logic inject, input int stall, input int rate);
        int start_checked;

        @(negedge clk);
        busy_limit    = stall;
        issue_percent = rate;
        parity_count  = 0;
        start_checked = windows_checked;
        build_stripe(stripe_width, stripe_height, inject);
        while (pending_tokens.size() > 0 || expected_window.size() > 0) begin
            @(negedge clk);
        end
        repeat (20) @(negedge clk);
        if (parity_count != expected_parity_count) begin
            $error("stripe %0dx%0d inject %b: %0d parity events, expected %0d", stripe_width, stripe_height, inject, parity_count, expected_parity_count);
            errors++;
        end
        $display("stripe %0dx%0d inject %b stall %0d rate %0d: %0d windows, %0d parity events",
                 stripe_width, stripe_height, inject, stall, rate, windows_checked - start_checked, parity_count);
    endtask

    // Reset in the middle of a stripe, which drops it
    task automatic abort_stripe(input int stripe_width, input int stripe_height, input int cycles);
        @(negedge clk);
        busy_limit    = 40;
        issue_percent = 100;
        build_stripe(stripe_width, stripe_height, 1'b0);
        repeat (cycles) @(negedge clk);
        reset = 1'b1;
        repeat (8) @(negedge clk);
        pending_tokens.delete();
        expected_window.delete();
        expected_mask.delete();
        window_issue.delete();
        reset = 1'b0;
        $display("stripe %0dx%0d aborted by reset after %0d cycles", stripe_width, stripe_height, cycles);
    endtask

    initial begin
        int seed;

        errors          = 0;
        windows_checked = 0;
        stall_cycles    = 0;
        advance_count   = 0;
        busy_limit      = 0;
        issue_percent   = 100;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        build_stripe(1, 1, 1'b0);
        pending_tokens.delete();
        expected_window.delete();
        expected_mask.delete();

        repeat (10) @(negedge clk);
        reset = 1'b0;

        // Every small size, with and without stalls
        run_stripe(1, 1, 1'b0, 0, 100);
        run_stripe(1, 2, 1'b0, 40, 100);
        run_stripe(1, 6, 1'b0, 70, 100);
        run_stripe(2, 1, 1'b0, 0, 60);
        run_stripe(2, 2, 1'b0, 50, 100);
        run_stripe(2, 6, 1'b0, 20, 80);
        run_stripe(5, 1, 1'b0, 70, 100);
        run_stripe(5, 2, 1'b0, 0, 100);
        run_stripe(5, 6, 1'b0, 45, 100);
        run_stripe(8, 1, 1'b0, 45, 90);
        run_stripe(8, 2, 1'b0, 70, 100);
        run_stripe(8, 6, 1'b0, 0, 100);

        // Parity injection, then a clean stripe over the injected words
        run_stripe(5, 6, 1'b1, 40, 100);
        run_stripe(5, 6, 1'b0, 40, 100);
        run_stripe(1, 6, 1'b1, 60, 100);
        run_stripe(8, 6, 1'b0, 0, 100);
        run_stripe(8, 2, 1'b1, 0, 70);
        run_stripe(2, 6, 1'b0, 50, 100);

        // Full width, column address and padding beyond 255
        run_stripe(256, 3, 1'b1, 45, 100);
        run_stripe(256, 3, 1'b0, 0, 100);

        // Abort and restart
        abort_stripe(8, 6, 90);
        run_stripe(8, 6, 1'b0, 45, 100);
        abort_stripe(1, 6, 37);
        run_stripe(1, 6, 1'b1, 30, 100);
        run_stripe(1, 6, 1'b0, 30, 100);

        if (errors == 0) begin
            $display("%0d windows checked, %0d stall cycles", windows_checked, stall_cycles);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        repeat (WATCHDOG) @(negedge clk);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
