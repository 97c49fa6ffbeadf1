// Return merge

`include "lds_defines.vh"

module lds_merge #(
    parameter LANES = `LDS_LANES,
    parameter SLOTS = 10
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,

    // near returns and the record of their pass
    input  wire                     near_expect,
    input  wire [32*LANES-1:0]      near_ret_data,
    input  wire [LANES-1:0]         near_ret_refused,
    input  wire [LANES-1:0]         near_issued,
    input  wire [LANES-1:0]         near_from_old_n,
    input  wire [3:0]               near_old_slot_n,
    input  wire [3:0]               near_new_slot_n,
    input  wire                     near_new_valid,
    input  wire [4*LANES-1:0]       near_bank,

    // far returns and the record of their pass
    input  wire                     far_expect,
    input  wire [32*LANES-1:0]      far_ret_data,
    input  wire [LANES-1:0]         far_ret_refused,
    input  wire [LANES-1:0]         far_issued,
    input  wire [LANES-1:0]         far_from_old_n,
    input  wire [3:0]               far_old_slot_n,
    input  wire [3:0]               far_new_slot_n,
    input  wire [4*LANES-1:0]       far_bank,

    // head beat
    input  wire [SLOTS-1:0]         head_sel,
    input  wire                     head_valid,
    input  wire                     head_young,
    input  wire [LANES-1:0]         head_done,
    input  wire [LANES-1:0]         head_returns,
    input  wire [32*LANES-1:0]      head_data_n,

    // updates of the beat buffer
    output reg  [SLOTS*LANES-1:0]   ret_refused,
    output reg  [SLOTS-1:0]         refused_slots,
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

    // Sources and slots of the pass arrive inverted, as their flops drive them
    wire [LANES-1:0]   near_from_old = ~near_from_old_n;
    wire [3:0]         near_old_slot = ~near_old_slot_n;
    wire [3:0]         near_new_slot = ~near_new_slot_n;
    wire [LANES-1:0]   far_from_old = ~far_from_old_n;
    wire [3:0]         far_old_slot = ~far_old_slot_n;
    wire [3:0]         far_new_slot = ~far_new_slot_n;

    // Merge input registers
    reg [32*LANES-1:0] near_data_q;
    reg [LANES-1:0]    near_refused_q;
    reg [32*LANES-1:0] far_data_q;
    reg [LANES-1:0]    far_refused_q;
    wire near_gclk;
    wire far_gclk;

    lds_clock_gate near_gate (
        .clk(clk),
        .enable(near_expect),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .gclk(near_gclk)
    );

    lds_clock_gate far_gate (
        .clk(clk),
        .enable(far_expect),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .gclk(far_gclk)
    );

    always @(posedge near_gclk) begin
        near_data_q <= near_ret_data;
        near_refused_q <= near_ret_refused;
    end

    always @(posedge far_gclk) begin
        far_data_q <= far_ret_data;
        far_refused_q <= far_ret_refused;
    end

    // The beat buffer takes the words inverted, as the flops drive them
    assign near_data_n = ~near_data_q;
    assign far_data_n = ~far_data_q;

    // Sort the returned lanes into served and refused
    wire [LANES-1:0] near_served = near_issued & ~near_refused_q;
    wire [LANES-1:0] near_refused = near_issued & near_refused_q;
    wire [LANES-1:0] far_served = far_issued & ~far_refused_q;
    wire [LANES-1:0] far_refused = far_issued & far_refused_q;

    // Find each lane's slot
    reg [SLOTS-1:0] near_slot [0:LANES-1];
    reg [SLOTS-1:0] far_slot [0:LANES-1];

    always @* begin : lane_slots
        integer i;
        integer s;
        for (i = 0; i < LANES; i = i + 1)
            for (s = 0; s < SLOTS; s = s + 1) begin
                near_slot[i][s] = near_from_old[i] ? (near_old_slot == s[3:0]) : (near_new_slot == s[3:0]);
                far_slot[i][s] = far_from_old[i] ? (far_old_slot == s[3:0]) : (far_new_slot == s[3:0]);
            end
    end

    always @* begin : slot_updates
        integer i;
        integer s;
        for (s = 0; s < SLOTS; s = s + 1) begin
            for (i = 0; i < LANES; i = i + 1) begin
                ret_near_load[LANES*s + i] = near_served[i] & near_slot[i][s];
                ret_far_load[LANES*s + i] = far_served[i] & far_slot[i][s];
                ret_refused[LANES*s + i] = (near_refused[i] & near_slot[i][s])
                                         | (far_refused[i] & far_slot[i][s]);
            end
            young_clear[s] = near_new_valid & (near_new_slot == s[3:0]);
        end
    end

    // Slots with a refused lane, from the two slots of each pass rather than
    // from every lane's slot, because the next pass pick waits for them
    wire near_old_refused = |(near_refused & near_from_old);
    wire near_new_refused = |(near_refused & ~near_from_old);
    wire far_old_refused = |(far_refused & far_from_old);
    wire far_new_refused = |(far_refused & ~far_from_old);

    always @* begin : refused_slot_flags
        integer s;
        for (s = 0; s < SLOTS; s = s + 1)
            refused_slots[s] = (near_old_refused & (near_old_slot == s[3:0]))
                             | (near_new_refused & (near_new_slot == s[3:0]))
                             | (far_old_refused & (far_old_slot == s[3:0]))
                             | (far_new_refused & (far_new_slot == s[3:0]));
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
    reg [LANES-1:0] near_to_head;
    reg [LANES-1:0] far_to_head;

    always @* begin : to_head
        integer i;
        for (i = 0; i < LANES; i = i + 1) begin
            near_to_head[i] = near_served[i] & |(near_slot[i] & head_sel);
            far_to_head[i] = far_served[i] & |(far_slot[i] & head_sel);
        end
    end

    wire head_complete = &(head_done | near_to_head | far_to_head);
    wire young_now = head_young & ~|(young_clear & head_sel);

    assign release_head = head_valid & head_complete & ~young_now;

    // Pick each lane's word: arriving now, else stored, and 0 where the lane
    // returns nothing. A lane is in one pass only, so near and far never meet.
    reg [32*LANES-1:0] release_data;

    always @* begin : release_words
        integer i;
        reg take_near;
        reg take_far;
        reg take_stored;
        for (i = 0; i < LANES; i = i + 1) begin
            take_near = head_returns[i] & near_to_head[i];
            take_far = head_returns[i] & far_to_head[i];
            take_stored = head_returns[i] & ~near_to_head[i] & ~far_to_head[i];
            release_data[32*i +: 32] = (near_data_q[32*i +: 32] & {32{take_near}})
                                     | (far_data_q[32*i +: 32] & {32{take_far}})
                                     | (~head_data_n[32*i +: 32] & {32{take_stored}});
        end
    end

    // Return register
    wire ret_gclk;

    lds_clock_gate ret_gate (
        .clk(clk),
        .enable(release_head),
        .rst_n(rst_n),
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
