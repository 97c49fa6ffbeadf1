// Column return combine

`include "lds_defines.vh"

module lds_column_combine #(
    parameter LANES = `LDS_LANES
) (
    input  wire [2*32*LANES-1:0]    slice_data,
    input  wire [2*LANES-1:0]       slice_refused,
    output wire [32*LANES-1:0]      data,
    output wire [LANES-1:0]         refused
);

    // Merge the returns of the two slices that face each other across the corridor
    assign data = slice_data[0 +: 32*LANES] | slice_data[32*LANES +: 32*LANES];
    assign refused = slice_refused[0 +: LANES] | slice_refused[LANES +: LANES];

endmodule
