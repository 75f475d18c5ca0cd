s7: closing run with the gated leaves regrouped
===============================================

s7 is ``make signoff RECORD=1`` in a clean clone, six threads, with no stage carried over. It was
started at f63cb19, which adds the regrouping of gated leaves and the new ECO (runs/16) to s6's commit.
Before its sign-off step began, the clone was moved forward to c47d88f. The commits between change only
the README, the run records, the release note and ``signoff/pending``, which no stage reads, so every
stage's inputs were the same at both commits. We moved it because a pending row under a check that
passes fails the run, and the slack and clocks rows were due to go: on s7's routed database with
sign-off's extraction, no clock pin was over 150 ps at the typical corner (worst 71 ps, s6 494 ps), and
the ECO read setup +0.055 ns and hold +0.050 ns after its repair.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN portlandite (not signed off): 27 passed; open: mutants, rtl, electrical;
   not applicable: frozen, rebuilt, levels, record

Slack and clocks passed for the first time, and so did the project's own clock insertion check. The
three open items are the slew and capacitance misses and the two rows that the sign-off command cannot
judge on this RTL. ``--record`` wrote ``runs/signoff.csv``, which is committed from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - s6
     - s7
   * - Setup, func slow / typical / fast
     - +0.055 / +1.86 / +2.73 ns
     - +0.086 / +1.88 / +2.75 ns
   * - Hold, func slow / typical / fast
     - +0.064 / -0.017 / -0.105 ns
     - +0.096 / +0.071 / +0.054 ns
   * - Hold, shift slow / typical / fast
     - +0.143 / -0.017 / -0.105 ns
     - +0.266 / +0.137 / +0.062 ns
   * - Clock pin slew, typical
     - 482 ps (46 pins)
     - 63 ps (none over)
   * - Own clock insertion check, slow (``clk``, worst flop)
     - 3.289 ns
     - 2.645 ns
   * - Port registers from the mean arrival (``clk``, slow)
     - 0.36 ns
     - 0.31 ns
   * - Slew / capacitance misses, slow
     - 32 / 26
     - 5 / 4
   * - Nets routed again by the ECO, hold buffers it added
     - 2,569, 9
     - 877, 60
   * - Hold buffers after the tree
     - 1,220
     - 1,220
   * - Cells, standard-cell area
     - 107,258, 1,737,936 um2
     - 107,055, 1,736,686 um2
   * - Power, IR drop
     - 108.2 mW, 0.12%
     - 107.7 mW, 0.12%

Routing, LVS, parasitics, DRC and antennas were clean. The project's own checks all passed, and so
did the views and their three checks.

Slew and capacitance
--------------------

Five pins break the slew limit at the slow corner (worst ``wire10092/A`` at 2.84 ns against 2.51 ns)
and four the capacitance limit (worst ``u_tap_extrapolator.read_select_turned[2]`` Q at 318.9 fF
against 300 fF). None are left at the typical or fast corner. These nets are routed far longer than the
placement estimate that the ECO's ``repair_design`` works from, even with its 20% margins.

Trial e7 ran the ECO on s5's routed database with one more step: after ``repair_design``, each net that
still breaks a limit on sign-off's extraction gets a buf_8 at its driver (24 nets). Sign-off then found
no slew or capacitance miss. It also found ``clktrunk_19_out`` open and seven hold misses at the SRAM
inputs of the tap history (worst -0.065 ns at slow), so that step was not adopted. DRC and LVS were not
run on e7.
