// Beat buffer

`include "lds_defines.vh"

module lds_beat_buffer #(
    parameter LANES = `LDS_LANES,
    parameter SLOTS = 10,
    parameter PAIRS = LANES * (LANES - 1) / 2
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,

    // allocation of the new beat, and its slot registered as a one-hot select, with a copy for the clock
    // gates that is also set throughout reset
    input  wire                     alloc,
    input  wire [3:0]               alloc_slot,
    input  wire [SLOTS-1:0]         alloc_sel,
    input  wire [SLOTS-1:0]         alloc_open,
    input  wire [3:0]               alloc_op_n,
    input  wire [LANES-1:0]         alloc_returns_n,
    input  wire [5*LANES-1:0]       alloc_bank_n,
    input  wire [9*LANES-1:0]       alloc_row_n,
    input  wire [PAIRS-1:0]         alloc_same_bank_n,
    input  wire [PAIRS-1:0]         alloc_same_word_n,
    input  wire [32*LANES-1:0]      alloc_data_n,
    input  wire [LANES-1:0]         alloc_pending,
    input  wire [LANES-1:0]         alloc_done,

    // lanes issued from the oldest pending beat
    input  wire [LANES-1:0]         old_hit,

    // returns, data inverted
    input  wire [SLOTS*LANES-1:0]   ret_refused,
    input  wire [SLOTS*LANES-1:0]   ret_near_load,
    input  wire [SLOTS*LANES-1:0]   ret_far_load,
    input  wire [32*LANES-1:0]      near_data_n,
    input  wire [32*LANES-1:0]      far_data_n,
    input  wire [SLOTS-1:0]         young_clear,
    input  wire                     release_head,

    // read ports, one-hot selects, and the head's state
    input  wire [SLOTS-1:0]         pick_sel,
    output reg  [3:0]               pick_op,
    output reg  [5*LANES-1:0]       pick_bank,
    output reg  [9*LANES-1:0]       pick_row,
    output reg  [PAIRS-1:0]         pick_same_bank,
    output reg  [PAIRS-1:0]         pick_same_word,
    input  wire [SLOTS-1:0]         old_sel,
    output reg  [32*LANES-1:0]      old_data_n,
    input  wire [SLOTS-1:0]         head_sel,
    input  wire [3:0]               head_slot,
    input  wire [3:0]               head_after_slot,
    output reg                      head_valid,
    output reg                      head_young,
    output reg  [LANES-1:0]         head_done,
    output reg  [LANES-1:0]         head_returns,
    input  wire [SLOTS-1:0]         head_data_sel,
    output reg  [32*LANES-1:0]      head_data_n,

    // pending lanes of every slot
    output wire [SLOTS*LANES-1:0]   pending
);

    // The kit's flops have only an inverting output. Every slot bit is
    // therefore stored inverted, and the read ports take the flop outputs as
    // they are.

    // Slot state, held inverted
    reg  [SLOTS-1:0]          valid_n;
    reg  [SLOTS-1:0]          young_n;
    reg  [SLOTS*LANES-1:0]    pending_n;
    reg  [SLOTS*LANES-1:0]    done_n;
    wire [SLOTS*LANES-1:0]    served = ret_near_load | ret_far_load;

    assign pending = ~pending_n;

    always @(posedge clk) begin : state
        integer s;
        if (!rst_n) begin
            valid_n <= {SLOTS{1'b1}};
            young_n <= {SLOTS{1'b1}};
            pending_n <= {SLOTS*LANES{1'b1}};
            done_n <= {SLOTS*LANES{1'b1}};
        end else begin
            for (s = 0; s < SLOTS; s = s + 1) begin
                if (alloc_sel[s]) begin
                    valid_n[s] <= 1'b0;
                    young_n[s] <= 1'b0;
                    pending_n[LANES*s +: LANES] <= ~alloc_pending;
                    done_n[LANES*s +: LANES] <= ~alloc_done;
                end else begin
                    if (release_head && head_sel[s])
                        valid_n[s] <= 1'b1;
                    if (young_clear[s])
                        young_n[s] <= 1'b1;
                    done_n[LANES*s +: LANES] <= done_n[LANES*s +: LANES] & ~served[LANES*s +: LANES];
                    pending_n[LANES*s +: LANES] <= ~((pending[LANES*s +: LANES] & ~(old_hit & {LANES{old_sel[s]}}))
                                                     | ret_refused[LANES*s +: LANES]);
                end
            end
        end
    end

    // Head state, registered for the release
    // The release waits for the head's valid, young and done bits, so they are
    // formed a cycle ahead from each slot's next state, at the head and at the
    // slot after it, and the release chooses. The release itself clears only
    // the head's valid bit, which the slot after the head never needs. The
    // new beat enters last, because its done bits come late from the decode.
    // Its slot is compared with the head's index rather than read through the
    // slot decode, whose outputs load every field of a slot.
    wire [SLOTS-1:0] head_after_sel = {head_sel[SLOTS-2:0], head_sel[SLOTS-1]};
    wire            alloc_at_head = alloc & (alloc_slot == head_slot);
    wire            alloc_after_head = alloc & (alloc_slot == head_after_slot);
    reg             valid_at_head;
    reg             valid_after_head;
    reg             young_at_head;
    reg             young_after_head;
    reg [LANES-1:0] done_at_head;
    reg [LANES-1:0] done_after_head;

    always @* begin : head_next_state
        integer s;
        valid_at_head = 1'b0;
        valid_after_head = 1'b0;
        young_at_head = 1'b0;
        young_after_head = 1'b0;
        done_at_head = {LANES{1'b0}};
        done_after_head = {LANES{1'b0}};
        for (s = 0; s < SLOTS; s = s + 1) begin
            valid_at_head = valid_at_head | (~valid_n[s] & head_sel[s]);
            valid_after_head = valid_after_head | (~valid_n[s] & head_after_sel[s]);
            young_at_head = young_at_head | (~young_n[s] & ~young_clear[s] & head_sel[s]);
            young_after_head = young_after_head | (~young_n[s] & ~young_clear[s] & head_after_sel[s]);
            done_at_head = done_at_head
                         | ((~done_n[LANES*s +: LANES] | served[LANES*s +: LANES]) & {LANES{head_sel[s]}});
            done_after_head = done_after_head
                            | ((~done_n[LANES*s +: LANES] | served[LANES*s +: LANES]) & {LANES{head_after_sel[s]}});
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            head_young <= 1'b0;
            head_done <= {LANES{1'b0}};
        end else if (release_head) begin
            head_valid <= alloc_after_head | valid_after_head;
            head_young <= alloc_after_head | young_after_head;
            head_done <= alloc_after_head ? alloc_done : done_after_head;
        end else begin
            head_valid <= alloc_at_head | valid_at_head;
            head_young <= alloc_at_head | young_at_head;
            head_done <= alloc_at_head ? alloc_done : done_at_head;
        end
    end

    // Beat fields, loaded once at allocation
    wire [SLOTS*4-1:0]        op_n;
    wire [SLOTS*LANES-1:0]    returns_n;
    wire [SLOTS*5*LANES-1:0]  bank_n;
    wire [SLOTS*9*LANES-1:0]  row_n;
    wire [SLOTS*PAIRS-1:0]    same_bank_n;
    wire [SLOTS*PAIRS-1:0]    same_word_n;
    wire [SLOTS*32*LANES-1:0] data_n;

    genvar g;
    genvar l;

    generate
        for (g = 0; g < SLOTS; g = g + 1) begin : slot
            wire load = alloc_sel[g];
            wire beat_gclk;
            reg [3:0]         op_q;
            reg [LANES-1:0]   returns_q;
            reg [5*LANES-1:0] bank_q;
            reg [9*LANES-1:0] row_q;
            reg [PAIRS-1:0]   same_bank_q;
            reg [PAIRS-1:0]   same_word_q;

            lds_clock_gate beat_gate (
                .clk(clk),
                .enable(alloc_open[g]),
                .rst_n(1'b1),
                .scan_en(scan_en),
                .gclk(beat_gclk)
            );

            always @(posedge beat_gclk) begin
                op_q <= alloc_op_n;
                returns_q <= alloc_returns_n;
                bank_q <= alloc_bank_n;
                row_q <= alloc_row_n;
                same_bank_q <= alloc_same_bank_n;
                same_word_q <= alloc_same_word_n;
            end

            assign op_n[4*g +: 4] = op_q;
            assign returns_n[LANES*g +: LANES] = returns_q;
            assign bank_n[5*LANES*g +: 5*LANES] = bank_q;
            assign row_n[9*LANES*g +: 9*LANES] = row_q;
            assign same_bank_n[PAIRS*g +: PAIRS] = same_bank_q;
            assign same_word_n[PAIRS*g +: PAIRS] = same_word_q;

            // Lane data: operand at allocation, then the returned word
            for (l = 0; l < LANES; l = l + 1) begin : lane
                wire near_load = ret_near_load[LANES*g + l];
                wire far_load = ret_far_load[LANES*g + l];
                wire data_gclk;
                reg [31:0] word_q;

                lds_clock_gate data_gate (
                    .clk(clk),
                    .enable(alloc_open[g] | near_load | far_load),
                    .rst_n(1'b1),
                    .scan_en(scan_en),
                    .gclk(data_gclk)
                );

                // The three loads never meet: a slot is allocated only while
                // it is free, and a lane is in at most one pass at a time
                always @(posedge data_gclk) begin
                    word_q <= (alloc_data_n[32*l +: 32] & {32{load}})
                            | (near_data_n[32*l +: 32] & {32{near_load}})
                            | (far_data_n[32*l +: 32] & {32{far_load}});
                end

                assign data_n[32*(LANES*g + l) +: 32] = word_q;
            end
        end
    endgenerate

    // Read ports, each an AND-OR of the true values under a one-hot select.
    // The words leave inverted, as the lane bus and the return register take
    // them, so the old and head ports end in an inversion. The head's words
    // have a select of their own, a copy of the head select.
    reg [32*LANES-1:0] old_data;
    reg [32*LANES-1:0] head_data;

    always @* begin : read
        integer s;
        pick_op = 4'd0;
        pick_bank = {5*LANES{1'b0}};
        pick_row = {9*LANES{1'b0}};
        pick_same_bank = {PAIRS{1'b0}};
        pick_same_word = {PAIRS{1'b0}};
        old_data = {32*LANES{1'b0}};
        head_returns = {LANES{1'b0}};
        head_data = {32*LANES{1'b0}};
        for (s = 0; s < SLOTS; s = s + 1) begin
            pick_op = pick_op | (~op_n[4*s +: 4] & {4{pick_sel[s]}});
            pick_bank = pick_bank | (~bank_n[5*LANES*s +: 5*LANES] & {5*LANES{pick_sel[s]}});
            pick_row = pick_row | (~row_n[9*LANES*s +: 9*LANES] & {9*LANES{pick_sel[s]}});
            pick_same_bank = pick_same_bank | (~same_bank_n[PAIRS*s +: PAIRS] & {PAIRS{pick_sel[s]}});
            pick_same_word = pick_same_word | (~same_word_n[PAIRS*s +: PAIRS] & {PAIRS{pick_sel[s]}});
            old_data = old_data | (~data_n[32*LANES*s +: 32*LANES] & {32*LANES{old_sel[s]}});
            head_returns = head_returns | (~returns_n[LANES*s +: LANES] & {LANES{head_sel[s]}});
            head_data = head_data | (~data_n[32*LANES*s +: 32*LANES] & {32*LANES{head_data_sel[s]}});
        end
        old_data_n = ~old_data;
        head_data_n = ~head_data;
    end

endmodule
