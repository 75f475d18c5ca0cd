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
run was stopped in that stage's report and GDS steps at the session's six-hour mark. In the next session
the same command was started again in the same clone and build folder. ``flow/stage_hash.py`` kept every
stage up to final ("inputs unchanged") and ran both ECO passes, which repeated r12's figures (runs/24):

.. code-block:: text

   eco:   worst slack max -0.389, then 22 nets given a buf_8, 256 instances added, 622 nets routed again
   eco2:  ECO2: 15 pins within 10% of a slew or capacitance limit on sign-off's wires
   eco2:  worst slack max -0.272, worst slack min 0.048
   eco2:  ECO2: 6 nets within 10% of a limit given a buf_8
   eco2:  setup: 2 instances sized up, pins swapped on 3; hold: 3 hold buffers
   eco2:  ECO2: 9 instances added, 28 nets to route again
   eco2:  ECO2: non-default rules released on 0 nets

The first ECO took 1 h 40 min and the second 1 h 45 min, each with its report and GDS steps.

Sign-off's extraction and slack
-------------------------------

``signoff run signoff/portlandite.toml --only parasitics,slack -j 8 --out build/signoff/r13_slack`` in
the clone:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 245 s
   PASS  slack        39 of 39 items passed, 246 s
   figures: period_ns=8.695 setup_slack_ns=0.20817 hold_slack_ns=0.06016
   hold/func/slow_1p08V_125C   0.081904 ns, scan_in[7] to u_reset_axil.u_sync.first_stage$_DFF_P_/SCD

These equal r12's figures in runs/signoff.csv (setup 0.208167, hold 0.06016) and r12's slow-corner hold
of +0.082 ns. No other sign-off check ran on r13, so r13 is not a sign-off run; its database is taken as
release 1.1's because every ECO figure and both slack figures repeat.

Clock phase window
------------------

``make report-clock-phase WORK=/var/cache/portlandite/r11c/portlandite
CLOCK_PHASE_SPEF=/var/cache/portlandite/r11c/signoff/r13_slack/parasitics``, from main at the commit
that records this run, each corner in its own OpenROAD session (4 min 18 s for both):

.. code-block:: text

   setup clk      to axil_clk slack   1.184 ns  u_reset_core.u_sync.data_out$_DFF_P_/Q to u_axil_slave.s_axil_rdata[8]$_DFFE_PN0P_/D
   hold  clk      to axil_clk slack   0.113 ns  u_reg_bank.reg_read_data[28]$_DFFE_PN0P_/Q to u_axil_slave.s_axil_rdata[28]$_DFFE_PN0P_/D
   setup axil_clk to clk      slack   1.154 ns  u_axil_slave.reg_write$_DFFE_PN0P_/Q to u_reg_bank.reg_read_data[14]$_DFFE_PN0P_/D
   hold  axil_clk to clk      slack   1.140 ns  u_axil_slave.reg_byte_enable[2]$_DFFE_PN0P_/Q to u_reg_bank.byte_mask[23]$_DFF_P_/D
   clock phase slow: axil_clk may lag clk by 0.113 ns and lead it by 1.140 ns at the pins
   setup clk      to axil_clk slack   5.752 ns  u_reset_core.u_sync.data_out$_DFF_P_/Q to u_axil_slave.s_axil_rdata[8]$_DFFE_PN0P_/D
   hold  clk      to axil_clk slack   0.067 ns  u_reg_bank.reg_read_data[21]$_DFFE_PN0P_/Q to u_axil_slave.s_axil_rdata[21]$_DFFE_PN0P_/D
   setup axil_clk to clk      slack   5.808 ns  u_axil_slave.reg_write$_DFFE_PN0P_/Q to u_reg_bank.reg_read_data[1]$_DFFE_PN0P_/D
   hold  axil_clk to clk      slack   0.358 ns  u_axil_slave.reg_byte_enable[2]$_DFFE_PN0P_/Q to u_reg_bank.byte_mask[23]$_DFF_P_/D
   clock phase fast: axil_clk may lag clk by 0.067 ns and lead it by 0.358 ns at the pins

The report's own worst slack over all paths was 0.094 ns for setup at the slow corner, where sign-off
read +0.208 ns on the same database and SPEF. The report reads the flow's restricted views of the
kit's standard cells, which the flow's timing repair also reads, and sign-off reads the flow platform's
copy of the cells, an earlier revision of the same library (their SRAM views differ only in how one
capacitance limit is written). Run again with ``CLOCK_PHASE_CELL_DIR=$FLOW_HOME/platforms/ihp-sg13g2/lib``,
the report gives sign-off's +0.208 ns and a wider window:

.. code-block:: text

   clock phase slow: axil_clk may lag clk by 0.165 ns and lead it by 1.193 ns at the pins
   clock phase fast: axil_clk may lag clk by 0.101 ns and lead it by 0.392 ns at the pins

The integration notes give the narrower window, from the restricted views, with the other in brackets.
The same difference in cell views is part of why the ECO's own timer reads setup worse than sign-off
(-0.272 against -0.092 ns before the second pass, runs/24).

Before the ECOs were rebuilt, the report was tried on r13's database before the first ECO with the
flow's own extraction, only to see it run; those figures are not used. Its fault case, with the two
clocks declared asynchronous, failed as it must with "no setup path from clk to axil_clk".
