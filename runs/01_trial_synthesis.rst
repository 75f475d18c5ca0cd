Trial synthesis and the lane count
==================================

The first synthesis of the whole RTL ran at three, four and five lanes, flat, on the restricted views,
with ``ABC_AREA = 1`` (``make synth LANES=N``, RTL of commit 9c7c9ef). ABC leaves about one buffer per
logic cell on this kit, and the floorplan stage strips them (``REMOVE_ABC_BUFFERS = 1``), so the count
that chooses ``LANES`` is the one without them.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Without ABC buffers
     - Flip-flops
     - Cell area without buffers (um2)
     - Burst cycles (testbench)
   * - 3
     - 165,864
     - 79,302
     - 9,563
     - 1,108,646
     - 70,439
   * - 4
     - 185,037
     - 88,682
     - 10,134
     - 1,219,901
     - 53,437
   * - 5
     - 204,528
     - 98,219
     - 10,726
     - 1,336,179
     - not run

Three lanes come nearest 32,000 cells, so ``LANES`` is 3. Its burst of 70,439 cycles stays inside the
77,600-cycle slot.

Every count is about 2.5 times the plan's estimate of 32,000 cells, and the cell area is about twice the
620,000 um2 the plan allowed for cells after scan and repair. The unit syntheses show where it goes: a
lane is about 8,300 cells (four exact 16-bit multipliers and four 40-bit accumulators), the tap
extrapolator about 12,700 (a 48-entry phasor table of 1,536 flip-flops and a 16-bit complex rotator),
the frequency estimator about 8,300 and the phasor generator's pipelined CORDIC about 4,700. The ban on
four-input cells makes every wide function deeper and larger than the estimate assumed. The count stays
under sign-off's size bar (1.5 times the ceiling of 64,000), but above the ceiling itself, which stands
in ``signoff/pending``. The outline therefore follows the measured area (see the floorplan record), not
the plan's 3.0 mm2.

Synthesis takes 3 to 4 minutes a variant on 6 threads.
