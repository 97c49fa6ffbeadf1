// Return merge

`include "lds_defines.vh"

module lds_merge #(
    parameter LANES = `LDS_LANES,
    parameter SLOTS = 10
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,
    input  wire                     gate_reset,

    // near returns and the record of their pass
    input  wire                     near_expect,
    input  wire [32*LANES-1:0]      near_ret_data,
    input  wire [LANES-1:0]         near_ret_refused,
    input  wire [LANES-1:0]         near_issued,
    input  wire [SLOTS*LANES-1:0]   near_lane_slot,
    input  wire [SLOTS*LANES-1:0]   near_lane_slot_next,
    input  wire [3:0]               near_new_slot_n,
    input  wire                     near_new_valid,
    input  wire [4*LANES-1:0]       near_bank,

    // far returns and the record of their pass
    input  wire                     far_expect,
    input  wire [32*LANES-1:0]      far_ret_data,
    input  wire [LANES-1:0]         far_ret_refused,
    input  wire [LANES-1:0]         far_issued,
    input  wire [SLOTS*LANES-1:0]   far_lane_slot,
    input  wire [SLOTS*LANES-1:0]   far_lane_slot_next,
    input  wire [4*LANES-1:0]       far_bank,

    // head beat
    input  wire                     head_valid,
    input  wire                     head_young,
    input  wire                     head_young_clear,
    input  wire [LANES-1:0]         head_done,
    input  wire [LANES-1:0]         head_returns,
    input  wire [32*LANES-1:0]      head_data_n,

    // lanes of the head beat among the returns arriving now
    input  wire [LANES-1:0]         near_head_lanes,
    input  wire [LANES-1:0]         far_head_lanes,

    // updates of the beat buffer
    output reg  [SLOTS*LANES-1:0]   ret_refused,
    output reg  [SLOTS-1:0]         refused_slots,
    output wire [LANES-1:0]         near_refusals,
    output wire [LANES-1:0]         far_refusals,
    output reg  [SLOTS*LANES-1:0]   ret_near_load,
    output reg  [SLOTS*LANES-1:0]   ret_far_load,
    output reg  [31:0]              refused_banks,
    output reg  [SLOTS-1:0]         young_clear,
    output wire                     release_head,
    output wire [32*LANES-1:0]      near_data_n,
    output wire [32*LANES-1:0]      far_data_n,

    // return register
    output reg                      ret_valid,
    output wire [32*LANES-1:0]      ret_data
);

    // The new beat's slot arrives inverted, as its flops drive it
    wire [3:0] near_new_slot = ~near_new_slot_n;

    // Merge input registers
    // The refusal bits are held twice. The true copy updates the beat buffer's
    // slots, and the inverted copy drives the release, the refused banks and
    // the old beat's switch, so that neither carries the other's fanout.
    // The copies load opposite values, so synthesis keeps both.
    reg [32*LANES-1:0] near_data_q;
    reg [LANES-1:0]    near_refused_q;
    reg [LANES-1:0]    near_refused_n_q;
    reg [32*LANES-1:0] far_data_q;
    reg [LANES-1:0]    far_refused_q;
    reg [LANES-1:0]    far_refused_n_q;
    wire near_gclk;
    wire far_gclk;

    lds_clock_gate near_gate (
        .clk(clk),
        .enable(near_expect),
        .rst_n(~gate_reset),
        .scan_en(scan_en),
        .gclk(near_gclk)
    );

    lds_clock_gate far_gate (
        .clk(clk),
        .enable(far_expect),
        .rst_n(~gate_reset),
        .scan_en(scan_en),
        .gclk(far_gclk)
    );

    always @(posedge near_gclk) begin
        near_data_q <= near_ret_data;
        near_refused_q <= near_ret_refused;
        near_refused_n_q <= ~near_ret_refused;
    end

    always @(posedge far_gclk) begin
        far_data_q <= far_ret_data;
        far_refused_q <= far_ret_refused;
        far_refused_n_q <= ~far_ret_refused;
    end

    // The beat buffer takes the words inverted, as the flops drive them
    assign near_data_n = ~near_data_q;
    assign far_data_n = ~far_data_q;

    assign near_refusals = ~near_refused_n_q;
    assign far_refusals = ~far_refused_n_q;

    // Sort the returned lanes into served and refused
    wire [LANES-1:0] near_refused = near_issued & near_refusals;
    wire [LANES-1:0] far_refused = far_issued & far_refusals;

    // Sort the returned lanes of each slot, with the issued lanes registered
    // from the record a stage early
    always @* begin : slot_updates
        integer i;
        integer s;
        for (s = 0; s < SLOTS; s = s + 1) begin
            for (i = 0; i < LANES; i = i + 1) begin
                ret_near_load[LANES*s + i] = ~near_refused_q[i] & near_lane_slot[LANES*s + i];
                ret_far_load[LANES*s + i] = ~far_refused_q[i] & far_lane_slot[LANES*s + i];
                ret_refused[LANES*s + i] = (near_refused_q[i] & near_lane_slot[LANES*s + i])
                                         | (far_refused_q[i] & far_lane_slot[LANES*s + i]);
            end
            young_clear[s] = near_new_valid & (near_new_slot == s[3:0]);
        end
    end

    // Register the slots with a refused lane as the refusals arrive
    // The next pass pick waits for these slots, so they are formed from the
    // refusal ports and the next issued lanes of each slot. A closed gate
    // leaves no issued lane, so the ports are taken whether the gates open or not.
    reg [SLOTS-1:0] refused_slots_next;

    always @* begin : refused_slot_next
        integer i;
        integer s;
        for (s = 0; s < SLOTS; s = s + 1) begin
            refused_slots_next[s] = 1'b0;
            for (i = 0; i < LANES; i = i + 1)
                refused_slots_next[s] = refused_slots_next[s]
                                      | (near_ret_refused[i] & near_lane_slot_next[LANES*s + i])
                                      | (far_ret_refused[i] & far_lane_slot_next[LANES*s + i]);
        end
    end

    always @(posedge clk) begin
        refused_slots <= refused_slots_next;
    end

    // Banks of the refused lanes
    always @* begin : refusals
        integer i;
        integer b;
        refused_banks = 32'd0;
        for (i = 0; i < LANES; i = i + 1)
            for (b = 0; b < 16; b = b + 1) begin
                refused_banks[b] = refused_banks[b] | (near_refused[i] & (near_bank[4*i +: 4] == b[3:0]));
                refused_banks[16 + b] = refused_banks[16 + b] | (far_refused[i] & (far_bank[4*i +: 4] == b[3:0]));
            end
    end

    // Complete the head beat with the words arriving now
    wire [LANES-1:0] near_to_head = near_head_lanes & near_refused_n_q;
    wire [LANES-1:0] far_to_head = far_head_lanes & far_refused_n_q;

    wire head_complete = &(head_done | near_to_head | far_to_head);
    wire young_now = head_young & ~head_young_clear;

    assign release_head = head_valid & head_complete & ~young_now;

    // Pick each lane's word: arriving now, else stored, and 0 where the lane
    // returns nothing. A lane is in one pass only, so near and far never meet.
    // The words are chosen with the true copy of the refusal bits, so that the
    // release does not carry the word selects' fanout.
    wire [LANES-1:0] near_word_to_head = near_head_lanes & ~near_refused_q;
    wire [LANES-1:0] far_word_to_head = far_head_lanes & ~far_refused_q;
    reg  [32*LANES-1:0] release_data;

    always @* begin : release_words
        integer i;
        reg take_near;
        reg take_far;
        reg take_stored;
        for (i = 0; i < LANES; i = i + 1) begin
            take_near = head_returns[i] & near_word_to_head[i];
            take_far = head_returns[i] & far_word_to_head[i];
            take_stored = head_returns[i] & ~near_word_to_head[i] & ~far_word_to_head[i];
            release_data[32*i +: 32] = (near_data_q[32*i +: 32] & {32{take_near}})
                                     | (far_data_q[32*i +: 32] & {32{take_far}})
                                     | (~head_data_n[32*i +: 32] & {32{take_stored}});
        end
    end

    // Return register
    // The gate opens whenever the head slot is valid, which covers every
    // release. Loads without a release are never seen, because the return
    // data leave masked by the valid register.
    wire ret_gclk;

    lds_clock_gate ret_gate (
        .clk(clk),
        .enable(head_valid),
        .rst_n(~gate_reset),
        .scan_en(scan_en),
        .gclk(ret_gclk)
    );

    // Hold the word inverted, so that the flops drive the return as it is
    reg [32*LANES-1:0] ret_data_n;

    always @(posedge ret_gclk) begin
        ret_data_n <= ~release_data;
    end

    assign ret_data = ~ret_data_n;

    always @(posedge clk) begin
        if (!rst_n)
            ret_valid <= 1'b0;
        else
            ret_valid <= release_head;
    end

endmodule
