// Register port

`include "lds_defines.vh"

module lds_reg_port #(
    parameter LANES = `LDS_LANES
) (
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [3:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    // modes
    input  wire        applied_seen,
    input  wire        clk_reset_seen_n,
    output reg         requested,
    output reg         request_valid
);

    localparam [3:0] ADDR_MODE = 4'd0;
    localparam [3:0] ADDR_STATUS = 4'd1;
    localparam [3:0] ADDR_CONFIG = 4'd2;
    localparam [7:0] LANE_COUNT = LANES;

    reg        req_q;
    reg        ack_q;
    reg        write_q;
    reg [3:0]  addr_q;
    reg [15:0] rdata_q;

    wire start = reg_req & ~req_q;
    wire mode_write = write_q & (addr_q == ADDR_MODE);

    // A MODE write waits until the applied mode has crossed back
    wire done = req_q & (~mode_write | (applied_seen == requested));
    wire ack_next = reg_req & (ack_q | done);

    reg [15:0] read_value;

    // After its reset the port keeps loading the request from the applied
    // mode until rst_n, seen through its synchronizer, has been high for four
    // cycles in a row. At power-up rst_n is low until the clk domain has been
    // reset, so a request loaded from the applied-mode flop's power-up value
    // is replaced by the split mode that rst_n gives it. A MODE write ends
    // the loading at once.
    reg [1:0]  valid_count;
    wire       mode_start = start & reg_write & (reg_addr == ADDR_MODE);

    always @* begin
        case (addr_q)
            ADDR_MODE: read_value = {15'd0, requested};
            ADDR_STATUS: read_value = {14'd0, requested ^ applied_seen, applied_seen};
            ADDR_CONFIG: read_value = {8'd32, LANE_COUNT};
            default: read_value = 16'd0;
        endcase
    end

    // Handshake and registers; a reset keeps the applied mode
    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            req_q <= 1'b0;
            ack_q <= 1'b0;
            write_q <= 1'b0;
            addr_q <= 4'd0;
            rdata_q <= 16'd0;
            requested <= applied_seen;
            request_valid <= 1'b0;
            valid_count <= 2'd0;
        end else begin
            req_q <= reg_req;
            ack_q <= ack_next;
            if (start) begin
                write_q <= reg_write;
                addr_q <= reg_addr;
            end
            if (mode_start)
                requested <= reg_wdata[0];
            else if (!request_valid)
                requested <= applied_seen;
            if (!request_valid) begin
                valid_count <= clk_reset_seen_n ? valid_count + 2'd1 : 2'd0;
                request_valid <= mode_start | (clk_reset_seen_n & (&valid_count));
            end
            rdata_q <= (ack_next & ~write_q) ? read_value : 16'd0;
        end
    end

    assign reg_ack = ack_q & reg_rst_n;
    assign reg_rdata = {16'd0, rdata_q & {16{reg_ack}}};

    wire unused_wdata = ^reg_wdata[31:1];

endmodule
