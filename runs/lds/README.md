# LDS top, floorplan and placement

The top is floorplanned from the slice's abstract and placed with ideal clocks by
`make -C flow/lds place`, routed globally for its congestion by
`make -C flow/lds congestion`, and taken on by `make -C flow/lds gds` through scan
stitching, the clock tree, global and detailed routing, fill and the final views.
The runs of the earlier floorplan (runs 1 to 7 below) were made on the routed
slice's views (`make -C flow/lds place SLICE_VIEWS=$PWD/build/lds_slice` after
`make slice`). The placement picture and the picture after the clock tree are
those of run P3, and the congestion map that of run c7.

## Back end on run 7's placement

The stages after placement were first run on run 7's database (RTL ae21901),
with the flow of ea32920 and 330c1d9, eight threads.

| Stage | Result |
|---|---|
| Scan stitching | 11,023 `clk` flops in 15 chains of 734 or 735, 13 `reg_clk` flops in chain 31, 16 slice chains of 936 through their own ports; shift timing with ideal clocks +719.4 / +2.7 ps |
| Scan shift simulation (`scripts/scan_shift.sh lds`, the stitched top with the slice's netlist) | 32 of 32 chains shift as traced, 769 s |
| Clock tree, stock options | 1,633 buffers; top registers at 632 ps mean (slow), slices' registers at 589 to 622 ps (pin plus the view's 218.4 ps inside); setup -777.3 ps |
| Hold repair | 11,877 hold buffers, 7.7% of cell area; hold left at -41.9 ps (slow) and -58.9 ps (fast); setup -770.9 ps |
| Global route | stopped at pin access: `DRT-0073 No access point for u_slice_b0/far_bank[0]` |

Four findings went into the flow. The functional SDC timed chain 31's input
against `clk`, a -1011 ps path into a `reg_clk` flop, so chain 31 is now timed
against `reg_clk` in both modes. Outputs driven from a tie (unused register
bits, unstitched scan outputs) had been placed at the west edge, 240 um from
their pins, with slews up to 602 ps; they now move to their pins after the
pins are placed. The clock port drove the root buffer's wire directly (156 ps
slew, 98 ps at the pin), so each clock pin now gets a BUFx12 after the tree,
and balanced levels with clusters of 20 sinks narrowed the front ends'
arrivals from 550-800 ps to 575-675 ps (trials on the same database: mean
582 ps, slices 536 to 573 ps). The pin access failure came from half B's
mirrored slices, whose 508 M3 pins sat off the top's tracks: no slice
position mirrored about y has both its M3 and M5 pins on track, so every
slice pin is now on M3 (fc1e682).

## Routing estimate: cause and cure

Every horizontal route between a half's two columns must use the corridor or
M6 over the slices. About 1,545 nets cross the gap between half A's columns.
The global router takes M6 for a fat-via transition layer and halves its
capacity in every gcell above a macro's M5 obstruction, which left 3 of about
9 M6 tracks per gcell over the slices. A one-slice test die showed it: 90.6% of
M6 left with the straps alone, 40% with the M5 obstruction in the abstract,
90% with the same obstruction laid by the top. The 8.44 um corridor held about
500 tracks and 13,488 cells, and the nets that did not fit detoured over the
slices.

| Run | Settings | Overflow | M2 / M4 / M6 / M7 | Setup on routes |
|---|---|---|---|---|
| c0 (run 6) | corridor 8.44 um, 0.25 on M2 to M7 | 218,894 | 14,815 / 31,990 / 143,137 / 18,603 | -815.2 ps |
| c1 | c0's placement, M6 and M7 at 0 | 182,784 | 15,049 / 27,234 / 138,755 / 1,500 | -712.4 ps |
| c2 | corridor 11.88 um, M8 straps per slice row, placed again | 119,590 | 6,995 / 29,315 / 83,256 / 20 | -612.6 ps |
| c6 | M5 obstruction of the abstract kept in a 1 um band along the bus edge, the rest laid by the top; 0.25 on M2 to M7 | 59,373 | 3,718 / 18,496 / 28,731 / 6,383 | -623.3 ps |
| c7 | c6's placement, M6 and M7 at 0 | 7,900 | 46 / 1,945 / 5,304 / 519 | -626.2 ps |

Runs c1 to c7 were made with the RTL of ae21901 and the M3 and M5 slice pins,
five overflow iterations each. Of c7's remaining overflow, 7,267 is horizontal
over the slices in two narrow bands (y 56 to 64 and 136 to 144) beside the gaps
between each half's columns. About 250 of the nets that cross a gap are returns
that are not merged inside their own column first. The floorplan check passes
(30 of 30) on c2's and c6's placements.

## Placements on the new floorplan

These runs used the corridor of 11.88 um and the slice with every pin on M3.
Its routed abstract was not ready, so they read an abstract written the same
way from that slice's globally routed database (the same pins and
obstruction layers) and the earlier slice's timing views.

| Run | RTL | Die | Setup, slow (ideal clocks) | TNS (endpoints) | Worst path |
|---|---|---|---|---|---|
| P1 | fc1e682 | 521.478 x 199.800 um | -842.9 ps | -510,545 ps (1,548) | `old_pending` to `atomic_even_n` in `u_fe_b`, 34 levels, 634 um |
| P2 | b8ede6a | 526.176 x 199.800 um | -801.1 ps | -480,127 ps (1,509) | the mode copy `paired` to `atomic_odd_n` in `u_fe_a`, 37 levels, 282 um |

Strips after global placement in P2: west 61.5%, east 60.8%; after
legalization 66.5% and 66.0%.

P2 was then taken through scan stitching and the clock tree
(`make -C flow/lds cts`, four threads, no setup repair passes):

| Stage | Result |
|---|---|
| Scan stitching | 11,915 `clk` flops in 15 chains, 13 `reg_clk` flops in chain 31 |
| Clock tree | top registers at 610.3 ps mean (86.1 to 667.1, the low end being `reg_clk`) at the slow corner and 333.8 ps at the fast one; slices' registers at 559.6 to 582.6 ps (slow) and 296.4 to 312.2 ps (fast) |
| Setup after the tree | -850.4 ps before hold repair, -853.3 ps after |
| Hold repair | 14,241 buffers inserted (13,408 counted as hold buffers at the end, 977 um2, 8.1% of cell area); hold left at -22.1 ps (slow) and -36.1 ps (fast), 1,859 s |
| Electrical | 515 slew violations, the scan enable's tree at up to 222 ps: repair_design had run with `scan_en` under case analysis (fixed in d113ab2, not run again) |
| Cells | 82,635 in all; SLVT 4.4% of cells |

The tree stage first stopped at legalization (DPL-0036) on four clock buffers
placed over the slices, beyond the legalizer's default reach; the stages after
placement now give it a reach of 1000 x 200 (3197a63).

## Placement P3 and its back end, on the routed slice's views

P3 is placement P2's RTL (b8ede6a) on the views of the routed slice with M3
pins (`SLICE_VIEWS=$PWD/build/lds_slice`), with eight threads. The placement
stage now ends with `repair_timing -setup` on 20% of the failing endpoints
(d6db5f5, 407efc5). The same repair on P2's database first took it from
-801.1 to -88.6 ps in nine minutes (TNS -480,127 to -10,479 ps), mostly by
sizing the front ends' fanout trees, which `repair_design` builds from the
smallest buffer.

| Stage | Result |
|---|---|
| Placement before setup repair | -812.4 ps (slow, ideal clocks) |
| Placement after setup repair (729 s) | -59.9 ps, TNS -5,321.9 ps over 363 endpoints; hold +2.7 ps (fast); strips 66.9% and 66.3% |
| Worst placed paths | `rst_n` to `a_req_ready` and `b_req_ready`, port to port (-59.9 and -57.8 ps, 363 and 413 um of wire); `old_bank` to `old_pending` (-57.1 ps, 22 levels) and the refusal registers to `held` (-54.9 ps, 25 levels) in `u_fe_a` |
| Scan stitching | 11,928 scan flops; 15 `clk` chains, chain 31 for `reg_clk`, 16 slice chains |
| Clock tree | top registers at 603.7 ps mean, 663.9 ps max (slow); slices' registers at 562.0 to 635.6 ps (slow) and 302.5 to 335.8 ps (fast, top mean 328.3 ps) |
| Setup after the tree, before repair | -309.4 ps; every worst endpoint is a clock gate's enable |
| Hold repair (setup repair left out, `SETUP_REPAIR_TNS=0`) | 13,287 hold buffers, 968.6 of 12,117.4 um2, 7.99% of cell area; hold left at -10.0 ps (slow) and -34.7 ps (fast); setup -290.1 ps; SLVT 6.8% of cells; 10 electrical violations |

The clock gates set the timing after the tree. A gate's clock pin sits where
its gated subtree starts, about 220 ps before the flops below it (450.2 against
669.7 ps on the worst path, `u_fe_a/u_merge/ret_gate`, 256 flops), while its
enable is launched from flops at the leaves and runs through the front end's
logic. The gate's own OR of enable and `~rst_n` also drove a long wire into
the enable pin at 241 ps of slew. With ideal clocks at placement an enable
therefore needs about +250 ps of slack.

The first tree run with setup repair on every move printed no iteration after
its first in 37 minutes, at such an enable, and was stopped. A rerun from the
saved tree (two threads, every move) did not stall, so the cause is not known.
Without buffering the repair went from -309.4 to -144.1 ps in 2,340 iterations
(about 45 minutes), the worst endpoint still `u_fe_b/old_gate`, and it was
stopped to leave time for routing; the stages after placement then ran with
setup repair left out.

Global routing of P3 (M2 to M7, 0.25 on M2 to M5, M6 and M7 at full
capacity, 30 overflow iterations allowed) took 552 s of pin access and then
ran its extra iterations at two to four minutes each. It had reached
iteration 18 after about 85 minutes and was stopped, with no overflow figure
printed on the way.

Two front-end RTL changes were placed on the same flow. The first (506c5ce,
merged) takes the refusal bits and the head select off the release and the switch: the groups `near_refused` to `held` went from -54.8 to +340.1 ps and `head_sel` to
`count` from -26.3 to +160.6 ps, and the worst placed path became refusal to
pick to `old_row` in `u_fe_b` at -55.3 ps (TNS -8,680 ps over 492
endpoints). A second, on the clock gates' enables, registered most enables a
cycle ahead and split the old beat's gate into nine. At placement it brought
the pass, record, merge and return gates to +486 ps or more and the beat
buffer's gates to +137 ps or more, but the old beat's gates stayed at -71.1
to +13.4 ps, and a load enable that replaced the input register's gate put
`rst_n` (through `req_ready`) on a large tree: the placement read -138.4 ps,
with `rst_n` to the ready and return-valid ports at -105 to -138 ps. That
placement also had those four pins moved to the south end of their edges,
which lengthened the wires from `rst_n` (412 to 494 um, against 363 and 413 um on P3), because
pins are placed after global placement and the gating cells stay where the
placer put them. Neither the second change nor the pin move was merged.

![Placement P3, shaded by density](lds_placed.png)

![Placement P3 after the clock tree and hold repair, shaded by density](lds_cts.png)

## Placement P4 and its tree: delay cells for hold (004a780, RTL 506c5ce)

P4 is the front-end RTL of 506c5ce on the flow of 004a780, four threads, with
the slice views of the layout built with the 25% transition margin (the same
abstract as before). Three flow changes were new: the kit's delay cells
HB1xp67 to HB4xp67 (L and R) are allowed in hold repair, the ready and
return-valid pins sit at the south end of their edges, and each of their
`rst_n` gates is moved with its output buffer to the pin after port buffering.

| Stage | Result |
|---|---|
| Placement with setup repair (1,734 s) | -125.0 ps, TNS -15,642.4 ps over 555 endpoints |
| Worst placed paths | `rst_n` to `b_req_ready`, `b_ret_valid`, `a_req_ready`, `a_ret_valid` (-125.0 to -115.2 ps, 396 to 413 um of wire); `rst_q` to the beat buffer's `done_n` and `valid_n` in `u_fe_a` (-89.1 ps); `old_pending` to `far_any_q` in `u_fe_b` (-88.1 ps, 536 um) |
| Scan stitching (444 s) | as P3 |
| Clock tree | top registers at 601.0 ps mean, 670.0 ps max (slow) and 328.9 ps mean (fast); slices' registers at 576.2 to 618.8 ps (slow) and 315.3 to 331.1 ps (fast) |
| Before repair | setup -271.1 ps, hold -115.5 ps (slow) and -111.4 ps (fast) |
| Hold repair with the delay cells (2,138 s) | 7,929 hold cells, 805.4 of 12,059.7 um2, 6.7% of cell area (P3: 13,287 BUFx2, 8.0%); hold left at +7.0 ps (slow) and -7.5 ps (fast), against -10.0 and -34.7 ps on P3 |
| After the tree | setup -301.0 ps (clock-gate enables); SLVT 7.7% of cells; 34 electrical violations; 78,189 cells |

Before P4 the same hold repair was tried on P3's saved tree alone: 8,024 cells
(7,778 HB4xp67_R), 811.8 um2, hold met at +10.0 ps at both corners, in 1,576 s
on four threads.

On P3's tree, 80% of the hold buffers' area (776 of 968.6 um2, 10,646 cells)
sat on QN to SI links of the scan chains: neighbouring flops under different
clock gates were clocked up to 166 ps apart at the fast corner (for example
`slot[6].lane[3]` at 377.5 ps against `slot[8].lane[3]` at 551.4 ps, whose
gate is fed through three buffers that the tree's net repair added). Ordering
each chain by clock gate was estimated from P3's placement and dropped: the
gates' flops spread over the strips, and the sum of each gate group's extent
within a chain's strip is about 3,000 um against the strip's 198 um.

The moved gates did not shorten the `rst_n` paths, because the gates stayed on
`rst_n`'s fanout tree, whose buffers sit near the middle of the die. Each
side's two gates now get a branch of their own from the port (1af9705).

## Placement P5: registered clock-gate enables (RTL 9d0a602, flow 22bc2dc)

P5 is the front end with every clock-gate enable registered a cycle ahead,
on the flow with the reset branches of the ready and return-valid gates, four
threads.

| Stage | Result |
|---|---|
| Placement with setup repair (1,922 s) | -78.7 ps, TNS -35,690.0 ps over 1,108 endpoints; hold met (ideal clocks) |
| Worst placed paths | `old_pending` through the old beat's load decision to its fields (`old_same_word`, `old_row`, `old_same_bank`) in `u_fe_b`, -78.7 to -77.1 ps, 25 levels, 585 to 604 um of wire |
| `rst_n` port paths | not among the 30 worst endpoints (P4: -125.0 ps) |
| Clock tree | top registers at 615.9 ps mean, 724.5 ps max (slow); setup -174.1 ps and hold -161.9 / -118.4 ps before repair |
| Hold repair, setup violations allowed (1,927 s) | 7,591 delay cells, 6.3% of cell area; hold +11.8 ps (slow) and +3.3 ps (fast); setup -288.4 ps, because a delay cell at the `rst_n` port (135.7 ps at the slow corner) and others in the input register's load sat on setup-critical paths |
| Hold repair keeping setup (P5b, cab07bd) | 7,611 delay cells, 6.3%; hold +11.8 and +3.3 ps; setup -179.1 ps; SLVT 6.6% of cells; 109 electrical violations |
| Worst paths after the tree (P5b) | inside `u_fe_a`: `in_addr` to the registered enable `pass_open`, `stall_n` to `lane_data_n`, `in_addr` to `stall_n` and `atomic_even_n`, -179.1 to -167.3 ps, 20 to 25 levels |

## Global route of P3

The global route of P3's tree (`make -C flow/lds route` with
`GRT_ITERATIONS=12 GRT_ALLOW_CONGESTION=1 GRT_REPAIR_ROUNDS=0`, eight threads
for pin access) took 986 s of pin access and 2,969 s of routing, and ended with
612 of overflow, most of it in the corridor between the slice rows (y 94 to
106 um) at the spine's east side:

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              843552        341879           40.53%             1 /  0 / 16
    M4              865537        291282           33.65%             1 /  0 / 30
    M5              832699        295938           35.54%             0 /  3 / 122
    M6             2607111        758688           29.10%             1 /  0 / 24
    M7             2679003        461073           17.21%             0 /  3 / 413
    Total          8966679       2621537           29.24%             3 /  7 / 612

Timing on the routes read -358.7 ps of setup and -265.5 ps (slow) and
-262.2 ps (fast) of hold, with 2,841 electrical violations. Hold was met after
the tree on the placement's estimates. On the routes the net of the tree's
balancing buffer `delaybuf_11_clk` alone takes 205.7 ps at the fast corner,
and the gated branch of `u_xbar_ab/ret_gate` arrives at 670.9 ps against
365.8 ps for its scan neighbour (`6_1_grt_hold.rpt`): the tree was built with
M5's resistance, and the router took such nets over long paths on any layer
from M2 up. An earlier run with two repair rounds after the route sat in the
first round's `repair_design` for 55 minutes and was stopped; the stage now
allows the rounds to be left out.

## First detailed route of P3

P3's global route was taken through detailed routing capped for a first pass
(`ROUTE_ITERATIONS=1 ROUTE_ALLOW_MARKERS=1`, eight threads; the router ran its
initial pass and one optimization pass, 5,199 s in all, 13.6 GB). It left
16,231 markers, written on with the database:

| Type | Markers |
|---|---|
| End-of-line keep-out (Lef58EolKeepOut) | 8,020 |
| Short | 2,878 |
| End-of-line spacing | 1,892 |
| Metal spacing | 1,865 |
| Cut spacing table | 1,041 |
| Recheck, cut short, corner spacing | 535 |

By layer, M2 holds 7,300 of them, M3 2,606, M4 2,170, M7 1,549. By position,
5,491 lie in the west strip (x under 50 um) and 4,060 in the east strip (x over
500 um), where the front ends stand at 66% utilization, and 2,869 between x 300
and 350 um, in the corridor east of the spine, where global routing had
overflowed. The initial pass ended with 42,725 markers and the optimization
pass took them to 16,231.

Fill (295 s), the final stage (776 s, 385 s of it extraction) and the GDS with
the slice's merged in (52 s, 227 MB) followed. On the extracted routes setup
reads -409.4 ps (slow) and hold -283.2 ps (slow) and -234.2 ps (fast) in the
functional mode, with 6,198 electrical violations; shift mode reads +729.3 ps
of setup and the same hold. No repair ran after the tree on this database.

![The first routed top (P3), shaded by placement density](lds_routed.png)

`signoff run signoff/lds.toml --only size,structure,placement,macros,grid,routing,parasitics,slack,corners,electrical,clocks`
on this layout (run `lds_p3_first`) passed size, placement, grid and macros;
structure is open on 28 constant outputs (unused `reg_rdata` bits) and 41
unread inputs (`a_req_wave` and `b_req_wave`, which the interface leaves
unread, and others), none listed under `[[allow]]` yet. Parasitics and
corners pass. Electrical is open on 6,198 pins over the slew limit at the slow
corner, the worst the clock pins of the slices `u_slice_b1` and `u_slice_b3`
at 562.5 and 518.2 ps: the top's routes to half B's slice clock pins are far
longer than the tree assumed. Slack is open: setup -409.4 ps at the slow corner
(`u_slice_b1/idle` to `u_fe_b/ready_q`, launched by that late slice clock),
`rst_n` to `b_req_ready` -159.8 ps, and hold -283.2 ps (slow) and -234.2 ps
(fast), the worst a QN to SI link from `u_xbar_ba` to `u_xbar_ab`, with 4,210
of 28,429 endpoints missing at the fast corner. The routing and clocks groups
had not finished after 28 minutes and the run was stopped.

## Clock nets on M5 to M7 at global routing (P4)

P4's tree was routed globally with the clock nets held to M5 to M7
(`CLOCK_LAYERS=M5-M7`, three threads, no repair rounds): 1,593 s of pin access,
2,736 s of routing, 595 of overflow (M7 271, M6 210, M5 78). Hold on the routes
read -169.2 ps (slow) and -120.3 ps (fast), against -7.5 ps after the tree, and
setup -408.0 ps (-301.0 ps after the tree). The worst hold path's capture clock
passes a leaf buffer at 110.7 ps. P3's route on M2 to M7 had read -262.2 ps;
the two placements differ, so the comparison is indicative only.

## Global route of P5b (RTL 9d0a602, flow 22bc2dc with cab07bd's tree)

P5b's tree was routed globally with the clock nets on M5 to M7
(`CLOCK_LAYERS=M5-M7 GRT_ITERATIONS=12 GRT_REPAIR_ROUNDS=0
GRT_ALLOW_CONGESTION=1`, eight threads): 3,440 s in all, 2,570 s of it
routing, with 521 of overflow:

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              854185        347281           40.66%             1 /  0 / 7
    M3             1156422        484808           41.92%             0 /  1 / 4
    M4              877515        289712           33.02%             1 /  0 / 13
    M5              845199        298132           35.27%             1 /  2 / 55
    M6             2619391        761116           29.06%             3 /  0 / 123
    M7             2694081        452434           16.79%             0 /  2 / 319
    Total          9046793       2633483           29.11%             6 /  5 / 521

The overflow lies in the corridor between the slice rows east of the spine,
as on P3, where half B's slice buses run. On the routes setup reads -467.4 ps
and hold -115.3 ps (slow) and -136.5 ps (fast), with 3,433 electrical
violations. The clock of half B's slices is the cause of the worst of both:

| Slice clock pin, slow | After the tree | On the global routes |
|---|---|---|
| `u_slice_a0` to `a3` | 359.2 to 360.8 ps | 404.8 to 439.0 ps |
| `u_slice_b0` to `b3` | 388.2 to 388.6 ps | 655.1 to 659.2 ps |

The tree builder hung all four of half B's slice clock pins on one leaf buffer
(`clkbuf_leaf_26_clk`), whose net spans the two slice columns and both rows
(391 um of guides for a Steiner length near 135 um) and takes 186.0 ps at the
fast corner. Half B's slices then capture the crossbar's rows late (hold
-136.5 ps, `u_xbar_ab/far_row` into `u_slice_b3`) and launch `idle` late
(setup -373.8 ps into `u_fe_a/ready_q`). The worst setup path,
`u_xbar_ba/far_hit` into `u_slice_a1` (-467.4 ps, 430 um of wire), crosses the
spine to half A. The top's registers spread from 86.3 to 919.4 ps (slow)
against 85.3 to 724.5 ps after the tree: other clock nets took long routes too.
The tree stage and the ECO stage now give each slice clock pin a buffer of its
own (BUFx12) a row into the corridor that the pin faces. P5b's detailed route
was started (its first pass left 49,666 markers, 17,064 of them end-of-line
keep-outs on M2) but did not end, and its databases were not kept.

## Run P6: the top from an empty build folder through routing (RTL 9d0a602, flow 682fdb9)

P6 is the whole top built again from an empty build folder on the slice of
`lds_slice_rec`, eight threads on cores 0 to 7: placement with setup repair
(`SETUP_REPAIR_TNS=20`), then the tree and routing stages with setup repair
left out (`SETUP_REPAIR_TNS=0 CLOCK_LAYERS=M5-M7 GRT_ITERATIONS=12
GRT_REPAIR_ROUNDS=0 GRT_ALLOW_CONGESTION=1 ROUTE_ITERATIONS=1
ROUTE_ALLOW_MARKERS=1`). The tree stage is the first to give each slice clock
pin a BUFx12 of its own.

| Stage | Time | Result |
|---|---|---|
| Placement, setup repair 891 s | 1,374 s | -867.2 -> -74.7 ps, TNS -32,887.5 ps over 1,079 endpoints; hold +12.9 ps (fast, ideal clocks); strips 66.8% and 66.6% |
| Scan stitching | 277 s | 12,117 `clk` flops in 15 chains of 807 or 808, chain 31 for `reg_clk` (13 flops), 16 slice chains of 936 flops |
| Scan shift, `scripts/scan_shift.sh lds` on `4_1_scan.odb` | 673 s | 32 of 32 chains shift as traced |
| Clock tree | 1,440 s | 1,576 tree buffers over 12,304 sinks; top registers 85.3 to 702.0 ps, mean 610.3 ps (slow); slice registers 572.4 to 644.5 ps (slow) and 308.6 to 338.3 ps (fast, top mean 332.1 ps) |
| Before hold repair | | setup -195.2 ps, hold -140.6 ps (slow) and -109.1 ps (fast) |
| Hold repair, setup kept | | 7,306 delay cells (7,901 hold cells in all, 796.0 um2, 6.5% of cell area); hold left at -3.7 ps (slow) and -36.2 ps (fast), all on scan links into SI (RSZ-0064); setup -201.4 ps; SLVT 6.5% of cells; 71 electrical violations; 80,417 cells, 12,292.0 um2 |
| Global route | 3,635 s (554 s pin access, 2,761 s routing) | overflow 487 (M7 210, M6 205, M5 53); setup -391.2 ps, hold -112.8 ps (slow) and -122.4 ps (fast); 3,490 electrical violations |
| Detailed route, initial pass and one optimization pass | 5,656 s (5,546 s routing), 13.4 GB | 50,113 markers after the initial pass, 16,091 after the second; the stage goes on with them (`ROUTE_ALLOW_MARKERS=1`) |
| Fill | 209 s | |
| Final, extracted (func), A0 | 702 s (320 s extraction) | setup -411.0 ps (slow), TNS -244,500.9 ps; hold -118.8 ps (slow) and -126.0 ps (fast), TNS -52,181.4 ps; 7,648 electrical violations; 80,417 cells, 12,292.0 um2 |
| Final, shift mode | 310 s | setup +738.9 ps (slow), hold as func |
| GDS, slices merged in | 56 s | 230 MB |
| `scripts/cell_mix.tcl` on `final.odb` | | SLVT 6.50% of 80,417 cells; hold cells 6.48% of cell area (7,901, 796.0 um2) |

On the extracted routes the slice clock pins are reached at 467.6 to 487.1 ps
in half A and 484.7 to 552.9 ps in half B (slow), so the slices' registers sit
at 682.2 to 767.6 ps against the top registers' mean of 709.7 ps (83.3 to
887.9 ps); at the fast corner 360.2 to 441.9 ps against 397.0 ps. The worst
setup paths are those of the global route: `u_slice_b1/idle` into
`u_fe_a/ready_q` (-411.0 ps) and `u_fe_b/ready_q` (-351.2 ps), then
`u_xbar_ba/far_hit` into `u_slice_a0` and `u_slice_a1` (-341.3 ps) and
`u_xbar_ab/far_hit` into `u_slice_b0` (-275.0 ps), and `u_fe_a/stall_n` into
the lane data (-302.8 ps). The worst hold path is the same scan link into
`u_xbar_ba/busy[2]/SI` (-126.0 ps, fast).

![P6 routed, shaded by placement density](lds_routed.png)

Own checks on P6's databases:

| Check | Result |
|---|---|
| `scripts/scan_shift.sh --work build/scan_shift/lds_final lds build/lds/final.odb build/lds_slice/final.v` | 32 of 32 chains shift as traced on the routed netlist, with the tree and the delay cells, in 872 s |
| `scripts/flat_timing.sh` with `FLAT_TOP_SPEF=build/lds/final_@corner.spef` | func: setup -415.8 ps (slow, `u_slice_b1/idle` to `u_fe_a/ready_q`), hold -126.0 ps (fast, the scan link into `u_xbar_ba/busy[2]/SI`); every driver with a load annotated (41 unread input ports have no net to extract and are named in a note) |
| `scripts/cell_mix.tcl` on `final.odb` | SLVT 6.50%, hold cells 6.48% of cell area |
| `scripts/check_floorplan.tcl` (`CHECK_STAGE=placed`) | 28 of 29 pass; the one failure is a missing input: P6's global-placement database (`4_place_global.odb`) was overwritten by a placement started by mistake with the placed slice's views and stopped, and was deleted |

The placement log (`4_place.log`) was overwritten by the same mistaken run;
the placement figures above were read from it before that. The floorplan and
grid databases were written again with the routed slice's views (same sizes as
before, byte counts 35,692,356 and 38,495,117), and the later databases are
those of the run itself.

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              854243        346138           40.52%             1 /  0 / 8
    M3             1156422        484428           41.89%             0 /  1 / 2
    M4              877515        290613           33.12%             1 /  0 / 9
    M5              845199        300720           35.58%             1 /  2 / 53
    M6             2619391        761159           29.06%             3 /  0 / 205
    M7             2694081        451487           16.76%             1 /  2 / 210
    Total          9046851       2634545           29.12%             7 /  5 / 487

The slice clock buffers did what P5b's global route called for: on P6's
global routes the slice clock pins are reached at 448.7 to 462.0 ps in half A
and 470.8 to 521.3 ps in half B (slow), against 404.8 to 439.0 and 655.1 to
659.2 ps on P5b; with the slices' 214.7 ps inside, their registers sit at
663.4 to 736.0 ps against the top registers' mean of 692.6 ps (86.3 to
867.6 ps). The worst setup paths are now the slices' `idle` outputs into both
front ends' `ready_q` (`u_slice_b0/idle` to `u_fe_a/ready_q`, -391.2 ps, 478 um
of wire) and the far crossbar's `far_hit` across the spine into half A's
slices (-273.5 ps, 423 um, 21 levels), then the front ends' own logic
(`stall_n` to `lane_data_n` -246.7 ps, `in_addr` to `pass_open` -238.1 ps):
the first two are single-cycle wires across the die that the RTL does not
register at the slice's edge. The worst hold path is a scan link from
`u_xbar_ab/ret_data[12]` into `u_xbar_ba/busy[2]/SI` (-122.4 ps, fast): its
capture clock passes two long-wire buffers that `repair_design` put on a
tree net (`wire34968`, `wire34967`) and reaches the flop at 579.5 ps against
the launch's 380.9 ps. The worst transition is 489 ps on a repair buffer's
input in `u_fe_b` (`wire13780`).

The 16,091 markers left by the detailed route:

| Type | M2 | M3 | M4 | M5 | M6 | M7 | Vias | All |
|---|---|---|---|---|---|---|---|---|
| End-of-line keep-out | 5,253 | 914 | 1,316 | 154 | 300 | 315 | | 8,252 |
| Short | 944 | 431 | 294 | 164 | 200 | 702 | 108 | 2,843 |
| Metal spacing | 352 | 851 | 167 | 237 | 89 | 121 | | 1,821 (4 on M1) |
| End-of-line spacing | 1,052 | 276 | 281 | 79 | 69 | 94 | | 1,851 |
| Cut spacing table | | | | | | | 915 | 915 |
| Recheck | 213 | 162 | 22 | 1 | | | | 409 (11 on M1) |

As on P3, M2 holds most of them (7,814), in the front ends' strips at 66.8%
utilization after setup repair.

The overflow lies at the mouths of the slices' bus edges along the corridor
between the slice rows, most of it at the west column of half B next to the
spine, where half B's near and far data run (`make -C flow/lds
congestion-map`, red: overflowing gcells; grey: slices):

![P6's global-route overflow over the slices](lds_grt_congestion.png)

## Runs P7 and P8: drain flags registered, slice chains in the RTL, slice centre feeds (3483386, e4ed174)

P7 is the whole top from an empty build folder with three changes over P6:
the mode control reads the drain flags a cycle late (849991c), the RTL carries
the slices' scan chains to their own port pairs (3483386), and the grid feeds
each slice column at its centre with an M7 VDD and VSS pair and halves the M9
pitch to 16.2 um (3483386). Eight threads on cores 0 to 7, the stage settings
of P6. The first start stopped in placement: the reset-gated output search
took the slices, whose scan outputs now reach ports, for gates (`place: 20
reset-gated outputs found, 4 expected`), and skips blocks since e4ed174.

| Stage | Time | P7 | P6 |
|---|---|---|---|
| Placement, setup repair | 1,298 s | -784.8 -> -197.2 ps, TNS -125,468.5 ps over 1,555 endpoints | -861.6 -> -74.7 ps, TNS -32,887.5 ps over 1,079 |
| Clock tree and hold repair | 1,577 s | setup -345.1 ps, hold +9.1 ps (slow) and +1.8 ps (fast); 7,714 hold cells, 6.4% of cell area; 80,031 cells, 12,255.4 um2 | setup -201.4 ps, hold -3.7 / -36.2 ps |
| Global route | 3,289 s | overflow 933 (M7 530, M6 202, M5 142); setup -390.5 ps, hold -78.7 / -78.8 ps; 3,480 electrical | overflow 487; setup -391.2 ps, hold -112.8 / -122.4 ps |
| Detailed route, two passes | 5,632 s | 50,188 markers after the first pass, 18,277 after the second | 50,113 and 16,091 |
| Final, extracted (func), A0 | 711 s | setup -420.9 ps (slow, `rst_n` into `u_fe_b/in_data`), hold -99.8 ps (slow) and -102.8 ps (fast, `u_fe_b/in_data[46]` into the beat buffer); 7,856 electrical; 80,031 cells, 12,255.4 um2; SLVT 6.5% of cells, hold cells 6.4% of cell area | setup -411.0 ps, hold -118.8 / -126.0 ps, 7,648 electrical |

The slice `idle` to `ready_q` paths, P6's worst (-391.2 ps at global route),
are gone from the list. P7's worst placed paths are the front end's own, in
`u_fe_a`: `old_bank[11]` to `stall_n` (-197.2 ps, 25 levels, 191 um) and the
mode copy `paired` to `atomic_odd_n`, `pass_open` and `left_banks` (-187.0 ps,
31 levels, 289 um). The front end's RTL is P6's, so its placement alone moved
these paths by more than 100 ps: the placed slack of the front ends is not
stable from run to run, and P6's -74.7 ps was the best of the runs at this
RTL. At global route `rst_n` into `u_fe_b`'s input register leads (-390.5 ps,
520 um, the register's load enable), then `u_fe_a/paired` to `pass_open`
(-369.0 ps).

The overflow doubled on M7, most of it at the mouth of half B's west column
in the corridor, where the new M7 centre pair of that column crosses the
corridor in the middle of half B's buses:

![P7's global-route overflow over the slices](lds_p7_grt_congestion.png)

The pairs are needed only over the slices' M6 pins, so since 2414104 they are
cut over the corridor. Sign-off's drop script, with its inputs of `lds_p6`, on
P6's placement with each grid rebuilt:

| Grid | VDD | VSS |
|---|---|---|
| P6: M9 every 32.4 um, no centre pairs | 5.84% | 4.87% |
| M9 every 16.2 um, no centre pairs | 5.04% | 4.38% |
| Centre pairs, M9 every 32.4 um | 2.10% | 2.40% |
| Centre pairs and M9 every 16.2 um (P7) | 1.63% | 1.48% |
| The same, pairs cut over the corridor | 1.63% | 1.63% |
| P7's placement, P7's grid | 1.29% | 1.48% |

These are estimates: the instance powers are those of `lds_p6`'s routed
netlist, matched by name, so cells that P6 does not have draw nothing.

P8 is P7's placement stage with a front end whose decode places each lane
before the input register, with registered closed-bank vectors, one
operation-block term in the pass select and a front-end copy of the old hits
for the lane bus (four threads on cores 8 to 11). A lockstep run of the whole
top against the previous front end (3 x 25,000 cycles, random traffic, mode
writes and resets of both domains) showed no difference at the ports, and the
testbench and the four-state check passed. Placed, it read -189.4 ps with TNS
-184,346.4 ps over 1,714 endpoints, against P7's -197.2 and -125,468.5 ps: the
worst path became the old beat's load enable (`u_fe_b/old_pending[0]` to
`old_row`, 29 levels, 602 um). It gained nothing, so that RTL was not taken.

## Run P9: bank and row ahead of the input register, input load without rst_n, pass bank vectors per bank (139bcdc)

P9 is the top from an empty build folder at the RTL of 139bcdc, with the flow
and grid of 2414104 (the slice column centre pairs cut over the corridor),
eight threads on cores 0 to 7, on the routed slice's views. Its three RTL
changes answer P7's worst placed and routed paths: the mode copy `paired`
now ends at the input register, which holds each lane's bank and row; the
input register's load enable no longer takes `rst_n` (P7's worst path on the
global route, -390.5 ps, 520 um); and the sent, stalled and atomic bank
registers are formed per bank from the lanes that may issue and the bank's
own state rather than from the hits (proved equal to the old pass select by a
SAT miter in Yosys). The stages after placement ran as P7's, except that
setup repair after the tree was left on (`SETUP_REPAIR_TNS` 20); the global
route had no repair round (`GRT_REPAIR_ROUNDS=0`), and the run stops there:
with 1,258 of overflow and -156.7 ps it is not ready for detailed routing.

    make -C flow/lds place SLICE_VIEWS=$PWD/build/lds_slice CPUS=0-7 THREADS=8 BUILD=$PWD/build/lds_p9
    make -C flow/lds grt SLICE_VIEWS=$PWD/build/lds_slice CPUS=0-7 THREADS=8 BUILD=$PWD/build/lds_p9 \
      CLOCK_LAYERS=M5-M7 GRT_ITERATIONS=12 GRT_REPAIR_ROUNDS=0 GRT_ALLOW_CONGESTION=1

| Stage | Time | P9 | P7 |
|---|---|---|---|
| Placement, setup repair | 1,004 s | -642.6 -> -13.5 ps, TNS -741.9 ps over 121 endpoints; hold +12.5 ps (fast) | -784.8 -> -197.2 ps, TNS -125,468.5 ps over 1,555 |
| Scan stitching | 313 s | 12,095 `clk` and 13 `reg_clk` flops; 32 of 32 chains shift in simulation (`scripts/scan_shift.sh lds` on `4_1_scan.odb`, 833 s) | |
| Clock tree | 5,259 s | before repair -145.4 ps; setup repair (3,663 s) -59.1 ps with 269 endpoints left; after hold repair -135.5 ps, hold +11.1 ps (slow) and +5.0 ps (fast); 7,635 hold cells, 6.4% of cell area; 79,424 cells, SLVT 9.0% | -345.1 ps with no setup repair; hold +9.1 / +1.8 ps |
| Global route, no repair | 3,592 s | overflow 1,258 (M7 697, M6 264, M5 163, M4 66, M2 60); setup -156.7 ps, hold -98.0 ps (slow) and -108.0 ps (fast); 3,392 electrical | overflow 933; -390.5 ps; hold -78.8 ps |

Top registers at the slow corner: mean 591.5 ps after the tree and 660.4 ps on
the global route (max 679.3 and 798.0 ps); the slices' registers at 560.9 to
600.9 ps after the tree and 643.5 to 732.0 ps on the global route, where
`u_slice_a1` and `u_slice_a3` take 87 ps more at their clock pins than the
other six.

Worst placed paths (`4_place_paths.txt`, ideal clocks):

```
   slack      from        to  wire_um   hop_um   hops  startpoint -> endpoint
   -13.5    u_fe_b    u_fe_b    170.1     54.3     18  u_fe_b/old_pending[1]$_SDFF_PN0_/QN -> u_fe_b/old_row[45]$_DFFE_PP_/D
   -13.0    u_fe_a    u_fe_a    169.4     20.4     23  u_fe_a/old_bank[11]$_DFFE_PP_/QN -> u_fe_a/old_pending[5]$_SDFF_PN0_/D
   -12.2    u_fe_a    u_fe_a    249.2     35.8     26  u_fe_a/old_pending[0]$_SDFF_PN0_/QN -> u_fe_a/stall_n[19]$_SDFF_PN1_/D
   -10.2 u_xbar_ba       top    440.4     54.5     19  u_xbar_ba/far_hit[4]$_SDFF_PN0_/QN -> u_slice_a0/far_hit[4]
```

Worst paths on the global route (`6_1_grt_paths.txt`):

```
   slack      from        to  wire_um   hop_um   hops  startpoint -> endpoint
  -156.7    u_fe_b    u_fe_b    211.5     41.4     23  u_fe_b/in_bank[4]$_DFFE_PP_/QN -> u_fe_b/old_pending[0]$_SDFF_PN0_/D
  -146.6    u_fe_a    u_fe_a    245.9     54.1     24  u_fe_a/in_row[36]$_DFFE_PP_/QN -> u_fe_a/left_banks[2]$_SDFF_PN0_/D
  -144.3    u_fe_a    u_fe_a    241.8     63.4     24  u_fe_a/in_row[27]$_DFFE_PP_/QN -> u_fe_a/old_pending[3]$_SDFF_PN0_/D
  -137.4      port    u_fe_a    100.9     23.2     11  a_req_valid -> u_fe_a/in_data[152]$_DFFE_PP_/D
```

The new input register fields lead after the tree because hold repair put a
delay cell on their outputs: `u_fe_a/in_row[27]` drives `hold37391`
(HB4xp67, 128.3 ps at the slow corner) ahead of both the pass select and the
beat buffer, whose slot registers sit behind their clock gates and are
clocked later. Setup repair had left -59.1 ps, and the hold repair and the
legalization after it took the tree stage to -135.5 ps. Of the 7,635 hold
cells, 6,362 are driven straight by a register output. The worst hold path on
the global route is the same shape: `u_fe_b/near_lane_slot[17]`, clocked at
328.6 ps, into a beat buffer word clocked at 545.3 ps through its slot's gate.

The overflow did not fall with the centre pairs cut over the corridor: it
sits where P7's did, at the mouth of half B's west column (`u_slice_b2`,
`u_slice_b3`), and grew at half A's east column:

![P9's global-route overflow over the slices](lds_p9_grt_congestion.png)

The nets whose global-route guides cross that hot spot on M5 to M7 (x 295 to
340 um, y 85 to 115 um, 1,924 nets, read from `6_1_grt.odb`'s guides) are
mostly half B's far return combine: 277 nets inside `u_combine_b_far`, 313
from `u_slice_b2` and `u_slice_b3` into it and 104 from the outer column's
`u_slice_b0` and `u_slice_b1` into it, against 88 inside the near combine and
471 top-level nets (repair buffers and the lane buses). The outer column's
far returns are not merged in their own corridor: on P9's placement the cells
of that column's merge (`u_combine_b_far/g_column[0]`, 198 cells) lie at x
285.7 to 383.8 um (10th to 90th percentile), along the inner column's bus
edge (`u_slice_b2` and `u_slice_b3`, 284.0 to 382.5 um), not beside their own
column (394.5 to 493.0 um), and the final merge at 273.6 to 285.2 um. Half
A's outer merge lies at 125.4 to 175.3 um, nearer its own column (35.0 to
133.5 um).
Placing each column's merge in its own corridor, or registering each
column's merged far returns there (the far latency is 9 cycles against a
limit of 11), are the candidate fixes; neither has been tried.

A repair round on P9's global route, as `GRT_REPAIR_ROUNDS=1` would run it
(`global_route -start_incremental`, then `repair_design` with 10% margins),
started from `6_1_grt.odb` in a session of its own on eight threads, sat at
its first progress line (0 of 83,299 nets) for 34 minutes and was stopped, as
on placement P3; it gave no figures.

P9's floorplan has one south port, `scan_in[24]`, with its pin box 6 nm past
the spine's east end (283.968 to 283.992 um against 283.986 um), which the
floorplan check fails on CI's floorplan of the same RTL; the pin placer bounds
the pins' centres. The south pins' region now stays 1 um inside the spine
(pins.tcl), and the check then passes (28 of 28) on CI's floorplan; P9 was
not placed again.

![P9 placed, shaded by placement density](lds_p9_placed.png)

## Placement P10: each column's return merge in its own corridor (139bcdc, place.tcl of this change)

P10 is P9's netlist (`1_synth.v` copied) placed again with one change: after
global placement, `place_column_merges` moves each cell of the eight column
merges (`u_combine_{a,b}_{near,far}/g_column[0,1]`, 198 cells each) to the
mean x of the slice pins that it reads, in the corridor between its column's
two slices, and the legalizer spreads them. The pins' region of 92235ac
applies too. Eight threads; the routing estimate is `make -C flow/lds
congestion` (placed design, ideal clocks, five overflow iterations, nets over
1,000 pins left out), run on both placements.

| | P9 | P10 |
|---|---|---|
| Placed setup, slow | -13.5 ps, TNS -741.9 ps over 121 endpoints | -95.8 ps, TNS -9,221.0 ps over 324 endpoints |
| Routing estimate, overflow | 12,895 (M2 375, M4 3,483, M5 107, M6 8,248, M7 682) | 9,218 (M2 291, M4 2,656, M5 65, M6 5,992, M7 214) |
| Routing estimate, demand | 2,401,322 | 2,295,122 (-4.4%) |
| Setup on the estimate's routes | -134.5 ps | -156.6 ps |

The merges cut the estimate's overflow by 29% and its M7 overflow by 69%.
P10's worst placed paths are the front end's own (`u_fe_b/in_bank[10]` to
`old_pending[2]`, -95.8 ps, 27 levels, 292 um), not the merges'. The front
ends' global placement and packing are the same in both runs (the merges
move after it), so the 82 ps between the two placed figures came from the
detailed placement and the setup repair after the move: the front ends'
placed slack is not stable to within about 80 ps, and P9's -13.5 ps is one
draw of it.

![P10's routing estimate, shaded by congestion](lds_p10_congestion.png)

## P10's clock tree, stopped in hold repair (139bcdc, flow of 9da3deb)

P10's placement went on to scan stitching and the clock tree with P9's
settings, eight threads on cores 0 to 7. Before repair the tree stood at
-158.3 ps (hold -98.3 ps slow, -80.3 ps fast); setup repair took 5,560 s and
reached -26.9 ps (TNS -469.3 ps, 190 endpoints), against P9's -59.1 ps. The
run was stopped in the hold repair that follows, to give its cores to P11,
whose netlist supersedes P9's; P10 has no repaired tree or global route.

## Hold repair after the tree: functional paths first (on P9's tree)

P9's tree stage lost 76.4 ps of setup in hold repair (-59.1 to -135.5 ps).
The delay cells sat on register outputs ahead of setup-critical logic, for
instance `u_fe_a/in_row[27]`, whose hold cell `hold37391` drives the SI pin
of the next flop in its chain (`u_beat_buffer/slot[1].same_word_q[12]`) and
the inverter into the pass select. The repair takes a driver's hold-failing
loads together and judges setup by the best of their setup slacks, so the SI
pin's large slack let a delay cell in ahead of the logic too. ASAP7's scan
flops time SI whatever `scan_en` holds, so the case analysis does not part
the two.

`repair_hold_functional_first` (flow/lds/setup.tcl) repairs with a hold false
path to every SI pin first, removes that exception, and repairs again, so the
second pass finds only the SI pins failing and buffers them alone. Both
variants were run from P9's `5_cts_tree.odb` with no setup repair ahead of
them, then `repair_design` and legalization as in cts.tcl (four and three
threads):

| | One pass (before) | Functional paths first |
|---|---|---|
| Endpoints failing hold | 8,621 | 2,331, then 6,300 scan links |
| Hold cells inserted | 5,380 | 1,663 + 4,850 |
| Setup, slow, after repair and legalization | -169.0 ps, TNS -76,230.4 ps | -147.0 ps, TNS -54,043.8 ps |
| Hold, slow / fast | +10.2 / +9.6 ps | +10.2 / +9.6 ps |
| Hold cells, share of cell area | 7,616, 6.4% | 7,767, 6.5% |

From -145.4 ps before repair, the worst setup loses 1.6 ps instead of
23.6 ps. The cts.tcl and grt.tcl of 7bca1bd use it.

## Placement P11: one-hot banks in the front end (RTL of 906b61e)

Each lane's bank is held one-hot beside its number in the input register and
in the old beat register, and the pass select looks up the closed, held and
in-flight bits by AND-OR over it; a new lane behind a pending old lane is one
AND-OR with the old beat's pending banks instead of six 5-bit compares. The
input register's copy loads in every cycle, off the load enable. The
synthesized top grew from 47,430 to 48,455 cells (each front end 6,556 to
8,461, of which 384 flops). P11 is a placement from an empty build folder on
four threads (cores 8 to 11), at the flow of 9da3deb.

    make -C flow/lds place SLICE_VIEWS=/work/main/build/lds_slice CPUS=8-11 THREADS=4 BUILD=<build>/lds_p11

Worst placed slack by endpoint group (slow, ideal clocks), P10's netlist
against P11's, both placed with the same place.tcl:

| Endpoints | P10, `u_fe_a` / `u_fe_b` | P11, `u_fe_a` / `u_fe_b` |
|---|---|---|
| `old_pending` | +5.7 / -95.8 ps | +32.8 / +18.7 ps |
| `left_banks` | -24.5 / -88.9 ps | -8.3 / -21.4 ps |
| `pass_open` | +3.7 / -86.2 ps | -31.9 / -4.2 ps |
| `lane_data_n` | -81.1 / -60.3 ps | -24.7 / -11.4 ps |
| `stall_n` | -61.0 / -28.4 ps | -33.7 / -33.8 ps |
| `old_row` | -11.4 / -24.9 ps | -5.7 / -45.1 ps |
| `old_onehot` (new) | | -18.9 / -44.9 ps |
| Whole design | -95.8 ps, TNS -9,221.0 ps over 324 | -45.1 ps, TNS -10,706.8 ps over 494 |

The pass select's groups gained 20 to 115 ps. The worst paths now end at the
old beat register, through its load select: `u_fe_b/stall_n[0]` to
`old_row[36]` and the `old_onehot` flops, 26 to 29 levels and 440 to 530 um,
because `old_load` now also selects 192 one-hot flops. The placed figure is
0.1 ps short of the -45 ps target.

```
   slack      from        to  wire_um   hop_um   hops  startpoint -> endpoint
   -45.1    u_fe_b    u_fe_b    440.5     62.9     26  u_fe_b/stall_n[0]$_SDFF_PN1_/QN -> u_fe_b/old_row[36]$_DFFE_PP_/D
   -44.9    u_fe_b    u_fe_b    508.9     63.1     28  u_fe_b/stall_n[0]$_SDFF_PN1_/QN -> u_fe_b/old_onehot[144]$_DFFE_PP_/D
   -41.3    u_fe_b    u_fe_b    435.8     62.9     26  u_fe_b/stall_n[0]$_SDFF_PN1_/QN -> u_fe_b/old_slot[3]$_DFFE_PP_/D
```

![P11 placed, shaded by placement density](lds_p11_placed.png)

All 32 of P11's scan chains shift in simulation on its stitched database
(`scripts/scan_shift.sh lds` on `4_1_scan.odb` with the routed slice's
netlist, 576 s): 12,863 `clk` flops and 13 `reg_clk` flops.

### P11's tree

The tree stage ran with cts.tcl of 7bca1bd on eight threads (cores 0 to 7):

    make -C flow/lds grt SLICE_VIEWS=/work/main/build/lds_slice CPUS=0-7 THREADS=8 BUILD=<build>/lds_p11 \
      CLOCK_LAYERS=M5-M7 GRT_ITERATIONS=12 GRT_REPAIR_ROUNDS=0 GRT_ALLOW_CONGESTION=1 -o <build>/lds_p11/4_place.odb -o <build>/lds_p11/4_1_scan.odb

Before repair it stood at -208.9 ps (hold -103.7 ps slow, -94.7 ps fast),
against P10's -158.3 ps. The worst paths are the far crossbar's `far_hit`
into `u_slice_b0`: the launching flop hangs on `clkbuf_leaf_27_clk_regs`
(BUFx8, 20 sinks, 117.1 ps at the slow corner) and is clocked at 647.4 ps,
while the slice's pin is
clocked at 333.1 ps and its view adds the insertion delay inside; 17 wire
buffers carry the net across half B (561 ps). Next come the old beat
register's one-hot flops, launched by `u_fe_b/atomic_even_n[14]` at
638.5 ps, on a leaf of 118.5 ps behind a buffer that drives 15 leaves on
40.8 fF, and captured behind the old beat's gate at 540.5 ps:

```
    slack levels  startpoint                                  endpoint
   -208.9     19  u_xbar_ab/far_hit[0]$_SDFF_PN0_/QN          u_slice_b0/far_hit[0]
   -200.8     19  u_xbar_ab/far_hit[1]$_SDFF_PN0_/QN          u_slice_b0/far_hit[1]
   -161.7     27  u_fe_b/atomic_even_n[14]$_SDFF_PN1_/QN      u_fe_b/old_onehot[7]$_DFFE_PP_/D
```

Setup repair (sizing, Vt swaps and pin swaps, no buffering) took the far
crossbar's paths out of the worst but stalled at -110.3 ps on
`u_fe_b/old_onehot[86]` from its 1,750th iteration on, and ended after
6,426 s at -110.3 ps, TNS -47,617.8 ps with 1,191 endpoints failing. P10's
setup repair had ended at -26.9 ps, TNS -469.3 ps over 190 endpoints: the
one-hot flops behind the old beat's gate, captured about 100 ps before their
launching registers are clocked, turn the placed gain into a loss after the
tree.

The hold repair that follows (functional paths first, 5,531 s) buffered
5,761 functional endpoints with 4,351 cells, then 6,219 scan links with
7,436. The repaired tree stood at -163.7 ps (slow), hold +7.2 ps (slow) and
+3.1 ps (fast); 9,052 hold cells, 7.2% of cell area; LVT 73.5%, RVT 18.9%,
SLVT 7.6% of cells; 160 electrical violations; the stage took 12,293 s. Its
worst paths start at the core's ports and the old beat register:

```
    slack levels  startpoint                  endpoint
   -163.7     11  a_req_valid                 u_fe_a/in_data
   -142.0         a_req_valid                 u_fe_a/in_row
   -129.0         u_fe_b/old_op               u_fe_b/stall_n
   -115.9         a_req_addr                  u_fe_a/in_onehot
   -115.2         u_fe_b/in_write_n           u_fe_b/stall_n
```

P11 went no further than `5_cts.odb`; it has no global route.

Three trees built from P11's stitched placement with other clustering, each
judged before repair on its own session of two threads:

| Tree | Setup, slow | Hold, slow / fast | Top registers, slow (min, mean, max) |
|---|---|---|---|
| As cts.tcl (20 sinks within 40 um) | -208.9 ps | -103.7 / -94.7 ps | 85.9, 618.5, 671.4 ps |
| 10 sinks within 30 um | -197.5 ps | -119.6 / -96.3 ps | 85.9, 619.9, 725.2 ps |
| As cts.tcl, BUFx12 as the cluster buffer | -185.2 ps | -126.9 / -116.5 ps | 85.9, 591.2, 668.8 ps |

None of them narrows the spread between the tree's leaves, which comes from
the leaf buffers' loads and the levels above them, so cts.tcl was left as it
is.

### Placement P12: the old beat's pending banks against the closed vectors (not committed)

P12 tried to shorten P11's worst placed path, from the bank state to the old
beat register's load select, by forming `old_rest` from the old beat's
pending banks split by row parity, each ANDed with `closed_even` or
`closed_odd`, in place of each lane's lookup. A SAT miter in Yosys proved the
new pass select equal to P11's, and failed on a planted swap of the two
closed vectors; the testbench (16 of 16), the four-state check, coverage and
the mutation run (29 of 30, survivors 28, 96 and 100) passed. Placed on four
threads like P11, it reached -288.2 ps (TNS -268,349.7 ps over 1,713
endpoints): each lane's row parity bit now selects 64 one-hot terms, which
takes a fanout tree of 270 ps, and the 64-bit reduction after the AND came
out as a chain of OR3 to OR5 cells. The change was dropped.

```
   slack      from        to  wire_um   hop_um   hops  startpoint -> endpoint
  -288.2    u_fe_b    u_fe_b    574.1     74.5     33  u_fe_b/old_row[18]$_DFFE_PP_/QN -> u_fe_b/old_onehot[123]$_DFFE_PP_/D
```

## Run P13: the old beat register off its clock gate (RTL 71e7585)

P11's setup repair stalled on the old beat register's one-hot flops, clocked
behind their own gate about 100 ps before the registers that launch their
load select. In 71e7585 the register loads by its exact enable at D on the
free clock, and its gate and the gate's enable register are gone. `scripts/lockstep.sh bb3c0f6` ran the top at
71e7585 beside the gated version (Verilator, three seeds of 500,000 cycles,
both cores with colliding traffic, every operation, mode changes and resets
of each domain): no output differed, while the old beat register loaded with
the gated version's gate closed in 24,878 to 38,185 cycles per front end and
its contents differed in nearly as many, never while the old beat was valid.
With one bit of the old beat's one-hot bank inverted (`--fault`), the run
failed at cycle 68 on `b_req_ready`. The testbench (16 of 16), coverage
(100% of 839 lines and 199 branches), the mutation run (29 of 30, 19 of 20)
and the four-state check pass at 71e7585. P13 is the top at that RTL from an empty build folder on a new machine, after the slice
was rebuilt there from an empty build folder, eight threads on cores 0 to 7:

    make -C flow/lds grt SLICE_VIEWS=$PWD/build/lds_slice CPUS=0-7 THREADS=8 BUILD=$PWD/build/lds_p13 \
      CLOCK_LAYERS=M5-M7 GRT_ITERATIONS=12 GRT_REPAIR_ROUNDS=0 GRT_ALLOW_CONGESTION=1

Placement took 1,616 s and reached -17.3 ps (TNS -1,135.0 ps over 200
endpoints) at the slow corner with ideal clocks, hold +5.1 ps at the fast
corner: the -45 ps target is met. The old beat register's one-hot flops
still end most of the worst paths, now from `old_pending` through the load
select, at -13.7 ps; the far crossbar's `far_hit` into a slice leads:

```
   slack      from        to  wire_um   hop_um   hops  startpoint -> endpoint
   -17.3 u_xbar_ba       top    429.7     61.0     19  u_xbar_ba/far_hit[9]$_SDFF_PN0_/QN -> u_slice_a1/far_hit[3]
   -13.7    u_fe_a    u_fe_a    455.4     61.0     27  u_fe_a/old_pending[0]$_SDFF_PN0_/QN -> u_fe_a/old_onehot[149]$_DFFE_PP_/D
   -12.0    u_fe_a    u_fe_a    348.9     49.3     17  u_fe_a/old_row[45]$_DFFE_PP_/QN -> u_fe_a/lane_data_n[171]$_DFF_P_/D
```

Cells after placement: 11,259 repair buffers (12.8% of area), 1,009 port
buffers, 56,913 logic cells; LVT 89.0%, RVT 4.6%, SLVT 6.4% of cells.

![P13 placed, shaded by placement density](lds_p13_placed.png)

### P13's tree

Scan stitching took 5 minutes; the tree stage (cts.tcl of 7bca1bd) took
12,232 s, of which setup repair 7,770 s and hold repair 4,113 s. The top's
12,874 registers arrive at 85.7 to 675.4 ps (mean 591.1 ps) at the slow
corner, and the slices' registers at 571.5 to 591.9 ps (pin plus the view's
223.3 ps inside).

| Step | Setup, slow | Hold, slow / fast | P11 at the same step |
|---|---|---|---|
| Tree, before repair | -138.5 ps, EnTNS -46,588.3 ps over 1,213 endpoints | -102.4 / -78.0 ps | -208.9 ps; hold -103.7 / -94.7 ps |
| Setup repair | -12.98 ps, EnTNS -176.7 ps over 111 endpoints | | -110.3 ps, TNS -47,617.8 ps over 1,191 |
| Hold repair, functional paths then scan links, `repair_design`, legalization | -101.7 ps, TNS -10,610.5 ps | +10.4 / -13.4 ps | -163.7 ps; hold +7.2 / +3.1 ps |

Setup repair reached -13.04 ps by its 740th iteration (about 45 minutes)
and spent the remaining 5,000 s or so on the total: -12.98 ps and EnTNS from
-1,474 ps to -176.7 ps. Moving the old beat register off its gate took the
one-hot flops out of the worst paths after the tree.

Hold repair buffered 3,378 functional endpoints with 3,034 cells, then 6,277
scan links with 7,201. It cost 89 ps of setup, on the core's address ports:
the worst paths after it run from `b_req_addr` to the input register's
same-bank and same-word flags, which compare lanes' addresses in 10 levels
before the register. The address port nets also drive the input register's
own address flops, whose hold the repair meets with delay cells; since the
repair takes a driver's failing loads together, the delay lands on the port
net ahead of the compare logic too. Two beat buffer words of `u_fe_a` miss
hold at the fast corner by 13.4 and 12.5 ps after `repair_design` and
legalization.

```
    slack levels  startpoint                 endpoint
   -101.7     10  b_req_addr[36]             u_fe_b/in_diff_word[1]$_DFFE_PP_/D
    -93.5     11  b_req_addr[36]             u_fe_b/in_diff_bank[8]$_DFFE_PP_/D
    -77.5     20  u_fe_b/old_slot[0]$_DFFE_PP_/QN  u_fe_b/old_bank[22]$_DFFE_PP_/D
    -74.6     10  a_req_valid                u_fe_a/in_data[130]$_DFFE_PP_/D
```

After the tree stage: 82,516 cells (12,743.4 um2 without taps and fill),
8,218 hold cells (6.6% of cell area, under 8%), 1,590 clock cells; LVT
75.1%, RVT 17.5%, SLVT 7.5% of cells; 117 electrical violations (slew and
capacitance, both corners). The global route of P13 was started from this
database; its figures are not recorded here.

## Runs P14 and P15: hold repair at the registers' pins, and the tree balanced at its leaves (RTL 71e7585)

The machine was replaced again, with an empty build folder. After the slice
was rebuilt (`make slice`, 25 minutes, and `make slice-b0`; its sign-off
runs `lds_slice_s13` and `lds_slice_b0_s13` pass and are recorded), P14 is
the top at the RTL of P13, from synthesis, eight threads on cores 0 to 7:

    make -C flow/lds synth CPUS=0-6 THREADS=8
    make -C flow/lds gds SLICE_VIEWS=$PWD/build/lds_slice CPUS=0-7 THREADS=8 CLOCK_LAYERS=M5-M7 \
      GRT_ITERATIONS=12 GRT_REPAIR_ROUNDS=0 GRT_ALLOW_CONGESTION=1 ROUTE_ITERATIONS=1 ROUTE_ALLOW_MARKERS=1

Placement took 541 s and ended at -50.0 ps (TNS -17,466.3 ps over 743
endpoints) with ideal clocks, hold +4.2 ps at the fast corner: 5 ps short
of the -45 ps target, where P13, at the same RTL and placement scripts on the
machine before, reached -17.3 ps. The worst paths are the old beat
register's, as on P13:

```
   slack      from        to  wire_um   hop_um   hops  startpoint -> endpoint
   -50.0    u_fe_b    u_fe_b    571.1     66.8     28  u_fe_b/old_pending[0]$_SDFF_PN0_/QN -> u_fe_b/old_bank[19]$_DFFE_PP_/D
```

Scan stitching made 15 chains of 12,861 flops for clk and one of 13 for
`reg_clk`, besides the slices' chains through their own ports. The tree
stage (cts.tcl of 55a6e99, then of e4eed69 from its saved setup repair with
`TREE_RESUME=1`) built the tree in 28 s: -191.1 ps of setup and -104.2 /
-83.0 ps of hold before repair. Setup repair, capped at 600 iterations,
took 1,357 s to -46.4 ps. The hold steps were then run three times from the
saved setup repair:

| Tree stage, hold steps | Setup after, slow | Hold after, slow / fast | Hold cells |
|---|---|---|---|
| P14b: delay cells at every failing pin named D or SI (logic gates' D inputs too), then the resizer | -124.9 ps (`b_req_addr[5]` into `u_fe_b/in_onehot[23]`) | +10.1 / +5.8 ps | 13,455 at pins, 454 by the resizer |
| P14c: as P14b, with each net into a pin with under 80 ps of setup slack kept from the resizer (dont_touch) | -98.8 ps | -46.7 / -60.3 ps (64 endpoints left, `scan_en`'s loads among them) | not kept |
| P14d: delay cells at the registers' D and SI pins only, then the resizer (routed) | -116.1 ps (`b_req_valid` into `u_fe_b/in_row[17]`) | +10.1 / +5.8 ps | 13,966, 7.9% of cell area |

The pin repair took 90 s and kept setup at -46.4 ps; the resizer then
repaired the 709 endpoints that it left in 195 s (P13: 4,113 s for the
whole repair), and took setup to -116 ps on the core ports' paths into the
input registers. The fast corner shows the cause: the port budgets count
from the mean clock arrival (a reference register's: 294.4 ps at the fast
corner), and the front ends' input registers are clocked among the latest
(`u_fe_b/in_onehot[23]` at 392.0 ps), so the port paths need about 100 ps
of delay at the fast corner, which costs 2.5 times as much at the slow one:

```
Startpoint: a_req_addr[2] (input port clocked by clk)      [P14's saved tree read again, before repair, fast corner]
 294.4  294.4   clock network delay (propagated)
   0.0  294.4 v input external delay
  10.6  305.7 v input12937/Y (BUFx2_ASAP7_75t_L)
  11.5  317.2 v u_fe_a/_09533_/Y (AO21x1_ASAP7_75t_L)
 408.8  408.8   clock network delay (propagated)             [capture, u_fe_a/in_bank[0]]
       -103.3   slack (VIOLATED)
```

At the slow corner the tree's leaves of clk arrive from 519.7 to 682.0 ps,
and the top's registers' mean is 592.6 ps; the slices' registers at 568.7
to 588.0 ps.

P15 takes P14's placement and stitched database through the tree stage of
9d28b33 (seven threads on cores 8 to 14, run by hand with the flow's
variables, `CLOCK_BALANCE_PERCENTILE=0.97`): after the tree, each leaf net
of clk whose registers arrive more than 10 ps before the 97th percentile of
the registers' arrivals (641.2 ps) gets a buffer after its driver, pass by
pass (`flow/lds/balance.tcl`): 1,950 buffers in six passes, 183 s.

| Step | P14 | P15 (balanced) |
|---|---|---|
| Tree, before repair | -191.1 ps; hold -104.2 / -83.0 ps | -176.1 ps; hold -81.8 / -68.7 ps |
| Register pins under 10 ps of hold slack, before repair (tree databases read again) | 4,312 D and 6,295 SI pins | 2,331 D and 8,206 SI pins |
| Setup repair, 600 iterations | -46.4 ps (1,357 s) | -62.8 ps (1,494 s) |
| Pin repair, then the resizer | -116.1 ps; hold +10.1 / +5.8 ps | -61.1 ps; hold +4.8 / +6.1 ps |
| Hold cells | 13,966, 7.9% of cell area | 12,404, 6.6% |
| Registers' mean arrival, slow / fast | 592.6 / 325.0 ps | 641.8 / 349.7 ps |
| Slices' registers, slow | 568.7 to 588.0 ps | 634.3 to 655.3 ps |
| Electrical violations | 61 | 41 |
| SLVT share of cells | 7.5% | 7.9% |

With the tree balanced, hold repair costs no setup, and the worst path is
the old beat register's own placement path again
(`u_fe_b/old_pending[0]` into `old_bank[22]`, -61.1 ps, 28 hops over
580 um). The balancing moved the scan links' hold failures from the
functional inputs to SI pins, which take delay cells freely.

### P14's global route

`grt.tcl` on P14d's tree took 1,756 s (pin access 241 s, routing 1,351 s).
Overflow 318 after 12 overflow iterations (M6 193, M7 81, M5 16, M2 13, M4
13, M3 2), against 1,258 on P9 and 487 on P6, still in the corridor at the
bus edges of the two inner columns
([picture](lds_grt_congestion.png), 117 overflowing gcells). On the routes:
setup -149.0 ps (`b_req_valid` into `u_fe_b/in_data[171]`, TNS -53,268.8 ps),
hold -94.0 ps (slow) and -83.8 ps (fast), 3,270 electrical violations. The
routed clock nets put half B's slice pins 60 ps after half A's (489 against
424 to 433 ps at the slow corner).

### P14's detailed route, fill, final and GDS

The detailed route (`route.tcl`, `ROUTE_ITERATIONS=1 ROUTE_ALLOW_MARKERS=1`:
the initial pass and one optimization pass) took 2,216 s at 14.3 GB and
left 16,859 markers; fill took 104 s, the final stage 323 s and the GDS
22 s. Of the markers, 12,665 lie in the front ends' strips (x under 37 um:
6,601; over 494 um: 6,064), where the cells fill 66% of the rows, and 193
in the corridor east of the spine; by layer, M2 holds 8,493, M3 2,958, M4
2,422:

| Type | Markers |
|---|---|
| End-of-line keep-out (Lef58EolKeepOut) | 8,854 |
| Short | 2,694 |
| End-of-line spacing | 1,944 |
| Metal spacing | 1,843 |
| Cut spacing table | 927 |
| Recheck, cut short, corner spacing | 597 |

The flow's final stage on the extracted routes: setup -174.6 ps at the
slow corner, hold -120.6 ps (slow) and -114.2 ps (fast), 7,748 electrical
violations; no repair ran after the tree's. The worst setup paths are the
far crossbar's `far_hit` into half A's slices, then the core ports into
the input registers:

```
    slack levels  startpoint                                                   endpoint
   -174.6     15  u_xbar_ba/far_hit[9]$_SDFF_PN0_/QN                           u_slice_a1/far_hit[3]
   -171.5     15  u_xbar_ba/far_hit[4]$_SDFF_PN0_/QN                           u_slice_a0/far_hit[4]
   -155.9      9  b_req_valid                                                  u_fe_b/in_row[28]$_DFFE_PP_/D
```

On the extracted routes the slices' registers are clocked at 657.1 to
667.5 ps (half A) and 737.4 to 746.4 ps (half B) at the slow corner, against
the top registers' mean of 667.3 ps (83.3 to 843.6 ps). `scripts/cell_mix.tcl`
on the final database: SLVT 7.54% of 87,185 cells, hold cells 7.88% of cell
area (13,966 cells, 1,009.1 um2), both within their limits.

![P14 routed](lds_p14_routed.png)

![P14 placed](lds_p14_placed.png)

### P14's sign-off

`signoff run signoff/lds.toml -j 8 --record --out build/signoff/lds_p14`
(cores 0 to 7, about 47 minutes) gave SIGNOFF FAIL with 20 checks passed;
its figures are the top's rows of `runs/signoff.csv`. Passed: lock, size,
design, bench (16 of 16), coverage, crossings, placement, equivalence
(`scan_en` held at 0), RTL comparison, gate simulation (24 of 24), grid,
power (402.8 mW), macros, parasitics, corners, mutants, exceptions,
constrained, SDC and goals. Open in `signoff/pending`:

| Check | P14 |
|---|---|
| slack | setup -222.2 ps at SS (`b_req_valid` into `u_fe_b/in_row[28]`, 1,851 of 30,320 endpoints), -0.2 ps at TT; output setup -30.3 ps (`u_slice_b0/scan_out[1]` to `scan_out[24]`); hold -120.6 ps at SS, -105.1 ps at TT, -114.2 ps at FF (1,759 endpoints) |
| electrical | 7,744 pins over 150 ps at SS, worst 494 ps (`u_fe_a` beat buffer data gates) |
| clocks | port-register skew 128.2 ps at SS against 45.5 ps; clock slew 89.7 ps at TT on 92 pins |
| ir | VDD 1.988% (pass), VSS 2.336% against 2% |
| drc | 1,234 errors in 16 of 19 deck rules |
| routing | 16,378 violations in 36 of 40 rule items |
| lvs | 1,219 shorts |

Failed and since mended: structure, on the 24 byte-select address bits that
no logic reads (now under [[allow]] with the interface's reason; `--only
structure` passes, 7 of 7), and the pending rows for levels and record,
which passed and were removed. The own scripts on P14: `scripts/cell_mix.tcl`
passes (above); `scripts/scan_shift.sh lds` shifts all 32 chains (397 s);
`scripts/flat_timing.sh` passes 29 of 32 checks and fails setup in func at
the slow corner (-367.4 ps, `b_req_valid` into `u_fe_b/in_row[28]`, where
sign-off reads -222.2 ps; the difference is not traced) and hold at the fast
corner in both modes (-114.2 ps, as sign-off).

### The top's B0 stepping on P14, stopped by its allowance

`make -C flow/lds eco STEPPING=B0 CPUS=8-14 THREADS=7 CLOCK_LAYERS=M5-M7
ROUTE_ITERATIONS=1` on P14's filled database and the slices' B0 views
(`build/lds_slice_b0`): with B0's constraints A0's routes read -176.9 ps
of setup, hold -125.6 ps (slow) and -119.2 ps (fast), and 55,702
electrical violations against B0's 110 ps transition limit. B0 may add or
resize 2,615 cells (3% of 87,193). `repair_design` resized 2,973 cells and
added 11,532 buffers on 7,253 nets; hold repair then stopped at its cap of
2% buffers (RSZ-0060) after 2,149 cells, with 4,606 endpoints failing and
-100.0 ps left. The ECO cannot mend this A0 within B0's allowance: A0 must
end with hold met and a transition margin on its routes, as the slice's
does (25% at its global route), before B0 can be a small patch.

### P15's global route

`grt.tcl` on P15's tree (seven threads) took 1,219 s of routing after 313 s
of pin access: overflow 372 (M6 217, M7 111), setup -240.4 ps and hold
-120.4 / -100.4 ps, 3,234 electrical violations, against P14's -149.0 ps
and -94.0 / -83.8 ps. The routed clock nets undid the balance: half A's
outer slices' pins arrive at 530.6 and 531.4 ps, half B's at 458.3 to
461.5 ps, and the top registers' mean is 703.6 ps (slow), so the far
crossbar's `far_hit` into half B's slices leads (-240.4 ps, 11 levels).
The balancing is judged on estimated clock wires, and the routes do not
keep it; the flow leaves it off (`CLOCK_BALANCE_PERCENTILE=0`). P15 was not
routed further.

## Placement P16: front-end strips sized at 50% (71e7585)

P14's detailed route left 12,665 of its 16,859 markers in the front ends'
strips, which its placement filled to 66% (sized at 60%). P16 is P14's
netlist placed with `STRIP_UTIL=0.50`, eight threads on cores 0 to 7:

    make -C flow/lds place SLICE_VIEWS=$PWD/build/lds_slice CPUS=0-7 THREADS=8 BUILD=$PWD/build/lds_p16 STRIP_UTIL=0.50

| | P14 (60%) | P16 (50%) |
|---|---|---|
| Strip width | 36.504 um | 43.578 um (43.6 after placement) |
| Die | 530.982 x 199.800 um, 2.66 | 545.184 x 199.800 um, 2.73 |
| Strips filled after placement | 66.2% / 66.1% | 55.5% / 55.8% |
| Placed setup, slow, ideal clocks | -50.0 ps, TNS -17,466.3 ps over 743 endpoints | -24.1 ps, TNS -3,596.7 ps over 395 endpoints |
| Hold, fast | +4.2 ps | +4.6 ps |
| Placement time | 541 s | 617 s |

```
   slack      from        to  wire_um   hop_um   hops  startpoint -> endpoint
   -24.1 u_xbar_ba       top    418.7     56.3     19  u_xbar_ba/far_hit[10]$_SDFF_PN0_/QN -> u_slice_a1/far_hit[4]
   -23.6    u_fe_a    u_fe_a    184.2     57.4     21  u_fe_a/old_pending[2]$_SDFF_PN0_/QN -> u_fe_a/stall_n[24]$_SDFF_PN1_/D
```

The flow now sizes the strips at 50%, and the top's outline is fixed at
545.184 x 199.800 um.

P16's scan stitching and tree stage (flow of 57f23bc, `make -C flow/lds cts
... BUILD=$PWD/build/lds_p16 STRIP_UTIL=0.50 CLOCK_LAYERS=M5-M7`, eight
threads) took 1,902 s. The slices' registers and the top's are balanced
(573.4 to 576.7 ps against a mean of 575.3 ps at the slow corner), but
before repair setup read -478.1 ps (-86.4 ps at the fast corner), setup
repair stopped at -251.5 ps on a clone of the far crossbar's return gate,
and after hold repair, `repair_design` and legalization the stage ended at
-206.0 ps with hold +10.9 / +5.9 ps, hold cells 6.4% of cell area, SLVT
7.5%, 168 electrical violations. The worst paths now run from `rst_n` to
the far crossbars' clock-gate enables across the die:

```
   slack      from        to  wire_um   hop_um   hops  startpoint -> endpoint
  -206.0      port clone_1_u_xbar_ab    657.0     86.2     14  rst_n -> clone_1_u_xbar_ab/ret_gate/gate/ENA
  -147.8      port u_xbar_ab    638.2     90.2     13  rst_n -> u_xbar_ab/lanes_gate/gate/ENA
   -99.8    u_fe_b    u_fe_b    147.5     30.7     20  u_fe_b/old_pending[2]$_SDFF_PN0_/QN -> u_fe_b/old_onehot[118]$_DFFE_PP_/D
   -99.3      port    u_fe_a     49.0     16.9     10  a_req_valid -> u_fe_a/in_bank[1]$_DFFE_PP_/D
```

So the wider strips ease placement but, on this run, leave the tree stage
90 ps worse than P14's (-116.1 ps), on `rst_n`'s 640 to 660 um paths to the
crossbars' gate enables, which P14 did not show. P16 was not routed.

## Run P17: far clock gates moved to their registers (71e7585)

P16's worst paths after the tree ran from `rst_n` to the enables of the far
crossbar `u_xbar_ab`'s two clock gates, which global placement had put 264 um
west of their registers, in the west front end's strip (P14: 32 and 46 um).
The tree builder cloned the return gate for the registers in the spine, and
`rst_n` reached the clone over 657 um through the original's enable gate.
Placement now moves a top clock gate that lies more than 100 um
(`GATE_MOVE_DISTANCE`) from its registers' mean place there, with its enable
gate, before `repair_design` (1df9c38). P17 is P16's netlist (RTL 71e7585)
placed again with it, from P16's floorplan and grid, eight threads on cores
0 to 7:

    make -C flow/lds cts SLICE_VIEWS=$PWD/build/lds_slice CPUS=0-7 THREADS=8 BUILD=$PWD/build/lds_p17

```
place: clock gate u_xbar_ab/lanes_gate/gate and 1 enable cell(s) moved 264.3 um to its 268 registers at 274.5 100.0 um
place: clock gate u_xbar_ab/ret_gate/gate and 1 enable cell(s) moved 264.3 um to its 198 registers at 268.3 103.8 um
```

P17b is P17's stitched placement with the tree's leaves balanced to the 97th
percentile of the registers' arrivals (`CLOCK_BALANCE_PERCENTILE=0.97`,
1,971 buffers), seven threads on cores 8 to 14.

| | P16 | P17 | P17b |
|---|---|---|---|
| Placed setup, slow, ideal clocks | -24.1 ps, TNS -3,596.7 ps (395) | -16.2 ps, TNS -219.8 ps (114) | (P17's) |
| Tree stage, before repair | -478.1 ps | -155.1 ps, hold -109.5 / -84.2 ps | -205.8 ps, hold -77.6 / -54.4 ps |
| After setup repair (600 iterations) | -251.5 ps | -84.7 ps | -48.6 ps |
| After hold repair, legalized | -206.0 ps, hold +10.9 / +5.9 ps | -132.0 ps, hold +11.8 / +4.2 ps | -105.8 ps, hold +9.1 / +5.4 ps |
| Top registers' clock, slow (mean, max) | 575.3 ps | 573.0, 639.6 ps | 624.2, 648.7 ps |
| Hold cells | 6.4% of cell area | 6.7% | 6.4% |
| Tree stage time | 1,902 s | 1,807 s | 2,314 s |

In both trees hold repair took about 50 ps of setup from the core ports'
paths into the front ends' input registers (`b_req_valid` to
`u_fe_b/in_row[26]` in P17b): delay at the registers' pins alone
(`repair_hold_at_pins`) mended none of the fast corner's worst misses, and
the resizer's repair of the rest put delay where setup paid for it.

### Global route of P17b, and its clock repair

`make -C flow/lds grt ... BUILD=$PWD/build/lds_p17b`, eight threads on cores
0 to 7. The global route took 1,075 to 1,189 s in each attempt and ended
with 145 of overflow (M6 87, M7 35, M4 13; P14: 318, P17: 177). On its
routes, before any repair:

| | Setup, slow | Hold, slow / fast | Top registers' clock, slow: mean, max | Slices' clock, slow (pin + 221.0 ps inside) |
|---|---|---|---|---|
| P17 | -190.6 ps | -61.7 / -86.9 ps | 647.9, 724.5 ps | 719.9 to 789.6 ps |
| P17b | -135.3 ps | -74.7 / -69.8 ps | 700.2, 799.5 ps | 699.9 to 798.9 ps |

The routes slow the clock against the tree stage's estimate (P17b: the
registers' mean from 624.2 to 700.2 ps), unevenly, and they slow the
slices most: half A's slices by up to 165 ps. On run P14's global route,
where half B's slices were 65 ps late, a session of its own found the cause
on one net: the leaf buffer (BUFx8) that drives half B's four slice clock
buffers saw 26.6 fF on placement wires and 60.4 fF on the route, 106.5 ps of
slew at the slice buffers' inputs, and 146 to 149 ps through them.

`flow/lds/clock_slew.tcl` sizes up each clock driver whose net has a load
over 60 ps at the slow corner, round by round, and (where allowed) splits a
net whose driver is at the top of its ladder and puts a buffer ahead of each
slice clocked more than 10 ps before the registers' mean. Three ways of
running it on the route were tried:

1. On P14's global route, in a session of its own, each round legalized and
   routed again (that session's incremental routes had no routes of the
   stage in memory): slices 677.0 to 700.5 ps against a mean of 684.8 ps,
   hold -41.5 / -42.6 ps (from -94.0 / -83.8 ps), setup -191.4 ps (from
   -149.0 ps: `u_xbar_ab/far_hit` into half B's slices, launched from a leaf
   behind two wire buffers at 761.7 ps), 17 register clock pins over 60 ps.
2. In P17b's stage, rounds on the routed estimate inside one incremental
   route, which then routed the changed nets: estimated, mean 675.8 ps,
   slices 666.9 to 697.7 ps, hold -22.4 / -27.3 ps; routed, mean 777.8 ps,
   max 910.0 ps, slices 833.1 to 991.6 ps, setup -268.1 ps, hold -151.2 /
   -167.0 ps. The incremental route rerouted the nets of the 274 drivers that
   the eight rounds sized or split after all the others, around them. Each
   incremental route took about
   nine minutes (628 s for this step), and a bare `-end_incremental` (50
   congestion iterations, overflow not allowed) over 13 minutes. Stopped.
3. In P17b's stage, sizing only, outside any incremental route, the drivers
   held in place, so that the clock nets keep their routes (ef485e5): in
   five rounds 231 drivers sized up, 21 nets left over 60 ps (worst
   130.2 ps) at the top of their ladders, mean 679.9 ps, max 752.7 ps,
   slices 661.7 to 759.0 ps, setup -139.4 ps, hold -77.7 / -80.1 ps.

After the sizing (3), P17b's repair round started: its `repair_design`
(slew and capacitance at a 30% margin) sat on its first progress line,
90,456 nets remaining, for 38 minutes, and the stage was stopped there. The
repair round is off by default since (`GRT_REPAIR_ROUNDS=0`, as on P14), and
P17b has no repaired global route and no detailed route.

Where half A's slices lose their time on P17b's route (before the sizing,
slow corner, `u_slice_a0` against `u_slice_b2`): the trunk to half A's leaf
takes 366.7 ps against half B's 285.1 ps (`clkbuf_1_0_2_clk` 82.2 ps and
`clkbuf_2_0_0_clk` 77.6 ps on long nets); each half's leaf buffer (BUFx8)
drives its four slice clock buffers over 46 to 48 fF, with 86 to 88 ps of
slew, and 70 to 86 ps through the slice buffer; and the tree stage's leaf
balancing had put two BUFx4 after each slice's clock buffer (about 66 ps),
sized for the tree stage's earlier estimate of the slices' pins.

Pictures: `lds_p17b_cts.png` (P17b after the tree stage, shaded by cell
density) and `lds_p17b_grt_congestion.png` (P17b's global route before
repair: 63 overflowing gcells over the slices, at the corridor's mouths by
the inner columns' bus edges and at half B's east column).

A first attempt at 2 stopped in `repair_design` with EST-0104 (inconsistent
parasitics state); trials on the slice's global route showed that any
swapped driver (by `replace_cell` or `swapMaster`) leaves that state, and
that a placement estimate before the routed one clears it.

### P17b's detailed route, stopped at fill

`make -C flow/lds route SLICE_VIEWS=$PWD/build/lds_slice` on P17b's tree
(5_cts.odb of 3ed3173's record; global route at 49d116c's flow with clock
sizing, no repair round), `ROUTE_ITERATIONS=4` (five passes), eight threads
on cores 0 to 7. The global route repeated last session's figures exactly
(-135.3 ps and hold -74.7 / -69.8 ps before, -139.4 ps and -77.7 / -80.1 ps
after the clock sizing; 2,958 electrical violations). The detailed route
took 3,063 s at 14.0 GB; its passes left 47,282, 14,003, 12,595, 1,723 and
896 markers (P14's two passes: 53,320 and 16,859). Of the 896: 312 shorts,
259 end-of-line keep-outs, 136 metal spacing, 96 cut spacing, 73 end-of-line
spacing, 20 cut shorts; by layer M7 257, M2 145, M6 107, M3 94, V6 87, M5 83;
306 in the east strip (x over 500 um), 60 in the west strip (x under 45 um),
the rest between; 69 name a slice.

The fill stage's placement check then failed: 142 overlaps and 2 cells off
their rows. The 231 clock drivers that the global route had sized up
(`swapMaster`, held FIRM) had grown over their neighbours, and nothing had
legalized them. The global route now legalizes after the sizing, in an
incremental route, and checks legality before it writes (c2f4ea5). On
P17c (below) that legalization still left four sized drivers over tap cells
or each other, and since the sizing had worsened both setup and hold on
P17b, it is off by default (`CLOCK_SLEW_LIMIT=0`, b99949b).

### Transitions against B0's limit, and the tree's margin (P18)

On P17b's global route (`estimate_parasitics -global_routing` on its routed
database, B0's constraints), 52,074 pins were over 110 ps at the slow
corner, and 43,213 on placement wires. The global route's violators read,
on placement wires, 106.7 ps at their tenth percentile and 121.1 ps at their
median: the tree stage's last `repair_design`, with no margin, had repaired
to A0's 150 ps only. B0 may change 3% of the cells, so the tree stage now
repairs with a margin (`TREE_SLEW_MARGIN=30`, 105 ps; 2deb9cb).

Placement P18 is P17b's tree taken up from its saved setup repair
(`TREE_RESUME=1`, four threads on cores 8 to 11, 512 s) with that margin:
setup -109.3 ps (P17b -105.8 ps), hold +9.3 / -2.8 ps (P17b +9.1 / +5.4 ps),
112 pins over 150 ps, design area 87,655 um2 (P17b 86,999 um2).

P18's global route (seven threads, cores 8 to 14; global route 1,254 s):
setup -253.4 ps and hold -76.1 / -66.9 ps before repair, TNS -66,518 ps
(P17b -49,419 ps after its sizing). This time half B's slices came late
(slow corner: 863.9 to 870.8 ps against half A's 790.0 to 791.9 ps and the
top registers' mean of 709.7 ps), and the worst path is half B's
`u_slice_b0/scan_out` to `scan_out[24]` (-253.4 ps), then `b_req_valid`
into `u_fe_b/in_row` (-171.1 ps). After the clock sizing: -239.0 ps, hold
-91.6 / -87.9 ps.

The clock nets' routes explain the spread. On P18's global route (guide
length summed as the longer side of each guide box, which counts a net's
boxes on every layer it uses, so an upper bound):

| Net | Guide | Half-perimeter | Slew at its loads |
|---|---|---|---|
| half A's leaf to its four slice buffers (`clknet_leaf_4_clk`) | 222.3 um | 119.4 um | 93.5 to 95.8 ps |
| half B's leaf to its four slice buffers (`clknet_leaf_27_clk`) | 422.4 um | 119.1 um | 262.9 to 276.7 ps |
| `clknet_2_0_0_clk`, `clknet_2_3_0_clk` | 233.7, 243.4 um | 60.9, 54.9 um | 132.8, 142.8 ps |
| `clknet_1_0_1_clk`, `clknet_1_1_1_clk` | 169.9, 179.0 um | 45.3, 45.4 um | 91.4, 89.6 ps |

The same tree routed with its clocks on M2 to M7 (`CLOCK_LAYERS=M2-M7`,
1,790 s) came out worse: registers' mean 745.8 ps, slices 885.8 to
946.1 ps, setup -300.7 ps, hold -73.3 / -121.8 ps, 1,226 electrical
violations.

Trial P19 builds P17b's placement's tree with a buffer at least every 60 um
of wire (`CTS_BUF_DISTANCE=60`, f84af7d; seven threads on cores 8 to 14,
2,131 s). Its tree stage ended at -110.5 ps, hold +7.2 / -10.9 ps, with the
registers' mean clock arrival at 607.7 ps and the slices at 618.3 to
619.7 ps; 1,596 clock cells (P18: 1,606), 111 pins over 150 ps. On its
global route (1,178 s) the registers' mean came to 743.6 ps (+135.9 ps),
half A's slices to 817.6 to 821.9 ps and half B's to 863.2 to 875.5 ps;
setup -210.0 ps, hold -88.8 / -90.5 ps before repair. P19's global route
still sized the clock drivers (`CLOCK_SLEW_LIMIT=60`, the setting when it
started), and its legalization needed the second pass with the sized
drivers freed, after which the placement was legal: setup -186.1 ps, hold
-75.5 / -93.6 ps, 1,247 pins over 150 ps (2,201.9 s in all). The buffer distance does not keep
the routed clock in line. The route adds about 70 to 140 ps to the tree
stage's estimate, unevenly between the halves, whichever tree it routes;
the next step is to see why the router takes such detours with the clock
nets (their order against the signal nets, and the overflow on M6 and M7
over the slices, where the clock nets have only those two layers).

### Repair on the global route

A profile (`perf`) of `repair_design` inside the incremental route of
P17b's global route, with no congestion iterations, found nearly all the
time in FastRoute (`FastRouteCore::run`, `getOverflow2Dmaze`, the congestion
history): each change reroutes its nets before the next timing query, and
each reroute goes over the whole grid. It got through about 1,000 of the
90,456 drivers a minute (90 minutes for one pass; stopped). The global
route's repair round is now hold repair at the pins only, its delay cells
inserted a pass at a time (2deb9cb). On P18 its first pass chose 8,313 pins
(344 left to the resizer), and inserting them in the incremental route ended
OpenROAD with a floating-point exception (exit status 136); the round is off
by default (24f54fc).

The B0 ECO (`eco.tcl`) therefore repairs on A0's extracted routes outside any
incremental route and then routes every net globally and in detail again.
On P14's filled database (`make -C flow/lds eco STEPPING=B0
A0_BUILD=build/lds_p14 BUILD=build/lds_b0_p14`, seven threads, 802 s to the
stop): `repair_design` at a 5% margin found 6,900 slew violations, resized
2,569 cells and added 10,652 buffers on 6,879 nets; hold repair found 4,556
endpoints and stopped at its 2% cap after 2,133 buffers (RSZ-0060), against
an allowance of 2,615 cells. As on P14's first trial, this A0 cannot be
mended within B0's allowance.

### Run P17c: P17b's tree routed, filled and streamed

P17c is P17b's tree (RTL 71e7585, placement P17, tree of 3ed3173's record)
through the flow at b99949b (final stage at 3cf3583): global route without the clock sizing or the
repair round, five detailed passes, fill, final and GDS, eight threads on
cores 0 to 7 (final and GDS on 0 to 14):

    make -C flow/lds route SLICE_VIEWS=$PWD/build/lds_slice -o <build>/lds/4_1_scan.odb -o <build>/lds/5_cts.odb
    make -C flow/lds gds SLICE_VIEWS=$PWD/build/lds_slice CPUS=0-14 THREADS=8 -o ... (the stages above)

The tree stage was built at 3ed3173's flow, before the tree's transition
margin (`TREE_SLEW_MARGIN`): a rebuild at this commit gives P18's tree
instead.

| Stage | Figure |
|---|---|
| Global route | 1,375 s; overflow 145 (M6 87, M7 35, M4 13, M5 7, M2 3); setup -135.3 ps, hold -74.7 / -69.8 ps; 2,964 electrical violations; placement legal |
| Detailed route | 3,096 s, 13.8 GB; passes left 47,572, 14,263, 12,266, 1,586 and 892 markers (P14: 16,859 after two) |
| Markers | 297 shorts, 295 end-of-line keep-outs, 105 metal spacing, 100 cut spacing, 82 end-of-line spacing, 13 cut shorts; M7 229, M2 144, M6 112, M5 106, M3 97, M4 91; 156 in the west strip, 184 in the east strip, 552 between |
| Fill | 110 s |
| Final, extracted | setup -166.4 ps (P14 -174.6 ps), hold -121.7 / -94.7 ps (P14 -120.6 / -114.2 ps), 6,762 electrical violations (P14 7,748), after 1,970 nets were renamed apart from instances (3cf3583) |
| Clock, slow corner | registers 84.8 to 821.0 ps, mean 714.6 ps; half A's slices 811.2 to 840.9 ps, half B's 716.1 to 745.2 ps |

![P17c routed](lds_p17c_routed.png)

![P17c global route congestion](lds_p17c_grt_congestion.png)

The first sign-off attempt stopped in its netlist reader: the tree's leaf
balancing had named its buffers and their nets alike, and
`clock_balance35279` was both a wire and a cell in `final.v`. The final
stage now renames such nets (1,970 on P17c) and `balance.tcl` names them
apart (3cf3583). The final stage's shift timing warns 56 times that a net of
the SPEF (such as `clone_1_u_xbar_ab/ret_gate/gate`) is not in the design
(STA-1650), before and after the renaming; P14's did not. Not traced.

### P17c's sign-off

`signoff run signoff/lds.toml -j 12 --record --out build/signoff/lds_p17c`
(cores 0 to 13, 2,120 s) gave SIGNOFF OPEN with 22 checks passed; its figures are the top's rows of
`runs/signoff.csv`. Passed: lock, size, structure, coverage, bench (16 of
16), crossings, design, equivalence, placement, RTL comparison, gate
simulation (24 of 24), grid, mutants, macros, parasitics, corners, power,
constrained, exceptions, SDC, levels and goals. Open in `signoff/pending`:

| Check | P17c | P14 |
|---|---|---|
| slack | setup -166.4 ps at SS (`u_fe_a/u_merge/far_refused_q[5]` into `u_fe_a/old_onehot[32]`, 1,507 of 30,321 endpoints); output setup -97.0 ps (`u_slice_a1/scan_out[0]` to `scan_out[2]`); hold -121.7 ps at SS, -104.3 ps at TT, -94.7 ps at FF (4,917 endpoints) | -222.2 ps; -30.3 ps; -120.6 / -105.1 / -114.2 ps |
| electrical | 6,762 pins over 150 ps at SS (1,364 TT, 866 FF), worst 714.7 ps (`u_fe_a` beat buffer data gates) | 7,744, worst 494 ps |
| clocks | port-register skew 102.4 ps at SS against 45.5 ps (300 of 1,576); clock slew 123.0 ps at TT on 611 of 12,874 pins | 128.2 ps; 89.7 ps on 92 pins |
| ir | VDD 2.645%, VSS 2.688% (west strip) against 2% | 1.988%, 2.336% |
| drc | 139 errors in 11 of 14 deck rules (50 V6.S.1-2-3) | 1,234 in 16 of 19 |
| lvs | 135 shorts | 1,219 |
| routing | 893 violations in 31 of 35 rule items (150 shorts on M7, 90 end-of-line keep-outs on M2) | 16,378 in 36 of 40 items |

The clock slew check is worse than P14's because the global route's clock
sizing is now off (b99949b), and the drop's worst cell moved into the west
strip with the new route.

## Run P20: the top at the RTL of caf8854 from an empty build folder

The machine was replaced again, with an empty build folder. The RTL changed
at caf8854: after a register reset the mode control goes on loading the
requested mode from the applied mode until `rst_n` has been seen high, so
that a `reg_rst_n` released before `clk` runs cannot leave the block in
paired mode (LDS interface, Resets). That adds five `reg_clk` flops (two
synchronizer stages for `rst_n`, a two-bit count and the loaded flag) and a
synchronizer into `clk`, in the spine. P20 is the top from synthesis, eight
threads on cores 0 to 7, on the slice rebuilt at the same time
(`lds_slice_s14`):

    make -C flow/lds synth CPUS=8-14 THREADS=8
    make -C flow/lds gds SLICE_VIEWS=$PWD/build/lds_slice CPUS=0-7 THREADS=8

On this machine synthesis gave the front end 4,251 um2 of cells, which the
floorplan turned into strips of 43.686 um and a die of 545.400 um, off the
outline fixed at RTL freeze. The first start was stopped in placement, and
the strips are now held at 43.578 um (`STRIP_WIDTH`, 49fce3b), which the
front end fills to 50.1% of its rows. The die is 545.184 x 199.800 um again.
The flow is that of 49fce3b throughout, with the tree's transition margin of
30% (the flow's default since 2deb9cb), so the tree is built as P18's was,
not as P17c's.

| Stage | P20 | P17c (P17, P17b) |
|---|---|---|
| Placement | 623 s; setup -11.9 ps, TNS -362.0 ps over 108 endpoints; hold met | -16.2 ps, TNS -219.8 ps (114) |
| Scan | 15 `clk` chains of 12,863 flops, one `reg_clk` chain of 18 (13 before the RTL change) | 12,861 and 13 |
| Tree stage | 1,849 s; 2,419 leaf buffers in six passes; -285.9 ps before repair, -87.6 ps after setup repair, 12,433 delay cells at pins plus 514 by the resizer and 1,181 after legalization; ends at -87.8 ps, hold -2.8 / -13.4 ps, 225 electrical violations | -105.8 ps, hold met |
| Clock after the tree, slow | top registers' mean 650.8 ps; slices 639.7 to 664.1 ps | 700.2 ps mean |
| Global route | 1,625 s; overflow 727 (M7 336, M6 258, M4 55, M5 42, M2 36); setup -181.1 ps (`u_xbar_ab/far_hit[5]` into `u_slice_b0`, then `rst_n` into the far crossbar's clock-gate enable and into `u_fe_a`), TNS -64,826 ps; hold -41.0 / -48.6 ps; 1,092 electrical violations | overflow 145; -135.3 ps; hold -74.7 / -69.8 ps |
| Clock on the global route, slow | top registers' mean 710.8 ps (+60 ps on the tree's estimate); half A's slices 682.1 to 703.1 ps, half B's 735.0 to 781.6 ps | half A late |

![P20 global route congestion](lds_p20_grt_congestion.png)

The overflow lies where it did on P14 and P17c, in the corridor at the bus
edges of the inner columns, heavier in half B, whose slices the routed
clock reaches late. As on P18 (the same tree settings), half B comes late;
on P17c, half A did.

| Stage | P20 | P17c |
|---|---|---|
| Detailed route | 4,043 s, 14.2 GB; passes left 50,613, 17,197, 15,477, 4,636 and 3,928 markers | 3,096 s; 892 after five passes |
| Markers | 1,539 shorts (948 on M7, 277 on M6, 110 on V6), 1,080 end-of-line keep-outs, 544 cut spacings (490 on V6), 453 metal spacings, 312 end-of-line spacings; by layer M7 1,649, M6 784, V6 600, M5 325 | 297 shorts, 295 end-of-line keep-outs; M7 229 |
| Fill, final, GDS | 143 s, 430 s (extraction 172 s), 25 s | 110 s, final and GDS |
| Final, extracted | setup -241.9 ps (`u_xbar_ab/far_hit[5]` into `u_slice_b0`: launched at 741.3 ps, 735 ps through 18 repeaters on its route); hold -60.7 / -65.5 ps; 1,914 electrical violations | -166.4 ps; hold -121.7 / -94.7 ps; 6,762 |
| Clock, slow corner | top registers 84.1 to 823.5 ps, mean 717.4 ps; half A's slices 696.1 to 716.1 ps, half B's 737.0 to 798.9 ps | mean 714.6 ps; half A 811.2 to 840.9, half B 716.1 to 745.2 ps |

![P20 routed](lds_p20_routed.png)

The tree's transition margin shows on the routes: 1,914 pins over the limit
against P17c's 6,762, and hold is 61 ps short against 122 ps. Setup is worse,
on the far crossbar's `far_hit` paths into half B's outer slices and on
`rst_n` into the far crossbar's clock-gate enable and the front ends, and the
detailed route left four times P17c's markers, mostly on M6 and M7 where
the global route overflowed. The final stage's shift timing warned 42 times
that a SPEF net is not in the design (STA-1650), as on P17c (56); not traced.

### P20's sign-off

`signoff run signoff/lds.toml -j 12 --record --out build/signoff/lds_p20`
(cores 0 to 13, 3,232 s) gave SIGNOFF OPEN with 22 checks passed; its
figures are now the top's rows of `runs/signoff.csv`. Passed: lock, size,
structure, design, bench (16 of 16, the `power_up` run among them),
coverage, placement, crossings (7 of 7, the two new synchronizers among
them), equivalence, grid, gate simulation (24 of 24), RTL comparison,
mutants, macros, power (406.8 mW), parasitics, corners, constrained,
exceptions, SDC, levels and goals. Open in `signoff/pending`:

| Check | P20 | P17c |
|---|---|---|
| slack | setup -241.9 ps at SS (`u_xbar_ab/far_hit[5]` into `u_slice_b0`, 1,379 of 30,336 endpoints), -11.0 ps at TT; output setup -107.0 ps (`scan_out[22]`); hold -60.7 ps at SS, -54.1 ps at TT, -65.5 ps at FF (1,706 endpoints) | -166.4 ps; -97.0 ps; -121.7 / -104.3 / -94.7 ps (4,917) |
| electrical | 1,914 pins over 150 ps at SS (921 TT, 648 FF), worst 962.4 ps (`u_fe_a` beat buffer data gates) | 6,762, worst 714.7 ps |
| clocks | port-register skew 101.6 ps at SS (16 of 1,576 over); clock slew 109.7 ps at TT on 486 of 12,881 pins | 102.4 ps (300 over); 123.0 ps on 611 |
| ir | VDD 2.874% (west strip), VSS 2.970% (half A's corridor) against 2% | 2.645%, 2.688% |
| drc | 639 errors in 13 of 16 deck rules (294 V6.S.1-2-3, 150 M7.S.2) | 139 in 11 of 14 |
| lvs | 269 shorts | 135 |
| routing | 3,934 violations in 32 of 36 rule items (490 cut spacings on V6) | 893 in 31 of 35 |

Own checks on the same databases: `scripts/cell_mix.tcl` on the final
database gives SLVT 7.64% of 95,697 cells and hold cells 7.01% of cell area
(13,945), both within their limits; `scripts/scan_shift.sh lds` on the
stitched database shifts all 32 chains (489 s). `scripts/flat_timing.sh` was
not run on P20.

P20 is the layout of record because it is the only one at the current RTL.
Against P17c it trades setup and routing for transitions and hold. The
global route's overflow (727 against 145) is the first cause to take up: it
comes with the tree built at the 30% transition margin (P18 had the same
tree settings and ended its global route at -253.4 ps), and the next runs
should judge the tree's margin and the clock routing at the global route.

## Run P21: far crossbars in the spine, and hold repair on the global route (caf8854)

P20's worst paths ran from the far crossbar `u_xbar_ab`'s `far_hit` flops to
half B's slices, 420 to 445 um of wire. Global placement had put all 24 of
them, 36 of the crossbar's 498 flops in all, in the west front end's strip
(x 33 to 41 um), beside their source, and 11 of `u_xbar_ba`'s in the east
strip: each such flop has one fan-in and one fan-out net, so wire length does
not tell the placer where between the two ends to put it. Placement now moves
every far-crossbar cell outside the spine into it, at a random x within the
spine and its own y, before `repair_design` (`XBAR_IN_SPINE=1`, e4d1a60). The
crossbars' clock gates then stay with their registers, and the tree builder
no longer clones them, so the `clone_1_u_xbar_ab` instances, whose names the
SPEF reader did not find (STA-1648 and STA-1650 on P17c and P20), are gone.

The global route's stage now repairs hold on its own routes
(`GRT_HOLD_REROUTE=1`, e4d1a60): it writes the first route's parasitics as
SPEF, reads them back over a placement estimate (so that a change updates
its nets from their Steiner trees; under the global routes' estimate each
`insert_buffer` reroutes its nets over the whole grid), puts delay cells on
the failing data and scan inputs (`repair_hold_at_pins`), lets the resizer
repair the rest, legalizes the new cells around the fixed old ones, and
routes the whole design again. A trial of the same steps on P20's global
route ended in its first `insert_buffer` with a floating-point exception in
`dpl::Opendp::pointOffMacro`; a detailed placement ahead of the repair builds
the legalizer's grid (it moved no cell on P21). Whether the same exception on
P18's incremental repair round had this cause was not checked.

P21 is P20's netlist and floorplan (RTL caf8854) placed again with the
crossbars in the spine, eight threads on cores 0 to 7:

    make -C flow/lds gds SLICE_VIEWS=$PWD/build/lds_slice CPUS=0-7 THREADS=8 BUILD=$PWD/build/lds_p21 -o ...

(the synthesis, floorplan and grid of P20 copied in and held by `-o`). The
global route stage was first run through its first route and the SPEF; its
repair was stopped after ten minutes of per-insertion rerouting (the
placement estimate was then put ahead of the SPEF), and the stage was taken
up from the first route's database and SPEF (`GRT_RESUME=1`), so the figures
of its first route come from `logs/6_1_grt_first.log`.

| Stage | P21 | P20 |
|---|---|---|
| Crossbar cells moved into the spine (253.6 to 291.6 um) | 172 of `u_xbar_ab` (39 flops), 114 of `u_xbar_ba` (15 flops) | none |
| Placement | 499 s; setup -80.7 ps, TNS -5,965.6 ps over 386 endpoints (`u_fe_b/old_pending[1]` into `lane_data_n`, 341 um; `rst_n` into `u_fe_b` over a 280 um hop) | -11.9 ps, TNS -362.0 ps (108) |
| Tree stage | 2,416 s; 1,311 leaf buffers in four passes; -157.1 ps before repair, -41.5 ps after setup repair (1,716 s), 10,091 delay cells at pins, -48.6 ps after `repair_design`, -67.9 ps legalized, 987 more delay cells; ends at -68.0 ps, hold +2.3 / -5.9 ps, 154 electrical violations | -285.9 ps before repair; ends at -87.8 ps, hold -2.8 / -13.4 ps, 225 |
| Clock after the tree, slow | top registers' mean 600.9 ps; slices 592.5 to 595.4 ps | mean 650.8 ps; slices 639.7 to 664.1 ps |
| First global route | 1,234 s; overflow 497 (M7 230, M6 167, M5 41, M2 31, M4 28); setup -161.5 ps, hold -83.4 / -111.8 ps; on its SPEF -152.7 ps, hold -84.9 / -112.0 ps | overflow 727; -181.1 ps, hold -41.0 / -48.6 ps |
| Clock on the first route, slow | top registers' mean 662.5 ps (+61.6 ps); slices 703.4 to 723.0 ps (+110 to +128 ps) | mean 710.8 ps; half A 682.1 to 703.1 ps, half B 735.0 to 781.6 ps |
| Hold repair on the SPEF | 462 s; 3,431 delay cells at pins in three passes (2,610, 720, 101), the resizer 1,900 buffers for 904 endpoints; 6,617 cells in all; setup -212.9 ps, hold +11.8 / -3.9 ps with the new nets unrouted | none |
| Second global route | 1,305 s; overflow 579 (M7 259, M6 206, M5 49, M4 43, M2 20); setup -263.3 ps, TNS -113,215 ps; hold +7.6 / -4.0 ps; 1,032 electrical violations | (one route) TNS -64,826 ps; 1,092 electrical violations |
| Cells after the global route | 98,415 (13,811 um2); hold cells 15,662, 7.8% of cell area; SLVT 7.4% of cells | |

![P21 global route congestion](lds_p21_grt_congestion.png)

The second route's worst paths are the west front end's input register,
from `a_req_valid` (-263.3 ps into `u_fe_a/in_mask[0]`): the resizer's hold
pass put nine BUFx2 in series behind the port's input buffer, about 250 ps at
SS, and a delay cell at the pin adds 111 ps more. A trial in a session of its
own on the same database and SPEF separated the two repairs: the delay cells
at the pins left setup at -152.7 ps (TNS -50,416 ps) and hold at -84.9 /
-108.2 ps, and the resizer's pass then took setup to -212.9 ps (TNS
-93,799 ps) for hold +11.8 / -3.9 ps, although it was given no setup margin
to spend. What the pins cannot take is a clock matter: the fast corner's
worst hold miss before repair (`a_req_mask[0]` into `u_fe_a/in_mask[0]`,
-80.9 ps) is captured 182.5 ps after the leaf buffer `clkbuf_leaf_34_clk_regs`
at FF, whose net's guides lie on M2 (36), M3 (22) and M4 (4) for 86.6 um
against a half-perimeter of 27.0 um, although the clock nets are given M5 to
M7. The clock nets' guides sum to 114,861 um against 49,949 um of
half-perimeter on the first route (an upper bound: the guides at each pin are
counted too); the longest, `clknet_4_3_0_clk_regs`, takes 511.9 um for
288.7 um, and the leaf nets to the slices' clock pins 408.1 and 357.4 um for
119.3 and 118.5 um.

A second trial gave the resizer a setup margin of 100 ps after the same
delay cells at the pins: setup stayed at -152.7 ps, and hold came to
+2.1 ps at SS and -63.9 ps at FF, for 4,391 buffers (RSZ-0064: not all
repaired within the margin). Neither trial was routed again; the flow of
P21 keeps the margin at 0.

| Stage | P21 | P20 |
|---|---|---|
| Detailed route | 4,014 s, 14.3 GB; passes left 47,670, 17,347, 16,497, 4,664 and 3,854 markers | 4,043 s; 50,613 to 3,928 |
| Markers | 1,338 shorts (847 on M7, 245 on M6), 1,137 end-of-line keep-outs (376 on M7, 354 on M6), 510 cut spacings (451 on V6), 465 metal spacings, 324 end-of-line spacings, 80 cut shorts; by layer M7 1,460, M6 790, V6 524, M5 315, M2 284, M4 267 | 1,539 shorts, 1,080 keep-outs; M7 1,649, M6 784, V6 600 |
| Fill, final, GDS | 122 s, 340 s (extraction 140 s), 21 s; no net renamed, no SPEF name unmatched (STA-1648, STA-1650: none) | 143 s, 430 s, 25 s; 42 unmatched names |
| Final, extracted | setup -255.7 ps (`a_req_valid` into `u_fe_a/in_mask[0]`), TNS -117,755 ps; hold +2.4 / -11.8 ps, hold TNS -174.0 ps; 1,955 electrical violations; shift mode setup +20.7 ps, hold -24.4 ps at FF | -241.9 ps; hold -60.7 / -65.5 ps; 1,914 |
| Clock, slow corner | top registers 84.2 to 750.1 ps, mean 662.1 ps; half A's slices 723.0 to 730.6 ps, half B's 711.8 to 714.1 ps | mean 717.4 ps; half A 696.1 to 716.1, half B 737.0 to 798.9 ps |

![P21 routed](lds_p21_routed.png)

The crossbars in the spine took the `far_hit` paths out of the worst, and the
slices now come within 19 ps of each other on the routes, but all eight are
late against the top registers' mean, by 50 to 69 ps at SS. The hold repair
on the route took hold from P20's -65.5 ps at FF to -11.8 ps in the final
stage, at the price of setup on the west front end's input paths, which the
resizer's part of that repair delayed by about 250 ps; the detailed route
left as many markers as P20's, on M6 and M7 where the global route still
overflows.

`scripts/scan_shift.sh --work build/scan_shift/lds_p21 lds` on P21's
stitched database (with the routed slice's netlist) shifts all 32 chains as
traced (412 s).

### P21's sign-off

`signoff run signoff/lds.toml -j 12 --record --out build/signoff/lds_p21`
(cores 0 to 13, about 40 minutes) gave SIGNOFF OPEN with 22 checks passed;
its figures are now the top's rows of `runs/signoff.csv`. Passed: lock,
size, structure, bench (16 of 16), coverage, design, crossings (7 of 7),
placement, equivalence, grid, RTL comparison, gate simulation (24 of 24),
mutants, macros, power (405.9 mW), parasitics, corners, constrained,
exceptions, SDC, levels and goals. Open in `signoff/pending`:

| Check | P21 | P20 |
|---|---|---|
| slack | setup -283.3 ps at SS (`a_req_valid` into `u_fe_a/in_mask[0]`, 2,005 of 30,334 endpoints), -7.8 ps at TT; output setup -120.6 ps at SS (`scan_out[10]`); hold -6.7 ps at FF in both modes (26 endpoints) | -241.9 ps (1,379); -11.0 ps; -107.0 ps; hold -65.5 ps at FF (1,706) |
| electrical | 1,954 pins over 150 ps at SS (911 TT, 648 FF), worst 1,022 ps (`u_fe_a` beat buffer data gates) | 1,914, worst 962.4 ps |
| clocks | port-register skew 84.9 ps at SS (139 of 1,577 over); clock slew 109.2 ps at TT on 605 of 12,881 pins | 101.6 ps (16 over); 109.7 ps on 486 |
| ir | VDD 2.539%, VSS 2.798% against 2% | 2.874%, 2.970% |
| drc | 608 errors in 12 of 15 deck rules (268 V6.S.1-2-3, 118 M6.S.2, 112 M7.S.2) | 639 in 13 of 16 |
| lvs | 316 shorts | 269 |
| routing | 3,856 violations in 33 of 37 rule items (847 shorts on M7, 451 cut spacings on V6) | 3,934 in 32 of 36 |

Own checks on the same databases: `scripts/cell_mix.tcl` on the final
database gives SLVT 7.43% of 98,415 cells and hold cells 7.75% of cell area
(15,662), both within their limits; the scan shift run is above.
`scripts/flat_timing.sh` was not run on P21.

P21 is the layout of record: it is the current flow's. Against P20 it
mends hold (-6.7 ps at FF against -65.5 ps) and trades 41 ps of setup for it,
on the west front end's input paths where the resizer's hold pass spent
setup. The next run should keep the resizer out of that repair, or give it a
setup margin (the trial above held setup at -152.7 ps and left hold at
-63.9 ps at FF), and above all bring the routed clock into line: the leaf
nets that the global route lays on M2 to M4, and the slices' clock pins
that arrive 50 to 69 ps after the top registers.

## Run P22: the top on the slice with the new clock buffers (caf8854, flow e4d1a60)

The machine was new and the build folder empty. The slice was built with
the SRAM and port clock buffers of d07892c (`lds_slice_s15`, then rebuilt as
`lds_slice_s16`, `runs/lds_slice/README.md`), and the top from synthesis to
GDS with `make -C flow/lds gds SLICE_VIEWS=$PWD/build/lds_slice CPUS=0-7
THREADS=8`, its flow unchanged since e4d1a60. Through the global route it
read the first slice build's views; from the detailed route on, those of
`lds_slice_s16` (equal LEF abstract, rebuilt timing views). No sign-off run
was made of P22.

| Stage | Time | P22 | P21 |
|---|---|---|---|
| Placement | 666 s | -73.4 ps (TNS -34,162.3 ps over 921 endpoints), hold -7.6 ps at FF | -80.7 ps |
| Tree | 2,823 s | -174.2 ps before repair, -125.4 ps after, hold +1.6 / -1.6 ps | -157.1 and -68.0 ps, +2.3 / -5.9 ps |
| Global route, first | | -177.5 ps, hold -30.8 / -54.6 ps, overflow 652 | -161.5 ps, -83.4 / -111.8 ps, 497 |
| Hold repair on its SPEF, second route | 4,363 s in all | -185.3 ps, hold -9.8 / -57.8 ps, overflow 667 (M7 274, M6 258) | -263.3 ps, +7.6 / -4.0 ps, 579 |
| Detailed route, five passes | 5,560 s | 3,462 markers | 3,854 |
| Final, extracted | | -225.4 ps, hold -30.5 / -77.8 ps, 1,991 electrical violations | -255.7 ps, +2.4 / -11.8 ps, 1,955 |

On the extracted routes (slow corner) the slices are clocked at 730.4 to
837.3 ps against the top registers' mean of 746.4 ps (84.2 to 853.9 ps):
half A's at 730.4 to 780.5 ps, half B's at 831.7 to 837.3 ps.

Own checks on P22 (`make metal-space`, `make clock-slew`):

```
metal_space: M1.S.1 2 gaps under 18 nm: (530.811, 164.260); (528.759, 165.339)
metal_space: M2.S.1 12 gaps under 18 nm: (436.167, 94.995); (356.535, 94.113); ... and 2 more
metal_space: M3.S.1 48 gaps under 18 nm: (97.553, 95.040); (526.257, 167.070); ... and 38 more
FAIL metal_space: 62 gaps under 18 nm on M1 to M3 (263 s)
clock_slew: 19707 pins on 3410 clock nets, limit 60 ps from lds_func.sdc
clock_slew: over clkbuf_leaf_35_clk_regs/A 495.0 ps
FAIL clock_slew: 2685 pins over 60 ps, worst 495.0 ps          (the same in shift mode)
```

Each of the 62 gaps lies within 0.1 um of a marker of the detailed router's
report (`reports/6_2_route_drc.rpt`): 59 metal spacing and 3 shorts, all on
the same layer. 48 lie in the corridor between the slice rows and 14 in the
east front end's strip, where the route is congested; none lies in a slice.
The router's technology LEF asks 18 nm on these layers too, so the gaps are
what the unfinished route left, not a rule that the router does not know.
The slices' GDS (A0 and B0) have no gap under 18 nm.

![Routed top, run P22](lds_p22_routed.png)

## Runs at 6 lanes, first floorplan

| Run | RTL and flow | Setup, slow (ideal clocks) | TNS (endpoints) | Worst path |
|---|---|---|---|---|
| 1 | 248ec9e, flow as before | -1081.4 ps | -1,793,884 ps (5,729) | `rst_n` to `b_req_ready`, 18 levels, 598 um of wire |
| 2 | 6e51fdb: registered reset in the front end, return register cleared between beats | -1685.8 ps | -1,793,122 ps (5,178) | `rst_q` into the return register through the release logic, 46 levels, 1,170 um |
| 3 | 132c248: return data gated by the valid register again | -908.5 ps | -1,544,424 ps (4,844) | return valid register to `b_ret_data`, 692 um |
| 4 | 132c248, front ends packed into their strips | -741.3 ps | -537,200 ps (1,763) | `rst_q` to the beat buffer through a chain of 30 slew buffers, 321 um |
| 5 | as 4, with a fanout limit of 16 for `repair_design` | -933.5 ps | -553,965 ps (1,746) | applied mode register in the spine into the decode, 32 levels, 508 um |
| 6 | ae21901: a copy of the mode in each front end | -766.8 ps | -528,625 ps (2,023) | `old_bank` to `atomic_even_n` inside `u_fe_a`, 30 levels, 346 um |
| 7 | ae21901, with `improve_placement` after legalization | -679.9 ps | -423,487 ps (1,797) | the same, 30 levels, 364 um |

Runs 1 to 3 used four threads, runs 4 to 7 eight. Hold at the fast corner is met in
every run (worst +2.8 ps with ideal clocks).

### Cause and fix

Gating the 384 return data ports by `rst_n` put the reset port, on the south
edge, on paths to the west and east edges with 272 ps between the port budgets.
The data are now gated by the return register's valid bit, and `rst_n` itself
drives only the two ready and two return valid gates. The front end registers
`rst_n` once for its own flops, as the slice does (run 1 to 3).

About a third of each front end's cells sat in the spine beside the far
crossbar after global placement (the beat buffer's far side, part of the
merge), so the front end's own paths crossed both slice columns twice. Fences
stop global placement (GPL-0301), and so does an incremental placement with
the front ends held, because it counts the held cells and the slices as
100,185 um2 of a 102,735 um2 core. Holding the front ends after squeezing
them along x left legalization running over 18 minutes, and it was stopped.
The flow now cuts each front end into bands of eight rows by y and deals each
band across its strip by x, keeping the placer's order, and moves the repair
buffers over the slices across the nearest free edge. Legalization takes 10 s
(run 4).

With no fanout limit in Liberty or the SDC, `repair_design` met slew on the
high-fanout nets with chains of buffers along the strip. A limit of 16 builds
trees instead, and the electrical report fell from 992 KB to 62 KB (run 5).
The mode register then set the worst paths, and each front end now keeps its
own copy of the mode (run 6). The detailed placement optimizer
(`improve_placement`) then shortens the packed nets in about four minutes
(run 7).

The worst paths are now the pass select's own logic inside one front end,
12 gates and 14 fanout and wire buffers from `old_bank` to the atomic SRAM
flags and the held banks. The packing keeps the placer's order but is not
timing-driven, so a cone can spread over the strip's 196 um height.

### Placement counts, run 6 (run 7 moves cells only)

| Cells | Count |
|---|---|
| Logic, flops included | 42,485 |
| Repair buffers | 18,124 |
| Port buffers | 1,001 |
| Tie cells (scan inputs, until the chains are stitched) | 11,114 |
| Tap cells | 8,554 |

Strip utilization after legalization: west 66.6%, east 66.5% (61.5% and 60.9%
after the packing, before repair).

### Routing estimate, run 6

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              781187        390432           49.98%             9 /  0 / 14815
    M4              799715        364901           45.63%            11 /  0 / 31990
    M6             1088742        643872           59.14%            21 /  1 / 143137
    M7             1768690        389409           22.02%             1 /  8 / 18603
    Total          6271954       2656312           42.35%            44 / 21 / 218894

Total overflow fell from 888,972 at 8 lanes (e833941) to 218,894, and M6 from
108% to 59% of its resource, but the route still ends with congestion
(GRT-0115). Setup on the routes reads -815.2 ps.

![Routing congestion, run 6](lds_congestion.png)

### Not done

- `repair_timing -setup` on run 6's placement (eight threads, 20% of the
  endpoints) made no move in its first 18 minutes and was stopped. The flow has
  no timing repair before the clock tree yet.
- The top has no clock tree, routing or GDS, and its scan chains are not
  stitched.

# First placement at 8 lanes (e833941)


The top is floorplanned from the placed slice's abstract and placed with ideal clocks, using
`make -C flow/lds place` (synthesis, slice views, floorplan, grid, placement). The slice views come
from the placed slice (`make -C flow/lds views`, written with ideal clocks to `build/top_views`),
because the routed slice has no views yet. The global route estimate and the pictures come from
`make -C flow/lds congestion images`.

## Floorplan

The die follows from the slice's LEF and the front ends' area after the scan swap. The slice grew
from 98.28 to 98.82 um in height between two runs of its flow, and the figures below are for the
later one.

| Region | Plan (estimate) | Floorplan |
|---|---|---|
| Slice | 96 x 112 um | 98.496 x 98.820 um |
| Corridor (between slice rows) | 12 um | 3.580 um |
| Channel (between slice columns) | 12 um | 11.952 um |
| Edge strip | 20 to 24 um | 39.744 um (west), 39.666 um (east) |
| Spine | 40 um | 40.056 um |
| Die | about 490 x 236 um | 537.354 x 201.420 um |

The corridor is the widest gap up to 12 um at which the north row's M6 supply straps (mirrored, at
12.8 um a net) fall on the south row's grid, so that one M8 pattern lands on all eight slices. The
slices' straps are 6.4 um apart, not the 24.8 um M8 pitch of the LDS specification, so only 3.58 um
qualifies below 12 um.

The strips are sized for one front end at 60%. The front end came to 4,653 um2 with its scan flops
and tie cells (23,707 cells in `u_fe_a`), against the estimate of 3,100 um2, so each strip is about
40 um wide and not 20 to 24.

Half B is mirrored about y (MY, R180). Its slices have their M5 pins on track, and 716 M3 pins of each
lie 6 nm off track, because the M3 and M5 track offsets (9 and 12 nm) leave no mirrored position with
both on track. The grid joins all slice supply straps, and no supply shape lies in the keep-out
(checked in `pdn.tcl`).


## Placement

The placement step (`flow/lds/place.tcl`) runs as follows, with ideal clocks:

1. Global placement without the ports (`-skip_io`) at a target density of 0.75 and a step growth of 1.03, then the pin plan.
2. Port buffers, then `repair_design` with `scan_en` free of case analysis.
3. Every cell over a slice is unplaced, and an incremental global placement puts it in free space.
4. Detailed placement with the default displacement (27 um), then the checks and the timing reports.

### Cause

Three things kept the earlier flow from a legal placement in reasonable time.

Repair buffers landed over the slices. `repair_design` puts a net's buffers along its straight line, and the
nets between the front ends, the slices and the far crossbars cross the slices. In this run 16,983 of the
25,978 new buffers lay over a slice, up to half a slice (49 um) from the nearest row. The legalizer then had
to search a window of 100 um for each of them, which ran over an hour. Moving them just past the nearest
slice edge instead (a trial) piled them into the channels and the corridor, and legalization still ran over
20 minutes.

`scan_en` was under case analysis in the functional SDC, so `repair_design` left its 14,294 pins on one
driver, and the global router stopped on it (GRT-0228).

At a density of 0.6 each front end fills its strip exactly (4,653 um2 in rows of 7,779 um2), so the placer
pushed the rest into the channels and the spine. A third of `u_fe_a` sits in the spine beside the far
crossbar, 250 um from the rest of it: most of the far beat buffer (6,276 cells), part of the merge (1,069)
and half of the pass register (`lane_data_n`, `in_data`, 278 flops each). Its pass stage therefore crosses
the slices and back, which is where the 1,074 um of wire on the earlier worst path came from.

### Fix

- The flow removes the case analysis on `scan_en` (`unset_case_analysis`) right after reading the SDC, so
  that `repair_design` builds its tree. It sets it again before the timing reports, as sign-off's
  functional mode does. The SDC files are unchanged.
- The cells over the slices are unplaced after `repair_design`, and `global_placement -incremental` spreads
  them. Detailed placement then finishes in 33 s with the default displacement (maximum 42 um, average
  0.4 um), with no failures.
- The target density is 0.75 (`PLACE_DENSITY` in the Makefile).
- The timing-driven pass is left out: it diverged at 22% overflow and took over 7 minutes. The second global
  placement with the ports is left out too (see below).

### Run

`make -C flow/lds place` (8 threads on cores 0 to 7, `build/lds/logs/4_place.log`):

| Stage | Time |
|---|---|
| Floorplan | 25 s |
| Grid | 8 s |
| Reading | 29 s |
| Global placement, without ports | 136 s |
| `repair_design` | 274 s |
| Incremental global placement | 233 s |
| Detailed placement | 33 s |
| Whole placement step, with checks and reports | 900 s |

    check: placement legal
    check: 8 macros fixed, on grid, inside the core, apart
    check: grids of VDD and VSS connected, every supply pin on its net
    check: constraints complete

| Cells (placed) | Count |
|---|---|
| Logic, flops included | 51,285 |
| Repair buffers | 25,978 |
| Port buffers | 1,325 |
| Tie cells (scan inputs, until the chains are stitched) | 14,156 |
| Tap cells | 8,755 |
| Slices | 8 |

The cells other than taps and slices (92,744) cover 14,003 um2. Repair buffers are counted here as the cells
that `repair_design` added. The log's `cells:` table counts only 15,416 by name, since the resizer gives
buffers inside a unit a hierarchical name (`u_fe_a/u_decode/wire23958`).

Strip utilization after legalization (`reports/strips_detailed.txt`):

    strips: west strip 39.744 um wide at detailed, cells 4870.5 um2 in rows of 7779.1 um2, 62.6%
    strips: east strip 39.666 um wide at detailed, cells 4851.3 um2 in rows of 7768.2 um2, 62.5%


### Timing

At the slow corner (setup) and the fast corner (hold), ideal clocks, placement parasitics, with `scan_en`
held at 0:

| Item | Value |
|---|---|
| Setup, slow | WNS -4025.0 ps, TNS -3,501,207 ps over 6,351 endpoints |
| Setup, slow, register to register | WNS -990.5 ps, 4,934 failing endpoints |
| Hold, fast | no violation (worst 2.7 ps) |

The worst paths run from `rst_n` through the reset's buffer tree and the return gating to `a_ret_data`
(16 levels, 1,943 um of wire with one hop of 525 um). The budget between the port delays is 272 ps. The
tree itself is the larger part: stages of its spread buffers take 0.4 to 1.3 ns each, because the
incremental pass moved them away after `repair_design` had sized them.

    -4025.0     16  rst_n                                                        a_ret_data[110]

The worst register path runs from the mode register `u_mode/paired` in the spine through `u_decode` and
`u_pass_select` to `u_fe_a/u_beat_buffer/pending_n[38]` (1,844 ps against 882 ps).

### Trials

| Run | Global placement | Buffers over the slices | Legalization | Setup, slow |
|---|---|---|---|---|
| Before: timing-driven, density 0.6, displacement 100 um | diverged at 22% (437 s) | not counted | over 60 min, not finished | -1513.7 ps, not legal |
| Density 0.75, second pass with the ports | diverged at 21% | not reached | not reached | |
| Fences for the front ends in their strips | GPL-0301, stopped | | | |
| Buffers moved past the nearest slice edge | converged | 17,003 | over 20 min, stopped | |
| Second pass with ports, then unplace and incremental pass | both diverged (22%, 25%) | 20,290 | failed on 199 cells after 5 min | |
| Unplace and incremental pass, then a second `repair_design` | converged | 16,983, then 11,194 more | second legalization stopped | |
| After: unplace and incremental pass (this run) | converged (674 and 1,128 iterations) | 16,983 | 33 s, legal | -4025.0 ps |

The fences (an inclusive region over each strip, with the front end's cells in its group) stopped global
placement at once: the placer counted 7,239 um2 of the 7,778 um2 strip as fixed and found the region 960%
full. The cause was not found in the time.

The second global placement with the ports diverged at 22% overflow from every start. Left out, the logic
at the ports is placed by its other connections only, which lengthens the port paths.

## Routing estimate

The global route of the placed design (`make -C flow/lds congestion`, `build/lds/logs/4_congestion.log`)
runs on M2 to M7 with a capacity adjustment of 0.25, five overflow iterations, and the two clocks left out
(no tree yet).

The route took 830 s and ended with congestion (GRT-0115). M6, the only horizontal layer over the slices
besides their supply pins, is overbooked, and M4 and M2 overflow in the strips and the spine:

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              805660        489351           60.74%            13 /  1 / 128584
    M4              841886        640488           76.08%            13 /  1 / 298467
    M6             1146617       1242052          108.32%            16 /  1 / 454061
    Total          6592640       3658212           55.49%            46 / 30 / 888972

Setup on the routes reads -3948.6 ps at the slow corner. The slices show red in the map because their
abstract blocks M2 to M5.


## Not done or not checked

- Timing is far off. The reset's paths to the return outputs miss by 4.0 ns and the register paths by
  0.99 ns. The incremental pass stretches the nets that `repair_design` had buffered, and 17,742 lines of
  slew, capacitance and fanout violations remain (`reports/4_place_electrical.rpt`, up to 2.6 ns of slew on
  `scan_en` branches). A second `repair_design` after legalization added 13,965 buffers, 11,194 of them over
  the slices again, and its legalization did not finish in the time. Repair on a legal placement, with the
  new buffers kept off the slices, is the next step.
- `rst_n` enters on the south edge between the halves and gates the return outputs on the west and east
  edges, about 270 um away, within a budget of 272 ps. This may not close by placement alone.
- A third of each front end still sits in the spine. Fences failed in global placement (GPL-0301).
- The front-end RTL changed after this netlist (`build/lds/1_synth.v`, 03:14). The new netlist was not
  synthesized or placed in this run.
- The routing overflow (888,972 in total, M6 at 108%) is far from routable, and its cause was not analysed.
- The slice views are still from the placed slice with ideal clocks, and `make` was run with the current
  netlist and views held (`-o build/lds/1_synth.v -o build/top_views/lds_slice.lef`), because the slice's
  placement is newer.
- The crossings check needs the final netlist, so the three `[[crossing]]` entries are not yet judged.
