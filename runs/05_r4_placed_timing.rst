Third round and the shallower tree: placed timing within the aim
================================================================

Run ``r4``: RTL of commit 8d926e4 (input capture registers, registered address decode in the register
bank, registered per-cell write enables in the estimator), trunk buffers every 250 um and clock nets
estimated on Metal5, the 4.68 mm2 outline of commit 8d926e4, ``make cts`` with 8 threads from a clean
build folder. Synthesis: 82,076 cells without ABC buffers, 11,225 flip-flops, 1,219,602 um2.

After the tree the worst path was -2.57 ns with 2,620 violating endpoints; our repair hook closed it
in the flow's own view:

::

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Viol | Endpoint
       0*    |       0 |       0 |        0     |   +0.0%  |  -2.569 | -1142.3 | 2620 | u_correlator.g_lane[1].lane_chip
     final   |      42 |     176 |       32     |   +0.0%  |   0.000 |     0.0 |    0 | u_tap_history.write_data[63]
   hold: final |  0 | 1245 | 0 | +0.8% | 0.050 | 0.000 | u_correlator.lane_coef[16]/SCD

``flow/checks/report_timing.tcl`` reads each corner in a session of its own, propagates the clocks,
reads the constraints with the tree built and estimates wires from placement. It is a little stricter
than the flow's report, which loads both corners together:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - func, slow
     - -0.19 (``u_tap_extrapolator.data_phasor[23]``)
     - -0.45
     - +0.06
   * - func, fast
     - +2.47
     - 0
     - +0.05
   * - shift, slow
     - +27.62
     - 0
     - +0.12

The worst setup path is 2.2% of the period, inside the aim of 5% (-0.43 ns). It is the read of the
extrapolator's 48-entry phasor table.

``flow/checks/clock_insertion.tcl``:

::

   clk       sinks  11139  insertion max 2.350 ns  min 1.665 ns  skew 0.685 ns
   axil_clk  sinks     93  insertion max 0.425 ns  min 0.415 ns  skew 0.010 ns
   macro u_burst_buffers.u_buf0_ant0.u_macro/A_CLK     1.936 ns
   macro u_correlator.u_coef.u_macro/A_CLK             2.199 ns
   macro u_tap_history.u_taps_ant1.u_macro/A_CLK       2.127 ns
   clock insertion: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - r3 (1b6dcaf, old tree)
     - r4 (8d926e4, new tree)
   * - Setup WNS / TNS, func slow (ns)
     - -0.47 / -2.70
     - -0.19 / -0.45
   * - Hold WNS, func fast (ns)
     - -0.03
     - +0.05
   * - ``clk`` insertion max / min (ns)
     - 3.88 / 2.76
     - 2.35 / 1.67
   * - Hold buffers
     - 1,347
     - 1,245
   * - Utilization after the tree
     - 0.568
     - 0.567

Still open: the two clocks are 1.2 to 1.9 ns apart (``axil_clk`` early), the SRAM clock pins lead their
registers by only about 0.1 to 0.4 ns instead of a planned 0.4 ns, and utilization is 0.567 against 53%
because the RTL grew with the pipeline registers. The outline has since been generated again from the
measured area (commit 956e7e7). Nothing here is routed: every figure rests on wires estimated from
placement.
