// -----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shifts random patterns through every scan chain
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS      = 16;
    localparam int MAX_CYCLES  = 8192;
    localparam int MARGIN      = 128;
    localparam int HALF_PERIOD = 5;

    // Both clock ports carry one 10 ns clock in shift
    logic clk  = 1'b0;
    logic aclk = 1'b0;

    always #(HALF_PERIOD) begin
        clk  = ~clk;
        aclk = ~aclk;
    end

    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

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

    snare_ofr dut (
        .clk          (clk),
        .aclk         (aclk),
        .rst_n        (1'b1),
        .aresetn      (1'b1),
        .flow_valid   (1'b0),
        .flow_ready   (flow_ready),
        .flow_data    (72'd0),
        .out_valid    (out_valid),
        .out_ready    (1'b0),
        .out_data     (out_data),
        .s_axi_awvalid(1'b0),
        .s_axi_awready(s_axi_awready),
        .s_axi_awaddr (12'd0),
        .s_axi_wvalid (1'b0),
        .s_axi_wready (s_axi_wready),
        .s_axi_wdata  (32'd0),
        .s_axi_wstrb  (4'd0),
        .s_axi_bvalid (s_axi_bvalid),
        .s_axi_bready (1'b0),
        .s_axi_bresp  (s_axi_bresp),
        .s_axi_arvalid(1'b0),
        .s_axi_arready(s_axi_arready),
        .s_axi_araddr (12'd0),
        .s_axi_rvalid (s_axi_rvalid),
        .s_axi_rready (1'b0),
        .s_axi_rdata  (s_axi_rdata),
        .s_axi_rresp  (s_axi_rresp),
        .scan_en      (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // Expected chains: bit 24 inverts, bits 23:0 length
    logic [31:0] expected [CHAINS];

    logic [MAX_CYCLES-1:0] sent     [CHAINS];
    logic [MAX_CYCLES-1:0] received [CHAINS];
    logic [31:0]           pattern  [CHAINS];

    // True when chain c shows sent bits after delay d, with inversion flip
    function automatic bit delayed_copy(int c, int d, logic flip, int cycles);
        for (int m = d; m < cycles; m++) begin
            if (received[c][m] !== (sent[c][m - d] ^ flip)) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    string expected_path;
    int    cycles;
    int    longest;
    int    failures;
    int    measured;
    logic  flip;
    string polarity;
    string expected_polarity;

    initial begin
        if (!$value$plusargs("expected=%s", expected_path)) begin
            $display("SCAN FAIL no +expected= file given");
            $finish;
        end
        $readmemh(expected_path, expected);

        longest = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if ($isunknown(expected[c])) begin
                $display("SCAN FAIL expected file %s has no entry for chain %0d", expected_path, c);
                $finish;
            end
            if (expected[c][23:0] > longest) begin
                longest = expected[c][23:0];
            end
            pattern[c] = 32'h1234_5678 ^ (32'h9E37_79B9 * (c + 1));
        end
        cycles = 2 * longest + MARGIN;
        if (cycles > MAX_CYCLES) begin
            $display("SCAN FAIL longest chain %0d needs more than %0d cycles", longest, MAX_CYCLES);
            $finish;
        end

        // Shift: sample each output, then drive the next input bit, at the falling edge
        for (int n = 0; n < cycles; n++) begin
            @(negedge clk);
            for (int c = 0; c < CHAINS; c++) begin
                received[c][n] = scan_out[c];
                pattern[c] = {pattern[c][30:0], pattern[c][31] ^ pattern[c][21] ^ pattern[c][1] ^ pattern[c][0]};
                sent[c][n] = pattern[c][0];
                scan_in[c] = pattern[c][0];
            end
        end

        // Judge each chain against its traced length and polarity
        failures = 0;
        for (int c = 0; c < CHAINS; c++) begin
            measured = -1;
            for (int d = 1; d < cycles - MARGIN && measured < 0; d++) begin
                flip = received[c][d] ^ sent[c][0];
                if (!$isunknown(flip) && delayed_copy(c, d, flip, cycles)) begin
                    measured = d;
                end
            end
            polarity          = flip ? "inverting" : "true";
            expected_polarity = expected[c][24] ? "inverting" : "true";
            if (measured < 0) begin
                $display("SCAN chain %0d: no shifted copy of the pattern at scan_out (expected length %0d)",
                         c, expected[c][23:0]);
                failures++;
            end else if (measured != expected[c][23:0] || flip != expected[c][24]) begin
                $display("SCAN chain %0d: length %0d %s, expected %0d %s", c, measured, polarity,
                         expected[c][23:0], expected_polarity);
                failures++;
            end else begin
                $display("SCAN chain %0d: length %0d %s, as traced", c, measured, polarity);
            end
        end

        if (failures == 0) begin
            $display("SCAN PASS %0d chains shifted %0d cycles", CHAINS, cycles);
        end else begin
            $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
        end
        $finish;
    end

endmodule
