Release 1.0
===========

Release 1.0 of Portlandite-CE has not been cut. The block is not signed off. The candidate is the
database of run s6, built by ``make signoff RECORD=1`` from a clean clone at commit 0d93dca, which ended
SIGNOFF OPEN with 25 checks passed and five items open under the pending list (mutants, rtl, slack,
clocks, electrical). A release run (``signoff run signoff/portlandite.toml --release``) admits no open
item, so it cannot pass on s6, and it was not run on s6. The last release run, on s5, ended SIGNOFF
FAIL with 22 checks passed.

Figures of the candidate
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run s6
   * - Setup, func, slow corner
     - +0.055 ns
   * - Hold, worst corner (fast)
     - -0.105 ns, 26 endpoints
   * - ``clk`` insertion, slow corner, worst flop
     - 3.29 ns (limit 2.7 ns)
   * - Port registers from the mean clock arrival
     - 0.36 ns (limit 0.5 ns)
   * - Clock pin slew, typical corner
     - 482 ps on 46 pins (limit 150 ps)
   * - Static IR drop
     - 0.12% (1.46 mV)
   * - DRC, LVS, opens
     - clean
   * - Standard cells, utilization
     - 107,258 cells, 52.9%
   * - Die
     - 2,609.28 by 2,007.18 um
   * - Power, workload
     - 108.2 mW

What the release waits for
--------------------------

The release needs a full run with nothing open. Hold, clock slew and insertion all sit in the
extrapolator's gated table entries, and the fixes for them (gated leaves regrouped by location, and an
ECO that strips only the nets of rewired pins) have been judged in trials only (runs/16). The slew and
capacitance misses need the long nets round the west column buffered where they are routed. The
``mutants`` and ``rtl`` rows are the sign-off command's own limits on this RTL, and a release with them
open needs the customer's consent. The views of the candidate are built by ``make views`` and pass the
project's own checks, and the integration notes describe them.
