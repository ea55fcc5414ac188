// Line-offset table port

module cfs_fill_rows (
    input  wire         clk,
    input  wire         reset,
    input  wire         flush,
    input  wire         line_event,
    input  wire         table_write,
    input  wire [5:0]   table_row,
    input  wire [3:0]   row_request,
    input  wire [15:0]  row_wanted,
    output wire         table_access,
    output wire [5:0]   table_address,
    output reg          row_issue,
    output reg  [3:0]   row_issue_group,
    output reg          row_issue_half,
    output reg          row_valid,
    output reg  [3:0]   row_group,
    output reg          row_half,
    output wire         busy
);

    reg         read_valid;
    reg  [3:0]  read_group;
    reg         read_half;

    integer j;

    // Serve the lowest requesting group once the encoder write is done
    always @(*) begin
        row_issue = 1'b0;
        row_issue_group = 4'd0;
        row_issue_half = 1'b0;
        for (j = 3; j >= 0; j = j - 1) begin
            if (row_request[j] & ~table_write) begin
                row_issue = 1'b1;
                row_issue_group = row_wanted[4*j+:4];
                row_issue_half = j[1];
            end
        end
    end

    assign table_access = table_write | row_issue;
    assign table_address = table_write ? table_row : {line_event, row_issue_group, row_issue_half};

    // Follow each read to the table output register
    always @(posedge clk) begin
        if (reset | flush) begin
            read_valid <= 1'b0;
            row_valid <= 1'b0;
        end else begin
            read_valid <= row_issue;
            row_valid <= read_valid;
        end
    end

    always @(posedge clk) begin
        if (row_issue) begin
            read_group <= row_issue_group;
            read_half <= row_issue_half;
        end
        if (read_valid) begin
            row_group <= read_group;
            row_half <= read_half;
        end
    end

    assign busy = read_valid | row_valid;

endmodule
