First placement and clock tree on the measured outline
======================================================

Run ``r2``: RTL of commit df1d45f (three lanes, first round of timing fixes), measured outline of the
floorplan record, ``make place`` and then the flow's clock-tree step with our ``cts_post.tcl``
(constraints read again after the tree, then ``repair_timing``), 4 threads. Timing below is from
OpenSTA at the slow corner with the functional SDC and wires estimated from placement.

Before any timing repair the placed design missed by 8.9 ns. The paths were not the arithmetic that
the unit syntheses had shown, but control nets with large fan-out. The kit's fan-out limit of 8 turns
a register with 200 loads into three levels of ``sg13g2_buf_1``, about 0.5 ns each, and the worst paths
chained several such nets and crossed the die:

::

   Startpoint: u_burst_buffers.drain_pointer$_DFFE_PN0P_
   Endpoint: u_sample_out.queue_data[102]$_DFFE_PP_
        3    0.13    0.80    0.80 v u_burst_buffers.drain_pointer$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
        8    0.18    1.00    1.80 v fanout15988/X (sg13g2_buf_1)
        ...
        1    0.00    0.78   16.95 ^ _231832_/X (sg13g2_mux2_1)

The repair after the tree brought it close:

::

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Viol  | Endpoint
       0*    |       0 |       0 |        0     |   +0.0%  |  -8.976 | -8842.7 |  8303 | u_sample_out.queue_data[102]
     final   |      81 |     782 |      281     |   +0.2%  |  -0.455 |   -68.0 |   392 | u_correlator.g_lane[0].u_lane.qq_low[22]
   [INFO RSZ-0032] Inserted 825 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Placed, before repair
     - After the tree and repair
   * - Setup WNS on ``clk`` (ns)
     - -8.98
     - -0.455
   * - Setup TNS (ns)
     - -8,842.7
     - -68.0
   * - Violating endpoints
     - 8,303
     - 392
   * - Hold buffers
     -
     - 825

``flow/checks/clock_insertion.tcl`` on the tree (estimated wires):

::

   clk       sinks  10072  insertion max 2.700 ns  min 1.791 ns  skew 0.909 ns  latest u_tap_history.u_taps_ant1.u_macro/A_CLK
   axil_clk  sinks     93  insertion max 0.579 ns  min 0.578 ns  skew 0.001 ns  latest u_axil_slave.irq$_DFF_PN0_/CLK

The insertion delay meets the limit of 2.7 ns with no margin, and the tree is not what the plan asks
for. The tap-history macros, far east of the north entry, are the latest sinks instead of leading
their registers by 0.4 ns, the skew on ``clk`` is 0.9 ns, and ``axil_clk`` arrives about 1.5 ns before
the ``clk`` registers it talks to, which the hold repair paid for. A balanced pair of trees with the
macros tapped early is the next clock-tree change; it has not been tried.

The second round of RTL fixes (commit 1b6dcaf) addressed the paths named here. Its run is recorded
separately. These figures come from scratch runs of the flow in a build folder, not from a committed
``make`` target, and rest on estimated wires. Nothing was routed.
