// Return combine

`include "lds_defines.vh"

module lds_combine #(
    parameter LANES = `LDS_LANES
) (
    input  wire [4*32*LANES-1:0]    slice_data,
    input  wire [4*LANES-1:0]       slice_refused,
    output wire [32*LANES-1:0]      data,
    output wire [LANES-1:0]         refused
);

    // Merge each slice column in its corridor first
    // Slices 0 and 1 form the outer column and slices 2 and 3 the inner one. Each column's merge is a module
    // of its own, so that synthesis keeps the two levels and only one return bus leaves each column.
    wire [2*32*LANES-1:0] column_data;
    wire [2*LANES-1:0]    column_refused;

    genvar column;
    generate
        for (column = 0; column < 2; column = column + 1) begin : g_column
            lds_column_combine #(
                .LANES(LANES)
            ) u_column (
                .slice_data(slice_data[column*64*LANES +: 64*LANES]),
                .slice_refused(slice_refused[column*2*LANES +: 2*LANES]),
                .data(column_data[column*32*LANES +: 32*LANES]),
                .refused(column_refused[column*LANES +: LANES])
            );
        end
    endgenerate

    // Merge the two columns
    assign data = column_data[0 +: 32*LANES] | column_data[32*LANES +: 32*LANES];
    assign refused = column_refused[0 +: LANES] | column_refused[LANES +: LANES];

endmodule
