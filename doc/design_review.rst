LDS design review
=================

Each finding on the LDS design is kept here with its fix and the test or run
that covers it. Runs named ``+test=...`` are testbench runs, the ``.m`` files
are Murphi models, and the rest are flow steps. New findings are added at the
end of the table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - One core sends eight atomic adds to one word while the write buffer
       holds two entries. A marked reissue refused for a full buffer is
       overtaken by the next marked reissue, which clears the refusal state, so
       lane 5 returns old + 4 and lane 4 returns old + 5.
     - serious
     - Only the head, the oldest refused request of a source as marked by the
       front end, clears a bank's refusal state. A refused head sets it again.
     - ``model/refusal.m`` with buffer-full refusals of marked requests.
       ``+test=same_word`` sends same-word adds near, far and from both cores
       and checks each lane against the sum of the lower lanes' operands.
   * - 2
     - A near beat taken behind a far beat returns at the far latency of 9, so
       a spare register in any stage shared with far traffic makes it 10.
     - serious
     - The far path is exactly 9 cycles, and spare registers go only in
       near-only stages. The near latency is measured over every near beat,
       including those behind far beats.
     - ``+test=same_word`` sends one far beat followed by three near beats and
       holds each to its bound. ``+test=workload`` takes its near latency
       figure over every near beat.
   * - 3
     - The applied mode is not kept when one clock domain is reset alone.
     - serious
     - The synchronizer flops have no reset, and ready stays low while the
       synchronized request differs from the applied mode. A ``reg_clk`` reset
       loads the requested mode from the synchronized applied mode, until
       ``rst_n`` is seen high, and ``reg_ack`` comes from a register.
     - ``+test=reset_clk`` and ``+test=reset_reg`` pulse one reset in paired
       mode in mid-traffic and access address 0x40 in the first cycle after it
       ends. ``+test=power_up`` releases ``reg_rst_n`` before ``clk`` runs,
       with the applied mode left paired and split, and checks that the block
       comes up split; the four-state check runs the same order.
   * - 4
     - Clock gates keep the synchronous reset from gated flops, so the beat
       buffer pointers keep stale values through ``rst_n``.
     - serious
     - The clock-gate wrapper opens the gate while its domain's reset is
       asserted. ``rst_n`` is held for at least 16 cycles, longer than the
       deepest pipeline (LDS interface, Resets).
     - ``+test=reset_clk`` pulses ``rst_n`` with beats queued, checks that no
       dropped beat returns, and reads the words back against the reference
       model.
   * - 5
     - Atomics to one SRAM fill its write buffer and cause storms of
       refusals.
     - serious
     - A forwarded atomic skips its SRAM read, results on one word coalesce,
       plain writes use the SRAM in their own cycle, and the front end issues
       its own atomics to each SRAM at most every second cycle. The atomic rate
       is stated in LDS specification, Atomic rate.
     - ``+test=same_word`` runs 32 adds on one word and 32 adds on one SRAM,
       and prints the cycles each takes.
   * - 6
     - In paired mode, cores that issue one cycle apart collide on every beat.
     - serious
     - Conflict-free counts the lanes of both cores. The front end holds back
       only lanes bound for a bank with an outstanding refusal.
     - ``+test=offsets`` runs core offsets 0 to 3 and reports cycles per wave.
   * - 7
     - The top's storage overflows a 12 um edge strip and the cell estimate.
     - serious
     - Served returns overwrite the operands in the beat buffer, which is also
       the merge store. The edge strips are not channels and are sized from
       the front end's cell area, with the die's outline, in LDS
       specification, Floorplan. ``LANES`` is set for the whole block.
     - The first synthesis reports flops per unit.
       ``scripts/check_floorplan.tcl`` reports edge-strip utilization after
       global placement, which must be 65% or less.
   * - 8
     - With its M5 straps as supply pins, the slice's 1% IR share cannot see
       the strap drop that it is meant to bound.
     - serious
     - The slice's supply pins are only the M6 straps where the top's M8 grid
       lands, at the top's M8 pitch and symmetric about mid-height.
     - The slice IR run, fed only at those pins with 2 mW per SRAM, must give
       ``ir_drop_pct`` of 1.0 or less.
   * - 9
     - Compare-swap pairs with masked lanes are undefined.
     - minor
     - The even lane's mask bit activates the pair, and the odd lane is not
       decoded and returns 0. A wave32 compare-swap takes ceil(64/``LANES``) beats.
     - ``+test=cmpswap`` sends directed beats with every mask combination of
       each pair and checks them against the reference model.
   * - 10
     - A request that will be refused anyway still takes part in the pick.
     - minor
     - It takes no part in the pick and does not move the round-robin pointer.
     - ``model/bank.m`` asserts that a bank idles only when no eligible
       request arrives.
   * - 11
     - A plain write to word W one or two cycles behind an atomic on W is
       overtaken when the atomic's result is later written back over it.
     - serious
     - None needed. A write cancels a same-word atomic in stage X, keeps the
       result register's same-word result out of the write buffer, and drops a
       buffered entry of the word, so the write wins at every distance.
     - ``+test=same_word`` writes one, two and three beats behind an add, near
       and far, on both cores, and reads the word and adds to it again.
       ``tb/lds_bank_tb.sv`` drives the bank directly at one and two cycles.
       ``model/bank.m`` checks memory against its reference after such writes.
   * - 12
     - A head refused by a full write buffer is refused again at each return
       while the other source refills the buffer, so one core can starve.
     - serious
     - The first head refused by the full buffer takes the bank's claim on its
       SRAM. That SRAM then serves no request of the other source until the
       head is served.
     - ``tb/lds_bank_tb.sv`` drives the starving pattern (period 3 against a
       head period of 6) at the bank. ``+test=shared`` bounds each core's
       latency under pressure, fairness and lock polling. In every bank it
       also sends far atomics and near reads and writes to one SRAM, so that
       both heads are refused by the full buffer in one cycle, and holds the
       near core's wait between returns to the fairness bound of 24 cycles.
       ``model/bank.m`` finds the 34-cycle starving trace with the claim off
       and none with it on.
   * - 13
     - A register reset during a mode change toggles the applied mode for as
       long as the reset lasts, and ``ready`` can rise between changes.
     - serious
     - ``reg_rst_n`` and the end of the request's loading are synchronized
       into the ``clk`` domain, and the applied mode is held from the reset
       until 3 cycles after the loading ends. The minimum reset
       of 4 ``reg_clk`` cycles is derived in LDS interface, Resets.
     - ``+test=reset_reg`` asserts a register reset 0 to 6 cycles into a
       ``MODE`` write, 4 and 8 cycles long, at several clock phases, and
       checks that the address map changes at most once.
   * - 14
     - Alternating atomic and read beats on the same SRAMs meets the plan's
       definition of conflict-free, but needs three SRAM accesses every two
       cycles, so the write buffers fill.
     - serious
     - Conflict-free is defined by SRAM cycles, counting an atomic's
       write-back against the cycle after it, and the front end sends no lane
       to an SRAM in the cycle after an atomic lane to it.
     - ``+test=offsets`` runs the alternating pattern and checks its data.
       It also times lone add beats of both cores in which one lane's atomic
       closes an SRAM while two other lanes meet on both SRAMs of another
       bank, and holds each to the one extra cycle of a second lane at a bank.
       ``+test=workload`` asserts that its own traffic meets the definition.
   * - 15
     - At 6 lanes three testbench runs failed, because their waves of 6 beats
       covered 36 words and overlapped the next wave's banks.
     - minor
     - The testbench masks the last beat of a wave to the lanes that remain.
       The design was not at fault.
     - The three runs passed at 6 lanes with the corrected waves. The
       testbench now runs at 6 lanes, the released width, and all 12 runs
       pass.


