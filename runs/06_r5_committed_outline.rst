The same RTL on the outline sized for 53%
=========================================

Run ``r5``: RTL of commit 8d926e4 as in r4, on the outline generated from the area measured after the
tree on r3 (commit 956e7e7: die 2,589.60 by 1,992.06 um, core 5.06 mm2), ``make cts`` with 7 threads
from a clean build folder. This is the committed floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - r4 (4.68 mm2 core)
     - r5 (5.06 mm2 core)
   * - Setup WNS / TNS, func slow (ns)
     - -0.19 / -0.45
     - -0.45 / -9.74
   * - Hold WNS, func slow / fast (ns)
     - +0.06 / +0.05
     - +0.14 / +0.05
   * - Setup WNS, func fast (ns)
     - +2.47
     - +2.31
   * - ``clk`` insertion max / min, skew (ns)
     - 2.35 / 1.67, 0.69
     - 2.50 / 1.69, 0.81
   * - ``axil_clk`` insertion (ns)
     - 0.43
     - 0.41
   * - Hold buffers
     - 1,245
     - 1,235
   * - Utilization after the tree
     - 0.567
     - 0.524

Figures from ``flow/checks/report_timing.tcl``, ``clock_insertion.tcl`` and ``make check-utilization``,
with wires estimated from placement. The flow's own report after repair gave -0.414 ns with 71
violating endpoints:

::

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Viol | Endpoint
     final   |      22 |     197 |       33     |   +0.0%  |  -0.414 |   -8.5  |   71 | u_tap_extrapolator.data_phasor[1]

Utilization now meets 53%, and the worst path is the same read of the extrapolator's phasor table as in
r4, 0.26 ns worse because the larger die stretches the wires from the table's 1,536 flip-flops to the
rotator's operand registers. At -0.45 ns it sits at the edge of the 5% aim. The table read is the next
RTL change (split the one-hot select into a per-cell and a per-segment stage, which the request's
pipeline has room for); it was not made in this round.
