// -----------------------------------------------------------------------------
// median_lane_unit_tb.sv
// Median lanes and output stage against a sorting model
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module median_lane_unit_tb #(
    parameter int LANES = 5
);

    // Edges after the load edge: the last decision is registered on the
    // 32nd, the output register takes the vector on the 33rd
    localparam int TAPS           = 25;
    localparam int CENTRE         = 12;
    localparam int CAPTURE_EDGES  = 32;
    localparam int OUTPUT_EDGES   = 33;
    localparam int STREAM_COUNT   = 600;
    localparam int PRESSURE_COUNT = 4000;
    localparam int RESET_ROUNDS   = 12;
    localparam int RESET_CYCLES   = 8;

    // Clock and stimulus
    logic clk = 1'b0;

    always #0.4545 clk = ~clk;

    logic                reset;
    logic                out_ready;
    logic [960:0]        stage_window;
    logic                stage_full;
    int                  next_lane;

    // Lanes and output stage
    logic [LANES-1:0] lane_free;
    logic [LANES-1:0] lane_load;
    logic [LANES-1:0] lane_done;
    logic [LANES-1:0] lane_take;
    logic [33:0]      lane_result [LANES];
    logic             out_valid;
    logic [33:0]      out_data;
    logic             vector_taken;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        median_lane u_median_lane (
            .clk    (clk),
            .reset  (reset),
            .scan_en(1'b0),
            .load   (lane_load[lane]),
            .window (stage_window),
            .free   (lane_free[lane]),
            .done   (lane_done[lane]),
            .result (lane_result[lane]),
            .take   (lane_take[lane])
        );
    end

    output_stage #(
        .LANES(LANES)
    ) u_output_stage (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (1'b0),
        .lane_done   (lane_done),
        .lane_result (lane_result),
        .lane_take   (lane_take),
        .out_valid   (out_valid),
        .out_ready   (out_ready),
        .out_data    (out_data),
        .vector_taken(vector_taken)
    );

    // Dispatch round robin, as the window unit does
    always_comb begin
        lane_load = '0;
        if (stage_full && !reset && lane_free[next_lane]) begin
            lane_load[next_lane] = 1'b1;
        end
    end

    // ---------------------------------------------------------------------
    // Reference model
    // ---------------------------------------------------------------------

    int centre_scale = 1;

    // Smallest value whose cumulative weight reaches the half-total
    function automatic logic [15:0] weighted_median(
        input logic [TAPS-1:0][15:0] values,
        input logic [TAPS-1:0][7:0]  weights,
        input int                    half_total
    );
        int order [TAPS];
        int held;
        int cumulative;
        for (int tap = 0; tap < TAPS; tap++) begin
            order[tap] = tap;
        end
        for (int outer = 1; outer < TAPS; outer++) begin
            for (int inner = outer; inner > 0; inner--) begin
                if ($signed(values[order[inner]]) < $signed(values[order[inner - 1]])) begin
                    held = order[inner];
                    order[inner] = order[inner - 1];
                    order[inner - 1] = held;
                end
            end
        end
        cumulative = 0;
        for (int rank = 0; rank < TAPS; rank++) begin
            cumulative += weights[order[rank]];
            if (cumulative >= half_total) begin
                return values[order[rank]];
            end
        end
        return 16'hxxxx;
    endfunction

    function automatic logic [33:0] reference_result(input logic [960:0] window);
        logic [TAPS-1:0][15:0] values_u;
        logic [TAPS-1:0][15:0] values_v;
        logic [TAPS-1:0][7:0]  weights;
        int                    half_total;
        logic                  occluded;
        for (int tap = 0; tap < TAPS; tap++) begin
            values_u[tap] = window[38*tap + 22 +: 16];
            values_v[tap] = window[38*tap + 6 +: 16];
            weights[tap]  = 8'(window[38*tap +: 6]);
        end
        weights[CENTRE] = 8'(weights[CENTRE] * centre_scale);
        half_total = int'(window[959:950]);
        occluded   = window[960];
        if (half_total == 0) begin
            return {values_u[CENTRE], values_v[CENTRE], occluded, 1'b1};
        end
        return {weighted_median(values_u, weights, half_total),
                weighted_median(values_v, weights, half_total),
                occluded,
                1'b0};
    endfunction

    // ---------------------------------------------------------------------
    // Windows
    // ---------------------------------------------------------------------

    localparam int KINDS = 12;

    int kind_count [KINDS];

    function automatic logic [15:0] extreme_value();
        case ($urandom_range(4))
            0: return 16'h8000;
            1: return 16'h7fff;
            2: return 16'hffff;
            3: return 16'h0000;
            default: return 16'h0001;
        endcase
    endfunction

    function automatic logic [960:0] make_window(input int kind);
        logic [15:0] values_u [TAPS];
        logic [15:0] values_v [TAPS];
        int          weights [TAPS];
        int          total;
        int          half_total;
        int          chosen;
        logic [15:0] base_u;
        logic [15:0] base_v;
        logic [960:0] window;

        base_u = 16'($urandom);
        base_v = 16'($urandom);
        chosen = $urandom_range(TAPS - 1);
        for (int tap = 0; tap < TAPS; tap++) begin
            values_u[tap] = 16'($urandom);
            values_v[tap] = 16'($urandom);
            weights[tap]  = ($urandom_range(3) == 0) ? 0 : $urandom_range(63);
        end

        case (kind)
            // No weight at all
            1: begin
                for (int tap = 0; tap < TAPS; tap++) begin
                    weights[tap] = 0;
                end
            end
            // Every weight on one tap
            2: begin
                for (int tap = 0; tap < TAPS; tap++) begin
                    weights[tap] = (tap == chosen) ? $urandom_range(1, 63) : 0;
                end
            end
            // Equal values
            3: begin
                for (int tap = 0; tap < TAPS; tap++) begin
                    values_u[tap] = base_u;
                    values_v[tap] = ($urandom_range(1) == 0) ? base_v : extreme_value();
                end
            end
            // Extreme values
            4: begin
                for (int tap = 0; tap < TAPS; tap++) begin
                    values_u[tap] = extreme_value();
                    values_v[tap] = extreme_value();
                end
            end
            // Heavy centre near the middle of the values
            7: begin
                for (int tap = 0; tap < TAPS; tap++) begin
                    weights[tap]  = $urandom_range(12);
                    values_u[tap] = 16'(int'($signed(base_u)) / 2 + $urandom_range(400) - 200);
                    values_v[tap] = 16'(int'($signed(base_v)) / 2 + $urandom_range(400) - 200);
                end
                weights[CENTRE] = $urandom_range(40, 63);
            end
            // Few distinct values
            8: begin
                for (int tap = 0; tap < TAPS; tap++) begin
                    values_u[tap] = base_u + 16'($urandom_range(3));
                    values_v[tap] = base_v - 16'($urandom_range(3));
                end
            end
            // Full weights everywhere
            9: begin
                for (int tap = 0; tap < TAPS; tap++) begin
                    weights[tap] = 63;
                end
            end
            default: begin
            end
        endcase

        total = 0;
        for (int tap = 0; tap < TAPS; tap++) begin
            total += (tap == CENTRE) ? weights[tap] * centre_scale : weights[tap];
        end

        case (kind)
            // Smallest weighted value
            5: half_total = (total == 0) ? 0 : 1;
            // Largest weighted value
            6: half_total = total;
            // Any threshold up to the total
            10: half_total = (total == 0) ? 0 : $urandom_range(1, total);
            // A zero threshold alone marks the window unfilled
            11: half_total = 0;
            default: half_total = (total + 1) / 2;
        endcase

        for (int tap = 0; tap < TAPS; tap++) begin
            window[38*tap +: 38] = {values_u[tap], values_v[tap], 6'(weights[tap])};
        end
        window[959:950] = 10'(half_total);
        window[960]     = 1'($urandom_range(1));
        return window;
    endfunction

    function automatic int pick_kind();
        int draw;
        draw = $urandom_range(99);
        if (draw < 45) begin
            return 0;
        end
        return 1 + (draw % (KINDS - 1));
    endfunction

    // ---------------------------------------------------------------------
    // Scoreboard and checks
    // ---------------------------------------------------------------------

    logic [33:0] expected [$];
    int          expected_load [$];
    int          expected_lane [$];

    int   edge_count;
    int   errors;
    int   compared;
    int   phase;
    int   window_gap;
    logic ready_random;
    int   pressure_percent;
    int   issued;

    int   load_edge [LANES];
    logic pending [LANES];
    int   capture_due [LANES];
    logic done_before [LANES];

    logic        front_seen;
    logic        hold_check;
    logic [33:0] held_data;
    int          first_taken;
    int          last_taken;
    int          stream_taken;
    int          stall_count;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR edge %0d: %s", edge_count, message);
        end
    endtask

    task automatic clear_tracking();
        expected.delete();
        expected_load.delete();
        expected_lane.delete();
        for (int lane = 0; lane < LANES; lane++) begin
            pending[lane]     = 1'b0;
            capture_due[lane] = -1;
            done_before[lane] = 1'b0;
        end
        front_seen = 1'b0;
        hold_check = 1'b0;
    endtask

    initial begin
        edge_count   = 0;
        errors       = 0;
        compared     = 0;
        issued       = 0;
        stream_taken = 0;
        stall_count  = 0;
        first_taken  = -1;
        last_taken   = -1;
        for (int kind = 0; kind < KINDS; kind++) begin
            kind_count[kind] = 0;
        end
        clear_tracking();
    end

    always @(posedge clk) begin
        edge_count <= edge_count + 1;

        if (reset) begin
            // Nothing may leave while the stage is in reset
            if (out_valid || vector_taken || (lane_take != '0)) begin
                fail("output active during reset");
            end
            clear_tracking();
            next_lane  <= 0;
            stage_full <= 1'b0;
        end else begin
            // Output handshake
            if (vector_taken !== (out_valid & out_ready)) begin
                fail("vector_taken differs from out_valid and out_ready");
            end
            if (hold_check && (!out_valid || out_data !== held_data)) begin
                fail("output changed while stalled");
            end
            hold_check = out_valid && !out_ready;
            held_data  = out_data;

            if (out_valid) begin
                if (expected.size() == 0) begin
                    fail("output with nothing expected");
                end else if (!front_seen) begin
                    front_seen = 1'b1;
                    if (phase == 1 && edge_count - 1 != expected_load[0] + OUTPUT_EDGES) begin
                        fail($sformatf("output registered at edge %0d for a load at edge %0d",
                                       edge_count - 1, expected_load[0]));
                    end
                end
            end

            if (vector_taken && expected.size() != 0) begin
                if (out_data !== expected[0]) begin
                    fail($sformatf("lane %0d result %h, expected %h",
                                   expected_lane[0], out_data, expected[0]));
                end
                compared++;
                if (phase == 1) begin
                    if (first_taken < 0) begin
                        first_taken = edge_count;
                    end
                    last_taken = edge_count;
                    stream_taken++;
                end
                void'(expected.pop_front());
                void'(expected_load.pop_front());
                void'(expected_lane.pop_front());
                front_seen = 1'b0;
            end

            // Lane handshakes and latency
            for (int lane = 0; lane < LANES; lane++) begin
                if (lane_take[lane] && !lane_done[lane]) begin
                    fail($sformatf("lane %0d taken while not done", lane));
                end
                if (capture_due[lane] == edge_count) begin
                    if (!lane_done[lane]) begin
                        fail($sformatf("lane %0d result late", lane));
                    end
                    capture_due[lane] = -1;
                end else if (lane_done[lane] && !done_before[lane]) begin
                    fail($sformatf("lane %0d done without a finished window", lane));
                end
                if (pending[lane]) begin
                    if (edge_count < load_edge[lane] + CAPTURE_EDGES) begin
                        if (lane_free[lane]) begin
                            fail($sformatf("lane %0d free while busy", lane));
                        end
                    end else begin
                        if (lane_free[lane] !== !lane_done[lane]) begin
                            fail($sformatf("lane %0d free flag wrong in the final decision", lane));
                        end
                        if (!lane_done[lane]) begin
                            capture_due[lane] = edge_count + 1;
                            pending[lane]     = 1'b0;
                        end else begin
                            stall_count++;
                        end
                    end
                end
                if (lane_load[lane]) begin
                    if (pending[lane]) begin
                        fail($sformatf("lane %0d loaded while busy", lane));
                    end
                    pending[lane]   = 1'b1;
                    load_edge[lane] = edge_count;
                    expected.push_back(reference_result(stage_window));
                    expected_load.push_back(edge_count);
                    expected_lane.push_back(lane);
                end
                done_before[lane] = lane_done[lane];
            end

            // Staging register
            if (lane_load != '0) begin
                next_lane <= (next_lane + 1) % LANES;
            end
            if ((!stage_full || lane_load != '0) && phase != 0 && issued < window_gap) begin
                int kind;
                kind = pick_kind();
                kind_count[kind]++;
                stage_window <= make_window(kind);
                stage_full   <= 1'b1;
                issued++;
            end else if (lane_load != '0) begin
                stage_full <= 1'b0;
            end
        end
    end

    // Sink
    always @(negedge clk) begin
        if (ready_random) begin
            out_ready <= ($urandom_range(99) < pressure_percent);
        end else begin
            out_ready <= 1'b1;
        end
    end

    // ---------------------------------------------------------------------
    // Sequence
    // ---------------------------------------------------------------------

    task automatic wait_drained(input int limit);
        int waited;
        waited = 0;
        while ((expected.size() != 0 || stage_full || issued < window_gap) && waited < limit) begin
            @(negedge clk);
            waited++;
        end
        if (waited >= limit) begin
            fail("results did not drain");
        end
    endtask

    initial begin
        int seed;
        real per_vector;

        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("centre_scale=%d", centre_scale));
        $display("LANES %0d seed %0d centre_scale %0d", LANES, seed, centre_scale);
        void'($urandom(seed));

        phase            = 0;
        window_gap       = 0;
        ready_random     = 1'b0;
        pressure_percent = 100;
        reset            = 1'b1;
        stage_full       = 1'b0;
        next_lane        = 0;
        stage_window     = '0;
        repeat (RESET_CYCLES) @(negedge clk);
        reset = 1'b0;

        // Stream with the sink always ready
        phase      = 1;
        issued     = 0;
        window_gap = STREAM_COUNT;
        wait_drained(STREAM_COUNT * 40);
        per_vector = real'(last_taken - first_taken) / real'(stream_taken - 1);
        $display("stream: %0d vectors, %0.3f cycles per vector", stream_taken, per_vector);
        if (per_vector > 32.0 / LANES + 0.01) begin
            fail($sformatf("throughput %0.3f cycles per vector, above 32 / LANES", per_vector));
        end

        // Back-pressure
        phase        = 2;
        ready_random = 1'b1;
        issued       = 0;
        window_gap   = PRESSURE_COUNT;
        for (int round = 0; round < 8; round++) begin
            pressure_percent = (round % 4 == 0) ? 10 : 30 + 15 * (round % 4);
            issued           = 0;
            window_gap       = PRESSURE_COUNT / 8;
            wait_drained(PRESSURE_COUNT * 400);
        end

        // Resets in mid-traffic
        phase = 3;
        for (int round = 0; round < RESET_ROUNDS; round++) begin
            pressure_percent = 50 + 5 * (round % 8);
            issued           = 0;
            window_gap       = 40;
            repeat ($urandom_range(10, 120)) @(negedge clk);
            reset = 1'b1;
            repeat (RESET_CYCLES) @(negedge clk);
            reset  = 1'b0;
            issued = 0;
            wait_drained(40 * 400);
        end

        for (int kind = 0; kind < KINDS; kind++) begin
            $display("window kind %0d: %0d", kind, kind_count[kind]);
        end
        $display("final decisions held by an untaken result: %0d", stall_count);
        if (stall_count == 0) begin
            fail("no final decision was held by an untaken result");
        end
        $display("compared %0d vectors, %0d errors", compared, errors);
        if (errors == 0 && compared > 0) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $display("UNIT FAIL");
            $fatal(1, "median lane unit test failed");
        end
    end

    // Watchdog
    initial begin
        #5ms;
        $display("UNIT FAIL watchdog");
        $fatal(1, "watchdog");
    end

endmodule
