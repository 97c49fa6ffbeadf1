LDS specification
=================

The LDS is the 64 KB local data share of a work-group processor. Two shader
cores share it, core A on the west edge and core B on the east edge. Each core
sends beats of ``LANES`` lanes (6 in this release) and gets one return beat for
every beat it sends. The block runs at 1.1 GHz (909 ps) in the ASAP7 kit and
keeps its data in 64 ``fakeram7_256x32`` SRAMs.

The storage is built as two halves of 32 KB, one beside each core. In split
mode each core sees only its own half. In paired mode both cores share all
64 KB, and a lane whose word lies in the other core's half is carried across
the seam between the halves. Words are interleaved across 32 banks, so that
consecutive words fall in different banks, and each distance has a fixed
latency of 7 cycles for a near beat and 9 for a beat with a far lane. Both
ideas are taken from the banked shared L1 of MemPool, whose latency grows by a
fixed step with each level of its hierarchy (see "Diving into MemPool: Scaling
the Shared-Memory Cluster to 256 Cores", MemPool's Hierarchy).

You will find the port behaviour in LDS interface and the units, bank pipeline
and front end in LDS microarchitecture. A figure marked as an estimate comes
from the plan, and the measured figure is added beside it together with the run
that gave it.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - A core reaches
     - Far lanes
   * - split
     - its own half, 32 KB
     - none
   * - paired
     - both halves, 64 KB, with word address bit 4 selecting the half
     - every lane whose word is in the other core's half

The mode is changed through the register port and applies to both cores at
once. The address map is given in LDS interface, Address map.

Units
-----

The units and their instances are listed in LDS microarchitecture, Units and
hierarchy. The table below adds only where each is placed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Placed in
   * - ``lds_front_end`` (``u_fe_a``, ``u_fe_b``)
     - West edge strip for core A, east edge strip for core B
   * - ``lds_far_xbar`` (``u_xbar_ab``, ``u_xbar_ba``)
     - Spine, south of the keep-out
   * - ``lds_combine``
     - Near combines in the edge strips, far combines in the spine. Each
       column of two slices is merged first in its corridor, so that only
       one 264-bit return bus leaves a column toward a combine
   * - ``lds_mode_ctrl`` (``u_mode``) with its five ``lds_sync``
     - Spine, beside the clock entry
   * - ``lds_slice`` (eight placements of one layout)
     - Four in each half
   * - ``lds_bank``, ``lds_sram``
     - Inside each slice
   * - ``lds_clock_gate``
     - Beside the registers it gates, at both levels

Pipeline and latency
--------------------

Latency counts from cycle 0, the cycle in which a beat is taken. The table
gives the register that a beat reaches at the end of each cycle.

.. list-table::
   :header-rows: 1

   * - Register
     - Near beat
     - Far lane
   * - Input register
     - 0
     - 0
   * - Pass register
     - 1
     - 1
   * - Seam register, outbound
     -
     - 2
   * - Slice input register
     - 2
     - 3
   * - SRAM (address and write data taken)
     - 3
     - 4
   * - Slice return register
     - 4
     - 5
   * - Seam register, return
     -
     - 6
   * - Merge input register
     - 5
     - 7
   * - Return register
     - 6
     - 8
   * - On the port
     - 7
     - 9

The near latency of 7 follows from the budgets. The shader core
takes 360 ps of each cycle on its side of the ports, so every input goes
straight into a register and every output comes straight from one. The slice
needs three cycles because the SRAM, the bypass and the atomic ALU fill one
cycle on their own (see Timing budgets). Each lane bus is given one cycle to
cross one half, about 200 um. A near lane crosses its own half once each way. A
far lane crosses both halves, so it is registered at the seam on the way out
and on the way back, and the far latency is 7 + 2 = 9.

Returns leave in the order in which beats were taken, so a near beat taken
behind a far beat returns at up to 9. The specification bounds near latency at
9, which leaves the far path no spare cycle. A register added to any stage that
far traffic passes would make the far latency 10 and a near beat behind it 10 as
well. The far path is therefore exactly 9 cycles, and the 11-cycle far bound of
the specification is not available as slack.

If a path needs a spare register, you may add one only where near traffic alone
passes, which is the near lane bus (cycle 2) or the near return bus (cycle 5).
Each adds one cycle to the near latency, so one in each would bring it to the
bound of 9. Note that the near latency figure must be taken over every near
beat, including beats that follow a far beat. The workload run gives the
measured near and far latencies (see the run records).

Throughput
----------

With conflict-free beats (see LDS interface, Latency and throughput) the block
takes one beat per cycle from each core at once, so a wave32 access takes
ceil(32/``LANES``) = 6 cycles at 6 lanes. The specification's goal is one beat
per cycle, measured as wave cycles over wave beats in the workload run.

Beat buffer depth
~~~~~~~~~~~~~~~~~

A beat holds its beat buffer entry from the edge that ends its acceptance cycle
until it is released into the return register, one cycle before its return is
on the port. With latency ``L`` and one beat per cycle, a steady stream
therefore keeps ``L - 1`` entries full.

``a_req_ready`` is a register. It is set from the occupancy that the cycle's
acceptance and release leave, and is high when that leaves an entry free for
the beat of the next cycle. The buffer therefore needs ``(L - 1) + 1 = L``
entries to keep full rate.

The buffer holds 10 beats, which keeps full rate up to a latency of 10 cycles,
one more than the nominal far latency of 9. A beat delayed by one cycle (for
example by two lanes on one bank) therefore does not slow acceptance. A beat
with three lanes on one bank returns at a latency of 11, and so do the beats
behind it. After that beat and nine more, ``a_req_ready`` is low for one cycle,
and the latency is then 10 again. Conflict-free traffic is not affected.

Atomic rate
~~~~~~~~~~~

Each SRAM has one port. An atomic on a new word reads its SRAM in stage P, and
its result is written back from the write buffer in a later cycle in which the
SRAM is idle. That is two SRAM cycles per atomic, and conflict-free traffic (LDS
interface, Latency and throughput) leaves each SRAM idle in the cycle after an
atomic lane, so the write-back always finds its cycle.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Rate
   * - Atomics on different words of one SRAM
     - One every second cycle
   * - Atomics on one word from one core
     - One every second cycle, because the front end sends no lane to an SRAM
       in the cycle after an atomic lane to it
   * - Atomic lanes of one beat on one word
     - One pass each in lane order, paced as above
   * - Conflict-free atomic beats
     - One beat per cycle per core
   * - Whole block
     - At most 2 x ``LANES`` = 12 lanes per cycle from the ports, against the
       32 per cycle that 64 SRAMs at one every second cycle could take

A forwarded atomic skips its SRAM read, and results on one word replace each
other in the write buffer, so a stream on one word never fills the buffer.
Traffic that is not conflict-free can still fill a buffer, for example one core
alternating atomic and read beats on the same SRAMs. The bank then refuses
requests to the full buffer's SRAM, and the first refused head takes the bank's
claim on that SRAM, so that the other source cannot take every freed entry
(LDS microarchitecture, Refusal and pick in stage P). A unit-stride wave32
atomic touches each SRAM of its 32 words once in either mode, so it runs at the
full rate of 4 cycles.

Mode change and resets
----------------------

The port-level behaviour is given in LDS interface, Mode change and LDS
interface, Resets. Inside the block, ``u_mode`` keeps the requested mode in the
``reg_clk`` domain and the applied mode in the ``clk`` domain. Each crosses to
the other domain through an ``lds_sync``. Both front ends hold ``ready`` low
while the synchronized request differs from the applied mode. The applied mode
changes once both beat buffers are empty and all eight slices report ``idle``.
A ``reg_clk`` reset loads the requested mode from the synchronized applied
mode, and goes on loading it after the reset until ``rst_n``, brought into the
``reg_clk`` domain by another ``lds_sync``, has been high for 4 cycles. At
power-up this replaces a request loaded from the applied-mode flop's power-up
value, before ``clk`` runs, with the split mode that ``rst_n`` gives. Two more
``lds_sync`` bring ``reg_rst_n`` and the end of that loading into the ``clk``
domain, and the applied mode is held from the reset until 3 cycles after the
loading is seen to end, so that a register reset during a mode change cannot
toggle the mode back and forth.

The synchronizer flops have no reset, so each domain keeps seeing the other's
mode while it is being reset. ``reg_ack`` comes from a register. An
``rst_n`` reset must last at least 16 cycles, longer than the deepest pipeline
in the block, and every clock gate opens while its domain's reset is asserted
so that gated flops take the synchronous reset.

Floorplan
---------

The die holds, from west to east, core A's edge strip, half A, the spine,
half B and core B's edge strip. Each half is two by two slices. The sizes
below are the outline fixed at RTL freeze, which the flow builds, and the other
documents refer to them. The floorplan script derives the height, the halves
and the spine from the slice's abstract, and holds the strips at their frozen
width (``STRIP_WIDTH``), since the front end's cell area from synthesis varies
slightly between machines.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Derivation
   * - Slice
     - 98.496 x 93.960
     - 8 SRAMs and the synthesized cells with their scan flops at 53%, the
       width set by the SRAM row
   * - Half
     - 208.980 x 199.800
     - 2 x 2 slices, a channel of 11.988 um between the columns and the bus
       corridor of 11.880 um (the 12 um limit in whole rows) between the rows
   * - Edge strip
     - 43.596 wide (west), 43.614 wide (east), 199.800 tall
     - One front end (about 4,250 um2 of cells with scan flops and tie cells
       at the floorplan) at 50% density in 43.578 um, the slice columns then
       set on the M3 tracks
   * - Spine
     - 40.014 wide, 199.800 tall
     - 30 um keep-out with 5 um on each side
   * - Die
     - 545.184 x 199.800
     - 43.596 + 2 x 208.980 + 40.014 + 43.614 wide, two slice rows and the
       corridor tall, 2.73 times as wide as tall

Slice
~~~~~

A slice holds eight SRAMs of 8.36 x 42 um, 8 x 351.1 = 2,809 um2 in all. Its
20,000 cells take about 2,900 um2 (estimate, at an average of 0.145 um2 a cell
with about one cell in nine a scan flop of 0.36 um2). Utilization counts cells
and macros over the slice's area, as the placement check does, so at 53% the
slice needs (2,900 + 2,809) / 0.53 = 10,770 um2, a square of 104 um.

The slice is kept near square so that no bank is far from the bus edge. Its
width is set by the SRAM row. Each bank's two SRAMs form a facing pair, the
west one in MY and the east one in R0, so that both sets of pins (all on the
macro's west edge, on M4) face a 5 um channel between them. That channel holds
the bank's SRAM drivers and the hold buffers that the SRAM's 50 ps hold time
asks for. Four pairs take 4 x (2 x 8.36 + 5) = 86.9 um, and with about 9 um of
margins the slice is 96 um wide. The height follows as 10,770 / 96 = 112 um,
and 96 x 112 um gives (2,900 + 2,809) / 10,752 = 53%.

The SRAM row lies along the edge opposite the bus edge, which puts it at the
die's north or south edge. Nothing of the slice needs to cross it. The bus edge
carries every signal pin and the clock pin. At 6 lanes that is 952 pins, made
up of two request buses of 6 x 45 + 4 = 274, two return buses of 6 x 33 = 198,
and the clock, reset, scan and ``idle`` pins. The clock pin is in
the middle of the bus edge, so it sits at the same place in every orientation.
The first placed slice gives the measured utilization (see the run records).

Halves, corridors and placements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each half has two columns and two rows of slices with channels of at most
12 um between them. The channel between the rows, at mid-height, is the half's
bus corridor, and both rows turn their bus edge towards it. The clock and the
repeaters of the lane buses run along it.

The channels can stay at 12 um because the top routes its buses over the slices
on M6 and M7, which the slices do not use for signals. A cut between the two
slice columns of a half crosses about 950 bus wires at 6 lanes. These are the
near request bus on its way to the column next to the spine and the far request
bus on its way to the column next to the edge strip, 274 wires each, and two
return buses of 198, since each column merges its two slices' returns in its
corridor first. Besides these, the front end's far requests and far returns
cross both columns on their way to and from the spine, 274 + 198 wires. Against
that there are about 3,100 M6 tracks over the two slice rows
(2 x 93.96 / 0.064 = 2,936, less about a tenth for the slices' M6 supply
straps) and the M4 and M6 tracks of the corridor (estimate).

Placements (lower left corner of the placed outline):

.. list-table::
   :header-rows: 1

   * - Instance
     - Position
     - Orientation
     - Lower left (um)
   * - ``u_slice_a0``
     - Half A, north, next to the edge strip
     - MX
     - 43.596, 105.840
   * - ``u_slice_a1``
     - Half A, south, next to the edge strip
     - R0
     - 43.596, 0
   * - ``u_slice_a2``
     - Half A, north, next to the spine
     - MX
     - 154.080, 105.840
   * - ``u_slice_a3``
     - Half A, south, next to the spine
     - R0
     - 154.080, 0
   * - ``u_slice_b2``
     - Half B, north, next to the spine
     - R180
     - 292.590, 105.840
   * - ``u_slice_b3``
     - Half B, south, next to the spine
     - MY
     - 292.590, 0
   * - ``u_slice_b0``
     - Half B, north, next to the edge strip
     - R180
     - 403.074, 105.840
   * - ``u_slice_b1``
     - Half B, south, next to the edge strip
     - MY
     - 403.074, 0

In R0 the slice's bus edge is its north edge. The south row stays in R0 and
the north row is turned MX, so both face the corridor. MY and R180 mirror half
A onto half B about the seam, so that each slice's near and far pins keep the
same side towards its own core. Every slice pin is on M3, because no
position of a slice mirrored about y puts both M3 and M5 pins on the top's
tracks (their offsets differ by 3 nm).

Edge strips
~~~~~~~~~~~

Each core's front end sits in a strip along its edge of the die. The strips are
not channels. A channel holds repeaters and routing, while a strip holds the
front end's storage, which is most of the top's cells.

The beat buffer dominates. Each of its 10 beats holds, for each of 6 lanes, a
32-bit data field (the operand, overwritten by the returned word), a 14-bit
location (half, slice, bank and row) and a 2-bit lane state, and for the beat
an op code and a valid bit. That is 10 x (6 x 48 + 5) = 2,930 flops, or
1,068 um2 of scan flops. Ten beats cover the far return latency of 9 cycles at
one beat per cycle. The input, pass, merge input and return registers and
the per-bank counters add about 1,300 flops, 4,230 in all, or 1,540 um2. With a
third more for the read multiplexers and control, a front end needs about
2,050 um2 of cells (estimate).

That estimate was low. The synthesized front end, with its scan flops and their
tie cells, takes about 4,250 um2 of cells. The strips are sized at 50% density,
which leaves room for the repair and hold cells that the later stages add, so
the front end takes 42.6 um over the 199.26 um of rows, and with a 1 um halo
43.578 um is taken on the site grid.
The beat buffer is also the merge store, because a second store for returned
words would not fit. The floorplan check reports each strip's utilization after
global placement, which must be 65% or less.

Spine and keep-out
~~~~~~~~~~~~~~~~~~

The spine holds the two far crossbars with their seam registers, the far
combines, the mode control and the clock entry. These take little area
(1,288 seam flops, about 470 um2). The spine's width is set by the keep-out,
30 um wide, with 5 um on each side between the keep-out and the slices, 40 um
in all.

The keep-out is 30 x 30 um on every layer, M1 to M9, and is left empty for the
shader array's droop and thermal monitor. It is centred on the die's width,
x = 272.592 um, at 72% of the die height, 0.72 x 199.8 = 143.9 um, and on the
site and row grid spans x = 257.580 to 287.604 um and y = 128.790 to
159.030 um. Chip integration places the monitor there.

The far crossbars cross the seam south of the keep-out, next to the corridors.
Each way carries one core's far requests, 6 x 47 + 4 = 286 wires, and the other
core's far returns, 6 x 33 = 198 wires, 484 in all. South of the keep-out the
spine has 128.8 um of height, with 20.8 M4 and 15.6 M6 tracks per um, or 4,700
horizontal tracks. The 968 wires of both directions take about a fifth of them.

Die
~~~

The die is 43.596 + 2 x 208.980 + 40.014 + 43.614 = 545.184 um wide and
199.8 um tall, 2.73 times as wide as tall, against the plan's twice. The long
side runs between the two shader cores. The wider strips that the front end
needs make the die wider than planned.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Slice
     - Top
   * - M1, M2
     - Cell rails and routing
     - Cell rails and routing
   * - M3, M4
     - Routing (the SRAMs block M1 to M4)
     - Routing
   * - M5
     - Routing and supply straps
     - Routing and supply straps in the strips and the spine
   * - M6
     - Supply pins at the landings only
     - Buses, over the slices too
   * - M7
     -
     - Buses, and the via stacks from M8 to the landings
   * - M8, M9
     -
     - Supply mesh

Clocking
--------

``clk`` enters at the south end of the spine. Its trunk runs north up the spine
to the corridors, then west and east along them to the slices' bus-edge clock
pins and on to the edge strips. The top's own flops in the strips and the spine
are balanced against the slices' insertion delay, so that a slice's flops and
the top's flops see the same edge. Inside a slice, the SRAM clock pins are
hung on the register tree and not on a tree of their own, so that the SRAMs and
the flops that feed them share the same branches. Each SRAM's clock pin takes
25 fF and is driven by a BUFx12f at the end of a chain of three buffers, and
the slice's ``clk`` pin by a BUFx8 beside it, so that no clock pin of the slice
is slower than the 60 ps that the constraints allow on clock paths at the slow
corner.

``reg_clk`` drives a small local tree in the mode control. Every clock gate is
an ``lds_clock_gate``, which wraps the kit's ``ICGx1`` with ``scan_en`` on its
test enable. The two domains meet only at the five ``lds_sync`` synchronizers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
   * - ``clk``
     - 909 ps
     - 10 ns
   * - ``reg_clk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns

Clock pins see at most 60 ps of transition.

Power
-----

The static IR budget is 3% of the supply per rail, 21 mV at 0.7 V. A slice
takes 1% (7 mV) from its supply pins to its cells, and the top takes 2%
(14 mV) from the bump feeds on M9 to the slices' supply pins and its own cells.
For IR analysis every SRAM draws 2 mW.

A slice has M1 and M2 rails and M5 straps, which also reach the SRAMs' M4
supply rails. Its supply pins are M6 straps, only where the top's M8 straps
land. If the M5 straps were the pins, the slice's IR run would feed them at
every point and could not see the strap drop that its 1% share is meant to
bound.

The top has an M8 and M9 mesh. Its M8 straps run east to west over each slice
row's M6 supply pins, in VDD and VSS pairs every 12.8 um a net, seven VDD and
eight VSS straps a row. The slice's strap pattern is symmetric about its
mid-height, so a row turned MX presents the same nets under the same straps,
and each row's straps are laid from that row's own pins, since the corridor
between the rows is not a whole strap pitch. The M9 straps run north to south
in VDD and VSS pairs every 16.2 um. M8 and M9 are cut around the keep-out, and
chip integration feeds the M9 straps from its bumps (see LDS integration
notes, Supply).

Each slice column also gets an M7 VDD and VSS pair at its centre line, one on
either side of it. Seen from the top, a slice's current enters each of its M6
pins at the pin's middle, so without that pair the current ran up to 3 um
along the 0.544 um pins to the nearest M7 crossing. With the M9 pitch at
32.4 um and no centre pair, the drop at the slice pins read 5.8% on VDD and
4.9% on VSS; with both, 1.6% and 1.5% on the same placement (see the run
records).

The slice IR run, fed only at the M6 landings, gives the measured drop (see the
run records).

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - ``clk`` period
     - 909 ps
   * - Setup uncertainty
     - 27 ps
   * - Hold uncertainty
     - 5 ps
   * - On-chip variation
     - 5% early and late derates on cells and nets
   * - SRAM derate
     - 10% on the SRAM, which has only a typical view
   * - Core ports (``a_*``, ``b_*``)
     - 360 ps input and output delay, BUFx2 driver, 4 fF load
   * - Register port (``reg_*``)
     - 45% of the 5 ns period, 2.25 ns
   * - Data transition
     - 150 ps
   * - Clock transition
     - 60 ps
   * - Vt mix
     - LVT flops and clock buffers, SLVT at most 28% of cells
   * - Hold buffers
     - under 8% of cell area

The port budgets count from the mean clock arrival at the block's registers.
The core ports leave 909 - 360 = 549 ps inside the block on each side of the
port registers.

The atomic loop sets the slice's cycle. In stage X the SRAM's read data passes
the bypass multiplexer and the 32-bit ALU into the result register. The SRAM's
clock-to-output is 218 ps, 240 ps with its 10% derate, and the setup
uncertainty leaves 909 - 27 = 882 ps. The bypass multiplexer, the ALU, the wire
from the SRAM pins and the result register's setup must fit in
882 - 240 = 642 ps. With the 5% derate on those cells their nominal delay must
stay under 642 / 1.05 = 611 ps. The same-word forward from the result register
through the bypass and the ALU is shorter, because it has no SRAM in it. The
sign-off timing gives the measured slack (see the run records).

Scan
----

The design is full scan. Every flop has a synchronous reset or none, because
the kit's scan flops have no asynchronous reset. Each clock domain has chains
of its own. A slice has two chains, which leave it only through its own
``scan_in`` and ``scan_out`` ports.

The top has 32 chain ports. Sixteen carry the slices' chains, fifteen carry the
top's ``clk`` flops and chain 31 (``scan_in[31]`` to ``scan_out[31]``) carries
the ``reg_clk`` flops, so its ports are timed against ``reg_clk``. No chain ends on a
synchronizer's first stage. Chains shift at 10 ns on both clocks, and
``scan_en`` opens every clock gate. In the RTL ``scan_out`` is tied low, and the
chains are stitched in the layout.

Size budget
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells (estimate)
     - Specification's ceiling
   * - ``lds_slice``
     - about 20,000 each
     - 40,000
   * - ``lds`` own logic
     - about 18,000
     - 36,000
   * - Whole block
     - 8 x 20,000 + 18,000 = 178,000
     -

Most cells of both levels scale with ``LANES`` (the lane registers, the lane
selects and the beat buffer). ``LANES`` is an even value from 4 to 12, since
compare-swap works on lane pairs, and it is chosen as the value that brings the
whole block's placed cells nearest 178,000. The estimate gave 8, with the top's
figure the least certain one. The placed counts put the block at about 234,000
cells with 8 lanes, because the top's front ends came to three times their
estimate and placement adds a third again in repair buffers. With 6 lanes the
placed count is about 193,000, nearer than either 8 lanes or the estimate for 4
lanes (about 157,000), so this release has 6 lanes (see the run records).

B0 stepping
-----------

A0 is closed at the figures above. B0 raises the hold uncertainty to 10 ps and
tightens the data transition limit to 110 ps. Everything else stays as in A0.

B0 is made by an ECO on the routed A0 databases of both levels. The ECO may
add, resize or swap at most 3% of each level's instances (about 600 in a slice
and 540 in the top, estimate), and it moves no existing cell by more than 2 um.
The clock tree, the macros, the pins, the power grid and the RTL are frozen.
The slice has a single ECO, and it must close for all eight placements at once.

By its Liberty table the SRAM's read data stays under 110 ps up to about
0.23 pF of load (9 ps at 5 fF, 227 ps at 0.5 pF), so the SRAMs themselves do
not stand in the way of the tighter limit. The ECO run gives the measured changes (see the run records).
