// -----------------------------------------------------------------------------
// median_lane.sv
// One window, its u and v engines, one result
// -----------------------------------------------------------------------------

module median_lane (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         load,
    input  logic [960:0] window,
    output logic         free,
    output logic         done,
    output logic [33:0]  result,
    input  logic         take
);

    localparam int CENTRE = 12;

    // Control
    logic       busy;
    logic [4:0] step;
    logic       final_step;
    logic       capture;
    logic       stall;
    logic       busy_next;
    logic [4:0] step_next;
    logic       done_next;
    logic       engine_start;

    // Odd steps form the vote sum, even steps decide bit step / 2
    assign final_step = busy & (step == 5'd0);
    assign capture    = final_step & ~done;
    assign stall      = final_step & done;

    // Next state
    always_comb begin
        busy_next = busy;
        step_next = step;
        if (load) begin
            busy_next = 1'b1;
            step_next = 5'd31;
        end else if (capture) begin
            busy_next = 1'b0;
        end else if (busy & ~final_step) begin
            step_next = step - 5'd1;
        end
    end

    assign done_next = capture | (done & ~take);

    // A load is taken in the final decision cycle, because the result moves
    // to its own register on that edge. The free flag is registered from
    // the next state, so the dispatch and the engines' start select begin
    // at flops. The start select is also high after a capture without a
    // load, which only rewrites engine state that the next load replaces.
    always_ff @(posedge clk) begin
        if (reset) begin
            busy         <= 1'b0;
            step         <= 5'd0;
            done         <= 1'b0;
            free         <= 1'b1;
            engine_start <= 1'b1;
        end else begin
            busy         <= busy_next;
            step         <= step_next;
            done         <= done_next;
            free         <= ~busy_next | ((step_next == 5'd0) & ~done_next);
            engine_start <= step_next == 5'd0;
        end
    end

    // Clock gates
    logic clock_window;
    logic clock_vote;
    logic clock_decide;
    logic clock_result;
    logic enable_vote;
    logic enable_decide;

    assign enable_vote   = busy & step[0];
    assign enable_decide = load | (busy & ~step[0] & ~stall);

    clock_gate u_gate_window (
        .clk        (clk),
        .enable     (load | reset),
        .test_enable(scan_en),
        .gated_clk  (clock_window)
    );

    clock_gate u_gate_vote (
        .clk        (clk),
        .enable     (enable_vote | reset),
        .test_enable(scan_en),
        .gated_clk  (clock_vote)
    );

    clock_gate u_gate_decide (
        .clk        (clk),
        .enable     (enable_decide | reset),
        .test_enable(scan_en),
        .gated_clk  (clock_decide)
    );

    clock_gate u_gate_result (
        .clk        (clk),
        .enable     (capture | reset),
        .test_enable(scan_en),
        .gated_clk  (clock_result)
    );

    // Window fields
    logic [374:0] load_values_u;
    logic [374:0] load_values_v;
    logic [149:0] load_weights;
    logic [24:0]  load_signs_u;
    logic [24:0]  load_signs_v;
    logic [9:0]   load_half_total;

    for (genvar tap = 0; tap < 25; tap++) begin : g_field
        assign load_signs_u[tap]           = window[38*tap + 37];
        assign load_values_u[15*tap +: 15] = window[38*tap + 22 +: 15];
        assign load_signs_v[tap]           = window[38*tap + 21];
        assign load_values_v[15*tap +: 15] = window[38*tap + 6 +: 15];
        assign load_weights[6*tap +: 6]    = window[38*tap +: 6];
    end

    assign load_half_total = window[959:950];

    // Window register; sign bits only for the centre, since the engines take
    // the other signs straight from the load
    logic [374:0] values_u;
    logic [374:0] values_v;
    logic [149:0] weights;
    logic         centre_sign_u;
    logic         centre_sign_v;
    logic         occluded;
    logic         unfilled;

    always_ff @(posedge clock_window) begin
        values_u      <= load_values_u;
        values_v      <= load_values_v;
        weights       <= load_weights;
        centre_sign_u <= load_signs_u[CENTRE];
        centre_sign_v <= load_signs_v[CENTRE];
        occluded      <= window[960];
        unfilled      <= load_half_total == 10'd0;
    end

    // Engines
    logic [15:0] median_u;
    logic [15:0] median_v;

    // One-hot plane select, one copy for each engine. Decoded from the next
    // step, it equals the plane of step[4:1] - 1 in every cycle; the decode
    // and its fanout of 375 bit selects made the longest lane path at global
    // route. Plane 15 comes only after the last decision and selects nothing.
    (* keep *) logic [14:0] plane_u;
    (* keep *) logic [14:0] plane_v;

    always_ff @(posedge clk) begin
        plane_u <= 15'd1 << (step_next[4:1] - 4'd1);
        plane_v <= 15'd1 << (step_next[4:1] - 4'd1);
    end

    median_engine u_engine_u (
        .clock_vote      (clock_vote),
        .clock_decide    (clock_decide),
        .start           (engine_start),
        .start_signs     (load_signs_u),
        .start_half_total(load_half_total),
        .values          (values_u),
        .weights         (weights),
        .plane           (plane_u),
        .median          (median_u)
    );

    median_engine u_engine_v (
        .clock_vote      (clock_vote),
        .clock_decide    (clock_decide),
        .start           (engine_start),
        .start_signs     (load_signs_v),
        .start_half_total(load_half_total),
        .values          (values_v),
        .weights         (weights),
        .plane           (plane_v),
        .median          (median_v)
    );

    // Result; a window with no weight keeps its centre vector
    logic [15:0] centre_u;
    logic [15:0] centre_v;

    assign centre_u = {centre_sign_u, values_u[15*CENTRE +: 15]};
    assign centre_v = {centre_sign_v, values_v[15*CENTRE +: 15]};

    always_ff @(posedge clock_result) begin
        if (unfilled) begin
            result <= {centre_u, centre_v, occluded, 1'b1};
        end else begin
            result <= {median_u, median_v, occluded, 1'b0};
        end
    end

endmodule
