r13: rebuild of release 1.1's stages on a new machine
=====================================================

r13 is ``make eco2`` in a clean clone at c6370f3, the commit of release 1.1, six threads, started in an
empty build folder on a replaced machine. It was run to get back r12's final database, from which the
window of ``axil_clk`` against ``clk`` at the pins is read (``make report-clock-phase``). Every stage ran
from synthesis, so this is the first rebuild of release 1.1's layout from an empty folder.

Up to the first ECO the rebuild repeated the figures recorded for r11 and e11, whose layout r12 kept:

.. code-block:: text

   cts:   [INFO RSZ-0032] Inserted 1173 hold buffers.
   route: [INFO GRT-0018] Total wirelength: 7942305 um
   route: detailed route 0 violations, then two rounds of antenna repair
   eco:   worst slack max -0.389         (the ECO's timer on sign-off's extraction of the routed database)
   eco:   ECO: 22 nets over a limit on sign-off's wires given a buf_8
   eco:   worst slack max 0.162, worst slack min 0.050      (after the repair, on its own estimate)
   eco:   ECO: 256 instances added, 622 nets to route again
   eco:   ECO: non-default rules released on 28 nets

The first ECO finished its route (0 violations, one antenna round) 5 h 10 min after the start, and the
run was stopped in that stage's report and GDS steps at the session's six-hour mark, since the second
pass takes about an hour more. So r12's final database was not rebuilt, no sign-off check ran on r13,
and the clock phase window was not read.

``make report-clock-phase`` itself was tried on r13's final database before the first ECO, with the
flow's own extraction for both corners, only to see it run. Its fault case, with the two clocks declared
asynchronous, failed as it must with "no setup path from clk to axil_clk". Those figures are not
release 1.1's and are not used.
