// Scan flush testbench
`timescale 1ns/1ps

module scan_flush_tb;

    localparam int CHAINS = 9;
    localparam int RING_CHAIN = 8;
    localparam int WINDOW = 256;

    logic              clk = 1'b0;
    logic              ring_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    string level;
    int    length [CHAINS];
    int    errors [CHAINS];
    int    finished = 0;
    int    longest = 0;
    int    cycle = 0;

    // Both clocks at the shift period of 10 ns
    always #5 clk = ~clk;
    initial begin
        #2.5;
        forever #5 ring_clk = ~ring_clk;
    end

    // Level under test, resets held inactive and shift enabled
`ifdef SCAN_TOP
    cfs_top dut (
        .clk        (clk),
        .rst_n      (1'b1),
        .ring_clk   (ring_clk),
        .ring_rst_n (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`else
    `SCAN_PARTITION dut (
        .clk        (clk),
        .core_reset (1'b0),
        .ring_clk   (ring_clk),
        .ring_reset (1'b0),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`endif

    // Step a 32-bit maximal-length LFSR
    function automatic logic [31:0] advance(logic [31:0] state);
        return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    endfunction

    // Read the expected chain lengths
    initial begin
        if (!$value$plusargs("level=%s", level))
            $fatal(1, "scan_flush: no +level given");
        for (int chain = 0; chain < CHAINS; chain++) begin
            int flops;

            if (!$value$plusargs($sformatf("length%0d=%%d", chain), flops) || flops < 1)
                $fatal(1, "scan_flush %s: no valid +length%0d given", level, chain);
            length[chain] = flops;
            if (length[chain] > longest)
                longest = length[chain];
        end
    end

    // Shift and compare every chain
    // Each chain has its own seed, so that two chains crossed over cannot pass. A bit driven at
    // a falling edge is captured at the next rising edge and reaches scan_out after the chain's
    // length in rising edges, inverted once for every flop.
    for (genvar chain = 0; chain < CHAINS; chain++) begin : chains
        wire   chain_clock = (chain == RING_CHAIN) ? ring_clk : clk;
        string clock_name = (chain == RING_CHAIN) ? "ring_clk" : "clk";

        initial begin
            logic [31:0] source;
            logic [31:0] reference;
            logic        expected;

            source = 32'h5CA0_0001 + 32'h0101_0101 * chain;
            reference = source;
            errors[chain] = 0;

            // Wait for the lengths
            #1;
            for (int shift = 0; shift < length[chain] + WINDOW; shift++) begin
                @(negedge chain_clock);
                if (shift >= length[chain]) begin
                    expected = reference[0] ^ length[chain][0];
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] < 4)
                            $display("scan_flush %s: chain %0d bit %0d is %b, expected %b",
                                     level, chain, shift - length[chain], scan_out[chain], expected);
                        errors[chain]++;
                    end
                    reference = advance(reference);
                end
                scan_in[chain] = source[0];
                source = advance(source);
            end
            $display("scan_flush %s: chain %0d (%s), %0d flops, %0d of %0d bits wrong, %s", level,
                     chain, clock_name, length[chain], errors[chain], WINDOW,
                     errors[chain] == 0 ? "PASS" : "FAIL");
            $fflush();
            finished++;
        end
    end

    // Report progress on long chains
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > 0 && cycle % 1000 == 0) begin
            $display("scan_flush %s: cycle %0d of %0d", level, cycle, longest + WINDOW);
            $fflush();
        end
    end

    // Give the verdict once every chain is done
    initial begin
        int failed;

        wait (finished == CHAINS);
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++)
            if (errors[chain] != 0)
                failed++;
        if (failed == 0) begin
            $display("scan_flush %s: %0d chains, PASS", level, CHAINS);
            $finish;
        end else begin
            $display("scan_flush %s: %0d chains, FAIL (%0d failed)", level, CHAINS, failed);
            $fatal(1);
        end
    end

endmodule
