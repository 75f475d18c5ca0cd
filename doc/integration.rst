Integration notes
=================

Portlandite-CE is handed over as one hard block, ``portlandite``, with its GDS, LEF abstract, Liberty
views at the slow and fast corners, the routed netlist with scan, its SPEF and the constraints of both
modes. ``make views`` writes them into ``build/views/`` from the final database. This page lists what the
chip has to provide around the block. The ports and registers themselves are described in the interface
document.

Clocks and resets
-----------------

The block expects ``clk`` at 115 MHz and ``axil_clk`` at 57.5 MHz from the chip's clock controller, both
from one source, with every rising edge of ``axil_clk`` on a rising edge of ``clk``. Paths between the
two clocks are timed at one ``clk`` period, so the controller must keep that phase relation at the block's
pins. The two trees inside the block are not balanced yet. In run s2 after the tree, ``axil_clk`` reached
its registers at about 0.46 ns and ``clk`` at 1.75 to 2.45 ns, so paths between them are met with hold
buffers rather than by matched trees. Both clock trees enter at the
centre of the north edge. The insertion delay inside the block is limited to 2.7 ns at the slow corner,
to balance with the front end and the joint detector.

``rst_n`` and ``axil_rst_n`` may be asserted and released at any time. Each passes a two-flop
synchronizer in its own domain, so a domain leaves reset at the second rising edge of its clock after
the input rises. A reset of one domain alone is allowed in mid-traffic; the interface document gives its
outcome.

Test
----

``test_mode`` and ``scan_en`` are low in functional operation. In scan shift both are high and both clock
ports run at up to 25 MHz. ``test_mode`` bypasses the two reset synchronizers, so the tester drives
``rst_n`` and ``axil_rst_n`` straight to the flip-flops, and holds every clock gate open. There are eight
scan chains from ``scan_in[i]`` to ``scan_out[i]``, stitched by placement. Chain 7 holds the
``axil_clk`` domain alone, and chains 0 to 6 the ``clk`` domain, so no chain changes clock. The chain
order of a build is written to ``scan_chains.json`` beside the flow's results. The SRAM macros are not
on a chain, and their enables are held low while ``scan_en`` is high.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers. The block assumes the delays
below outside it, with a driver like ``sg13g2_buf_4`` and a load of 10 fF on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay, in and out (ns)
     - Edge
   * - ``smp_*``
     - ``clk``
     - 3.5
     - west
   * - ``drt_*``
     - ``clk``
     - 3.9
     - east
   * - ``treq_*``, ``tap_*``
     - ``clk``
     - 4.3
     - east
   * - ``s_axil_*``, ``irq``
     - ``axil_clk``
     - 8.7
     - north
   * - ``scan_*``
     - both, in shift
     - 10
     - north

Minimum delays are 0 at every port.

Power
-----

The block's supply pins are its TopMetal1 stripes, vertical, on VDD and VSS. Metal5 stripes run east-west
over the whole core and over every macro. TopMetal2 is left to the chip. We assume the chip's TopMetal2
straps run east-west at a 150 um pitch and drop onto our TopMetal1 stripes where they cross, and the
static IR-drop analysis is fed at exactly those crossings. A different strap plan changes the drop, and
the chip's own drop adds to ours, so the limit of 3% is shared between the levels.

Routing
-------

Signals inside the block use Metal1 to Metal5. Nothing of the block is drawn on TopMetal2, so the chip
may route over it there.
