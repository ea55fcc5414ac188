// Bank with its clock gate

module cfs_fill_bank (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        clock_force,
    input  wire        access,
    input  wire        request,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    wire       bank_clk;

    // Open the gate for a request
    // Every access comes with a request, and a request that loses arbitration only clocks an
    // idle SRAM.
    cfs_clock_gate gate (
        .clk         (clk),
        .enable      (request | reset | clock_force),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    // Drive the windows straight from the macro output
    // The word windows register it with no logic in between, which saves a cycle on every
    // fetch. Each output bit loads one window entry in each of the four groups.
    cfs_sram_256x64 sram (
        .clk        (bank_clk),
        .enable     (access),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data)
    );

endmodule
