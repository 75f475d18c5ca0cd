g1 and e6: gated leaves regrouped, and the ECO's stripped nets
===============================================================

Two causes were left after s5. Both sit in the extrapolator's table, whose 24 entries each have a
turned and a served register of 32 bits behind its own clock gate.

Gated leaves
------------

Placement spreads each entry's 32 flops over about 420 x 460 um, bit by bit beside the read mux. The
tree builder splits a gated net's sinks into sub-regions by count, so one leaf of four flops could span
two bands of the table. On s5's routed database ``clknet_3_3_0`` of ``g_entry[6].turned_clk`` had its
flops at y = 450 and y = 828 um, 0.37 pF of wire, and 482 ps of slew at the flop (sign-off's worst clock
pin). The leaves above the gates mixed gates 300 um apart in the same way.

``flow/scripts/clock_repair.tcl`` now pools the loads of every branch net of a gated tree whose loads
are all leaf buffers, cuts them again along the widest gap of the longer side, with 1 to 8 loads a leaf
and the leaves shared in proportion, and moves each leaf buffer onto its new group. The depth and the
buffer count stay as they were. The nets above the gates are regrouped the same way once the gates have
moved to their roots. A first version that cut at equal counts left a stray flop of an entry on a leaf
380 um long, so the cut follows the gaps.

Trial g1 ran the tree stage and global route from s5's placement (the same synthesis, floorplan and
placement, rebuilt at 0d93dca with identical inputs). Figures are from the flow's global-route report at
the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - s5
     - g1
   * - Table clock nets below the gated roots, HPWL after the tree
     - 58,787 um
     - 33,185 um
   * - Those nets over 150 um, and the longest
     - 115, 591 um
     - 38, 262 um
   * - Latest ``clk`` latency at global route
     - 3.57 ns (``g_entry[0].turned_value[27]``)
     - 3.03 ns (``g_entry[5].turned_value[26]``)
   * - Setup WNS / TNS at global route
     - -1.92 / -20.78 ns
     - -0.71 / -5.11 ns
   * - Hold violations at global route
     - 352
     - 190
   * - Global-route overflow
     - 0
     - 3 gcells by one track, in the west channel at x = 780 um

The overflow was left to the detailed router, which clears single-track overflow locally. The table
is still the latest part of the tree, since its clock passes a gate and two more levels.

The ECO's stripped nets
-----------------------

The ECO strips the wires of every net of an instance that changed. A hold buffer at a flop's scan input
counted as a change to the flop, so its clock net was stripped too. In e5, 116 leaf nets of the table
were routed again after the hold repair had judged them, which is why e5's ECO read +0.050 ns of hold
and sign-off -0.105 ns on the same database. An instance that keeps its master, place and orientation
now touches only the nets of its rewired pins. The ECO's ``repair_design`` also aims 20% below the slew
and capacitance limits, since the nets it builds are estimated from placement.

Trial e6 ran that ECO (at f63cb19, four threads) on s5's routed database, and ``signoff run --only
routing,parasitics,slack,clocks,electrical`` judged it.

.. list-table::
   :header-rows: 1

   * - Figure
     - e5 (old ECO)
     - e6 (new ECO)
   * - Nets routed again
     - 2,569
     - 1,384
   * - Hold buffers added
     - 9
     - 97
   * - Setup, func slow
     - met
     - +0.095 ns
   * - Hold, slow / typical / fast
     - met / -0.017 / -0.105 ns
     - +0.092 / +0.072 / +0.017 ns
   * - Slew and capacitance misses, slow
     - 32, 26
     - 24, 7
   * - Clock pin slew, typical
     - 482 ps (46 pins)
     - 508 ps (49 pins)
   * - Routing and parasitics
     - clean
     - clean

e6 keeps s5's tree, so its clock slew is s5's. Its slew misses are led by a nand3_1 whose 380 um net is
routed to 0.29 pF round the west column (4.0 ns), which the repair does not see from placement. DRC,
LVS and the rest of sign-off were not run on e6.
