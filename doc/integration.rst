LDS integration notes
=====================

The LDS is delivered as a hard block of 545.184 x 199.800 um (LDS
specification, Floorplan) that abuts shader core A on its west edge and shader
core B on its east edge. It contains eight
placements of one hardened slice. Its floorplan and budgets are derived in LDS
specification, and its port behaviour is given in LDS interface.

Deliverables
------------

Both levels are delivered. You need the slice's views only for flat timing or
for a look inside the block.

.. list-table::
   :header-rows: 1

   * - View
     - ``lds`` (top)
     - ``lds_slice``
   * - GDS
     - Whole block, slices included
     - One layout, used by all eight placements
   * - LEF
     - Abstract with pins, obstructions and the keep-out left open
     - Abstract with the bus-edge pins and the M6 supply pins
   * - Liberty
     - One view per corner (slow, typical, fast)
     - One view per corner
   * - Netlist
     - Final, with scan
     - Final, with scan
   * - SPEF
     - One per corner
     - One per corner
   * - SDC
     - One per mode (functional, shift)
     - One per mode

The SRAMs have a typical view only, which the LDS's own timing derates by 10%
at every corner.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - What you provide
   * - ``clk``
     - 909 ps (1.1 GHz) in functional mode, 10 ns in shift mode
   * - ``reg_clk``
     - 5 ns, asynchronous to ``clk``, and 10 ns in shift mode
   * - ``rst_n``
     - Active low, synchronous to ``clk``, at least 16 cycles of ``clk``
   * - ``reg_rst_n``
     - Active low, synchronous to ``reg_clk``, at least 4 cycles of
       ``reg_clk``

Each reset may be asserted alone while the other domain runs (LDS interface,
Resets). Drive each from a register clocked by its own domain's clock, and
hold both low from power-up until their own domain has been reset, as a
power-on reset does. The two can then be released in either order, also
before ``clk`` runs, and the LDS comes up in split mode.

Port budgets
------------

The budgets count from the mean clock arrival at the LDS's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the LDS
     - Driver and load
   * - ``a_*``, ``b_*``
     - 360 ps input and output delay of the 909 ps cycle
     - BUFx2 driver, 4 fF load
   * - ``reg_*``
     - 45% of the 5 ns period, 2.25 ns
     - BUFx2 driver, 4 fF load

Pin sides
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - Core A's ports (``a_*``), with ``a_req_ready`` and ``a_ret_valid``
       within 12 um of the south end
   * - East
     - Core B's ports (``b_*``), with ``b_req_ready`` and ``b_ret_valid``
       within 12 um of the south end
   * - South, at the spine
     - ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, the register port,
       ``scan_en``, ``scan_in`` and ``scan_out``
   * - North
     - None

Each core edge carries 498 pins at 6 lanes on M4 and M6. The pin placer sets
their positions along the edge, and the abstract gives each of them.

Keep-out
--------

The LDS leaves a 30 x 30 um keep-out on every layer, M1 to M9, in its spine,
at x = 257.580 to 287.604 um and y = 128.790 to 159.030 um from its lower left
corner (LDS specification, Spine and keep-out). Nothing of the LDS is placed or routed there, and its supply
mesh is cut around it. Chip integration places the shader array's droop and
thermal monitor in it and makes the monitor's connections.

Supply
------

The LDS has one VDD and one VSS. Its top level carries an M8 and M9 mesh, and
you feed it from the bumps on M9. The LDS's static drop budget is 3% of the
supply from the M9 feed points to its cells, 2% in the top level and 1% in a
slice. The LDS's IR analysis uses the bump positions that chip integration
gives it. No bump feed may land over the keep-out.

Scan
----

The LDS has 32 scan chains on ``scan_in`` and ``scan_out``, with ``scan_en``
as the shift enable for all of them. Hold ``scan_en`` at 0 in functional
operation. Each chain stays within one clock domain. Chain 31 (``scan_in[31]``
to ``scan_out[31]``) carries the ``reg_clk`` flops, and its ports are timed
against ``reg_clk``. Chain membership and order come with the final netlist.
Shift both clocks at 10 ns.

B0 stepping
-----------

B0 keeps A0's outline, pins, macros, clock tree and power grid, so its LEF is
A0's. It raises the hold uncertainty to 10 ps and tightens the data transition
limit to 110 ps by an ECO that changes at most 3% of each level's instances. You
receive a new GDS, netlist, SPEF, Liberty per corner and SDC per mode for each
level.
