// -----------------------------------------------------------------------------
// median_engine.sv
// Weighted bit-plane median of one component
// -----------------------------------------------------------------------------

module median_engine (
    input  logic         clock_vote,
    input  logic         clock_decide,
    input  logic         start,
    input  logic [24:0]  start_signs,
    input  logic [9:0]   start_half_total,
    input  logic [374:0] values,
    input  logic [149:0] weights,
    input  logic [14:0]  plane,
    output logic [15:0]  median
);

    // Decision state; a voting candidate has a 0 in the current bit
    logic [24:0] candidates;
    logic [24:0] voting;
    logic [9:0]  remainder;
    logic [10:0] zero_save;
    logic [10:0] zero_carry;
    logic [24:0] next_plane;
    logic [14:0] decided;

    // Weights of the voting candidates
    logic [143:0] vote_weights;
    logic [6:0]   vote_centre;
    logic [10:0]  vote_save;
    logic [10:0]  vote_carry;

    for (genvar tap = 0; tap < 25; tap++) begin : g_vote
        if (tap < 12) begin : g_low
            assign vote_weights[6*tap +: 6] = weights[6*tap +: 6] & {6{voting[tap]}};
        end else if (tap > 12) begin : g_high
            assign vote_weights[6*(tap-1) +: 6] = weights[6*tap +: 6] & {6{voting[tap]}};
        end else begin : g_centre
            assign vote_centre = {1'b0, weights[6*tap +: 6] & {6{voting[tap]}}};
        end
    end

    vote_sum #(
        .CARRY_SAVE(1'b1)
    ) u_vote_sum (
        .weights(vote_weights),
        .centre (vote_centre),
        .sum    (vote_save),
        .carry  (vote_carry)
    );

    // Next bit plane of the stored values, selected by a one-hot plane
    logic [24:0] plane_bits;

    for (genvar tap = 0; tap < 25; tap++) begin : g_plane
        logic [14:0] value;
        assign value           = values[15*tap +: 15];
        assign plane_bits[tap] = |(value & plane);
    end

    // First cycle of a decision, the vote sum in carry-save form. The plane
    // holds through this cycle and the next, so the bit select is registered
    // here rather than in the decision cycle.
    always_ff @(posedge clock_vote) begin
        zero_save  <= vote_save;
        zero_carry <= vote_carry;
        next_plane <= plane_bits;
    end

    // Second cycle, remainder less the zero votes in 12-bit two's complement.
    // The three words reduce to two whose sum is remainder - votes - 2.
    logic [11:0] minuend;
    logic [11:0] save_inverted;
    logic [11:0] carry_inverted;
    logic [11:0] difference_sum;
    logic [11:0] difference_carry;

    assign minuend          = {2'b00, remainder};
    assign save_inverted    = ~{1'b0, zero_save};
    assign carry_inverted   = ~{1'b0, zero_carry};
    assign difference_sum   = minuend ^ save_inverted ^ carry_inverted;
    assign difference_carry = ((minuend & save_inverted) | (minuend & carry_inverted) | (save_inverted & carry_inverted)) << 1;

    // Sign of remainder - votes - 1, set when the zero votes reach the
    // remainder; the carry into bit 0 is 1
    logic [10:0] sign_generate;
    logic [10:0] sign_propagate;
    logic        keep_zero;

    always_comb begin
        sign_generate  = difference_sum[10:0] & difference_carry[10:0];
        sign_propagate = difference_sum[10:0] ^ difference_carry[10:0];
        sign_generate[0] = sign_generate[0] | sign_propagate[0];
        for (int level = 0; level < 4; level++) begin
            for (int position = 10; position >= 0; position--) begin
                if (position >= (1 << level)) begin
                    sign_generate[position]  = sign_generate[position] | (sign_propagate[position] & sign_generate[position - (1 << level)]);
                    sign_propagate[position] = sign_propagate[position] & sign_propagate[position - (1 << level)];
                end
            end
        end
    end

    assign keep_zero = difference_sum[11] ^ difference_carry[11] ^ sign_generate[10];

    // Remainder less the zero votes, used when the median lies among the ones
    logic [9:0] next_remainder;

    assign next_remainder = difference_sum[9:0] + difference_carry[9:0] + 10'd2;

    // Keep the half that holds the median
    logic        decision;
    logic [24:0] kept;

    assign decision = ~keep_zero;
    assign kept     = keep_zero ? voting : candidates & ~voting;

    // In offset binary the first bit is the inverted sign, so the
    // negative values vote first
    always_ff @(posedge clock_decide) begin
        if (start) begin
            candidates <= '1;
            voting     <= start_signs;
            remainder  <= start_half_total;
        end else begin
            candidates <= kept;
            voting     <= kept & ~next_plane;
            if (decision) begin
                remainder <= next_remainder;
            end
        end
        decided <= {decided[13:0], decision};
    end

    // Result in the final decision cycle, back from offset binary
    assign median = {~decided[14], decided[13:0], decision};

endmodule
