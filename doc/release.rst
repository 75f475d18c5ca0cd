Release 1.0
===========

Release 1.0 of Portlandite-CE has not been cut. The block is not signed off. The candidate is the
database of run s7, built by ``make signoff RECORD=1`` from a clean clone (stages at f63cb19, sign-off
at c47d88f, which differs in documents and pending rows only). It ended SIGNOFF OPEN with 27 checks
passed and three items open under the pending list (mutants, rtl, electrical). A release run
(``signoff run signoff/portlandite.toml --release``) admits no open item, so it cannot pass on s7, and
it was not run on s7. The last release run, on s5, ended SIGNOFF FAIL with 22 checks passed.

Figures of the candidate
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run s7
   * - Setup, func, slow corner
     - +0.086 ns
   * - Hold, worst corner (fast)
     - +0.054 ns
   * - ``clk`` insertion, slow corner, worst flop
     - 2.645 ns (limit 2.7 ns)
   * - Port registers from the mean clock arrival
     - 0.31 ns (limit 0.5 ns)
   * - Clock pin slew, typical corner
     - 63 ps (limit 150 ps)
   * - Slew and capacitance misses, slow corner
     - 5 and 4
   * - Static IR drop
     - 0.12% (1.49 mV)
   * - DRC, LVS, opens
     - clean
   * - Standard cells, utilization
     - 107,055 cells, 52.9%
   * - Die
     - 2,609.28 by 2,007.18 um
   * - Power, workload
     - 107.7 mW

What the release waits for
--------------------------

The release needs a full run with nothing open. The slew and capacitance misses need the long nets
round the west column buffered where they are routed. A trial that put a buf_8 at the driver of each
such net cleared them but opened a trunk net and broke hold at the tap-history SRAM inputs (runs/18),
so it was not adopted. The ``mutants`` and ``rtl`` rows are the sign-off command's own limits on this
RTL, and a release with them open needs the customer's consent. The views of the candidate are built
by ``make views`` and pass the project's own checks, and the integration notes describe them.
