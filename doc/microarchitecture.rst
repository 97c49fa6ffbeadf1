LDS microarchitecture
=====================

This document describes how the LDS is built: its units, the interface of the
bank slice, the bank pipeline and the front end's refusal protocol. The port
behaviour is specified in the LDS interface document, and the floorplan and
clocking in the LDS specification.

Units and hierarchy
-------------------

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Function
   * - ``lds``
     - top
     - Instantiates everything below
   * - ``lds_front_end``
     - ``u_fe_a``, ``u_fe_b``
     - Input register, decode, pass sequencing, beat buffer, reissue, atomic
       pacing, return merge and return register of one core
   * - ``lds_far_xbar``
     - ``u_xbar_ab``, ``u_xbar_ba``
     - Seam register of one direction's far lanes, and seam register of the
       far returns coming back
   * - ``lds_combine``
     - per half and source
     - OR of four slices' lane-aligned returns, as the OR of its two
       ``lds_column_combine`` results
   * - ``lds_column_combine``
     - two in each ``lds_combine``
     - OR of the returns of the two slices of one column
   * - ``lds_mode_ctrl``
     - ``u_mode``
     - Register port, requested and applied mode, drain, the synchronizers
       of both modes, of both resets and of the request's loading
   * - ``lds_slice``
     - ``u_slice_a0`` .. ``u_slice_a3``, ``u_slice_b0`` .. ``u_slice_b3``
     - Hard partition: four banks with their picks, atomic units and write
       buffers, and the per-lane return selects
   * - ``lds_bank``
     - four per slice
     - Lane select for each source, pick, refusal state, SRAM control,
       bypass, atomic ALU, write buffer
   * - ``lds_sram``
     - two per bank
     - Wrapper of ``fakeram7_256x32``
   * - ``lds_clock_gate``
     - where registers load under an enable
     - Wrapper of the kit's integrated clock gate. The gate opens while its
       domain's reset is asserted and while ``scan_en`` is high
   * - ``lds_sync``
     - three
     - Two-flop synchronizer without reset

Slices ``u_slice_a*`` form half A (core A's half), ``u_slice_b*`` half B. The
slice number ``s`` in ``u_slice_as`` equals the address bits ``w[3:2]``.

Slice interface
---------------

A slice has two request sources, near and far, each a lane bus of ``LANES``
lanes that carries one pass per cycle. The near source of a half-A slice is
core A's front end, and its far source is core B's far crossbar; half B is the
mirror image. The slice does not know the mode.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Main clock and its synchronous reset
   * - ``scan_en``
     - in
     - 1
     - Opens the clock gates; scan shift in the layout
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - The slice's own scan chains (``scan_out`` tied low in the RTL)
   * - ``near_hit``
     - in
     - LANES
     - Lane is served by this slice in this pass
   * - ``near_head``
     - in
     - LANES
     - Lane is the head of its bank's refused requests (see Refusal)
   * - ``near_bank``
     - in
     - 2 x LANES
     - Bank within the slice
   * - ``near_row``
     - in
     - 9 x LANES
     - Row within the bank; bit 0 selects the SRAM
   * - ``near_data``
     - in
     - 32 x LANES
     - Lane data, for every lane whether hit or not (the odd lane of a
       compare-swap pair carries the swap value)
   * - ``near_op``
     - in
     - 4
     - Operation of the pass
   * - ``far_*``
     - in
     -
     - The same for the far source
   * - ``near_ret_data``
     - out
     - 32 x LANES
     - Returned word for each lane this slice served; 0 for other lanes
   * - ``near_ret_refused``
     - out
     - LANES
     - Lane was refused by this slice; 0 for other lanes
   * - ``far_ret_*``
     - out
     -
     - The same for the far source
   * - ``idle``
     - out
     - 1
     - Registered: no request in the slice's pipeline and every write
       buffer empty

Inputs are registered at the slice's edge. A pass on the inputs in cycle ``c``
returns its ``ret`` outputs in cycle ``c+3``, from registers. The front end
guarantees that in one pass every hit lane to one bank names the same word,
and that such a pass is a read when it holds more than one lane to a bank.

Timing of one pass in a slice:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - ``c``
     - Lane bus at the slice's pins, into the input registers
   * - ``c+1``
     - Lane select, pick, refusal decision, SRAM request
   * - ``c+2``
     - SRAM read, bypass, atomic ALU, return select, return register
   * - ``c+3``
     - Returns on the slice's pins

Bank pipeline
-------------

Each bank has two SRAMs, ``s0`` (even rows) and ``s1`` (odd rows), of 256 words.
A request's SRAM is ``row[0]`` and its SRAM address ``row[8:1]``. The bank has
three pipeline stages.

- **P (pick)**: for each source, the lowest hit lane whose bank field is this
  bank is selected. The request's operands are that lane's row and data and,
  for compare-swap, the next lane's data. The refusal decision and the pick
  are made, and the SRAM pins are driven.
- **X (execute)**: the SRAM's read data, the result register or a write buffer
  entry is selected by the bypass. The ALU computes the new word and writes
  the result register. The old word goes to the return select.
- **W (write-back)**: the result register enters the write buffer, which
  writes its entries back to their SRAM in cycles when that SRAM is idle.

Refusal and pick in stage P
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank holds for each source a refusal bit, and one claim on an SRAM for
either source. A request of a source is refused without taking part in the
pick when:

- the source's refusal bit is set and the request is not marked head,
- the write buffer is full and the request's SRAM is the SRAM of a buffered
  entry, or
- the other source holds the claim on the request's SRAM.

Of the requests that remain, if both sources have one, the bank's round-robin
pointer picks one and the other is refused. The pointer then favours the loser
at the next collision. Any refusal of a source sets its refusal bit, and serving
a request marked head clears it. A refused request has no effect on the bank.

A request that a full buffer refuses takes no part in the pick, so without the
claim the other source could fill the buffer again in every cycle in which the
refused head returns. When no claim is held and the full buffer refuses a
request that the refusal bit lets through, that source takes the claim on the
request's SRAM and keeps it until its head is served. Meanwhile the claimed
SRAM serves no request of the other source and writes its entries back. If
both sources are refused by the full buffer in one cycle, the claim goes to
the source that the pointer favours.

The pointer moves on a collision between two eligible requests, and when both
sources are refused by the full buffer in one cycle with no claim held.

SRAM use and write-back
~~~~~~~~~~~~~~~~~~~~~~~

- A read reads its SRAM in stage P.
- A write writes its SRAM in stage P. In the same cycle it cancels the result
  of an atomic on the same word in stage X, keeps the result register's result
  for the same word (stage W) out of the write buffer, and drops any write
  buffer entry of the same word. An atomic's result therefore never reaches
  the SRAM or the bypass after a later write to its word, whether the write
  follows it by one cycle, by two or more.
- An atomic reads its SRAM in stage P unless its operand will be forwarded
  (the result register or a buffered entry holds its word at stage X). A
  forwarded atomic does not read its SRAM, but the SRAM still counts as busy
  in that cycle, so that the entry it forwards from is not written back before
  stage X.
- A write buffer entry is written back in a stage-P cycle in which its SRAM has
  no request. Each SRAM takes at most one write-back per cycle, oldest first.

Bypass in stage X
~~~~~~~~~~~~~~~~~

The operand (the old word) of a read or an atomic in stage X is, in priority
order: the result register if it holds the same word and was not cancelled;
else a write buffer entry of the same word; else the SRAM's read data.
The same-word forward from the result register closes in one cycle: result
register, bypass mux, ALU and back to the result register.

Write buffer
~~~~~~~~~~~~

The write buffer holds two entries, each a row and a word. A result enters the
buffer in stage W. A result for a word already in the buffer replaces that
entry, so a stream of atomics on one word never fills the buffer. The buffer
counts as full when both entries are valid and the result register holds a
result for a word that neither entry holds. Requests to the SRAMs of the
entries are then refused, so the older entry is written back in that cycle
and the result takes its slot.

Front end
---------

Each core's front end holds up to 10 beats in its beat buffer, from acceptance
until release. A beat's lanes are decoded once, in the cycle after the input
register. The pairwise lane compares, the class of the operation and each
lane's bank and row are formed earlier, from the port, and held in the input
register, so that the mode enters the decode only there. The mode cannot
change while a beat waits there, because a switch needs an empty front end and
ready is low in the cycle of a switch.

Each front end decodes with its own copy of the applied mode. The mode control
hands out the mode's next value, and the copy loads it on the same edge as the
applied mode register, so the two never differ. The front end also registers
``rst_n`` once and resets its own flops from that register, so it leaves reset
one cycle after ``rst_n`` rises, as the slices do. Only the ready and return
valid outputs take ``rst_n`` directly.

Passes
~~~~~~

Each cycle the front end issues one pass on the lane bus. A pass holds at most
one lane for each bank, except that lanes of a read beat on one word share the
bank. Lanes of one write beat on one word are reduced to the highest such lane
at decode; the others are complete with nothing to do. Atomic lanes of one
beat on one word go in separate passes, in lane order. A pass can hold lanes of
the new beat and reissued lanes of older beats, at most one per lane position.

Each lane in the beat buffer is pending, in flight or done. A pending lane may
be issued when:

- no older pending lane targets the same bank,
- its bank is not blocked (below), and
- its SRAM took no atomic lane of this core in the previous pass.

The front end looks for reissued lanes only in the oldest beat that still has
pending lanes.

Refusal
~~~~~~~

The front end counts, for each bank, the lanes in flight to it. A lane issued
while that count is zero is marked head. A refused return makes its lane
pending again and blocks the bank. A blocked bank takes no lanes until its
in-flight count is zero. The next lane issued to it is then marked head, which
unblocks it, and later lanes to the bank follow it unmarked.

Because a bank refuses a source every request after a refusal until the
head is served, and the front end reissues the oldest refused lane first,
each core's requests to one word are served in issue order.

Pass select timing
~~~~~~~~~~~~~~~~~~

The next pass is selected in the cycle in which the previous one is on the lane
bus, so nothing that the pass select reads is decoded from the lane bus. The
bank state of the next pass is instead registered beside the pass register,
from the pass select's own outputs:

.. list-table::
   :header-rows: 1

   * - Register
     - Holds
   * - sent banks
     - banks that take a lane of the pass on the lane bus
   * - banks in flight
     - banks with lanes of the earlier passes still out, near for four cycles
       and far for six
   * - stalled banks
     - blocked banks with lanes in flight, which take no lane
   * - atomic SRAMs, even and odd row
     - SRAMs that take an atomic lane of the pass, closed to every lane of the
       next pass to leave their cycle for the write-back

A bank is blocked from the cycle after its refusal returns until its lanes in
flight are gone, so the stalled set is the only form of the block that is
stored.

The old beat's lane pairs are not compared in the pass select. Its pair bits
are stored with the beat in the beat buffer, from the pair compares of the
input register, and are loaded beside the old beat's banks and rows.

Each lane's bank is also held one-hot beside its number, in the input register
and in the old beat register. The input register's copy is decoded ahead of it
and loaded in every cycle, outside the load enable, because it counts only
while the new beat is valid. The old beat register takes the input register's
copy or a decode of the pick's banks. The pass select looks up a lane's closed,
held and in-flight bits by an AND-OR of its one-hot bank with the bank vector,
and finds a new lane behind a pending old lane of the same bank by an AND-OR
with the banks of the old beat's pending lanes. A lane's five bank bits
therefore feed no bank compare and, apart from the new lanes' head bits, which
the lane bus carries even without a new beat, no 32-way lookup.

The bank state registers are not gathered from the hits. Each bank's bit is
formed from the one-hot banks of the lanes that may issue before the bank
state is looked up (an old lane first in its bank, a new lane not behind an
old lane and not held back by an old hit), and then the bank's own closed and
held bits. The hits' lookup and their fanout to the lane bus are thereby off
the path into those registers. A new
lane is held back by an old lane that issues in the same pass when the two are
in one group or the two beats differ in operation, which takes one term for
each old lane after the old hits.

The pass pick and the release also read registers that are formed a cycle
ahead:

.. list-table::
   :header-rows: 1

   * - Register
     - Holds
     - Loaded from
   * - old beat lane pairs
     - for each pair of lanes, same bank and same word
     - the beat buffer's pick port, or the input register
   * - lane slots, near and far
     - for each slot, the issued lanes of the pass that the merge takes next
     - the pass record, one stage before the merge reads it
   * - refused slots
     - for each slot, whether a lane of the returns now in the merge input
       register was refused
     - the refusal ports and the next lane slots
   * - old beat select
     - the old beat's slot, one-hot, beside its index
     - the pick, or the allocation select of the new beat
   * - head lanes, near and far
     - the issued lanes of the head beat in the pass that the merge takes
       next, and whether that pass clears the head's young bit
     - the pass record, compared with the head and the slot after it, chosen
       by the release
   * - head state
     - the head beat's valid, young and done bits
     - the slots' next state at the head and the slot after it, chosen by the
       release
   * - head select, two copies
     - the head slot, one-hot, one copy for the head's state and one for its
       data words
     - itself, rotated at each release
   * - occupancy
     - the number of slots in use, as a thermometer code
     - itself, shifted by one for a release or an acceptance alone

The merge registers the flag of each slot with a refused lane as the refusals
arrive, and the pick compares every pair of candidate slots at once, counting
from the head, so the pick reads registers only. A switch implies a pick, so
the pick alone chooses between its own fields and the new beat's. The switch to a beat older
than the old beat does not wait for the pick. The oldest candidate is older
than the old beat exactly when any candidate is, so the switch is formed from
the waiting slots and, for each lane, from the lane slots older than the old
beat, with the refusal bits in the last gate. Closing every bank on a switch is
a register of its own beside the held banks.

The release reads only the head state, the head lanes and the refusal bits. The
merge input register holds the refusal bits twice. The inverted copy drives the
release, the refused banks and the switch, and the true copy drives
the beat buffer's slot updates and the choice of the release words, so that the
late decisions do not carry the wide fanouts. The occupancy and the next value
of ready are formed for each case of release and acceptance, and chosen by the
two late in the cycle.

Return merge
~~~~~~~~~~~~

A served lane's return word overwrites that lane's data field in the beat
buffer. A beat is released when all its lanes are done, oldest first, into the
return register, with words that arrive in the release cycle taken straight
from the merge input.

Beat buffer
~~~~~~~~~~~

A slot holds a beat's operation, its valid and young bits, for each lane the
bank (5 bits), row (9 bits), data word (32 bits) and the returns, pending and
done bits, and for each pair of lanes a same-bank and a same-word bit, 330
bits in all at 6 lanes. The fields are written when the beat is
allocated, and a lane's data word again when its return is merged. Each of the
three read ports has a one-hot select, and the head port's data words have a
copy of their own:

.. list-table::
   :header-rows: 1

   * - Port
     - Slot
     - Fields
   * - pick
     - the next oldest beat with pending lanes
     - operation, banks, rows and lane pairs
   * - old
     - the oldest beat with pending lanes
     - data words, for reissue
   * - head
     - the head beat
     - returns bits and data words, for release

Register polarity
~~~~~~~~~~~~~~~~~

The kit's flip-flop has only an inverting output. A register whose true value
goes straight to a port or to another register therefore needs an inverter for
each bit. The front end avoids most of them by choosing, for each wide
register, the polarity that lets the next stage take the flop outputs as they
are:

.. list-table::
   :header-rows: 1

   * - Registers
     - Stored
     - Next stage
   * - input address and data
     - true
     - decode, beat buffer and lane bus take them inverted
   * - beat buffer
     - inverted
     - the read ports select the true flop outputs
   * - merge input registers
     - true
     - beat buffer and return select take them inverted
   * - second copy of the refusal bits
     - inverted
     - the release and the switch take the flop outputs
   * - pass register (lane bus and hits)
     - inverted
     - its flops drive the lane bus
   * - bank state beside the pass register
     - inverted
     - the pass select takes the flop outputs
   * - lane pairs and operation class
     - inverted
     - decode takes the flop outputs
   * - pass record
     - inverted at every stage
     - each stage loads the one before it as its flops drive it
   * - return register
     - inverted
     - its flops drive the return

The old and head ports deliver the data words inverted, because the lane bus
and the return register also load from a register one stage nearer the port
(the input register and the merge input registers), which gives the words
inverted. The last gate of these two ports is an inverting one.

Clock gating
~~~~~~~~~~~~

The front end's wide registers load through clock gates. A gate takes its clock
ahead of the flops that it drives, by the depth of the buffer tree below it,
while its enable is launched at the leaves of the tree. Every enable is
therefore a register, formed a cycle ahead from the next state, or at most one
gate of logic on registers:

.. list-table::
   :header-rows: 1

   * - Registers
     - Gates
     - Enable
   * - pass register
     - ``pass_gate``
     - old or new beat valid, registered from the next old beat and the
       acceptance
   * - pass record, stages 1 to 6
     - ``rec[1..6].rec_gate``
     - a pass in the stage before, registered, the first stage from the
       pass select's hits
   * - merge input registers, near and far
     - ``near_gate``, ``far_gate``
     - returns due, registered from the record stage before them
   * - return register
     - ``ret_gate``
     - head slot valid, a register of the beat buffer
   * - beat fields of a slot
     - ``slot[s].beat_gate``
     - the slot's gate copy of the allocation select
   * - data word of a slot's lane
     - ``slot[s].lane[l].data_gate``
     - the slot's gate copy of the allocation select, or a served return from
       the lane slots and the true refusal bits

The old beat's fields load only when the old beat leaves or switches, and that
decision waits for the pass select, which in turn reads the old beat's
one-hot banks in the next cycle. The register has no clock gate: the exact
load chooses between the new value and the held one at the flops' D pins, as
a load enable, and the flops hang on the tree's leaves beside the registers
that launch the load and read the fields. Behind a gate of its own (run P11)
the register was clocked about 100 ps ahead of those registers after the
tree, and setup repair stalled on its one-hot flops. Loads in cycles with no
valid old beat are never read.

The return register's gate opens in every cycle with a valid head, not only
at a release. Its other loads are never seen, because the return data leave
masked by the valid register.

The input register has no gate. Its flops take the core's valid port and the
ready register, which arrive late in the cycle, as a load enable, and load in
every cycle of a reset. The enable leaves out rst_n, which comes from the south
end of the spine, so in the first cycle of a reset the fields of a beat that
rst_n refuses are loaded, as every later cycle of the reset loads the port's
fields. They reach no bank: the input valid stays low, the beat buffer
allocates only behind it, and the pass register loads them only in the next
cycle, when the front end's reset register clears the lane hits.

Every gate is also open while the front end is in reset, so that its flops
leave reset known. A slot's gates take a copy of the allocation select that is
also set during reset, and the other gates take a register of their own that
holds rst_n inverted. Neither uses the front end's reset register, which drives
every synchronous reset.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Near lanes
     - Far lanes
   * - 0
     - port, lane pair compare, input register
     - same
   * - 1
     - decode, pass select, pass register
     - same
   * - 2
     - near lane bus to the slices' input registers
     - lane bus across the near half to the seam register
   * - 3
     - lane select, pick, SRAM request
     - seam to the far slices' input registers
   * - 4
     - SRAM read, ALU, return select, slice return register
     - lane select, pick, SRAM request
   * - 5
     - return bus, final combine, merge input register
     - SRAM read, slice return register
   * - 6
     - merge, return register
     - final combine and seam register
   * - 7
     - on the port
     - across the near half to the merge input register
   * - 8
     -
     - merge, return register
   * - 9
     -
     - on the port
