// LDS top

`include "lds_defines.vh"

module lds #(
    parameter LANES = `LDS_LANES
) (
    input  wire                     clk,
    input  wire                     rst_n,

    input  wire                     a_req_valid,
    output wire                     a_req_ready,
    input  wire [16*LANES-1:0]      a_req_addr,
    input  wire [32*LANES-1:0]      a_req_data,
    input  wire [LANES-1:0]         a_req_mask,
    input  wire [3:0]               a_req_op,
    input  wire [4:0]               a_req_wave,
    output wire                     a_ret_valid,
    output wire [32*LANES-1:0]      a_ret_data,

    input  wire                     b_req_valid,
    output wire                     b_req_ready,
    input  wire [16*LANES-1:0]      b_req_addr,
    input  wire [32*LANES-1:0]      b_req_data,
    input  wire [LANES-1:0]         b_req_mask,
    input  wire [3:0]               b_req_op,
    input  wire [4:0]               b_req_wave,
    output wire                     b_ret_valid,
    output wire [32*LANES-1:0]      b_ret_data,

    input  wire                     reg_clk,
    input  wire                     reg_rst_n,
    input  wire                     reg_req,
    output wire                     reg_ack,
    input  wire                     reg_write,
    input  wire [3:0]               reg_addr,
    input  wire [31:0]              reg_wdata,
    output wire [31:0]              reg_rdata,

    input  wire                     scan_en,
    input  wire [31:0]              scan_in,
    output wire [31:0]              scan_out
);

    // Scan chains
    // Each slice's two chains run between port pairs of their own, half A's on 0 to 7 and half B's on 23
    // to 30. The top's own flops are stitched to the other pairs in the layout.
    wire [7:0] a_slice_scan_out;
    wire [7:0] b_slice_scan_out;

    assign scan_out = {1'b0, b_slice_scan_out, 15'd0, a_slice_scan_out};

    wire unused_scan = ^{scan_in[31], scan_in[22:8]};
    wire unused_wave = ^{a_req_wave, b_req_wave};

    // Mode control
    wire       paired_d;
    wire       admit_next;
    wire [1:0] fe_idle;
    wire [7:0] slice_idle;

    lds_mode_ctrl #(
        .LANES(LANES)
    ) u_mode (
        .clk(clk),
        .rst_n(rst_n),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .fe_idle(fe_idle),
        .slice_idle(slice_idle),
        .paired_d(paired_d),
        .admit_next(admit_next)
    );

    // Core A front end
    wire [4*LANES-1:0]   a_near_hit;
    wire [4*LANES-1:0]   a_far_hit;
    wire                 a_far_any;
    wire [LANES-1:0]     a_lane_head;
    wire [2*LANES-1:0]   a_lane_bank;
    wire [9*LANES-1:0]   a_lane_row;
    wire [32*LANES-1:0]  a_lane_data;
    wire [3:0]           a_lane_op;
    wire [32*LANES-1:0]  a_near_ret_data;
    wire [LANES-1:0]     a_near_ret_refused;
    wire [32*LANES-1:0]  a_far_ret_data;
    wire [LANES-1:0]     a_far_ret_refused;

    lds_front_end #(
        .LANES(LANES),
        .HALF(0)
    ) u_fe_a (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .paired_d(paired_d),
        .admit_next(admit_next),
        .idle(fe_idle[0]),
        .req_valid(a_req_valid),
        .req_ready(a_req_ready),
        .req_addr(a_req_addr),
        .req_data(a_req_data),
        .req_mask(a_req_mask),
        .req_op(a_req_op),
        .ret_valid(a_ret_valid),
        .ret_data(a_ret_data),
        .near_hit(a_near_hit),
        .far_hit(a_far_hit),
        .far_any(a_far_any),
        .lane_head(a_lane_head),
        .lane_bank(a_lane_bank),
        .lane_row(a_lane_row),
        .lane_data(a_lane_data),
        .lane_op(a_lane_op),
        .near_ret_data(a_near_ret_data),
        .near_ret_refused(a_near_ret_refused),
        .far_ret_data(a_far_ret_data),
        .far_ret_refused(a_far_ret_refused)
    );

    // Core B front end
    wire [4*LANES-1:0]   b_near_hit;
    wire [4*LANES-1:0]   b_far_hit;
    wire                 b_far_any;
    wire [LANES-1:0]     b_lane_head;
    wire [2*LANES-1:0]   b_lane_bank;
    wire [9*LANES-1:0]   b_lane_row;
    wire [32*LANES-1:0]  b_lane_data;
    wire [3:0]           b_lane_op;
    wire [32*LANES-1:0]  b_near_ret_data;
    wire [LANES-1:0]     b_near_ret_refused;
    wire [32*LANES-1:0]  b_far_ret_data;
    wire [LANES-1:0]     b_far_ret_refused;

    lds_front_end #(
        .LANES(LANES),
        .HALF(1)
    ) u_fe_b (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .paired_d(paired_d),
        .admit_next(admit_next),
        .idle(fe_idle[1]),
        .req_valid(b_req_valid),
        .req_ready(b_req_ready),
        .req_addr(b_req_addr),
        .req_data(b_req_data),
        .req_mask(b_req_mask),
        .req_op(b_req_op),
        .ret_valid(b_ret_valid),
        .ret_data(b_ret_data),
        .near_hit(b_near_hit),
        .far_hit(b_far_hit),
        .far_any(b_far_any),
        .lane_head(b_lane_head),
        .lane_bank(b_lane_bank),
        .lane_row(b_lane_row),
        .lane_data(b_lane_data),
        .lane_op(b_lane_op),
        .near_ret_data(b_near_ret_data),
        .near_ret_refused(b_near_ret_refused),
        .far_ret_data(b_far_ret_data),
        .far_ret_refused(b_far_ret_refused)
    );

    // Core A far lanes into half B
    wire [4*LANES-1:0]   ab_hit;
    wire [LANES-1:0]     ab_head;
    wire [2*LANES-1:0]   ab_bank;
    wire [9*LANES-1:0]   ab_row;
    wire [32*LANES-1:0]  ab_data;
    wire [3:0]           ab_op;
    wire [32*LANES-1:0]  b_half_far_data;
    wire [LANES-1:0]     b_half_far_refused;

    lds_far_xbar #(
        .LANES(LANES)
    ) u_xbar_ab (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .src_hit(a_far_hit),
        .src_any(a_far_any),
        .src_head(a_lane_head),
        .src_bank(a_lane_bank),
        .src_row(a_lane_row),
        .src_data(a_lane_data),
        .src_op(a_lane_op),
        .far_hit(ab_hit),
        .far_head(ab_head),
        .far_bank(ab_bank),
        .far_row(ab_row),
        .far_data(ab_data),
        .far_op(ab_op),
        .ret_data_in(b_half_far_data),
        .ret_refused_in(b_half_far_refused),
        .ret_data(a_far_ret_data),
        .ret_refused(a_far_ret_refused)
    );

    // Core B far lanes into half A
    wire [4*LANES-1:0]   ba_hit;
    wire [LANES-1:0]     ba_head;
    wire [2*LANES-1:0]   ba_bank;
    wire [9*LANES-1:0]   ba_row;
    wire [32*LANES-1:0]  ba_data;
    wire [3:0]           ba_op;
    wire [32*LANES-1:0]  a_half_far_data;
    wire [LANES-1:0]     a_half_far_refused;

    lds_far_xbar #(
        .LANES(LANES)
    ) u_xbar_ba (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .src_hit(b_far_hit),
        .src_any(b_far_any),
        .src_head(b_lane_head),
        .src_bank(b_lane_bank),
        .src_row(b_lane_row),
        .src_data(b_lane_data),
        .src_op(b_lane_op),
        .far_hit(ba_hit),
        .far_head(ba_head),
        .far_bank(ba_bank),
        .far_row(ba_row),
        .far_data(ba_data),
        .far_op(ba_op),
        .ret_data_in(a_half_far_data),
        .ret_refused_in(a_half_far_refused),
        .ret_data(b_far_ret_data),
        .ret_refused(b_far_ret_refused)
    );

    // Half A slices
    wire [4*32*LANES-1:0] a_slice_near_data;
    wire [4*LANES-1:0]    a_slice_near_refused;
    wire [4*32*LANES-1:0] a_slice_far_data;
    wire [4*LANES-1:0]    a_slice_far_refused;

    lds_slice u_slice_a0 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[0 +: 2]),
        .scan_out(a_slice_scan_out[0 +: 2]),
        .near_hit(a_near_hit[0*LANES +: LANES]),
        .near_head(a_lane_head),
        .near_bank(a_lane_bank),
        .near_row(a_lane_row),
        .near_data(a_lane_data),
        .near_op(a_lane_op),
        .far_hit(ba_hit[0*LANES +: LANES]),
        .far_head(ba_head),
        .far_bank(ba_bank),
        .far_row(ba_row),
        .far_data(ba_data),
        .far_op(ba_op),
        .near_ret_data(a_slice_near_data[0*32*LANES +: 32*LANES]),
        .near_ret_refused(a_slice_near_refused[0*LANES +: LANES]),
        .far_ret_data(a_slice_far_data[0*32*LANES +: 32*LANES]),
        .far_ret_refused(a_slice_far_refused[0*LANES +: LANES]),
        .idle(slice_idle[0])
    );

    lds_slice u_slice_a1 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[2 +: 2]),
        .scan_out(a_slice_scan_out[2 +: 2]),
        .near_hit(a_near_hit[1*LANES +: LANES]),
        .near_head(a_lane_head),
        .near_bank(a_lane_bank),
        .near_row(a_lane_row),
        .near_data(a_lane_data),
        .near_op(a_lane_op),
        .far_hit(ba_hit[1*LANES +: LANES]),
        .far_head(ba_head),
        .far_bank(ba_bank),
        .far_row(ba_row),
        .far_data(ba_data),
        .far_op(ba_op),
        .near_ret_data(a_slice_near_data[1*32*LANES +: 32*LANES]),
        .near_ret_refused(a_slice_near_refused[1*LANES +: LANES]),
        .far_ret_data(a_slice_far_data[1*32*LANES +: 32*LANES]),
        .far_ret_refused(a_slice_far_refused[1*LANES +: LANES]),
        .idle(slice_idle[1])
    );

    lds_slice u_slice_a2 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[4 +: 2]),
        .scan_out(a_slice_scan_out[4 +: 2]),
        .near_hit(a_near_hit[2*LANES +: LANES]),
        .near_head(a_lane_head),
        .near_bank(a_lane_bank),
        .near_row(a_lane_row),
        .near_data(a_lane_data),
        .near_op(a_lane_op),
        .far_hit(ba_hit[2*LANES +: LANES]),
        .far_head(ba_head),
        .far_bank(ba_bank),
        .far_row(ba_row),
        .far_data(ba_data),
        .far_op(ba_op),
        .near_ret_data(a_slice_near_data[2*32*LANES +: 32*LANES]),
        .near_ret_refused(a_slice_near_refused[2*LANES +: LANES]),
        .far_ret_data(a_slice_far_data[2*32*LANES +: 32*LANES]),
        .far_ret_refused(a_slice_far_refused[2*LANES +: LANES]),
        .idle(slice_idle[2])
    );

    lds_slice u_slice_a3 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[6 +: 2]),
        .scan_out(a_slice_scan_out[6 +: 2]),
        .near_hit(a_near_hit[3*LANES +: LANES]),
        .near_head(a_lane_head),
        .near_bank(a_lane_bank),
        .near_row(a_lane_row),
        .near_data(a_lane_data),
        .near_op(a_lane_op),
        .far_hit(ba_hit[3*LANES +: LANES]),
        .far_head(ba_head),
        .far_bank(ba_bank),
        .far_row(ba_row),
        .far_data(ba_data),
        .far_op(ba_op),
        .near_ret_data(a_slice_near_data[3*32*LANES +: 32*LANES]),
        .near_ret_refused(a_slice_near_refused[3*LANES +: LANES]),
        .far_ret_data(a_slice_far_data[3*32*LANES +: 32*LANES]),
        .far_ret_refused(a_slice_far_refused[3*LANES +: LANES]),
        .idle(slice_idle[3])
    );

    // Half A returns
    lds_combine #(
        .LANES(LANES)
    ) u_combine_a_near (
        .slice_data(a_slice_near_data),
        .slice_refused(a_slice_near_refused),
        .data(a_near_ret_data),
        .refused(a_near_ret_refused)
    );

    lds_combine #(
        .LANES(LANES)
    ) u_combine_a_far (
        .slice_data(a_slice_far_data),
        .slice_refused(a_slice_far_refused),
        .data(a_half_far_data),
        .refused(a_half_far_refused)
    );

    // Half B slices
    wire [4*32*LANES-1:0] b_slice_near_data;
    wire [4*LANES-1:0]    b_slice_near_refused;
    wire [4*32*LANES-1:0] b_slice_far_data;
    wire [4*LANES-1:0]    b_slice_far_refused;

    lds_slice u_slice_b0 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[23 +: 2]),
        .scan_out(b_slice_scan_out[0 +: 2]),
        .near_hit(b_near_hit[0*LANES +: LANES]),
        .near_head(b_lane_head),
        .near_bank(b_lane_bank),
        .near_row(b_lane_row),
        .near_data(b_lane_data),
        .near_op(b_lane_op),
        .far_hit(ab_hit[0*LANES +: LANES]),
        .far_head(ab_head),
        .far_bank(ab_bank),
        .far_row(ab_row),
        .far_data(ab_data),
        .far_op(ab_op),
        .near_ret_data(b_slice_near_data[0*32*LANES +: 32*LANES]),
        .near_ret_refused(b_slice_near_refused[0*LANES +: LANES]),
        .far_ret_data(b_slice_far_data[0*32*LANES +: 32*LANES]),
        .far_ret_refused(b_slice_far_refused[0*LANES +: LANES]),
        .idle(slice_idle[4])
    );

    lds_slice u_slice_b1 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[25 +: 2]),
        .scan_out(b_slice_scan_out[2 +: 2]),
        .near_hit(b_near_hit[1*LANES +: LANES]),
        .near_head(b_lane_head),
        .near_bank(b_lane_bank),
        .near_row(b_lane_row),
        .near_data(b_lane_data),
        .near_op(b_lane_op),
        .far_hit(ab_hit[1*LANES +: LANES]),
        .far_head(ab_head),
        .far_bank(ab_bank),
        .far_row(ab_row),
        .far_data(ab_data),
        .far_op(ab_op),
        .near_ret_data(b_slice_near_data[1*32*LANES +: 32*LANES]),
        .near_ret_refused(b_slice_near_refused[1*LANES +: LANES]),
        .far_ret_data(b_slice_far_data[1*32*LANES +: 32*LANES]),
        .far_ret_refused(b_slice_far_refused[1*LANES +: LANES]),
        .idle(slice_idle[5])
    );

    lds_slice u_slice_b2 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[27 +: 2]),
        .scan_out(b_slice_scan_out[4 +: 2]),
        .near_hit(b_near_hit[2*LANES +: LANES]),
        .near_head(b_lane_head),
        .near_bank(b_lane_bank),
        .near_row(b_lane_row),
        .near_data(b_lane_data),
        .near_op(b_lane_op),
        .far_hit(ab_hit[2*LANES +: LANES]),
        .far_head(ab_head),
        .far_bank(ab_bank),
        .far_row(ab_row),
        .far_data(ab_data),
        .far_op(ab_op),
        .near_ret_data(b_slice_near_data[2*32*LANES +: 32*LANES]),
        .near_ret_refused(b_slice_near_refused[2*LANES +: LANES]),
        .far_ret_data(b_slice_far_data[2*32*LANES +: 32*LANES]),
        .far_ret_refused(b_slice_far_refused[2*LANES +: LANES]),
        .idle(slice_idle[6])
    );

    lds_slice u_slice_b3 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[29 +: 2]),
        .scan_out(b_slice_scan_out[6 +: 2]),
        .near_hit(b_near_hit[3*LANES +: LANES]),
        .near_head(b_lane_head),
        .near_bank(b_lane_bank),
        .near_row(b_lane_row),
        .near_data(b_lane_data),
        .near_op(b_lane_op),
        .far_hit(ab_hit[3*LANES +: LANES]),
        .far_head(ab_head),
        .far_bank(ab_bank),
        .far_row(ab_row),
        .far_data(ab_data),
        .far_op(ab_op),
        .near_ret_data(b_slice_near_data[3*32*LANES +: 32*LANES]),
        .near_ret_refused(b_slice_near_refused[3*LANES +: LANES]),
        .far_ret_data(b_slice_far_data[3*32*LANES +: 32*LANES]),
        .far_ret_refused(b_slice_far_refused[3*LANES +: LANES]),
        .idle(slice_idle[7])
    );

    // Half B returns
    lds_combine #(
        .LANES(LANES)
    ) u_combine_b_near (
        .slice_data(b_slice_near_data),
        .slice_refused(b_slice_near_refused),
        .data(b_near_ret_data),
        .refused(b_near_ret_refused)
    );

    lds_combine #(
        .LANES(LANES)
    ) u_combine_b_far (
        .slice_data(b_slice_far_data),
        .slice_refused(b_slice_far_refused),
        .data(b_half_far_data),
        .refused(b_half_far_refused)
    );

endmodule
