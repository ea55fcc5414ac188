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
    output reg  [63:0] read_data
);

    wire       bank_clk;
    wire [63:0] memory_data;
    reg        read_pending;

    // Open the gate for a request and for the capture after a read
    // Every access comes with a request, and a request that loses arbitration only clocks an
    // idle SRAM and an output register that holds its value.
    cfs_clock_gate gate (
        .clk         (clk),
        .enable      (request | read_pending | reset | clock_force),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    cfs_sram_256x64 sram (
        .clk        (bank_clk),
        .enable     (access),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (memory_data)
    );

    always @(posedge clk) begin
        if (reset)
            read_pending <= 1'b0;
        else
            read_pending <= access & ~write;
    end

    // Register the macro output
    always @(posedge bank_clk) begin
        if (read_pending)
            read_data <= memory_data;
    end

endmodule
