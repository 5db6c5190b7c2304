// -----------------------------------------------------------------------------
// snare_ofr_tb_pkg.sv
// Stripe generator and reference model for the testbench
// -----------------------------------------------------------------------------

package snare_ofr_tb_pkg;

    // Register map
    localparam logic [11:0] CTRL_ADDRESS   = 12'h000;
    localparam logic [11:0] STATUS_ADDRESS = 12'h004;
    localparam logic [11:0] SIZE_ADDRESS   = 12'h008;
    localparam logic [11:0] THRESH_ADDRESS = 12'h00C;
    localparam logic [11:0] WEIGHT_ADDRESS = 12'h020;

    localparam logic [31:0] SIZE_RESET   = 32'h000F_00FF;
    localparam logic [31:0] THRESH_RESET = 32'h0080_0003;

    // Registers of the ECO 2 revision, free in the others
    localparam logic [11:0] OCC_COUNT_ADDRESS = 12'h040;
    localparam logic [11:0] OCC_LAST_ADDRESS  = 12'h044;
    localparam int          OCC_LIMIT         = 65535;

    // STATUS bits
    localparam int BUSY_BIT          = 0;
    localparam int DONE_BIT          = 1;
    localparam int PARITY_ERROR_BIT  = 2;
    localparam int START_PENDING_BIT = 3;

    localparam int REACH_ROWS = 7;
    localparam int CENTRE_TAP = 12;

    // Weight of the centre in the vote sums and the total: 2 with ECO 1
    int centre_factor = 1;

    // -------------------------------------------------------------------------
    // Random streams
    // -------------------------------------------------------------------------

    // Every random choice of a run comes from a stream seeded from +seed, so
    // that a run repeats whatever seed the simulator itself was given.
    class random_stream;
        local longint unsigned state;

        function new();
            state = 0;
        endfunction

        // Each process has its own stream, distinct for every seed
        function void reseed(int seed, int stream);
            state = {32'(seed), 32'(stream)} ^ 64'h6A09_E667_F3BC_C908;
        endfunction

        // SplitMix64 step
        function int unsigned word();
            longint unsigned mixed;
            state = state + 64'h9E37_79B9_7F4A_7C15;
            mixed = state;
            mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
            mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
            mixed = mixed ^ (mixed >> 31);
            return mixed[63:32];
        endfunction

        // Uniform from low to high
        function int unsigned range(int unsigned low, int unsigned high);
            longint unsigned span;
            span = longint'(high) - longint'(low) + 1;
            return low + 32'(longint'(word()) % span);
        endfunction
    endclass

    // Stripe generator and test choices
    random_stream stripe_random = new();

    function automatic int unsigned draw(int unsigned low, int unsigned high);
        return stripe_random.range(low, high);
    endfunction

    function automatic int unsigned draw_word();
        return stripe_random.word();
    endfunction

    // Default table entry
    function automatic logic [5:0] default_entry(int index);
        return 6'(63 - 2 * index);
    endfunction

    function automatic int signed_range(int low, int high);
        return low + int'(draw(0, high - low));
    endfunction

    function automatic int absolute(int value);
        return (value < 0) ? -value : value;
    endfunction

    // Offset binary order of a signed 16-bit value
    function automatic int offset_binary(int value);
        return int'({~value[15], value[14:0]});
    endfunction

    // -------------------------------------------------------------------------
    // One stripe: configuration, fields, beats and expected vectors
    // -------------------------------------------------------------------------
    class stripe;
        int       number;
        string    name;
        int       width;
        int       height;
        int       alpha;
        int       beta;
        bit       parity_inject;
        bit [5:0] weight_table [32];

        // Fields, index y * width + x
        int forward_u [];
        int forward_v [];
        int luma [];
        int backward_u [];
        int backward_v [];
        bit occluded [];

        // Beats, index r * width + x, and the cycle each was accepted
        logic [71:0] beats [];
        longint      accept_cycle [];

        // Expected output in raster order
        logic [33:0] expected [];
        bit          expected_parity_error;

        // Latency assertion for this stripe
        bit check_latency;

        // Cycles of the first beat, first vector and last vector
        longint first_beat_cycle;
        longint first_out_cycle;
        longint last_out_cycle;

        function new(int width, int height);
            this.width  = width;
            this.height = height;
            alpha       = 3;
            beta        = 128;
            first_beat_cycle = -1;
            first_out_cycle  = -1;
            last_out_cycle   = -1;
            foreach (weight_table[index]) begin
                weight_table[index] = default_entry(index);
            end
            forward_u  = new[width * height];
            forward_v  = new[width * height];
            luma       = new[width * height];
            backward_u = new[width * height];
            backward_v = new[width * height];
            occluded   = new[width * height];
        endfunction

        function int beat_count();
            return (height + REACH_ROWS) * width;
        endfunction

        function int vector_count();
            return height * width;
        endfunction

        function bit inside_stripe(int x, int y);
            return x >= 0 && x < width && y >= 0 && y < height;
        endfunction

        // Register words
        function logic [31:0] size_word();
            return {4'd0, 12'(height - 1), 8'd0, 8'(width - 1)};
        endfunction

        function logic [31:0] thresh_word();
            return {16'(beta), 8'd0, 8'(alpha)};
        endfunction

        function logic [31:0] weight_word(int word);
            return {2'd0, weight_table[4 * word + 3], 2'd0, weight_table[4 * word + 2],
                    2'd0, weight_table[4 * word + 1], 2'd0, weight_table[4 * word]};
        endfunction

        // Random configuration
        function void randomize_config();
            alpha         = int'(draw(0, 255));
            beta          = int'(draw(0, 3000));
            parity_inject = 0;
            case (draw(0, 3))
                0: begin
                    foreach (weight_table[index]) weight_table[index] = default_entry(index);
                end
                1: begin
                    foreach (weight_table[index]) weight_table[index] = 6'(draw(0, 63));
                end
                2: begin
                    foreach (weight_table[index]) begin
                        weight_table[index] = (draw(0, 2) == 0) ? 6'd0 : 6'(draw(1, 63));
                    end
                end
                default: begin
                    foreach (weight_table[index]) weight_table[index] = 6'(draw(0, 7));
                end
            endcase
        endfunction

        // Random fields: a drift with noise, some far and some full-range vectors
        function void randomize_fields();
            int drift_u;
            int drift_v;
            int spread;
            int noise;
            int luma_step;
            drift_u   = signed_range(-48, 48);
            drift_v   = signed_range(-100, 100);
            spread    = int'(draw(4, 40));
            noise     = int'(draw(0, 24));
            luma_step = int'(draw(0, 12));
            for (int y = 0; y < height; y++) begin
                for (int x = 0; x < width; x++) begin
                    int index;
                    index = y * width + x;
                    forward_u[index]  = drift_u + signed_range(-spread, spread);
                    forward_v[index]  = drift_v + signed_range(-spread, spread);
                    backward_u[index] = -drift_u + signed_range(-noise, noise);
                    backward_v[index] = -drift_v + signed_range(-noise, noise);
                    if (draw(0, 31) == 0) begin
                        forward_u[index] = signed_range(-32768, 32767);
                    end
                    if (draw(0, 31) == 0) begin
                        forward_v[index] = signed_range(-32768, 32767);
                    end
                    if (draw(0, 31) == 0) begin
                        backward_u[index] = signed_range(-32768, 32767);
                        backward_v[index] = signed_range(-32768, 32767);
                    end
                    if (draw(0, 1) == 0) begin
                        luma[index] = int'(draw(0, 255));
                    end else begin
                        luma[index] = (128 + luma_step * (x - y) + signed_range(-20, 20)) & 255;
                    end
                end
            end
        endfunction

        // Beats from the fields, with random words where the block ignores a field
        function void build_beats();
            beats        = new[beat_count()];
            accept_cycle = new[beat_count()];
            for (int row = 0; row < height + REACH_ROWS; row++) begin
                for (int x = 0; x < width; x++) begin
                    logic [71:0] word;
                    int          y;
                    y    = row - REACH_ROWS;
                    word = {draw_word(), draw_word(), 8'(draw_word())};
                    if (row < height) begin
                        word[71:56] = 16'(backward_u[row * width + x]);
                        word[55:40] = 16'(backward_v[row * width + x]);
                    end
                    if (y >= 0) begin
                        word[39:24] = 16'(forward_u[y * width + x]);
                        word[23:8]  = 16'(forward_v[y * width + x]);
                        word[7:0]   = 8'(luma[y * width + x]);
                    end
                    beats[row * width + x]        = word;
                    accept_cycle[row * width + x] = -1;
                end
            end
        endfunction

        // Occlusion flag of every forward vector
        function void compute_flags();
            for (int y = 0; y < height; y++) begin
                for (int x = 0; x < width; x++) begin
                    int     index;
                    int     step_u;
                    int     step_v;
                    int     target_x;
                    int     target_y;
                    longint f_u;
                    longint f_v;
                    longint b_u;
                    longint b_v;
                    longint error_u;
                    longint error_v;
                    longint left;
                    longint right;
                    index    = y * width + x;
                    step_u   = (forward_u[index] + 8) >>> 4;
                    step_v   = (forward_v[index] + 8) >>> 4;
                    target_x = x + step_u;
                    target_y = y + step_v;
                    if (!inside_stripe(target_x, target_y) || absolute(step_v) > REACH_ROWS
                        || (step_v == REACH_ROWS && target_x > x)) begin
                        occluded[index] = 1;
                    end else begin
                        f_u     = forward_u[index];
                        f_v     = forward_v[index];
                        b_u     = backward_u[target_y * width + target_x];
                        b_v     = backward_v[target_y * width + target_x];
                        error_u = f_u + b_u;
                        error_v = f_v + b_v;
                        left    = 256 * (error_u * error_u + error_v * error_v);
                        right   = longint'(alpha) * (f_u * f_u + f_v * f_v + b_u * b_u + b_v * b_v)
                                  + 256 * longint'(beta);
                        occluded[index] = left > right;
                    end
                end
            end
        endfunction

        // Weighted median of one window
        function logic [33:0] window_result(int centre_x, int centre_y);
            int weight [25];
            int value_u [25];
            int value_v [25];
            int total;
            int half;
            int centre;
            int best_u;
            int best_v;
            centre = centre_y * width + centre_x;
            total  = 0;
            for (int dy = -2; dy <= 2; dy++) begin
                for (int dx = -2; dx <= 2; dx++) begin
                    int tap;
                    int x;
                    int y;
                    tap = 5 * (dy + 2) + (dx + 2);
                    x   = centre_x + dx;
                    y   = centre_y + dy;
                    weight[tap]  = 0;
                    value_u[tap] = 0;
                    value_v[tap] = 0;
                    if (inside_stripe(x, y)) begin
                        value_u[tap] = offset_binary(forward_u[y * width + x]);
                        value_v[tap] = offset_binary(forward_v[y * width + x]);
                        // Rows above the live row come from the forward array
                        if (!occluded[y * width + x] && !(parity_inject && dy < 2)) begin
                            weight[tap] = int'(weight_table[absolute(luma[y * width + x] - luma[centre]) >> 3]);
                        end
                    end
                    if (tap == CENTRE_TAP) weight[tap] = centre_factor * weight[tap];
                    total += weight[tap];
                end
            end
            half = (total + 1) >> 1;
            if (total == 0) begin
                return {16'(forward_u[centre]), 16'(forward_v[centre]), occluded[centre], 1'b1};
            end
            best_u = 65536;
            best_v = 65536;
            for (int candidate = 0; candidate < 25; candidate++) begin
                int cumulative_u;
                int cumulative_v;
                if (weight[candidate] == 0) continue;
                cumulative_u = 0;
                cumulative_v = 0;
                for (int tap = 0; tap < 25; tap++) begin
                    if (value_u[tap] <= value_u[candidate]) cumulative_u += weight[tap];
                    if (value_v[tap] <= value_v[candidate]) cumulative_v += weight[tap];
                end
                if (cumulative_u >= half && value_u[candidate] < best_u) best_u = value_u[candidate];
                if (cumulative_v >= half && value_v[candidate] < best_v) best_v = value_v[candidate];
            end
            best_u = best_u ^ 32'h8000;
            best_v = best_v ^ 32'h8000;
            return {16'(best_u), 16'(best_v), occluded[centre], 1'b0};
        endfunction

        // Occluded vectors, as OCC_LAST holds them
        function int occluded_count();
            int count;
            count = 0;
            foreach (expected[index]) count += int'(expected[index][1]);
            return (count > OCC_LIMIT) ? OCC_LIMIT : count;
        endfunction

        // Vectors that the centre factor changes
        function int centre_changes();
            int saved;
            int changed;
            saved   = centre_factor;
            changed = 0;
            for (int index = 0; index < vector_count(); index++) begin
                logic [33:0] once;
                logic [33:0] twice;
                centre_factor = 1;
                once          = window_result(index % width, index / width);
                centre_factor = 2;
                twice         = window_result(index % width, index / width);
                if (once !== twice) changed++;
            end
            centre_factor = saved;
            return changed;
        endfunction

        // Flags, beats and expected vectors
        function void finish();
            compute_flags();
            build_beats();
            expected = new[vector_count()];
            for (int y = 0; y < height; y++) begin
                for (int x = 0; x < width; x++) begin
                    expected[y * width + x] = window_result(x, y);
                end
            end
            // Padding rows read stored in-stripe rows, so injected parity always fails
            expected_parity_error = parity_inject;
        endfunction
    endclass

endpackage
