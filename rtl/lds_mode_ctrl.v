// Mode control

`include "lds_defines.vh"

module lds_mode_ctrl #(
    parameter LANES = `LDS_LANES
) (
    input  wire        clk,
    input  wire        rst_n,

    // register port
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [3:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    // drain
    input  wire [1:0]  fe_idle,
    input  wire [7:0]  slice_idle,

    output wire        paired_d,
    output wire        admit_next
);

    wire requested;
    wire request_valid;
    wire applied_seen;
    wire clk_reset_seen_n;
    wire request_sync;
    reg  paired;

    // rst_n into the register domain, where it ends the loading of the request after reg_rst_n
    lds_sync u_sync_clk_reset (
        .clk(reg_clk),
        .d(rst_n),
        .q(clk_reset_seen_n)
    );

    lds_reg_port #(
        .LANES(LANES)
    ) u_reg_port (
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .applied_seen(applied_seen),
        .clk_reset_seen_n(clk_reset_seen_n),
        .requested(requested),
        .request_valid(request_valid)
    );

    lds_sync u_sync_request (
        .clk(clk),
        .d(requested),
        .q(request_sync)
    );

    lds_sync u_sync_applied (
        .clk(reg_clk),
        .d(paired),
        .q(applied_seen)
    );

    // Hold the synchronized request one more cycle so that ready can follow it
    reg request_q;

    always @(posedge clk) begin
        request_q <= request_sync;
    end

    // Hold the applied mode while the register domain is in reset, and after
    // it while that domain loads its request from the applied mode, until
    // rst_n is seen high there. A switch in that time would send the change
    // around both synchronizers again.
    wire reg_running;
    wire request_loaded;

    lds_sync u_sync_reg_reset (
        .clk(clk),
        .d(reg_rst_n),
        .q(reg_running)
    );

    lds_sync u_sync_valid (
        .clk(clk),
        .d(request_valid),
        .q(request_loaded)
    );

    // Keep holding for three cycles after the loading is seen to end, so
    // that the request loaded in its last cycle has reached request_q
    reg [2:0] running_delay;

    always @(posedge clk) begin
        running_delay <= {running_delay[1:0], reg_running & request_loaded};
    end

    wire hold_mode = ~(reg_running & request_loaded & (&running_delay));

    // Switch once both front ends and every slice have drained
    // The idle flags come from across the die, so they are registered here
    // before the switch reads them, and the switch then also waits for the
    // request to have differed from the applied mode for two cycles. The
    // registered flags show the state of the cycle before; ready was already
    // low in that cycle and in this one, because the synchronized request
    // differed from the applied mode in the two cycles before, so no beat was
    // accepted that the flags do not show.
    reg drained_q;
    reg request_qq;

    always @(posedge clk) begin
        drained_q <= &fe_idle & &slice_idle;
        request_qq <= request_q;
    end

    wire request_held = (request_q != paired) & (request_qq != paired);
    wire switch_now = ~hold_mode & request_held & drained_q;
    wire paired_next = switch_now ? request_q : paired;

    always @(posedge clk) begin
        if (!rst_n)
            paired <= 1'b0;
        else
            paired <= paired_next;
    end

    assign admit_next = rst_n & (request_sync == paired_next);

    // Hand the next mode to the front ends, which each register their own copy beside their decode
    assign paired_d = rst_n & paired_next;

endmodule
