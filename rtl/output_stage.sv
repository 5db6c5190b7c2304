// -----------------------------------------------------------------------------
// output_stage.sv
// Lane results to the output stream, in load order
// -----------------------------------------------------------------------------

module output_stage #(
    parameter int LANES = 5
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic [LANES-1:0] lane_done,
    input  logic [33:0]      lane_result [LANES],
    output logic [LANES-1:0] lane_take,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [33:0]      out_data,
    output logic             vector_taken
);

    localparam int POINTER = $clog2(LANES);

    // Next lane in load order
    logic [POINTER-1:0] head;
    logic               holding;
    logic               space;
    logic               take;

    assign space = ~holding | out_ready;
    assign take  = lane_done[head] & space & ~reset;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_take
        assign lane_take[lane] = take & (head == lane);
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            head    <= '0;
            holding <= 1'b0;
        end else begin
            if (take) begin
                holding <= 1'b1;
            end else if (out_ready) begin
                holding <= 1'b0;
            end
            if (take) begin
                if (head == POINTER'(LANES - 1)) begin
                    head <= '0;
                end else begin
                    head <= head + 1'b1;
                end
            end
        end
    end

    // Output register
    logic output_clock;

    clock_gate u_output_gate (
        .clk        (clk),
        .enable     (take | reset),
        .test_enable(scan_en),
        .gated_clk  (output_clock)
    );

    always_ff @(posedge output_clock) begin
        out_data <= lane_result[head];
    end

    // The first cycle of a reset comes before the reset edge, so the valid
    // flag is also masked by the reset itself
    assign out_valid    = holding & ~reset;
    assign vector_taken = out_valid & out_ready;

endmodule
