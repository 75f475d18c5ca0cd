Integration notes
=================

Portlandite-CE is handed over as one flat hard block, ``portlandite``, of 2,609.28 by 2,007.18 um, with
seven SRAM macros inside. This page describes release 1.1, built at commit c6370f3 by run r12
(``make signoff RECORD=1`` in a clean clone at that commit), and every figure on it is from r12's final
database and its views. The tables of pins, port arcs, insertion, supply stripes and scan chains are
printed by ``flow/views/integration_figures.py`` from r12's views folder. The block runs on two clocks, ``clk`` at
115 MHz and ``axil_clk`` at 57.5 MHz, and has two modes, ``func`` and ``shift``. This page gives what the chip needs around the
block: the views, the pins, the timing at the pins, the supplies, test and the restricted library. The
ports and registers themselves are described in the interface document.

Views
-----

``make views`` runs both passes of the timing ECO and then ``make views-only``, which takes the views from the final
database and writes them into ``views/`` of the build folder (``build/portlandite/views/`` by default),
with a README that names the source of each file and its checksum. Files are named after the block
rather than after the flow stages.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``portlandite.gds``
     - Routed layout with metal fill, top cell ``portlandite``
   * - ``portlandite.lef``
     - Abstract of the same size and pins as the GDS. Signal pins sit on the edges below, VDD and VSS
       are the TopMetal1 stripes, obstructions cover Metal1 to Metal5, and nothing is drawn on
       TopMetal2.
   * - ``portlandite_slow.lib``, ``portlandite_typ.lib``, ``portlandite_fast.lib``
     - Timing views of the routed block in the functional mode at 1.08 V and 125 C, 1.20 V and 25 C,
       and 1.32 V and -40 C (macros at -55 C)
   * - ``portlandite.v``
     - Routed netlist, with the scan chains stitched
   * - ``portlandite_scan.v``
     - Netlist after scan flop replacement and before placement. The chains are stitched during
       placement, so its scan inputs are not yet connected.
   * - ``portlandite_scan_chains.json``
     - Order of the flops on each chain of the routed netlist
   * - ``portlandite_slow.spef``, ``portlandite_typ.spef``, ``portlandite_fast.spef``
     - Extracted parasitics of the routed block, the ones each timing view was written from
   * - ``portlandite_func.sdc``, ``portlandite_shift.sdc``
     - Block constraints of the two modes

Each timing view is written by ``write_timing_model`` in an OpenROAD session that holds only its own
corner, with the sign-off extraction of that corner when it is newer than the final database and the
flow's own extraction otherwise. With several corners loaded, the fast view would take the slow
corner's clock-to-output and hide hold misses at the chip level. The views are written from the
functional constraints without their driving cell and output load. A driving cell on the clock port is
counted into every arc, and the output load would be counted a second time, since the chip adds its
own. The views carry no on-chip variation derate and no clock uncertainty.

The block constraints are meant for block-level timing with the netlist and SPEF. They source the clock
arrival helper of the sign-off installation (``/opt/signoff/sdc.tcl``) and name register clock pins
inside the block, so they do not apply to the timing views.

Three checks read the views and fail when a file is missing or cannot be read. Each has a ``-fault``
target that shows it failing on a damaged copy.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Check
   * - ``check-views-banned``
     - Banned cells in both netlists and the GDS
   * - ``check-views-lef``
     - LEF against GDS: size, pin names, layers and places, the edge of each pin, obstructions,
       nothing on TopMetal2
   * - ``check-views-liberty``
     - Port timing of each timing view against the routed block at the same corner, within 2%
       (10 ps at least), on six inputs and seven outputs of the streams and AXI4-Lite, and the
       insertion delay of both clocks

The timing check measures the routed block and the view, placed in a wrapper, with the same
script under the same conditions. In r12 every compared figure agreed within 2% at every corner, and
all three view checks passed.

Pins
----

Signal pins are on the north, east and west edges, as the specification's floorplan places them. No
pin is on the south edge. There are 283 signal pins: 51 on the west edge, 103 on the east edge and 129
on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Pins
     - Edge
     - Layer
     - Position in r12 (um)
   * - ``smp_*`` (51)
     - west
     - Metal3
     - y = 666.96 to 1,364.16
   * - ``drt_*`` (53)
     - east
     - Metal3
     - y = 425.04 to 512.40
   * - ``treq_*`` (13)
     - east
     - Metal3
     - y = 757.68 to 893.76
   * - ``tap_*`` (37)
     - east
     - Metal3
     - y = 1,108.80 to 1,246.56
   * - ``clk``, ``axil_clk``, ``rst_n``, ``axil_rst_n``
     - north
     - Metal4
     - x = 1,290.24 to 1,319.04
   * - ``s_axil_*`` (106), ``irq``
     - north
     - Metal4
     - x = 871.68 to 1,728.00
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - north
     - Metal4
     - x = 892.80 to 1,739.52


Clocks and resets
-----------------

The block expects ``clk`` at 115 MHz and ``axil_clk`` at 57.5 MHz from one source, with every rising
edge of ``axil_clk`` on a rising edge of ``clk`` at the block's pins. Paths between the two clocks are
timed inside the block at one ``clk`` period, and the timing views carry only port arcs, so chip
timing never checks them. The chip's clock controller must keep the ``axil_clk`` edge at its pin within
the window below of the ``clk`` edge at its pin. The window is the worst setup and hold slack of the
register paths between the two clocks in both directions, with the constraints' clock uncertainty
(0.26 ns for setup, 0.05 ns for hold) kept, read by ``make report-clock-phase`` on the final database
of run r13 and sign-off's extraction of it, each corner in its own session. A later ``axil_clk`` takes
setup slack from the paths out of the slave into the register bank and hold slack from the paths into
the slave, and an earlier one the reverse. The figures come from the flow's restricted views of the
kit's cells. Sign-off reads the flow platform's copy of the cells, an earlier revision, with which the
same report (``CLOCK_PHASE_CELL_DIR=$FLOW_HOME/platforms/ihp-sg13g2/lib``) gives a wider window, in
brackets, and sign-off's worst setup slack of +0.208 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Corner (run r13)
     - Lag allowed (ns)
     - Lead allowed (ns)
     - Paths that bind (hold checks)
   * - slow
     - 0.113 (0.165)
     - 1.140 (1.193)
     - lag: ``u_reg_bank.reg_read_data[28]`` to ``u_axil_slave.s_axil_rdata[28]``; lead:
       ``u_axil_slave.reg_byte_enable[2]`` to ``u_reg_bank.byte_mask[23]``
   * - fast
     - 0.067 (0.101)
     - 0.358 (0.392)
     - lag: ``u_reg_bank.reg_read_data[21]`` to ``u_axil_slave.s_axil_rdata[21]``; lead:
       ``u_axil_slave.reg_byte_enable[2]`` to ``u_reg_bank.byte_mask[23]``

Over both corners, ``axil_clk`` may lag ``clk`` by at most 0.067 ns and lead it by at most 0.358 ns at
the pins. Setup leaves more room: 1.154 ns (slow) and 5.808 ns (fast) for the lag, 1.184 ns and
5.752 ns for the lead. Run r13 rebuilt release 1.1's database from an empty folder at the same commit;
its ECO passes and its sign-off setup and hold slack (+0.208 and +0.060 ns) equal r12's.

Both trees enter at the centre of the north edge. The ``axil_clk`` tree is delayed near its
pin to the mean insertion of ``clk``, so paths between the two clocks see little skew. In r12
sign-off puts the port registers of ``clk`` within 0.22 ns of that clock's mean arrival at the slow
corner, and those of ``axil_clk`` within 0.007 ns.

The insertion delay from each clock pin to the registers and macro clock pins is given below, as the
timing views carry it (``min_clock_tree_path`` and ``max_clock_tree_path``). The earliest ``clk`` sinks
are the macro clock pins, which are tapped ahead of their registers.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock (run r12)
     - Corner
     - Earliest (ns)
     - Latest (ns)
   * - ``clk``
     - slow
     - 0.88
     - 2.35
   * - ``clk``
     - fast
     - 0.42
     - 1.24
   * - ``axil_clk``
     - slow
     - 1.71
     - 1.81
   * - ``axil_clk``
     - fast
     - 0.73
     - 0.79


These figures hold no derate. The project's own check reads the final extraction at the slow corner,
with the capacitance scaled by 1.12 as sign-off scales it and with the 5% late derate of sign-off. In
r12 it gives 1.003 to 2.532 ns on ``clk``, against the limit of 2.7 ns, and 1.866 to 1.879 ns on
``axil_clk``. The latest flop is a table entry of the extrapolator
(``u_tap_extrapolator.g_entry[4].turned_value[0]``), 168 ps under the limit. The latest sinks sit below
the clock gates of trunk tap 7, whose nets above the gates stretch over 500 to 600 um after the gates
are moved onto their own trees; the record of run r11 traces them (section Clock insertion).

Each reset must stay low across at least two rising edges of its own clock, with that clock running.
Assertion is synchronized too, so the domain enters reset at the second of them, and a transfer at the
edges before it is taken and then dropped by the reset. Each reset input passes a two-flop synchronizer
in its own domain, so the domain leaves reset at the second rising edge of its clock after the input
rises. A chip, a request or an AXI4-Lite access offered in the cycle after that edge is taken at the
fourth rising edge of the domain's clock after the input rises. A reset of one domain alone is allowed
in mid-traffic, and the interface document (section Where accesses meet) gives its outcome.

Port timing
-----------

The block was closed with the delays below outside it, counted from the mean clock arrival at the
block's registers, with a driver like ``sg13g2_buf_4`` and a load of 10 fF on every port. The minimum
delay is 0 at every port. The clock uncertainty is 0.26 ns for setup.

.. list-table::
   :header-rows: 1
   :widths: 30 18 22 30

   * - Ports
     - Clock
     - Outside delay (ns)
     - Budget inside (ns)
   * - ``smp_*``
     - ``clk``
     - 3.5
     - 8.695 - 0.26 - 3.5 = 4.9
   * - ``drt_*``
     - ``clk``
     - 3.9
     - 4.5
   * - ``treq_*``, ``tap_*``
     - ``clk``
     - 4.3
     - 4.1
   * - ``s_axil_*``, ``irq``
     - ``axil_clk``
     - 8.7
     - 17.39 - 0.26 - 8.7 = 8.4
   * - ``scan_*``, ``test_mode`` in ``func``
     - ``clk``
     - 2.17 (a quarter period)
     - 6.3
   * - ``scan_*`` in ``shift`` at 25 MHz
     - both
     - 10
     - 29.7

``rst_n`` and ``axil_rst_n`` are bounded at one ``clk`` period from the pin to the synchronizer and
have no hold check.

The timing views express the same paths from the block's clock pins. A setup or hold arc gives the time
that data must arrive before, or stay after, the clock edge at the pin, and a clock-to-output arc the
time from that edge to the output at a given load. The insertion delay is already inside these arcs,
so the chip must not add it again. The worst arcs of each group in r12 are below, at a load of 10 fF.
A negative setup or hold figure means that the data may change after, or must be stable before, the
edge by that much.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Ports (run r12)
     - Setup, slow / fast (ns)
     - Hold, slow / fast (ns)
     - Clock to output, slow / fast (ns)
   * - ``smp_*``
     - 1.15 / 0.30
     - 1.19 / 0.59
     - 3.06 / 1.27
   * - ``drt_*``
     - 1.54 / 0.43
     - -0.30 / 0.05
     - 3.16 / 1.35
   * - ``treq_*``
     - 1.59 / 0.37
     - 0.98 / 0.57
     - 2.36 / 1.03
   * - ``tap_*``
     - 1.84 / 0.53
     - 0.91 / 0.53
     - 2.40 / 1.11
   * - ``clk``, ``axil_clk``, ``rst_n``, ``axil_rst_n``
     - -0.85 / -0.45
     - no arc / no arc
     - no arc / no arc
   * - ``s_axil_*``, ``irq``
     - 0.16 / 0.02
     - 1.29 / 0.56
     - 2.51 / 1.05
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - -0.03 / -0.18
     - 1.38 / 0.61
     - 2.76 / 1.13


For example, ``smp_valid`` at the slow corner must arrive 1.15 ns before the next edge of ``clk`` at
the pin, so the view lets it arrive up to 8.695 - 1.15 = 7.5 ns after the launching edge, less the
chip's uncertainty. Note that the inputs need up to 1.19 ns of hold after the edge at the pin on
``clk`` (``smp_data[0]``) and up to 1.29 ns on ``axil_clk`` (``s_axil_wdata[0]``) at the slow corner,
because the input registers see the clock late. A chip register that launches these inputs from an
early tree will need hold buffers. The worst setup input of each stream group is its valid or ready
(``smp_valid``, ``drt_ready``, ``treq_valid``, ``tap_ready``), that of the AXI4-Lite group is
``s_axil_awvalid``, and the scan row's worst is ``scan_in[1]``. The worst arc of the clock and reset row
is that of ``rst_n``.

The clock-to-output arcs hold each port's latest path at their corner. Every output leaves one register
through an output buffer, so its earliest path differs from the latest only by rise and fall, and the
fast view is the one to use for hold. Some ports have no arcs in the functional views: ``scan_en`` and
``test_mode``, which are held low, address bits 1:0 of both AXI4-Lite address ports, which are ignored,
and bit 0 of ``s_axil_bresp`` and ``s_axil_rresp``, which is constant.

Power
-----

The supply pins are the block's TopMetal1 stripes, vertical over the full height, 2.2 um wide and
alternating between VSS and VDD every 37.8 um. There are 35 VSS stripes and 34 VDD stripes. In r12 the
first VSS stripe is at x = 22.58 um and the first VDD stripe at x = 60.38 um. The Metal1 rails drop
straight onto them. Metal5 stripes run east-west over the macros only and join their Metal4 supply
pins, with VDDARRAY! on VDD.

TopMetal2 is left to the chip. We assume that the chip's TopMetal2 straps run east-west at a 150 um
pitch, VDD at y = 75 um and every 150 um above, VSS at y = 150 um and every 150 um above, and that each
drops onto our stripes of its net where they cross. The static IR-drop analysis of sign-off is fed with
ideal supplies at exactly those crossings, 442 on VDD and 455 on VSS.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Rail (run r12)
     - Drop (mV)
     - Drop (% of 1.2 V)
     - Limit (%)
   * - VDD
     - 1.31
     - 0.11
     - 3
   * - VSS
     - 1.41
     - 0.12
     - 3

A different strap plan changes the drop, and the chip's own drop adds to ours, so the 3% is shared
between the levels.

Routing
-------

Signals inside the block use Metal1 to Metal5, and the abstract obstructs those layers over the whole
block. TopMetal1 holds only the supply stripes, so the chip may route between them. Nothing of the
block is drawn on TopMetal2.

Test
----

``test_mode`` and ``scan_en`` are low in functional operation. There are eight scan chains from
``scan_in[i]`` to ``scan_out[i]``, stitched during placement, none of them changing clock.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains (run r12)
     - Clock
     - Length (flops)
   * - 0 to 2, 4 to 6
     - ``clk``
     - 1,613 each
   * - 3
     - ``clk``
     - 1,614
   * - 7
     - ``axil_clk``
     - 93


For shift, the tester holds ``test_mode`` and ``scan_en`` high and runs both clock ports at up to
25 MHz. ``test_mode`` bypasses the two reset synchronizers, so ``rst_n`` and ``axil_rst_n`` reach the
flip-flops directly and must be held high, and it holds every clock gate open. A full load takes 1,614
cycles, the length of the longest chain. The SRAM macros are not on a chain, and their enables are held
low while ``scan_en`` is high. The chain order of a build is in ``portlandite_scan_chains.json``.

Restricted library
------------------

Only the yield-approved cells are used. The list bans and4, nand4, nor4, or4, a22oi, a221oi and mux4,
the tristate ebufn and einvn, the standalone latches dlhq, dlhr, dlhrq, dllr and dllrq, and buf_1,
inv_1 and the drive-1 delay cells on any clock net. The clock-gating cells sg13g2_slgcp_1 and
sg13g2_lgcp_1 are allowed. ``flow/restrict_library.py`` writes the restricted views from the installed
PDK, and ``flow/check_banned_cells.py`` finds banned cells in a netlist or GDS. To rerun the check on
the delivered netlists, or on a chip netlist that contains the block:

.. code-block:: sh

   $PYTHON_EXE flow/check_banned_cells.py views/portlandite.v views/portlandite_scan.v views/portlandite.gds

It prints one line for each offending instance and a verdict for each file, and exits non-zero on any
banned cell or on a file it cannot read.

Open items
----------

- Release 1.1 (r12) is signed off: its sign-off run ended SIGNOFF PASS with 30 checks passed,
  including ``rtl``, the formal comparison of the final netlist with the RTL, which is proved with
  ``scan_en`` and ``test_mode`` low only. Its release run ended SIGNOFF PASS with 31 checks passed.
- The ``clk`` insertion is 168 ps under its limit on the extrapolator's table entries, for the reasons
  given under Clocks and resets.
- Scan capture, with ``test_mode`` high and ``scan_en`` low, is timed by neither mode.
- The timing views cover the functional mode only. In shift the chip times the scan ports against the
  netlist and SPEF with the shift constraints.
- ``write_timing_model`` keeps VDD and VSS in the timing views as input pins without arcs, while the
  netlists have no supply ports. A chip netlist may leave them unconnected.
