ECO: buffers for nets that stay over a limit on routed wires
============================================================

s7 left 5 slew and 4 capacitance misses at the slow corner. We loaded s7's routed database with
sign-off's parasitics, as the ECO does, and listed the violations before and after its
``repair_design``. That run reported 89 slew and 120 capacitance violations and repaired 190 nets. Eight of
s7's nine misses were still there after it, on nets the ECO never touched:

.. code-block:: text

   wire10092/A                             2.51    2.87   -0.36 (VIOLATED)
   _236933_/Y                              2.51    2.79   -0.28 (VIOLATED)
   wire20884/A                             2.51    2.68   -0.17 (VIOLATED)
   u_burst_buffers.u_buf1_ant0.u_macro/A_DIN[49]    0.60    0.69   -0.09 (VIOLATED)
   _236893_/Y                              2.51    2.53   -0.02 (VIOLATED)
   u_tap_extrapolator.g_entry[14].turned_value[12]$_DFF_P_/Q    0.30    0.32   -0.02 (VIOLATED)
   u_tap_extrapolator.read_select_turned[2]$_SDFFCE_PN0P_/Q    0.30    0.31   -0.01 (VIOLATED)
   u_tap_extrapolator.read_select_turned[6]$_SDFFCE_PN0P_/Q    0.30    0.31   -0.01 (VIOLATED)

``repair_design`` finds a violation on the annotated wires but rebuffers from its own placement
estimate of the net. For these nets the estimate is under the limit, so nothing is changed. Two are
2-pin nets with 0.42 and 0.50 pF of wire between an a21oi_2 or nand2_2 and a long-wire buffer 900 um
away, three are flop outputs of the extrapolator's table, and one is an SRAM data input driven by an
inv_1. The ninth miss, ``A_DOUT[53]`` of a burst buffer, was under 64 fF before the ECO and 66.7 fF after
it, because wires routed beside it added coupling.

Fix
---

After ``repair_design``, the ECO now lists every pin that is still over its limit on sign-off's
parasitics, plus the SRAM outputs over 90% of 64 fF and the SRAM inputs over 90% of 0.5952 ns (the SRAM
views' limits at the slow corner). Each of those nets gets a buf_8 that takes over the routed wire. It
is placed at the driver, or at the SRAM pin when an SRAM output drives the net or an SRAM input is its
only load. The buffers are kept out of the setup repair's unbuffering, and then setup and hold repair
run as before. On s7's database this added 17 buffers: the 6 nets above, 8 SRAM outputs, an SRAM read
enable and 2 more SRAM data inputs.

Trials
------

t1 and t2 ran the new ECO on s7's routed database, at four and at six threads, and then the flow's final
report and sign-off's routing, parasitics, slack, clocks and electrical checks. The two gave the same
figures to the last digit. Since s7's stages repeat exactly at six threads, t2 is also what a full
run at this commit gives.

.. list-table::
   :header-rows: 1

   * - Figure
     - s7
     - t1, t2
   * - Slew / capacitance / fanout misses, slow
     - 5 / 4 / 0
     - 0 / 0 / 0
   * - Worst slew against its limit, slow
     - 2.839 ns against 2.507 (``wire10092/A``)
     - 0.519 ns against 0.595 (an SRAM A_MEN)
   * - Worst capacitance against its limit, slow
     - 318.9 fF against 300
     - 62.8 fF against 64 (``A_DOUT[14]``)
   * - Setup, func slow
     - +0.086 ns
     - +0.087 ns
   * - Hold, func slow / typical / fast
     - +0.096 / +0.071 / +0.054 ns
     - +0.095 / +0.070 / +0.045 ns
   * - Clock pin slew, typical
     - 63 ps
     - 63 ps
   * - Instances added, nets routed again by the ECO
     - 387, 877
     - 404, 913

Routing and parasitics were clean. The electrical check failed only on its pending row, which is
dropped with this change. DRC, LVS, IR drop and power were not run on the trials. The closing run at
this commit runs them.

The worst capacitance is now an SRAM output at 62.8 fF, 2% under the limit, which the new step did not
buffer because it was under 57.6 fF before the ECO routed beside it.
