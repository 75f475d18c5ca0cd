Second and third rounds: placed and clock-tree timing within 5%
===============================================================

Run ``r3``: RTL of commit 1b6dcaf (second round of timing fixes and the estimator's constant-slice
writes), measured outline, ``make cts`` with 8 threads from a clean build folder. Synthesis gave 81,105
cells without ABC buffers and 10,955 flip-flops (1,175,976 um2), about 6% more area than r2 for the added
pipeline registers.

The second round moved every control net with a large fan-out behind local registers, so the worst
placed path before repair went from -8.98 to -2.36 ns and the violating endpoints from 8,303 to a few
hundred. The paths left were again fan-out trees, now at the edges of the design:

::

   Startpoint: smp_valid (input port clocked by clk)
   Endpoint: u_sample_in.head_data[20]$_DFFE_PP_
                     3.50    3.50 v input external delay
        4    0.26    1.13    5.58 ^ fanout9666/X (sg13g2_buf_1)
        ...
                            -1.84   slack (VIOLATED)

   Startpoint: u_axil_slave.reg_word_address[1]$_DFFE_PN0P_
   Endpoint: u_reg_bank.reg_read_data[7]$_DFFE_PN0P_
                            -2.36   slack (VIOLATED)

They are the input capture, the register bank's address decode and the estimator's per-cell write
enables, which the third round (commit 8d926e4) registers.

After the tree and our repair hook, ``flow/checks/report_timing.tcl`` (one corner per session,
propagated clocks, port delays from the built tree, wires estimated from placement) gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - r2 (df1d45f)
     - r3 (1b6dcaf)
   * - Setup WNS, slow corner (ns)
     - -0.455 (flow's report)
     - -0.47 (``data_phasor`` in the extrapolator)
   * - Setup TNS, slow corner (ns)
     - -68.0
     - -2.70
   * - Hold WNS, slow / fast corner (ns)
     - met / not measured
     - +0.05 / -0.03 (``treq_segment`` input)
   * - Hold buffers
     - 825
     - 1,347
   * - ``clk`` insertion, max / min (ns)
     - 4.01 / 2.79
     - 3.88 / 2.76
   * - ``axil_clk`` insertion (ns)
     - 0.92
     - 1.07
   * - Utilization after the tree
     - 0.556
     - 0.568

The setup figure is 5.4% of the period, at the edge of the 5% aim. The clock tree is now the larger
miss: with clock wires estimated as clock wires (the first record read them as signal wires, which
hid about 1.3 ns), ``clk`` arrives 3.9 ns after the port, over the limit of 2.7 ns, and the skew of
1.1 ns eats into every path. A four-point trial of the tree builder on the r3 placement tested two
causes, the buffer spacing on the trunk and the wire resistance assumed for clock nets:

.. list-table::
   :header-rows: 1

   * - Buffer distance (um)
     - Clock wires estimated on
     - ``clk`` max / min (ns)
     - ``axil_clk`` (ns)
   * - 100
     - platform average
     - 3.36 / 2.76
     - 1.07
   * - 250
     - platform average
     - 2.99 / 2.34
     - 0.89
   * - 250
     - Metal5
     - 2.18 / 1.71
     - 0.73
   * - 400
     - Metal5
     - 2.12 / 1.62
     - 0.66

Both matter. The flow now spaces trunk buffers at 250 um, estimates clock nets on Metal5 and routes
them on Metal4 and Metal5 (``flow/scripts/parasitics.tcl``, ``fastroute.tcl``). The two clocks are
still about 1.2 ns apart and the SRAM clock pins are not yet tapped early. Those are open, like the
layout itself: nothing has been routed, so every figure here rests on estimated wires.
