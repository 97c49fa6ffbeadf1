// New beat decode

`include "lds_defines.vh"

module lds_decode #(
    parameter LANES = `LDS_LANES
) (
    // bank and row of each lane, placed ahead of the input register
    input  wire [5*LANES-1:0]       bank,
    input  wire [9*LANES-1:0]       row,
    input  wire [LANES-1:0]         mask,
    input  wire [3:0]               op,

    // operation class and lane pairs, compared a cycle ahead
    input  wire                     read,
    input  wire                     write,
    input  wire                     cas,
    input  wire [LANES*(LANES-1)/2-1:0] pair_bank,
    input  wire [LANES*(LANES-1)/2-1:0] pair_word,

    output wire [3:0]               beat_op,
    output wire [5*LANES-1:0]       bank_n,
    output wire [9*LANES-1:0]       row_n,
    output reg  [LANES-1:0]         need,
    output reg  [LANES-1:0]         returns_n,
    output reg  [LANES-1:0]         first,
    output reg  [LANES*LANES-1:0]   group
);

    // Normalize the operation
    wire reserved = (op[3:2] == 2'b11);

    assign beat_op = reserved ? 4'd0 : op;

    wire is_read = read;
    wire is_write = write;
    wire is_cas = cas;

    // Lane state
    reg [LANES-1:0] active;
    reg [LANES*LANES-1:0] same_bank;
    reg [LANES*LANES-1:0] same_word;
    reg [LANES-1:0] lead;

    // Bank and row leave inverted
    assign bank_n = ~bank;
    assign row_n = ~row;

    // Spread the lane pairs into square tables
    always @* begin : compare
        integer i;
        integer k;
        for (i = 0; i < LANES; i = i + 1) begin
            same_bank[LANES*i + i] = 1'b1;
            same_word[LANES*i + i] = 1'b1;
            for (k = 0; k < i; k = k + 1) begin
                same_bank[LANES*i + k] = pair_bank[i*(i-1)/2 + k];
                same_word[LANES*i + k] = pair_word[i*(i-1)/2 + k];
                same_bank[LANES*k + i] = same_bank[LANES*i + k];
                same_word[LANES*k + i] = same_word[LANES*i + k];
            end
        end
    end

    // Activate lanes; the even lane carries a compare-swap pair
    always @* begin : activate
        integer i;
        for (i = 0; i < LANES; i = i + 1) begin
            active[i] = mask[i] & ~(is_cas & (i % 2 == 1));
            returns_n[i] = ~(active[i] & ~is_write);
        end
    end

    // Drop writes that a higher lane on the same word overrides
    always @* begin : drop
        integer i;
        integer k;
        reg hit_above;
        for (i = 0; i < LANES; i = i + 1) begin
            hit_above = 1'b0;
            for (k = i + 1; k < LANES; k = k + 1)
                hit_above = hit_above | (active[k] & same_word[LANES*i + k]);
            need[i] = active[i] & ~(is_write & hit_above);
        end
    end

    // Take the lowest lane of each bank, and for a read its word's other lanes.
    // Only a write waits for the drop, so the other classes lead from the
    // active lanes, and a read lane is first unless its bank's lead holds
    // another word.
    reg [LANES-1:0] active_lead;

    always @* begin : first_lanes
        integer i;
        integer k;
        reg hit_below;
        reg active_below;
        reg other_word;
        for (i = 0; i < LANES; i = i + 1) begin
            hit_below = 1'b0;
            active_below = 1'b0;
            for (k = 0; k < i; k = k + 1) begin
                hit_below = hit_below | (need[k] & same_bank[LANES*i + k]);
                active_below = active_below | (active[k] & same_bank[LANES*i + k]);
            end
            lead[i] = need[i] & ~hit_below;
            active_lead[i] = active[i] & ~active_below;
        end
        for (i = 0; i < LANES; i = i + 1) begin
            other_word = 1'b0;
            for (k = 0; k < i; k = k + 1)
                other_word = other_word | (active_lead[k] & same_bank[LANES*i + k] & ~same_word[LANES*i + k]);
            if (is_write)
                first[i] = lead[i];
            else if (is_read)
                first[i] = active[i] & ~other_word;
            else
                first[i] = active_lead[i];
        end
    end

    // Group the lanes that must share a pass
    always @* begin : groups
        integer i;
        integer k;
        for (i = 0; i < LANES; i = i + 1)
            for (k = 0; k < LANES; k = k + 1)
                group[LANES*i + k] = (i == k) | (is_read & need[k] & same_word[LANES*i + k]);
    end

endmodule
