Design review
=============

The plan was reviewed against the requirements before design work began, by reviewers who had no part in
it, and a second set of cases was raised later from the plan and the requirements alone. Cases F1 to F6
were raised on the first full pass through sign-off (runs s2 to s4). Each row is a
case that failed on the plan as it then stood, with the fix now in the specification and the test or run
that covers it. Runs named in the last column are runs of the top-level testbench (``+test=NAME``) unless
stated otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The frequency sum over all 128 taps has no usable phase. With one path and a flat-spectrum code the
       sum of conj(H1) H2 is about conj(h1[5]) minus the sum of the tap powers, near 0 at any offset.
     - high
     - Only significant taps, whose power is at or above a per-cell threshold, are summed.
     - ``offsets``, and the model test of one and two paths at 0 and plus and minus 1,300 Hz
   * - R2
     - Smoothing two bursts without aligning their phase. A cell 1,302 Hz from the serving cell turns by
       about 44 degrees a slot, and with b = 2 its served tap settles at 0.36 of its magnitude.
     - high
     - Phase-aligned smoothing. Pass 1 measures each cell's turn against the served taps, pass 2 stores
       the smoothed tap already turned, and the extrapolator removes the turn from its ramp phase for
       rewritten words.
     - ``smoothing``, and the model test of two cells at plus and minus 651 Hz over 20 bursts
   * - R3
     - Smoothing is never seeded. After reset the tap history is undefined, and a bank switch brings in
       a new cell smoothed against the old one.
     - high
     - A restart flag per cell, set by reset, enable and bank change and carried in the burst snapshot.
       Pass 2 then stores the new taps unsmoothed and tracking restarts from the next valid measurement.
     - ``seeding``, and the model test from all-ones and random history
   * - R4
     - Back-to-back requests on one antenna during pass 2 starve the tap-history writer and overflow its
       queue.
     - medium
     - The writer takes the macro when its queue is half full. Such requests count as contended.
     - ``workload`` (back-to-back requests during pass 2), ``burst_cycles``
   * - R5
     - Derotation overflows 16 bits. A chip of 2047 + j2047 stored left-aligned wraps after a 45 degree
       turn.
     - high
     - The 12-bit input is stored times 8, which leaves one guard bit.
     - ``fullscale``, and the model test of full-scale chips
   * - R6
     - A reset of ``axil_clk``'s domain alone while a coefficient write waits. The register bank later
       acknowledges the held access, so the first write after the reset gets the old answer.
     - high
     - The slave raises its request only while the acknowledge is low. The register bank drops a held
       access whose request falls before it is acknowledged.
     - ``reset_axil``
   * - R7
     - During a ``clk`` reset, a write whose AW was taken but whose W was not can neither complete nor be
       refused.
     - medium
     - AWREADY and WREADY rise together, only when AWVALID and WVALID are both high.
     - ``reset_axil``
   * - R8
     - ``u_coef`` does not fit between the macro columns (411 um against a width of 416.64 um before
       halos).
     - medium
     - ``u_coef`` sits at the south edge across the centre strip and the west end of the east column.
       Halos are 40 um and channels about 150 um.
     - Floorplan script and the CI floorplan check (passing on r2 to r5 and s2). Global route of r5
       overflowed over the lower burst-buffer pair, on nets from the pocket under the west column
       (global-route record). With blockages over both pockets, s2 overflowed only at the east mouth
       of the lower pair's channel, by one or two tracks, and with Metal3 adjusted by 0.35 instead of
       0.5 it converged with no overflow and detailed route ended with no violation (s2 records)
   * - R9
     - A tap answer had no phasor while the lanes' phasor generator is busy with derotation, and its
       stages used all 8 cycles.
     - medium
     - The extrapolator keeps its own phasor table. Smoothing and the multiply share edges 3 and 4, so
       the first beat is taken at edge 6.
     - ``requests`` (during derotation and in the first cycle after a commit), ``tap_latency_cycles``
   * - R10
     - The ceiling of 64,000 cells and the count used to choose ``LANES`` count different things, since
       the flow adds about one ABC buffer per logic cell.
     - low
     - No change to the ceiling. Cells are counted without ABC buffers when ``LANES`` is chosen.
     - First synthesis, counted with and without ABC buffers (trial synthesis record: 79,302 and
       165,864 cells at three lanes). The routed s2 holds 105,725 standard cells, against 82,411 logic
       cells after its synthesis without ABC buffers, so the tree, taps, repair and hold buffers add
       about 28% (s2 sign-off record). The ceiling is missed at any count, and the miss stands in the
       sign-off pending list
   * - R11
     - ``smp_ready`` low while both buffers are owned would stall every fill.
     - low
     - ``smp_ready`` is low while neither buffer can take the next burst.
     - ``protocol`` (bursts faster than the slot rate)
   * - C1
     - A bank switch in the middle of a run. Pass 2 of the next burst overwrote every word of the cell
       with {h, h}, while the extrapolator still had to serve the previous burst until the commit. A
       change of the smoothing shift had the same effect within one generation.
     - high
     - Each generation keeps its own smoothing shift. A restarting cell with a committed generation
       writes {h, smoothed old tap} with zero turn and a shift of 0, which still serves the old
       generation and makes the old field harmless afterwards.
     - ``seeding`` (answers during the burst after the switch), model test of the bank switch
   * - C2
     - Continuous requests on one antenna block the last tap-history writes. The queue stays below half
       full, so the writer never gets the macro, and a commit that waits for it never comes.
     - high
     - From the last tap of pass 2 until its queue is empty the writer has priority, and the commit
       waits for that. A pass-1 history read that has waited four cycles takes the macro.
     - ``requests`` (one request every four cycles on one antenna during pass 2)
   * - C3
     - A cell whose taps all fade below the threshold. Both sums are 0, and a vectoring CORDIC given
       (0, 0) returns about 99.9 degrees, a false offset of about 5.5 kHz that enters the tracking loop.
     - high
     - With no significant tap the tracked offset and residual are held, the turn is 0, and a pending
       tracking restart waits for the next valid measurement.
     - ``fade``, and the model test of the fade
   * - C4
     - An answer in progress at a commit mixed two generations, two taps from each.
     - medium
     - The generation, ramp, turn and tag are fixed at the request handshake, and a request is accepted
       only while the answer buffer has room for its four beats.
     - ``requests`` (a commit during an answer)
   * - S1
     - The plan's size. The first synthesis counted 79,302 cells at three lanes and 88,682 at four,
       without ABC buffers, with 1.11 to 1.22 mm2 of cells before scan. The plan's outline at 53% holds
       620,000 um2, and detailed placement failed in it.
     - high
     - The outline is generated from the measured area at 53% and 1.3:1 (2,491 by 1,916 um die).
       ``LANES`` is 3, the count nearest 32,000. The ceiling of 64,000 cells is missed and listed.
     - Trial synthesis and floorplan records, ``flow/floorplan.py``
   * - S2
     - Clock insertion on the larger die. With trunk buffers every 100 um and clock wires estimated
       at the platform's average resistance, ``clk`` arrived 3.9 ns after the port, over 2.7 ns.
     - high
     - Trunk buffers every 250 um, clock nets estimated and routed on Metal4 and Metal5 (2.2 ns in a
       trial). The SRAM clock pins are moved up their delay chains after the tree to lead their capture
       registers by 0.3 to 0.5 ns. Balancing ``axil_clk`` (0.46 ns) against ``clk`` is still open.
     - ``flow/checks/clock_insertion.tcl``, r3 and s2 records (2.45 ns, leads 0.30 to 0.42 ns)
   * - S3
     - The answer port's rate. The plan's back-to-back requests (R4) assume four beats a request with
       no gap, but an answer buffer of six beats holds one request in flight, so the port sustains four
       beats in nine cycles.
     - low
     - Stated in the interface. A deeper buffer costs 32 flip-flops a beat; the joint detector's rate
       is not given, so none was added.
     - ``requests`` run (one request every 9.1 cycles measured under polling)
   * - F1
     - The clock tree was the stock builder's, with buffers moved afterwards. Its mid-level nets of
       0.5 pF detoured round the SRAM columns, which gave the insertion miss (4.55 ns), the port skew
       (2.15 ns) and the last hold misses on ``smp_data``.
     - high
     - The top of the ``clk`` tree is placed by ``flow/scripts/clock_trunk.tcl``: 16 taps found by
       grouping the sinks by location, never on a macro, its halo or a blockage, joined to a root at the
       clock pin by a tree of buf_16 in quarters on wide, double-spaced Metal4 and Metal5. The builder
       builds only below the taps, and taps whose registers are early get delay buffers. Only leaf
       buffers are still moved onto their loads. The port registers now sit near the mean arrival,
       and the insertion fell from 4.82 to 2.92 ns at most on extracted wires. The leaves under the
       clock gates are regrouped by location after the tree, which took the extrapolator's table
       entries under the limit (2.645 ns in s7) and their clock pin slew from 482 to 63 ps. Repair
       after the tree still inserts about 1,220 hold buffers.
     - Runs t1 and t2 (2.97 against 2.54 ns at most after the tree), s5, trial g1 and closing run s7
       (runs/14, 15, 16, 18)
   * - F2
     - The flow estimated vias at 2 ohm and sign-off extracts 20 ohm, so repair before routing aimed at
       the wrong figures.
     - high
     - The flow's parasitics are the kit's resistances with capacitances fitted to sign-off's extraction
       and scaled for the corners as sign-off scales them. Routed timing from the flow's extraction
       agrees with sign-off's within 0.11 ns.
     - Correlation record (runs/13)
   * - F3
     - ``axil_clk`` arrived at 0.48 ns and ``clk`` at 2.42 ns on average, so the hold misses from the
       register slave to ``access_data`` were skew, and the AXI4-Lite budgets counted from another point.
     - high
     - ``flow/scripts/axil_balance.tcl`` delays ``axil_clk`` at its pin with a chain of buffers until its
       mean arrival is within 0.05 ns of that of ``clk``.
     - Run t2, closing runs s5 and s7
   * - F4
     - The figures of s4 came from stages built at five commits.
     - medium
     - The closing run is one ``make signoff RECORD=1`` in a clean clone at one commit.
     - Closing runs s8 at 87732ea and s9 at 3d9c567, each in one clean clone at one commit (runs/20).
       s8 repeats s7 exactly, whose checkout had moved to a commit with new pending rows before its
       sign-off step (runs/18)
   * - F5
     - The verification document said that the seven mutant survivors change no port under any input,
       and nothing showed it.
     - medium
     - Each survivor now has a better test, a proof, or an argument marked as such in the verification
       document, and the ones not shown are listed.
     - Verification, mutants and coverage
   * - F6
     - About 0.6 mm2 of the core, 12%, is blocked above and below the west column. Metal5 crosses the
       macros east-west, so logic with east-west nets could use part of it.
     - low
     - Not taken up in this pass. The pockets stay blocked because the burst-buffer channels' nets already
       fill their Metal3, and logic placed in the pockets would add north-south nets there. To be judged
       at global route when the floorplan is revisited.
     - None yet
