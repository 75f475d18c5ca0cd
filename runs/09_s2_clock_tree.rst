Blocked pockets, split table read and no buf_1 repair: s2 to the clock tree
============================================================================

Run ``s2`` is ``make signoff`` with 8 threads in a clean clone. It was started at commit f2e374b and
carried on in the same tree at b0315f9 (macro clock taps) from the clock-tree stage, which the stage
hashes reran alone. Three changes against r5 went in together, each from a report of r5:

* hard placement blockages over the pockets above and below the west column (0.65 mm2), because global
  route of r5 overflowed over the lower burst-buffer pair on nets from logic in the lower pocket
  (runs/08);
* the extrapolator's phasor-table read split over two cycles, because its 48-way AND-OR was the worst
  path of r5;
* no ``sg13g2_buf_1`` in repair, because fan-out trees of it took 0.5 to 1.5 ns a stage on most of r5's
  other misses after the tree and timing repair left them unsized;

and, from the clock-tree stage on, the macro clock taps of ``flow/scripts/macro_clock_tap.tcl``.

.. list-table::
   :header-rows: 1

   * - Figure, after the tree and repair
     - r5
     - s2
   * - Cells without ABC buffers, flops (synthesis)
     - 82,076, 11,225
     - 82,411, 11,385
   * - Setup endpoints failing before repair
     - 8,116
     - 89
   * - Setup WNS / TNS, func slow (ns)
     - -0.45 / -9.74
     - +0.01 / 0.00
   * - Hold WNS, func slow / fast (ns)
     - +0.14 / +0.05
     - +0.07 / +0.05
   * - Setup WNS, func fast (ns)
     - +2.31
     - +2.53
   * - ``clk`` insertion max / min, skew (ns)
     - 2.50 / 1.69, 0.81
     - 2.45 / 1.75, 0.71
   * - ``axil_clk`` insertion (ns)
     - 0.41
     - 0.46
   * - Macro clock pins ahead of their capture registers (ns)
     - about 0.09
     - 0.30 to 0.42
   * - Hold buffers
     - 1,235
     - 1,020
   * - Design area with macros, utilization
     - 2.65 mm2, 0.524
     - 2.67 mm2, 0.527

Timing figures come from ``flow/checks/report_timing.tcl`` with the functional constraints and
``clock_insertion.tcl``, on ``4_cts.odb`` with wires estimated from placement. The flow's repair log:

::

   [INFO RSZ-0094] Found 89 endpoints with setup violations.
       final |  1 |  5 |  8 |  0 |  5 | +0.0% |  0.010 | -36.6 |  0.0 |  0 | u_correlator.g_lane[1].u_lane.qq_low[22]
   [INFO RSZ-0032] Inserted 1020 hold buffers.

The tap moved each macro clock pin up its chain of buf_16 delay stages and removed 15 of them:

::

   macro clock pin                                 capture    before     after      lead
   u_burst_buffers.u_buf0_ant0.u_macro/A_CLK         2.205     2.189     1.791     0.415
   u_burst_buffers.u_buf1_ant0.u_macro/A_CLK         2.245     2.204     1.942     0.303
   u_correlator.u_coef.u_macro/A_CLK                 2.193     2.195     1.798     0.395

Global route with the pockets blocked fell from about 3,000 overflowing gcells (r5) to 34 after 20
extra iterations. All of them lay at the east mouth of the lower pair's channel (x 756 to 792 um,
y 612 to 800 um), one or two tracks over a capacity of 22, and the router then oscillated (49 at
iteration 25) and started over without the clock nets' non-default rule. That run was stopped. A
Metal3 region adjustment of 0.25 over both channels was tried next and stopped at iteration 5, because
the router reported a Metal3 capacity 5.7 times the real one (a reduction of -473%) and 7,300
overflowing gcells. The route stage then ran with Metal3 adjusted by 0.35 over the whole core (``flow/scripts/grt_pre.tcl``)
and converged with no overflow after 18 extra iterations:

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          373607        175422           46.95%             0 /  0 /  0
   Metal3          867566        324459           37.40%             0 /  0 /  0
   Metal4          920313        205941           22.38%             0 /  0 /  0
   Metal5         1101945        127671           11.59%             0 /  0 /  0
   Total          3263431        833493           25.54%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7851031 um

The last two overflowing gcells, at iteration 15, were again at the lower pair's channel mouth, one
track over a capacity of 25.
