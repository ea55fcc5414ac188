// Transpose buffer control

module cfs_enc_transpose (
    input  wire         clk,
    input  wire         reset,
    input  wire         allocate,
    input  wire         allocate_sram,
    input  wire         allocate_event,
    output reg  [1:0]   busy,
    input  wire         write_valid,
    input  wire         write_sram,
    input  wire [4:0]   write_row,
    input  wire [1:0]   lanes_free,
    output wire [1:0]   sram_enable,
    output wire [1:0]   sram_write,
    output wire [5:0]   sram_address_0,
    output wire [5:0]   sram_address_1,
    input  wire [255:0] sram_read_0,
    input  wire [255:0] sram_read_1,
    output reg          row_valid,
    output wire [235:0] row_data,
    output reg  [2:0]   row_sample,
    output reg          row_event,
    output reg  [5:0]   row_position,
    output reg  [1:0]   row_group,
    output wire         active
);

    reg [1:0] filled;
    reg [1:0] tag;
    reg       read_sram;
    reg [4:0] read_row;
    reg [5:0] read_position;

    // Read one row a cycle, group by group, once the lanes have room for the set
    wire set_start = (read_row[2:0] == 3'd0);
    wire read = filled[read_sram] & (~set_start | lanes_free[read_row[3]]);
    wire read_done = read & (read_row == 5'd31);
    wire write_done = write_valid & (write_row == 5'd31);

    always @(posedge clk) begin
        if (reset) begin
            busy <= 2'd0;
            filled <= 2'd0;
            read_sram <= 1'b0;
            read_row <= 5'd0;
            read_position <= 6'd0;
        end else begin
            if (allocate)
                busy[allocate_sram] <= 1'b1;
            if (write_done)
                filled[write_sram] <= 1'b1;
            if (read_done) begin
                busy[read_sram] <= 1'b0;
                filled[read_sram] <= 1'b0;
                read_sram <= ~read_sram;
                read_position <= read_position + 6'd1;
            end
            if (read)
                read_row <= read_row + 5'd1;
        end
        if (allocate)
            tag[allocate_sram] <= allocate_event;
    end

    // Single port: a buffer is either written or read in a cycle
    wire [5:0] read_address = {1'b0, read_row[2:0], read_row[4:3]};
    wire [5:0] write_address = {1'b0, write_row};

    assign sram_enable[0] = (write_valid & ~write_sram) | (read & ~read_sram);
    assign sram_enable[1] = (write_valid & write_sram) | (read & read_sram);
    assign sram_write[0] = write_valid & ~write_sram;
    assign sram_write[1] = write_valid & write_sram;
    assign sram_address_0 = sram_write[0] ? write_address : read_address;
    assign sram_address_1 = sram_write[1] ? write_address : read_address;

    // Row description, aligned with the registered read data
    reg       issued_valid;
    reg       issued_sram;
    reg [2:0] issued_sample;
    reg       issued_event;
    reg [5:0] issued_position;
    reg [1:0] issued_group;
    reg       data_sram;

    always @(posedge clk) begin
        if (reset) begin
            issued_valid <= 1'b0;
            row_valid <= 1'b0;
        end else begin
            issued_valid <= read;
            row_valid <= issued_valid;
        end
        issued_sram <= read_sram;
        issued_sample <= read_row[2:0];
        issued_event <= tag[read_sram];
        issued_position <= read_position;
        issued_group <= read_row[4:3];
        data_sram <= issued_sram;
        row_sample <= issued_sample;
        row_event <= issued_event;
        row_position <= issued_position;
        row_group <= issued_group;
    end

    // Register both read ports before any logic
    reg [235:0] read_data_0;
    reg [235:0] read_data_1;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : lane
            always @(posedge clk) begin
                read_data_0[59*k +: 59] <= sram_read_0[64*k +: 59];
                read_data_1[59*k +: 59] <= sram_read_1[64*k +: 59];
            end
        end
    endgenerate

    assign row_data = data_sram ? read_data_1 : read_data_0;

    assign active = (|filled) | issued_valid | row_valid;

endmodule
