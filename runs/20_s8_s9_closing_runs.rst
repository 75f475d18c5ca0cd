s8 and s9: closing runs at one commit
=====================================

Both are ``make signoff RECORD=1`` in a clean clone, six threads, with no stage carried over.

s8 ran at 87732ea, whose stage inputs are those of s7. It gave the same result as s7 to the last digit
(SIGNOFF OPEN, 27 passed, open mutants, rtl and electrical), and its ``--record`` rewrote
``runs/signoff.csv`` byte for byte. So s7's figures belong to that one commit as well.

s9 ran at 3d9c567, which adds the ECO step of runs/19 and drops the electrical pending row. Its ECO
buffered the same 17 nets as trials t1 and t2, and sign-off gave the figures of those trials.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 214 s
   PASS  slack        39 of 39 items passed, 214 s
   PASS  clocks       16 of 16 items passed, 439 s
   PASS  drc          3 of 3 items passed, 2395 s
   SIGNOFF OPEN portlandite (not signed off): 28 passed; open: mutants, rtl; not applicable: frozen,
   rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - s8 (same as s7)
     - s9
   * - Setup, func slow / typical / fast
     - +0.086 / +1.88 / +2.75 ns
     - +0.087 / +1.88 / +2.75 ns
   * - Hold, func slow / typical / fast
     - +0.096 / +0.071 / +0.054 ns
     - +0.095 / +0.070 / +0.045 ns
   * - Hold, shift slow / typical / fast
     - +0.266 / +0.137 / +0.062 ns
     - +0.244 / +0.120 / +0.045 ns
   * - Slew / capacitance misses, slow
     - 5 / 4
     - 0 / 0
   * - Own clock insertion check (``clk``, worst flop)
     - 2.645 ns
     - 2.681 ns
   * - Clock pin slew, port skew (``clk``)
     - 63 ps, 0.31 ns
     - 63 ps, 0.31 ns
   * - Cells in the final layout, standard-cell area
     - 107,055, 1,736,686 um2
     - 107,079, 1,737,125 um2
   * - Power, IR drop
     - 107.7 mW, 0.12%
     - 107.7 mW, 0.12%

In s9 every project check passed (banned cells, clock insertion, scan, utilization, the four-state
check and the lockstep check), and so did the views and their three checks. The open items are the two
'tool:' rows. The sign-off command was run on both again and still fails them the same way.

The own insertion check rose by 36 ps to 2.681 ns, 19 ps under its limit, on the gated table leaf of
``u_tap_extrapolator.g_entry[0].served_value[5]``. The ECO's buffers do not sit on clock nets, so we
take this to be coupling from the wires it routed, but we did not trace it.
