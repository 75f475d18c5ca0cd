Floorplan from the measured area
================================

The first placement used the plan's outline, a core of 1,984.80 by 1,519.56 um sized for 620,000 um2 of
cells at 53%. With the four-lane netlist of commit 9c7c9ef (1,219,901 um2 of cells without ABC buffers)
scan replacement brought the core to 80% and the global placer reported 99% of the free area in use.
Detailed placement then stopped:

::

   [ERROR DPL-0036] Detailed placement failed.

The cause is the size of the logic, about twice the plan's estimate (see the trial synthesis record),
not the arrangement. ``flow/floorplan.py`` derives the outline from two inputs, the cell area after scan
and repair and the target utilization, and keeps the plan's arrangement and the 1.3:1 die. For three
lanes we took 1,500,000 um2 (1,108,646 um2 from synthesis, about 143,000 um2 of scan flip-flops and
about 15% for the tree and repair) and sized the tap-history channel for an extrapolator of 240,000 um2
(its unit synthesis gave about 239,000 um2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan outline
     - Measured outline
   * - Die (um)
     - 2,004.96 x 1,542.24
     - 2,491.20 x 1,916.46
   * - Core (um)
     - 1,984.80 x 1,519.56
     - 2,471.04 x 1,893.78
   * - Centre strip between halos (um)
     - 335.84
     - 822.08
   * - Tap-history channel (um, rows)
     - 209.34, 34 rows
     - 594.90, 136 rows
   * - Buffer-pair channels (um, rows)
     - 148.86, 18 rows
     - 148.86, 18 rows

A trial of the four-lane netlist at a similar outline (cell area input 1,580,000 um2) placed at 45.9%
utilization and passed ``check_floorplan.py``. Its global route ended with 876 overflows (Metal2 245,
Metal3 288, Metal4 241, Metal5 102), all over the lower pair of burst buffers. The placer had put logic
in the pocket under the west column that talks to the channel between ``u_buf0_ant0`` and
``u_buf0_ant1`` (one such net is driven at (317, 374) and loaded at (316, 699)), so the router crossed the
macro. The overflow is not at the channel mouths. Soft blockages over the pockets above and below the
west column are the next step and have not been tried yet.

The outline stays open until RTL freeze, and so does the plan's 53% at 3.0 mm2, which this design
cannot meet. The figures above come from scratch runs of the flow, not from a committed ``make`` run.
