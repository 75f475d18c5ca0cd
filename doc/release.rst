Release 1.0
===========

Release 1.0 of Portlandite-CE has not been cut. The block is not signed off. The candidate is the
database of run s9, built by ``make signoff RECORD=1`` from a clean clone at 3d9c567. It ended SIGNOFF
OPEN with 28 checks passed and two items open under the pending list, ``mutants`` and ``rtl``, both
rows whose reason starts with 'tool:'. A release run (``signoff run signoff/portlandite.toml
--release``) admits no open item, so it cannot pass on s9, and it was not run on s9. The last release
run, on s5, ended SIGNOFF FAIL with 22 checks passed.

Figures of the candidate
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run s9
   * - Setup, func, slow corner
     - +0.087 ns
   * - Hold, worst corner (fast)
     - +0.045 ns
   * - ``clk`` insertion, slow corner, worst flop
     - 2.681 ns (limit 2.7 ns)
   * - Port registers from the mean clock arrival
     - 0.31 ns (limit 0.5 ns)
   * - Clock pin slew, typical corner
     - 63 ps (limit 150 ps)
   * - Slew and capacitance misses, slow corner
     - none
   * - Static IR drop
     - 0.12% (1.49 mV)
   * - DRC, LVS, opens
     - clean
   * - Standard cells, utilization
     - 107,079 cells, 52.9%
   * - Die
     - 2,609.28 by 2,007.18 um
   * - Power, workload
     - 107.7 mW

What the release waits for
--------------------------

The release needs a full run with nothing open. The ``mutants`` and ``rtl`` rows are the sign-off command's own limits on this
RTL, and a release with them open needs the customer's consent. The views of the candidate are built
by ``make views`` and pass the project's own checks, and the integration notes describe them.
