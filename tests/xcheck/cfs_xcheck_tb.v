// Four-state reset check
`timescale 1ns/1ps

module cfs_xcheck_tb;

    reg          clk;
    reg          ring_clk;
    reg          rst_n;
    reg          ring_rst_n;
    reg  [3:0]   smp_valid;
    reg  [255:0] smp_data;
    reg  [3:0]   smp_first;
    reg          req_valid;
    reg  [143:0] req_data;
    reg          out_credit;
    reg          ring_in_valid;
    reg  [7:0]   ring_in_data;
    reg          scan_en;
    reg  [8:0]   scan_in;
    wire [3:0]   smp_ready;
    wire         req_ready;
    wire         out_valid;
    wire [895:0] out_data;
    wire         out_active;
    wire         ring_in_ready;
    wire         ring_out_valid;
    wire [7:0]   ring_out_data;
    wire [8:0]   scan_out;

    integer cycle;
    integer failures;

    cfs_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .smp_valid      (smp_valid),
        .smp_ready      (smp_ready),
        .smp_data       (smp_data),
        .smp_first      (smp_first),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_data       (req_data),
        .out_valid      (out_valid),
        .out_data       (out_data),
        .out_credit     (out_credit),
        .out_active     (out_active),
        .ring_in_valid  (ring_in_valid),
        .ring_in_ready  (ring_in_ready),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Generate the clocks
    initial clk = 1'b0;
    always #0.4715 clk = ~clk;
    initial ring_clk = 1'b0;
    always #10.0 ring_clk = ~ring_clk;

    // Flag an unknown control output
    task check_controls;
        begin
            if (^{smp_ready, req_ready, out_valid, out_active} === 1'bx) begin
                $display("xcheck: cycle %0d core control unknown: smp_ready=%b req_ready=%b out_valid=%b out_active=%b",
                         cycle, smp_ready, req_ready, out_valid, out_active);
                failures = failures + 1;
            end
            if (^{ring_in_ready, ring_out_valid} === 1'bx) begin
                $display("xcheck: cycle %0d ring control unknown: ring_in_ready=%b ring_out_valid=%b",
                         cycle, ring_in_ready, ring_out_valid);
                failures = failures + 1;
            end
        end
    endtask

    initial begin
        failures = 0;
        cycle = 0;
        scan_en = 1'b0;
        scan_in = 9'd0;
        smp_valid = 4'd0;
        smp_data = {256{1'bx}};
        smp_first = 4'd0;
        req_valid = 1'b0;
        req_data = {144{1'bx}};
        out_credit = 1'b0;
        ring_in_valid = 1'b0;
        ring_in_data = 8'hxx;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;

        // Hold both resets past their minimum length
        // A run with +skip_reset leaves the design unreset, to show that the check can fail.
        if ($test$plusargs("skip_reset")) begin
            rst_n = 1'b1;
            ring_rst_n = 1'b1;
            $display("xcheck: resets skipped");
        end else begin
            $display("xcheck: resets asserted");
        end
        repeat (8) @(posedge ring_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        $display("xcheck: resets released");

        // Let every level leave reset
        repeat (40) @(posedge clk);
        repeat (8) @(posedge ring_clk);

        // Watch the controls while idle, then with credits
        $display("xcheck: checking control outputs");
        repeat (200) begin
            @(negedge clk);
            cycle = cycle + 1;
            check_controls;
        end
        out_credit = 1'b1;
        repeat (16) begin
            @(negedge clk);
            cycle = cycle + 1;
            check_controls;
        end
        out_credit = 1'b0;
        repeat (200) begin
            @(negedge clk);
            cycle = cycle + 1;
            check_controls;
        end

        if (failures == 0)
            $display("xcheck: PASS, no control output unknown in %0d cycles after reset", cycle);
        else
            $display("xcheck: FAIL, %0d unknown control outputs", failures);
        $finish;
    end

endmodule
