Global route of r4 and r5: overflow over the lower burst-buffer pair
===================================================================

The flow's global route (``do-5_1_grt``, 4 threads) was started on the clock-tree databases of r4 and r5.
Neither finished inside the session. Both ran out of their 30 extra iterations with overflow left, then
took the non-default rules off clock nets in the extrapolator (GRT-0273) and started over. They were
stopped there. The congestion report of r5 after 25 extra iterations lists 3,055 overflowing gcells:

.. list-table::
   :header-rows: 1

   * - Where (r5, congestion report after 25 extra iterations)
     - Vertical
     - Horizontal
   * - Over ``u_buf0_ant0``
     - 1,541
     - 276
   * - Over ``u_buf0_ant1``
     - 706
     - 321
   * - In the channel between them
     - 34
     - 115
   * - Anywhere else (east of the west column, other pair)
     - 53 together
     -

::

   violation type: Vertical congestion
        comment: capacity:0 usage:1 overflow:1

Over a macro no vertical track is free, since Metal2 and Metal4 are its own, so every net routed across
the lower pair north to south overflows. The nets that need it are those between the pocket below the
west column (800 by 430 um, which the placer fills with logic) and the channel of that pair or the
lanes. The upper pair and the tap-history channel are almost clean. The cure is to keep logic out of the
pockets above and below the west column, with placement blockages there, as a four-lane trial had
already suggested (floorplan record); the pockets are about 0.6 mm2 together, so utilization of the rest
rises to about 60% unless the outline grows with them. This is the next change to the floorplan and has
not been run. Detailed routing has not been started.
