r10: release 1.0 at one commit
==============================

r10 is ``make signoff RECORD=1`` in a clean clone at 751e3e9, six threads, with no stage carried over.
That commit differs from s9's 3d9c567 in documents, the testbench's ``bank_race`` run and the comment
block of the ECO script. Every layout stage rebuilt to s9's result exactly: the placed, post-tree,
routed and final netlists and the final DEF have the same checksums as s9's. The synthesized netlist
differs only in the source paths of its attributes (``/work/r10`` for ``/work/s9``). Its ``--record``
rewrote ``runs/signoff.csv`` byte for byte.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 859 s
   PASS  clocks       16 of 16 items passed, 1116 s
   PASS  gatesim      22 of 22 items passed, 1209 s
   OPEN  mutants      1 of 2 items passed, 1484 s
   PASS  drc          3 of 3 items passed, 3549 s
   SIGNOFF OPEN portlandite (not signed off): 28 passed; open: mutants, rtl; not applicable: frozen,
   rebuilt, levels, record

``make signoff`` exits 2, because the sign-off verdict is not PASS. Every own check and every view
check after it passed.

Against s9
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - s9
     - r10
   * - Setup, func slow / typical / fast
     - +0.087 / +1.88 / +2.75 ns
     - same
   * - Hold, func slow / typical / fast
     - +0.095 / +0.070 / +0.045 ns
     - same
   * - Slew, capacitance, fanout misses
     - none
     - none
   * - Own clock insertion check (``clk``, ``axil_clk``)
     - 2.681, 1.874 ns
     - same
   * - Cells in the final layout, standard-cell area
     - 107,079, 1,737,125 um2
     - same
   * - Power, IR drop VDD / VSS
     - 107.7 mW, 0.12% / 0.10%
     - same
   * - Testbench items
     - 14 (10 runs)
     - 15 (11 runs, ``bank_race`` added)
   * - Line and branch coverage
     - 97.6%, 96.7%
     - 97.9%, 97.0%
   * - Gate-level items
     - 20 of 20
     - 22 of 22
   * - Mutants, full and control draw
     - 23 of 30, 16 of 20
     - same

The only figures that moved are those of the bench, and they moved by the new run. ``bank_race``
reaches seven more lines (2,279 of 2,327) and three more branches (869 of 896).

Release run
-----------

``signoff run signoff/portlandite.toml --release`` ran on r10's database with its own output folder.

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 152 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
           read_verilog: yosys exited with 1: rtl/cmac_lane.sv:305: ERROR: syntax error, unexpected
           TOK_CONSTVAL
   PASS  drc          3 of 3 items passed, 1534 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   FAIL  mutants      1 of 2 items passed, 1714 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL portlandite (not signed off): 29 passed; failed: mutants, rtl; not applicable: frozen,
   rebuilt, levels

A release run admits nothing open, so the two 'tool:' rows count as failures there, and they are the
only items that failed. Its ``record`` check compared r10's figures with ``runs/signoff.csv`` and
passed. Its DRC left out the kit's extra rules, which it does not run on a release of over 10,000 cells, and
neither this run nor the full run checked density.

Clock insertion margin
----------------------
The own insertion check reads 2.681 ns for ``clk`` on ``u_tap_extrapolator.g_entry[0].served_value[5]``,
19 ps under 2.7 ns. In s7 it read 2.645 ns. We traced the late clock path to that flop on the routed
database before the ECO (``routed/6_final.odb``) and after it (``6_final.odb``), with
``flow/checks/clock_path_trace.tcl`` and ``flow/checks/clock_path_nets.py``. Both extract with the
kit's rules and scale the capacitance by 1.12, as the insertion check does, and the arrival they report
equals the check's. The databases before the ECO of s7, s9 and r10 are the same, and so are their
extractions.

The path has 12 buffer stages and one clock gate. Only the stages below differ between the three
databases. Capacitance is the load that the driver sees, wire is the extracted net, and coupled is the
part of the wire that the extraction keeps as coupling to other nets.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before ECO (s7 = s9 = r10)
     - s7 after ECO
     - r10 after ECO (= s9)
   * - Arrival at ``clkbuf_0_clktrunk_7_out/A``
     - 0.900 ns
     - 0.886 ns
     - 0.886 ns
   * - ``clknet_1_0__leaf_clktrunk_7_out``: load, wire, coupled
     - 560.5, 474.1, 194.2 fF
     - 558.6, 472.2, 191.9 fF
     - 557.5, 471.1, 188.4 fF
   * - Arrival at the table gate's ``GCLK``
     - 2.056 ns
     - 2.035 ns
     - 2.031 ns
   * - ``clknet_0_u_tap_extrapolator.g_entry[0].served_clk``: load, wire, coupled
     - 412.2, 274.0, 0.0 fF
     - 413.5, 275.3, 2.1 fF
     - 443.5, 305.3, 53.9 fF
   * - Slew and wire delay at ``clkbuf_3_7_0_...served_clk/A``
     - 0.311, 0.145 ns
     - 0.312, 0.145 ns
     - 0.358, 0.172 ns
   * - Delay of ``clkbuf_3_7_0_...served_clk``
     - 0.239 ns
     - 0.238 ns
     - 0.251 ns
   * - Arrival at the flop
     - 2.665 ns
     - 2.645 ns
     - 2.681 ns

The trunk above ``clkbuf_0_clktrunk_7_out`` is 14 ps earlier after the ECO in both runs, since its
detailed route rejoins a few trunk segments (``clktrunk_22_out`` drops from 580 to 541 ohm). The rise
from s7 comes from one net. In s9 and r10, 50.9 fF of the gated root net's wire couples to
``clknet_1_1__leaf_clktrunk_7_out``, against nothing before the ECO. The root net itself is unchanged
(same resistance, 2,088 ohm, in s7 and r10). The neighbour is not among the 913 nets that the ECO strips,
yet its resistance falls from 1,714 to 1,674 ohm, so the ECO's detailed route rerouted part of it while
it repaired violations near new wires. The ECO takes every non-default rule off before it routes (runs
15, where seven trunk nets were left open with the rules in place), so the new part of the neighbour
runs at minimum spacing beside the root net, where the tree's rule had kept it apart. The extra 31 fF
on the root raises the slew at the next buffer by 47 ps and the arrival by 36 ps. s7's ECO did not
touch that neighbour. Which nets the router rips up depends on the ECO's new wires, which differ
between s7 and s9 by the 17 buffers of runs/19.

The margin is small because of two long nets above the flop, not because of the ECO. Both are in
the table above. ``clkbuf_1_0__f_clktrunk_7_out`` and its sibling ``clkbuf_1_1__f_clktrunk_7_out``
each drive five leaf buffers that lie up to 540 um apart, interleaved in y, so each branch net carries
about 0.47 pF of wire with 1.7 to 2.3 kohm, and the slew at leaf 7 is 0.61 ns. The table entry's gated
root drives eight buffers over 550 um. No flow script was changed for release 1.0.

ECO buffers left free
---------------------

The trace also showed that the ECO's ``set_dont_touch`` on its 17 buf_8 drive buffers found none of
them. ``insert_buffer`` appends a number to the name it is given (``eco_drive_0`` became
``eco_drive_021317``), so both ``set_dont_touch`` and ``unset_dont_touch`` warn 17 times (STA-0349) in
the ECO logs of s9 and r10. The setup repair that follows left every one of them a buf_8 on its net,
so the result is the one that runs/19 describes, but the buffers were not protected as that record
says. The script is unchanged in release 1.0.

After the release the ECO finds its buffers by the prefix ``eco_drive_`` and stops if it does not
find all of them. Trial t3 ran the changed ECO on r10's ``eco_in.odb`` with r10's parasitics at four
threads. It printed no STA-0349 warning, held all 17 buffers, and its log up to the reroute was r10's
line for line (setup +0.055 ns and hold +0.050 ns on its own estimate, 404 instances added, 913 nets to
route again). It was stopped before its detailed route, so it has no sign-off figures.

What was not done
-----------------

No flow script was changed for the insertion margin. The trace was run on the databases of s9, r10
and s7 only.
