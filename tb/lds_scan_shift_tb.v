// Scan shift testbench

`timescale 1ns/1ps

module lds_scan_shift_tb;

`include "scan_chains.vh"

    // Shift for twice the longest chain, so that every flop is loaded twice, the first time in reset.
    // The flops' states are checked over the last cycles of each load.
    localparam PERIOD = 10.0;
    localparam TOTAL = 2 * LONGEST + 64;
    localparam RESET_EDGES = LONGEST + 32;
    localparam CHECKED_EDGES = 16;
    localparam REPORTED = 8;

    reg               shift_clock = 1'b0;
    reg               reset_asserted = 1'b1;
    reg  [CHAINS-1:0] scan_in_bits = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out_bits;

    reg     pattern [0:CHAINS*TOTAL-1];
    reg     observed [0:CHAINS*(TOTAL+1)-1];
    integer stage_errors [0:CHAINS-1];
    integer stage_checks [0:CHAINS-1];

    integer chain, source, edges, lag, invert, errors, unknown, first_error, failed;
    reg     [31:0] state;
    reg     expected, found;
    string  polarity;

`include "scan_dut.vh"

    // Compare one flop with the bit that should have reached it
    task check_stage(input integer chain, input integer position, input integer inverted, input value,
                     input integer edges, input string name);
        reg bit_expected;
    begin
        bit_expected = pattern[chain*TOTAL + edges - position] ^ inverted[0];
        stage_checks[chain] = stage_checks[chain] + 1;
        if (value !== bit_expected) begin
            if (stage_errors[chain] < REPORTED)
                $display("FAIL chain %s: flop %0d, %s, holds %b after %0d shift cycles, expected %b",
                         chain_input(chain), position, name, value, edges, bit_expected);
            stage_errors[chain] = stage_errors[chain] + 1;
        end
    end
    endtask

    // Whether an output stream is an input stream delayed by a number of cycles
    function integer stream_matches(input integer output_chain, input integer input_chain,
                                    input integer lag, input integer invert);
        integer e;
    begin
        stream_matches = 1;
        for (e = lag; e <= TOTAL && stream_matches; e = e + 1)
            if (observed[output_chain*(TOTAL+1) + e] !== (pattern[input_chain*TOTAL + e - lag] ^ invert[0]))
                stream_matches = 0;
    end
    endfunction

    initial begin
        // Make each chain's pattern: 0011, then a bit that changes on one cycle in eight at random
        // Every change costs simulation time in the logic behind the flops, and one change in eight still
        // shows a chain that shifts a cycle early or late many times over.
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            state = 32'h2545f491 ^ (chain * 32'h9e3779b9);
            stage_errors[chain] = 0;
            stage_checks[chain] = 0;
            for (edges = 0; edges < TOTAL; edges = edges + 1) begin
                state = state ^ (state << 13);
                state = state ^ (state >> 17);
                state = state ^ (state << 5);
                pattern[chain*TOTAL + edges] = edges < 16 ? edges[1] : pattern[chain*TOTAL + edges - 1] ^ (state[2:0] == 3'd0);
            end
        end

        $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles of %0.1f ns, reset asserted for the first %0d",
                 CHAINS, LONGEST, TOTAL, PERIOD, RESET_EDGES);

        // Shift, sampling each scan output just before the falling edge
        for (edges = 1; edges <= TOTAL; edges = edges + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                scan_in_bits[chain] = pattern[chain*TOTAL + edges - 1];
            if (edges == RESET_EDGES + 1) begin
                reset_asserted = 1'b0;
                $display("scan shift: reset released after %0d cycles", RESET_EDGES);
            end
            #(PERIOD/2) shift_clock = 1'b1;
            #(PERIOD/2 - 1.0);
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                observed[chain*(TOTAL+1) + edges] = scan_out_bits[chain];
            if ((edges > RESET_EDGES - CHECKED_EDGES && edges <= RESET_EDGES) || edges > TOTAL - CHECKED_EDGES)
                check_stages(edges);
            if (edges == RESET_EDGES || edges == TOTAL)
                $display("scan shift: flop states checked after each of the last %0d of %0d cycles", CHECKED_EDGES, edges);
            #1.0 shift_clock = 1'b0;
        end

        // Check each output stream after its chain's length
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            errors = 0;
            unknown = 0;
            first_error = 0;
            for (edges = chain_length(chain); edges <= TOTAL; edges = edges + 1) begin
                expected = pattern[chain*TOTAL + edges - chain_length(chain)] ^ chain_inverts(chain);
                found = observed[chain*(TOTAL+1) + edges];
                if (found !== expected) begin
                    if (errors == 0)
                        first_error = edges;
                    errors = errors + 1;
                    if (found !== 1'b0 && found !== 1'b1)
                        unknown = unknown + 1;
                end
            end

            if (errors == 0 && stage_errors[chain] == 0) begin
                $display("PASS chain %s to %s: %0d flops, first bit out after %0d shift cycles, %0d output bits and %0d flop states as expected",
                         chain_input(chain), chain_output(chain), chain_length(chain), chain_length(chain),
                         TOTAL - chain_length(chain) + 1, stage_checks[chain]);
            end else begin
                failed = failed + 1;
                $display("FAIL chain %s to %s: %0d flops traced, %0d of %0d output bits wrong (%0d unknown, first after %0d cycles), %0d of %0d flop states wrong",
                         chain_input(chain), chain_output(chain), chain_length(chain), errors,
                         TOTAL - chain_length(chain) + 1, unknown, first_error, stage_errors[chain], stage_checks[chain]);

                // Find which input and delay the output follows instead
                found = 1'b0;
                for (source = 0; source < CHAINS; source = source + 1)
                    for (lag = 0; lag <= TOTAL - 256; lag = lag + 1)
                        for (invert = 0; invert < 2; invert = invert + 1)
                            if (!found && stream_matches(chain, source, lag, invert)) begin
                                found = 1'b1;
                                polarity = invert != chain_inverts(chain) ? ", inverted" : "";
                                $display("FAIL chain %s to %s: output follows %s after %0d shift cycles%s, not %s after %0d",
                                         chain_input(chain), chain_output(chain), chain_input(source), lag, polarity,
                                         chain_input(chain), chain_length(chain));
                            end
                if (!found)
                    $display("FAIL chain %s to %s: output follows no scan input at any delay",
                             chain_input(chain), chain_output(chain));
            end
        end

        $display("scan shift: %0d of %0d chains passed", CHAINS - failed, CHAINS);
        $finish;
    end

endmodule
