# Cell counts and the choice of LANES

`LANES` sets the width of both core ports and of every lane bus, so it moves
the size of both levels. The specification plans 8 lanes and accepts even
values from 4 to 12, and asks for the value that brings the whole block
nearest 178,000 placed cells (eight slices of about 20,000 and a top of about
18,000).

## First synthesis

The first synthesis of each level, with the RTL as it was first complete:

| level | RTL | cells | area (um2) | flops |
|---|---|---|---|---|
| `lds_slice` | first slice RTL, LANES 8 | 15,306 | 4,776 (SRAMs included) | 2,172 |
| `lds` | first top RTL, LANES 8 | 90,255 | | |

## Study

Each level was synthesized again by ORFS at every candidate width, from one
snapshot of the RTL (the top with its beat buffer at 10 slots). The slice
count is per slice.

| LANES | slice | 8 slices | top | block | from 178,000 |
|---|---|---|---|---|---|
| 4 | 11,257 | 90,056 | 33,528 | 123,584 | -54,416 |
| 6 | 13,226 | 105,808 | 48,431 | 154,239 | -23,761 |
| 8 | 14,476 | 115,808 | 64,930 | 180,738 | +2,738 |
| 10 | 16,526 | 132,208 | 80,899 | 213,107 | +35,107 |

The placed slice at 8 lanes holds 15,690 logic cells (8.4% more than its
netlist, from repair buffers and resizing), 1,960 tap cells and 8 SRAMs.
Scaled by that growth, 8 lanes give about 196,000 placed logic cells and 6
lanes about 167,000.

## After the area reduction

The front end was cut to 10 beats with complemented storage, the top is mapped
with the project's ABC script (no buffering step), and the banks gained the
claim. Synthesized again at commit 11f3028:

| LANES | slice | 8 slices | top | block | from 178,000 |
|---|---|---|---|---|---|
| 6 | 13,139 | 105,112 | 38,840 | 143,952 | -34,048 |
| 8 | 14,615 | 116,920 | 51,407 | 168,327 | -9,673 |

The top's placement then adds repair buffers on the lane buses and the far
crossbars, which run across the halves. Counting the slice's 8.4% growth at
placement and B repair buffers in the top at 8 lanes (three quarters of B at 6
lanes, whose buses are narrower), 8 lanes gives 178,000 + 100 + B and 6 lanes
178,000 - 25,300 + 0.75 B. 8 lanes is nearer while B stays under about 14,400.

## Decision

`LANES` stays at 8. It is nearest 178,000 by the synthesized counts, which is
where the plan's budget sits, and it keeps the planned wave32 access of 4
cycles. After the area reduction the top's logic (50,953 cells without buffers
and ties at the reduction's last run) is under its ceiling of 54,000. Whether 8
lanes is also nearest by placed count depends on the top's repair buffers B
above, which the placement record gives.

The first legal placement of the top (commit e833941, on the netlist of the
10-beat front end) holds 51,285 logic cells, 25,978 repair buffers and 1,325
port buffers, besides 14,156 scan tie cells that stitching removes and 8,755
tap cells. With B at 27,303 the block comes to about 205,000 placed cells at
8 lanes, against about 174,000 at 6 lanes, so by placed count 6 lanes is
nearer. Most of B comes from a placement that misses timing by 4 ns and
overflows global routing (see the top's record), so it is not yet a figure
of the design. The choice of 8 lanes is kept open until the top places
close to timing, and is then to be decided again on that count.

At 6 lanes three testbench runs failed (`workload`, `same_word`,
`reset_reg`). Each was the testbench's own assumption of 8-lane waves, and the
corrected runs passed at 6 lanes (design review table, finding 15).

## Decision by placed count

Both levels were placed at 8 and at 6 lanes with the flows as committed. The
8-lane top is the netlist of e219876 and the 6-lane top that of 248ec9e, which
adds the column combine (the same OR of four return buses, taken in two
levels). The slice counts are after global routing and its repair,
tree and hold buffers included, and the top's after legal placement with ideal
clocks (logic, repair and port buffers, without taps and the scan tie cells that
stitching removes).

| LANES | slice (routed globally) | 8 slices | top (placed) | block | from 178,000 |
|---|---|---|---|---|---|
| 8 | 19,124 | 152,992 | 52,932 + 26,851 + 1,325 = 81,108 | 234,100 | +56,100 |
| 6 | 16,523 | 132,184 | 42,600 + 17,419 + 1,001 = 61,020 | 193,204 | +15,204 |
| 4 | about 14,300 (scaled) | about 114,800 | about 42,000 (scaled) | about 157,000 | about -21,000 |

The 4-lane row is scaled from the study above (slice 0.78 and top 0.52 of their
8-lane synthesized counts) and was not built.

`LANES` is 6 from here on. It is the nearest to 178,000 by placed count, and
it also narrows every bus across the slice columns by a quarter, where the
top's global routing overflowed at 8 lanes. A wave32 access then takes 6
beats, still at one beat per cycle (testbench at 6 lanes: wave_cycles 6,
wave_beats 6, near 9, far 9, all 12 runs pass).

