// -----------------------------------------------------------------------------
// four_state_tb.sv
// Control outputs known after minimum-length resets
// -----------------------------------------------------------------------------

`timescale 1ps/1ps

module four_state_tb;

    localparam int CLOCK_HIGH        = 454;
    localparam int CLOCK_LOW         = 455;
    localparam int CORE_RESET_CYCLES = 8;
    localparam int AXI_RESET_CYCLES  = 4;
    localparam int IDLE_CYCLES       = 400;
    localparam int REPORTED          = 10;

    // Core clock, and the AXI clock at half its rate with aligned rising edges
    logic clk  = 1'b0;
    logic aclk = 1'b0;

    initial begin
        forever begin
            #(CLOCK_LOW);
            clk  = 1'b1;
            aclk = ~aclk;
            #(CLOCK_HIGH);
            clk  = 1'b0;
        end
    end

    logic rst_n   = 1'b0;
    logic aresetn = 1'b0;

    logic        flow_ready;
    logic        out_valid;
    logic [33:0] out_data;
    logic        s_axi_awready;
    logic        s_axi_wready;
    logic        s_axi_bvalid;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arready;
    logic        s_axi_rvalid;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic [15:0] scan_out;

    // Idle inputs: no request on any interface, every sink ready
    snare_ofr dut (
        .clk          (clk),
        .aclk         (aclk),
        .rst_n        (rst_n),
        .aresetn      (aresetn),
        .flow_valid   (1'b0),
        .flow_ready   (flow_ready),
        .flow_data    (72'd0),
        .out_valid    (out_valid),
        .out_ready    (1'b1),
        .out_data     (out_data),
        .s_axi_awvalid(1'b0),
        .s_axi_awready(s_axi_awready),
        .s_axi_awaddr (12'd0),
        .s_axi_wvalid (1'b0),
        .s_axi_wready (s_axi_wready),
        .s_axi_wdata  (32'd0),
        .s_axi_wstrb  (4'd0),
        .s_axi_bvalid (s_axi_bvalid),
        .s_axi_bready (1'b1),
        .s_axi_bresp  (s_axi_bresp),
        .s_axi_arvalid(1'b0),
        .s_axi_arready(s_axi_arready),
        .s_axi_araddr (12'd0),
        .s_axi_rvalid (s_axi_rvalid),
        .s_axi_rready (1'b1),
        .s_axi_rdata  (s_axi_rdata),
        .s_axi_rresp  (s_axi_rresp),
        .scan_en      (1'b0),
        .scan_in      (16'd0),
        .scan_out     (scan_out)
    );

    int unknown_samples = 0;
    int samples         = 0;

    task automatic judge(string name, logic [1:0] value);
        if ($isunknown(value)) begin
            unknown_samples++;
            if (unknown_samples <= REPORTED) begin
                $display("FOURSTATE %s is %b at %0t ps", name, value, $time);
            end
        end
    endtask

    task automatic judge_controls();
        samples++;
        judge("flow_ready", {1'b0, flow_ready});
        judge("out_valid", {1'b0, out_valid});
        judge("s_axi_awready", {1'b0, s_axi_awready});
        judge("s_axi_wready", {1'b0, s_axi_wready});
        judge("s_axi_bvalid", {1'b0, s_axi_bvalid});
        judge("s_axi_bresp", s_axi_bresp);
        judge("s_axi_arready", {1'b0, s_axi_arready});
        judge("s_axi_rvalid", {1'b0, s_axi_rvalid});
        judge("s_axi_rresp", s_axi_rresp);
    endtask

    initial begin
        // Both resets from time zero, each for its minimum length
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        if (aclk !== 1'b0) begin
            $display("FOURSTATE FAIL clock generation: aclk is not between its cycles");
            $finish;
        end
        @(negedge clk);
        rst_n   = 1'b1;
        aresetn = 1'b1;
        $display("FOURSTATE resets released at %0t ps: rst_n after %0d clk cycles, aresetn after %0d aclk cycles",
                 $time, CORE_RESET_CYCLES, AXI_RESET_CYCLES);

        // Every control output, mid-cycle and just after each rising edge
        judge_controls();
        repeat (IDLE_CYCLES) begin
            @(posedge clk);
            #1;
            judge_controls();
            @(negedge clk);
            judge_controls();
        end

        if (unknown_samples == 0) begin
            $display("FOURSTATE PASS %0d samples over %0d clk cycles after reset", samples, IDLE_CYCLES);
        end else begin
            $display("FOURSTATE FAIL %0d unknown of %0d samples over %0d clk cycles after reset",
                     unknown_samples, samples, IDLE_CYCLES);
        end
        $finish;
    end

endmodule
