// Four-state reset check

`timescale 1ns/1ps

`include "lds_defines.vh"

module lds_xcheck;

    localparam LANES = `LDS_LANES;
    localparam WAIT_LIMIT = 200;

    reg clk = 1'b0;
    reg reg_clk = 1'b0;
    reg rst_n = 1'b0;
    reg reg_rst_n = 1'b0;
    reg clk_run = 1'b1;
    reg reg_first = 1'b0;

    // clk_run holds clk low
    always #0.4545 clk = clk_run ? ~clk : 1'b0;
    always #2.5 reg_clk = ~reg_clk;

    reg                   a_req_valid = 1'b0;
    reg  [16*LANES-1:0]   a_req_addr = {16*LANES{1'bx}};
    reg  [32*LANES-1:0]   a_req_data = {32*LANES{1'bx}};
    reg  [LANES-1:0]      a_req_mask = {LANES{1'bx}};
    reg  [3:0]            a_req_op = 4'bx;
    reg  [4:0]            a_req_wave = 5'bx;
    reg                   b_req_valid = 1'b0;
    reg  [16*LANES-1:0]   b_req_addr = {16*LANES{1'bx}};
    reg  [32*LANES-1:0]   b_req_data = {32*LANES{1'bx}};
    reg  [LANES-1:0]      b_req_mask = {LANES{1'bx}};
    reg  [3:0]            b_req_op = 4'bx;
    reg  [4:0]            b_req_wave = 5'bx;
    reg                   reg_req = 1'b0;
    reg                   reg_write = 1'bx;
    reg  [3:0]            reg_addr = 4'bx;
    reg  [31:0]           reg_wdata = 32'bx;

    wire                  a_req_ready;
    wire                  a_ret_valid;
    wire [32*LANES-1:0]   a_ret_data;
    wire                  b_req_ready;
    wire                  b_ret_valid;
    wire [32*LANES-1:0]   b_ret_data;
    wire                  reg_ack;
    wire [31:0]           reg_rdata;
    wire [31:0]           scan_out;

    lds dut (
        .clk(clk),
        .rst_n(rst_n),
        .a_req_valid(a_req_valid),
        .a_req_ready(a_req_ready),
        .a_req_addr(a_req_addr),
        .a_req_data(a_req_data),
        .a_req_mask(a_req_mask),
        .a_req_op(a_req_op),
        .a_req_wave(a_req_wave),
        .a_ret_valid(a_ret_valid),
        .a_ret_data(a_ret_data),
        .b_req_valid(b_req_valid),
        .b_req_ready(b_req_ready),
        .b_req_addr(b_req_addr),
        .b_req_data(b_req_data),
        .b_req_mask(b_req_mask),
        .b_req_op(b_req_op),
        .b_req_wave(b_req_wave),
        .b_ret_valid(b_ret_valid),
        .b_ret_data(b_ret_data),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .reg_req(reg_req),
        .reg_ack(reg_ack),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata),
        .scan_en(1'b0),
        .scan_in(32'bx),
        .scan_out(scan_out)
    );

    // Control outputs, and the register data while no access is acknowledged
    wire [4:0] control = {a_req_ready, a_ret_valid, b_req_ready, b_ret_valid, reg_ack};
    integer errors = 0;
    integer checked = 0;
    reg watching = 1'b0;
    integer returns_a = 0;
    integer returns_b = 0;

    // The register port from the release of reg_rst_n, which may come before clk runs
    reg reg_watching = 1'b0;

    always @(negedge reg_clk) begin
        if (reg_watching && (reg_ack === 1'bx || (!reg_ack && ^reg_rdata === 1'bx))) begin
            errors = errors + 1;
            if (errors <= 10)
                $display("ERROR %0t ps: reg_ack %b, reg_rdata %h on reg_clk", $time, reg_ack, reg_rdata);
        end
    end

    // Count returns, so that a run without traffic fails
    always @(posedge clk) begin
        if (watching && a_ret_valid === 1'b1)
            returns_a = returns_a + 1;
        if (watching && b_ret_valid === 1'b1)
            returns_b = returns_b + 1;
    end

    always @(negedge clk) begin
        if (watching) begin
            checked = checked + 1;
            if (^control === 1'bx) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("ERROR %0t ps: control outputs %b (ready_a ret_a ready_b ret_b ack)", $time, control);
            end
            if (!reg_ack && ^reg_rdata === 1'bx) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("ERROR %0t ps: reg_rdata %h without reg_ack", $time, reg_rdata);
            end
        end
    end

    // Drive one beat on a core with defined fields
    task send_a(input [15:0] address, input [3:0] op);
        integer lane;
        integer waited;
        begin
            @(posedge clk);
            #0.1;
            a_req_valid = 1'b1;
            a_req_op = op;
            a_req_mask = {LANES{1'b1}};
            a_req_wave = 5'd0;
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                a_req_addr[16*lane +: 16] = address + 16'd4 * lane;
                a_req_data[32*lane +: 32] = 32'd1 + lane;
            end
            waited = 0;
            while (a_req_ready !== 1'b1 && waited < WAIT_LIMIT) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (a_req_ready !== 1'b1) begin
                errors = errors + 1;
                $display("ERROR %0t ps: a_req_ready %b, no beat taken in %0d cycles", $time, a_req_ready, WAIT_LIMIT);
            end
            @(posedge clk);
            #0.1;
            a_req_valid = 1'b0;
            a_req_addr = {16*LANES{1'bx}};
            a_req_data = {32*LANES{1'bx}};
            a_req_mask = {LANES{1'bx}};
            a_req_op = 4'bx;
        end
    endtask

    task send_b(input [15:0] address, input [3:0] op);
        integer lane;
        integer waited;
        begin
            @(posedge clk);
            #0.1;
            b_req_valid = 1'b1;
            b_req_op = op;
            b_req_mask = {LANES{1'b1}};
            b_req_wave = 5'd0;
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                b_req_addr[16*lane +: 16] = address + 16'd4 * lane;
                b_req_data[32*lane +: 32] = 32'd1 + lane;
            end
            waited = 0;
            while (b_req_ready !== 1'b1 && waited < WAIT_LIMIT) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (b_req_ready !== 1'b1) begin
                errors = errors + 1;
                $display("ERROR %0t ps: b_req_ready %b, no beat taken in %0d cycles", $time, b_req_ready, WAIT_LIMIT);
            end
            @(posedge clk);
            #0.1;
            b_req_valid = 1'b0;
            b_req_addr = {16*LANES{1'bx}};
            b_req_data = {32*LANES{1'bx}};
            b_req_mask = {LANES{1'bx}};
            b_req_op = 4'bx;
        end
    endtask

    // Read a register and compare all four states of its value
    task read_register(input [3:0] address, input [31:0] expected);
        reg [31:0] value;
        integer waited;
        begin
            @(posedge reg_clk);
            #0.1;
            reg_write = 1'b0;
            reg_addr = address;
            reg_req = 1'b1;
            waited = 0;
            while (reg_ack !== 1'b1 && waited < WAIT_LIMIT) begin
                @(posedge reg_clk);
                waited = waited + 1;
            end
            #0.1;
            value = reg_ack === 1'b1 ? reg_rdata : 32'bx;
            reg_req = 1'b0;
            reg_write = 1'bx;
            reg_addr = 4'bx;
            $display("xcheck: register %0d reads %h", address, value);
            if (value !== expected) begin
                errors = errors + 1;
                $display("ERROR register %0d: expected %h, got %h", address, expected, value);
            end
            repeat (10) @(posedge reg_clk);
        end
    endtask

    initial begin
        reg_first = $test$plusargs("order=reg_first");
        clk_run = !reg_first;
        if (reg_first) begin
            // Release reg_rst_n with clk stopped, then start clk under rst_n
            $display("xcheck: order reg_first, reg_rst_n released before clk runs");
            repeat (6) @(posedge reg_clk);
            #0.1;
            reg_rst_n = 1'b1;
            reg_watching = 1'b1;
            repeat (3) @(posedge reg_clk);
            #0.1;
            clk_run = 1'b1;
            repeat (20) @(posedge clk);
            #0.1;
            rst_n = 1'b1;
        end else begin
            // Hold both resets, with every data input unknown
            $display("xcheck: order default, both resets held with clk running");
            repeat (20) @(posedge clk);
            @(posedge reg_clk);
            #0.1;
            reg_rst_n = 1'b1;
            reg_watching = 1'b1;
            @(posedge clk);
            #0.1;
            rst_n = 1'b1;
        end
        watching = 1'b1;
        $display("xcheck: resets released at %0t ps, watching control outputs", $time);

        // Expect split mode after power-up
        repeat (30) @(posedge clk);
        read_register(4'd0, 32'd0);
        read_register(4'd1, 32'd0);

        // Idle with unknown data on every port
        repeat (100) @(posedge clk);

        // Write, read and add on each core, then let the returns drain
        send_a(16'h0000, 4'd1);
        send_a(16'h0000, 4'd0);
        send_a(16'h0100, 4'd2);
        send_b(16'h0000, 4'd1);
        send_b(16'h0040, 4'd0);
        repeat (60) @(posedge clk);

        // Read the configuration register
        read_register(4'd2, (32'd32 << 8) | LANES);

        if (returns_a != 3 || returns_b != 2) begin
            errors = errors + 1;
            $display("ERROR returns: %0d on core A, %0d on core B, expected 3 and 2", returns_a, returns_b);
        end
        if (checked == 0)
            errors = errors + 1;
        if (errors == 0)
            $display("XCHECK PASS: %0d cycles without an unknown control output, order %0s",
                     checked, reg_first ? "reg_first" : "default");
        else
            $display("XCHECK FAIL: %0d errors in %0d cycles, order %0s",
                     errors, checked, reg_first ? "reg_first" : "default");
        $finish;
    end

    // Stop a hung run
    initial begin
        #2000000;
        $display("XCHECK FAIL: watchdog at %0t ps", $time);
        $finish;
    end

endmodule
