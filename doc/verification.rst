Portlandite-CE verification
===========================

The top-level testbench ``portlandite_tb`` drives ``portlandite`` through its ports only and checks
every output against the test cases in ``tests/cases/`` or against a rule of the interface document.
The cases come from the reference model, so a drained chip, an estimate register or a tap answer is
compared bit for bit. The bench was written from the specification and the interface document, not
from the RTL.

How the bench works
-------------------

``clk`` runs at the period given by ``+period_ns`` and ``axil_clk`` at twice that, with its rising
edges on every other rising edge of ``clk``. Inputs change on the falling edge of ``clk``. Every port
is sampled a quarter period before the rising edge, so the bench knows which transfers the next edge
makes without racing the clock tree of a netlist. Nothing is judged before the first reset has acted.

A case is run the way firmware and the modem would run it. The bench loads the 512 coefficient words,
writes the settings of burst 0 and sends the burst at one chip a cycle. The settings of burst b are
written once burst b-1 is seen processing (STATUS.PROCESSING with BURST_COUNT at b-1). Each write is
checked for OKAY or for the SLVERR that the case expects, and read back. A poller reads BURST_COUNT
and STATUS over AXI4-Lite. At every commit it reads the twelve estimate registers and BURST_COUNT and
compares them with the case, checks STATUS.TAG and SERVED, and clears IRQ_STATUS.COMMIT while watching
``irq``.

A joint-detector model issues the case's requests for generation b once burst b has committed. The
first pass goes one request at a time on an idle answer port with ``tap_ready`` high, and we read
CONTENDED_COUNT before and after each request. An uncontended request must show its first beat no
more than 8 cycles after the request handshake. After that the model keeps asking for generation b
until the next commit, so answers also meet pass 2 of the next burst. Each tap may match either form
in the case (word not yet rewritten, or rewritten). The generation of an answer is taken from its
tag, which must be that of the generation served at the request handshake or of the next one. All
four taps must then match that one generation. Requests for cell 3 and for cells that the burst had
disabled are added, and must answer zero taps. A request answered from generation g is checked
afterwards against the polls: it must not have been taken before a BURST_COUNT read that still showed
burst g uncommitted.

The drain side checks every chip of every burst, ``drt_tag`` (burst number modulo 4) and ``drt_last``.
Protocol checks run all the time:

- ``drt_valid`` and ``tap_valid`` are held, with a stable payload, until the transfer
- ``tap_last`` is on the fourth beat exactly, and no beat comes without an open request
- ``smp_ready`` never falls inside a burst, is high at the start of a burst while a buffer is free,
  and is low while both buffers wait to drain
- AWREADY equals WREADY, AW and W are taken in the same cycle, and a write or read response comes
  only for an access that was taken and stays stable while stalled
- ready and valid outputs are never unknown after reset (this can only fail in a four-state
  simulator)

A run ends with ``BENCH PASS`` only when every check passed and the counted items are complete: every
chip of every burst drained, every estimate read and every listed request answered from its own
generation at least once. Every run has a watchdog.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it checks
     - Review finding
   * - ``workload``
     - Case ``workload``, three cells, four bursts. Each burst is sent as soon as the one before has
       committed, so a burst never waits for another burst's processing. The model issues requests
       back to back on antenna 0 between commits. Prints ``burst_cycles`` (the longest burst after
       the first, last input chip to last derotated chip) and ``tap_latency_cycles`` (the longest
       uncontended first-beat latency). Every burst must finish within the 77,600 cycles of a slot.
       This run gives the activity for power.
     - R4, R9
   * - ``offsets``
     - Case ``offsets``: drained chips, estimates after every commit and answers, with random back
       pressure on ``drt_ready`` and ``tap_ready``
     - R1
   * - ``smoothing``
     - Case ``smoothing``, 12 bursts, as above
     - R2
   * - ``seeding``
     - Case ``seeding``, with the enable, the bank switch and the SLVERR of coefficient writes to a
       bank in use
     - R3
   * - ``fullscale``
     - Case ``fullscale``, then 303 chips of a burst without ``smp_last`` and a ``rst_n`` pulse while
       that burst is coming in, the reset values, and case ``rounding`` from the fresh start
     - R5, rounding of the rotation
   * - ``fade``
     - Case ``fade``
     - fade of the serving cell
   * - ``reset_core``
     - Case ``reset_core_a`` until burst 0 drains and burst 1 is in processing with an answer open.
       A coefficient read is taken while the correlator is busy, then ``rst_n`` alone falls.
       ``smp_ready``, ``drt_valid``, ``treq_ready`` and ``tap_valid`` must stay low during the reset
       and the cycle after it, the AXI4-Lite ready outputs low during it, and the read must be
       answered SLVERR. In the first cycle after the reset a chip (a one-chip burst with
       ``smp_last``, which must be dropped and counted), a request (zero taps, tag 0) and a read of
       CTRL (reset value) are offered. All registers are then read at their reset values, and case
       ``reset_core_b`` runs from the fresh start.
     - reset of ``clk``'s domain alone
   * - ``reset_axil``
     - Case ``basic``. During pass 1 of the last burst a coefficient write to a free bank is taken
       right after a coefficient read, so it waits for the next free cycle, and ``axil_rst_n`` is
       pulsed. No response may come for it. A THRESHOLD write in the first cycle after release must
       be answered OKAY and read back, and the coefficient word must hold its old or its new value.
       The case itself must still pass, and the whole coefficient memory is read back afterwards. The
       same is then done with ``axil_rst_n`` low over a single ``axil_clk`` edge and a THRESHOLD write
       offered as it rises. The ready outputs must stay low at the two edges that the synchronizer
       needs, and the write must then be answered OKAY and read back, although the register bank is
       still settling the dropped coefficient write when it arrives. Then AW is offered two
       ``axil_clk`` cycles ahead of W with ``rst_n`` pulsed between them. The write must be taken
       whole after the reset and answered OKAY, as must a second write, and both read back.
     - R6, R7
   * - ``protocol``
     - Reset values, IDENT and HWCFG, SLVERR with zero data for unmapped offsets, reserved bits, byte
       strobes, WINDOW.START above 736, zero answers before any commit. Case ``basic`` with an early
       ``smp_last`` (100 chips), a late one (884 chips) and a third burst offered while both buffers
       wait for ``drt_ready``, which is held low for about 40,000 cycles. DROP_COUNT, IRQ_STATUS.FRAMING,
       IRQ_ENABLE, the W1C clear and ``irq`` are checked at each step. Then ``tap_ready`` is held low for
       5,000 cycles while requests are offered, and ``treq_ready`` must fall.
     - R11, framing, back pressure
   * - ``requests``
     - Case ``basic`` twice, with a ``rst_n`` pulse between the rounds. In the first round, burst 1 is
       met by spaced requests with CONTENDED_COUNT read around each (latency 8 or less when
       uncontended), which covers derotation. Near the commit the requests follow each other on an
       idle port, and those answered from the new generation must also meet the latency. In the
       second round, antenna 0 is polled with a request offered every four cycles through all of
       burst 1, and ``tap_ready`` is held low over the commit so that answers taken before it leave
       after it and must come whole from the old generation. The commit must come no more than 1,000
       cycles later than in the first round.
     - R9, R4
   * - ``bank_race``
     - Nine bursts of cell 0 alone on bank 0, with no serving cell and a window that is zero but for one
       impulse on both antennas. Bank 0 holds zeros, and each burst meets a write of one nonzero
       coefficient to bank 0. The write is offered at a fixed ``axil_clk`` edge and the last chip one
       cycle later from burst to burst, so the write is taken from 6 cycles after the last chip to 2
       cycles before it, and the burst starts on either side of the write and while it is in flight.
       A write answered OKAY must read back and give both passes two significant taps, and one
       answered SLVERR must leave the word at zero and give none, with OFFSET(0) and ANGLE(0) held
       and TURN(0) at 0. Both answers must occur. Every drained chip must equal the input rotated by
       the phasor of phase 0, (32765, 3).
     - coefficient write against a burst start
   * - ``threshold``
     - Case ``threshold``, with random back pressure as in ``offsets``
     - low bits of the estimator's products

Case ``rounding`` checks the rounding of the rotation ``rot`` where it is most fragile. A single
burst carries two unit impulses 64 chips apart in the window of both antennas (negated on antenna 1),
and TAP_SHIFT is 3, so each tap is exactly the sum of two coefficients, one from each half. The
coefficients are chosen so that every one of the 256 served taps of cell 0 lands within two units of
a rounding step of its answer, on the I part for half of them and on the Q part for the rest. The
serving cell's ramp is 0, so every answer is rotated by the phasor (32765, 3), and a tap (I, Q) with
I + Q = 5461 gives an I numerator of 16384 - 3 x 5461 = 1 modulo 2^15, one unit above a step. The
negated taps of antenna 1 sit on the other side of theirs. An error of a few units anywhere in the
products or the rounding constant therefore moves some answers by one. The 32 requests read every
distinct tap once, and since the case has one burst, both forms of each answer are the same. The
generator asserts the placement of every tap.

Results on the RTL
------------------

Every run passes on the RTL (``LANES`` at 3) with the cases of ``tests/cases/``. The seconds are the
CPU time of one run as sign-off builds and runs the bench (Verilator 5.046, one thread), 9.5 s for
the first eleven. The ``fullscale`` row was measured again after that run gained its part burst, in
sign-off's bench check on a machine that was also running synthesis, where the other eleven runs took
14.6 s together.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 58

   * - Run
     - Cycles
     - Seconds
     - Figures
   * - ``workload``
     - 290,653
     - 1.4
     - ``burst_cycles`` 70,460, ``tap_latency_cycles`` 7 (96 uncontended requests)
   * - ``offsets``
     - 82,003
     - 0.4
     -
   * - ``smoothing``
     - 572,113
     - 2.9
     -
   * - ``seeding``
     - 198,395
     - 1.0
     -
   * - ``fullscale``
     - 92,565
     - 0.7
     - cases ``fullscale`` and ``rounding``, 303 chips of a burst before the ``rst_n`` pulse
   * - ``fade``
     - 106,123
     - 0.5
     -
   * - ``reset_core``
     - 91,761
     - 0.4
     - one answer open when ``rst_n`` fell
   * - ``reset_axil``
     - 65,269
     - 0.3
     - the held coefficient write was dropped
   * - ``protocol``
     - 70,899
     - 0.3
     - one request taken while ``tap_ready`` was low
   * - ``requests``
     - 119,267
     - 0.6
     - commit 24,213 cycles after the last chip with and without polling, one request taken every
       9.1 cycles under polling
   * - ``bank_race``
     - 229,595
     - 1.1
     - 3 writes refused, 6 accepted, 4 of them answered 14 to 18 cycles after they were taken instead
       of 10
   * - ``threshold``
     - 57,861
     - 0.9
     - timed on a busier machine, where the other eleven runs took 26.2 s together

Netlist against the RTL
-----------------------

Sign-off's ``rtl`` check cannot read this RTL, so ``make check-rtl-lockstep`` compares the final netlist
with the RTL instead. A generated wrapper named ``portlandite`` holds both, drives them with the same
inputs in functional mode (``scan_en``, ``test_mode`` and ``scan_in`` at 0) and hands the RTL's outputs to
the bench. From the first edge after both resets, every output port is compared at every ``clk`` edge,
and the first difference ends the run. ``drt_data``, ``drt_tag`` and ``drt_last`` are compared only while
``drt_valid`` is high, because the sample output reloads its register from unreset head and skid
registers whenever it is free, and ``scan_out`` is not compared, because the RTL ties it low while a
functional flop drives it in the netlist. The runs are ``protocol``, ``requests``, ``reset_core``,
``reset_axil``, ``fullscale`` and ``offsets``, each 120,000 cycles or fewer. The simulation is zero-delay
and two-state, so it says nothing about timing or unknown values. Its fault case gives one gate in the
cone of ``s_axil_rdata[0]`` another function, and the check then fails at cycle 30. It passed on the
final netlists of s3 and s4.

Mutants and coverage
--------------------

All runs together reach 97.6% of the RTL's lines and 96.7% of its branches. Much of what is missed is
saturation that no legal input reaches and the defaults of complete case statements.

The mutant run of this change catches 23 of the 30 mutants drawn over all modules, where 26 are
needed, and 16 of the 20 in control logic, where 14 are needed. The control draw gained a catch from
the ``fullscale`` run, which now offers an AXI4-Lite write while ``rst_n`` is low.
The write must see AWREADY and WREADY low until the core domain leaves reset and must then be answered
OKAY and read back. A slave that raises its write ready in IDLE without looking at the core reset
(``core_reset_active`` stuck inactive in the logic of ``write_ready``) takes the write during the
reset and never answers it.

At release 1.0 the seven survivors of the full draw changed no port of the chip under any legal input,
six of them by proof and one by argument. No test could catch them, so the full draw stayed below its
bar. Sign-off's prover could not set them aside, because Yosys read the unpacked arrays of the RTL (the
CORDIC pipelines, the coefficient shift register, the record queue) as memories that it could not
model, and so we wrote our own proofs.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Mutant
     - Shown by
     - Why no port shows it
   * - ``phasor_cordic.sv``, bit 1 of ``y_pipe[0]`` stuck at 0 in the subtraction of stage 1
     - proof
     - Stage 0 always leaves y at K or -K (19,896 or -19,896), whatever the phase, and both have
       bit 1 clear. The stuck bit never differs from the true one.
   * - ``vector_cordic.sv``, the MEASURE match in the logic of ``done`` turned into a match of IDLE
     - proof
     - In IDLE ``done`` is written low by both arms. In MEASURE it falls through to the ROTATE arm,
       which raises ``done`` only at iteration 13, but the iteration is 0 after reset and 14 after
       every run, so it is never 13 in MEASURE. The state register itself is not changed.
   * - ``burst_buffers.sv``, the FREE match of buffer 1 in the logic of ``owned_by_process``
     - proof
     - A free buffer always has its process flag low, and the default arm that the mutant falls to
       writes it low again.
   * - ``axil_slave.sv``, the ACCEPT_READ match in the logic of ``reg_word_address`` turned into a
       match of IDLE
     - proof, under the AXI4-Lite rule
     - The read address is loaded in every IDLE cycle instead of at the handshake, and held in
       ACCEPT_READ. A master holds ARVALID and ARADDR from the first cycle of ARVALID to the
       handshake, so the address is the same by the time the request to the register bank rises. The
       bank decodes the address only in the cycle that sees the request, and the slave holds the
       request until the acknowledge or a core reset.
   * - ``correlator.sv``, bit 11 stuck at 1 and bit 14 inverted in the copy into the last element
       of ``coef_shift`` (two mutants)
     - proof
     - Lane j takes its coefficient from element j-1, so the last element of the shift register feeds
       nothing. Synthesis removes it, and the rest of the netlist is the same.
   * - ``correlator.sv``, ``derot_write_word[0]`` inverted at the register output
     - argument
     - Every reader sees the inverted bit, the increment included, so the register flips bit 0 in
       each cycle without a write and steps by one at each write. Derotation writes exactly every
       other cycle from a fixed start, so each write still gets the right word and the compare with
       word 431 still ends the run on the last write. Only a gap in that cadence could show it, and
       derotation has none, because the buffer belongs to the correlator and nothing else runs on the
       lanes meanwhile.

The proofs are run with ``make -C tests/mutants prove``. Each mutant is written as a patch of its
module's RTL, which must apply exactly, so a change of the RTL stops the proof instead of proving
something else. Both copies are read with the same SystemVerilog frontend as the mutant check, with
arrays kept as flip-flops. Registers start at zero and the reset inputs stay free. At release 1.0 the
SRAM macros and the clock-gate cells were cut out for the proofs that needed it: their outputs became
inputs shared by both copies and their input pins were compared like outputs. For the first three and
for the slave, SymbiYosys proved with PDR that no compared signal ever differs (in the vector CORDIC
every named signal was compared, which gave the solver an inductive property). The slave's proof
assumes the AXI4-Lite rule above and compares the register address only while the request is high.
The two shift-register mutants were proved by matching the flattened netlists signal by signal and
proving every pair by induction. The derotation mutant has no proof, because the cadence that hides it
runs through the lanes' multipliers and the phasor generator, which make the correlator too large for
PDR.

``make -C tests/mutants prove-fault`` gave the proofs three mutants that do change an output. Bit 3
of ``y_pipe[0]`` stuck at 0 reaches the phasor, and a read address taken from AWADDR reaches the
register bank. Both proofs must return a counterexample. A bit inverted in element 1 of ``coef_shift``
reached lane 2, and the matching had to leave that pair unproven. The target failed if any of the
three passed. Only the first two proofs and their fault mutants are kept now (see Arrays as
registers).

Four mutants of the control draw also survive, and all four are shown by argument only.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no run shows it
   * - ``reg_bank.sv``, ``coef_done`` stuck at 1 in the logic of ``reg_read_data``
     - The read data register is reloaded while the acknowledge is low, and loaded with the right
       value in the cycle that raises it. The slave takes the data only with the acknowledge.
   * - ``sequencer.sv``, the RAMPS_HIGH match stuck at 1 in the logic of ``next_ramp``
     - The upper halves of the ramps are recomputed in every cycle, but from offsets that do not change
       between that step and the next burst's pass 1. The extrapolator loads the ramps only in between.
   * - ``tap_extrapolator.sv``, ``fill_turn`` stuck at 1 in ``turn_fill_done``
     - The done flag of a turn fill also pulses at the end of the fill before the commit. The
       sequencer clears the flag at the next derotation start, before it waits for it.
   * - ``reg_bank.sv``, the COEF_WAIT arm (line ``if (coef_done) begin``) never taken in the logic of
       ``drain_done_seen``
     - The lost arm clears the flag when a coefficient write is withdrawn, so the flag keeps what the
       last drain left in it. That never changes an answer. A write is withdrawn for its bank only
       when a burst starts while it waits, and a burst starts only after a commit, when the
       correlator is idle. The correlator registers the request one cycle after it rises and then
       performs the write even if the request is withdrawn, so ``coef_done`` always comes during the
       drain and sets the flag anyway.

The ``bank_race`` run drains four withdrawn writes in a row and does not catch this mutant, as the
argument says. It does catch the mutant of the other arm, in which the drain never notes
``coef_done``. With that change made by hand, the four writes are answered SLVERR although the word
reads back with the new value and both passes find two taps, and the run fails with 14 mismatches.
The mutant check with this run added still catches 23 of 30 and 16 of 20, and this mutant survives
every run. With the run added, the gate-level check passed 22 of 22 on s9's synthesized and final netlists.

We placed the mutants of the full draw in the netlist that the mutant check simulates, not only at
the source lines that it names, because it names a mutant by the line of the logic that it changes.
Each patch makes the same change in the RTL. An inverted bit 2 of a low
partial product in the extrapolator's rotator used to survive as well. It changes the I sum by 4
before the rounding by 2^15, so it shows in only about one answer part in 8,000, and no random case
had hit one. Case ``rounding`` puts every answer next to a rounding step, and the ``fullscale`` run
now fails with this mutant on 39 answers.

A lost reset of the write pointer of the input queue (``sample_in.sv``, the line
``write_pointer <= '0;`` of the reset arm removed) is not in sign-off's draw. In a simulation that starts from zeros it
shows only after a ``rst_n`` pulse that falls when the chips taken since the last reset are not a
multiple of four, because the write pointer then keeps its old value while the read pointer and the
count start again at zero. Whole bursts are 864 chips. The ``fullscale`` run therefore takes 303 chips
of a burst before its ``rst_n`` pulse, which leaves the write pointer at 3. With the change made in a
scratch copy of the RTL, the queue hands on three stale entries before the first chip of case
``rounding`` and every chip of its burst three places late. No burst of the case is committed, and the
run fails at its watchdog at cycle 348,508. The other eleven runs pass with the change.
Sign-off's gate-level check has not run the ``fullscale`` run in this form: release 1.1's 24 of 24
items are from the bench before it. ``flow/checks/rtl_lockstep.py`` ran it on a netlist synthesized
from the current RTL, from random initial values (seed 7), and found the outputs that it compares
equal at all 92,556 ``clk`` edges. No final netlist was built for it.

Arrays as registers
~~~~~~~~~~~~~~~~~~~

After release 1.0 every unpacked array of the RTL was written as a packed array, and the two arctangent
case tables of the CORDICs as constant tables. ``read_slang`` followed by ``proc`` now gives no memory
cell for the whole design, against 17 memories (288 read and write ports) before, so the sign-off
prover can model every survivor. Synthesis already read the arrays as registers
(``--no-implicit-memories``), with element 0 in the top bits. In the packed form element 0 is in the
bottom bits, so the synthesized netlist numbers those register bits the other way round. It has
173,204 cells against 173,438, the same 11,385 flops, and 0.01% less area without buffers.

Sign-off's ``rtl`` check, run on the restyled RTL against the final database of s9 (whose layout
stages are release 1.0's, checksum for checksum), passed with 6 of 6 items. So the restyle is proved
equal to the netlist of release 1.0 with ``scan_en`` and ``test_mode`` low. The testbench passes 15 of
15 items, and ``make check-mutant-proofs`` still proved its six mutants.

The mutant check draws its mutants by location in the logic, so the new text moved most of the draw.
It now catches 26 of 30 over all modules, with two more proved equal by its own prover (12 and 15, the
``vector_cordic`` and ``burst_buffers`` mutants of our proofs), and 18 of 20 in control logic, with two
proved equal (90 and 97, the two ``coef_done`` mutants of the register bank). The two ``coef_shift``
mutants of the old draw are no longer drawn. These mutants survive:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Mutant
     - Change
     - Standing
   * - 0
     - ``phasor_cordic.sv`` line 118, bit 1 of the ``y_pipe[i-1]`` operand of a stage's subtraction
       stuck at 0 (named ``y_pipe[1]``)
     - Proved by our stage-1 proof (below)
   * - 4
     - ``correlator.sv`` line 168, ``derot_write_word[0]`` inverted
     - Argued above, not proved
   * - 14
     - ``axil_slave.sv`` line 105, the ``ACCEPT_READ`` match
     - Proved by our proof under the AXI4-Lite rule that ARADDR holds until ARREADY
   * - 29
     - ``freq_estimator.sv`` line 237, ``product[3]`` stuck at 0
     - Caught by the ``threshold`` run since case ``threshold`` was added (below)
   * - 91
     - ``sequencer.sv`` line 279, the ``RAMPS_HIGH`` match stuck at 1
     - Argued above
   * - 100
     - ``tap_extrapolator.sv`` line 718, ``fill_turn`` stuck at 1
     - Argued above

Mutant 29 takes 8 off every product of the frequency estimator's multiplier that has bit 3 set.
The products make up the tap power, which is compared with THRESHOLD, and the sums P and Q, whose
angles the vectoring CORDIC turns into ANGLE, OFFSET and TURN. Such an error can only show when a tap
power lies within 16 of its threshold, or when a sum is small enough to reach the micro-rotations
with its low bits. In the older cases the nearest tap power is 4,715 away from its threshold (in
``workload``), and the CORDIC shifts the sums right by 4 to 14 bits before it starts. The one sum that
arrives unshifted, Q in the last burst of ``fade`` at about 50,000, moves by 16 and 8 units, which
is less than the last micro-rotation resolves. So every register and answer came out the same.

Case ``threshold`` makes the products small and puts a tap power on the threshold. Bank 0 holds only
A = (3, 4) and B = (5, -3), 72 words apart, and the window of each antenna holds two unit impulses 72
chips apart at TAP_SHIFT 3. This gives each antenna three taps: (A, B) in its two halves, B alone in
the first half and A alone in the second, with powers 65, 34 and 25. THRESHOLD is 25, so the taps of
A are significant only by the equality. Antenna 1 takes impulses of j, and so does antenna 0 in burst
1, which makes Q (124, 124). SERVING is 3, so pass 2 sees the same window, and P is (6, -58) in both
passes. With the mutant, the squares 9 and 25 read 1 and 17, so the taps of A and B drop out and
SIGNIFICANT gives 2 instead of 6. P becomes (-10, -58), which changes ANGLE and OFFSET and, through
OFFSET, the answers. The reference model with the same change also gives another TURN in burst 1.
The generator asserts the six tap powers, the count and that no sum reaches 2^19.

The sign-off run ``bench_threshold`` (``--only lock,design,bench``) passes 16 of 16 items on the RTL.
We then built the same bench on a copy of the RTL outside the repository in which bit 3 of
``product`` is forced to 0. There the ``threshold`` run fails with 132 mismatches, starting with
OFFSET 0xfee44400 (expected 0xff117c00), ANGLE 0xb911b911 (expected 0xc45fc45f) and SIGNIFICANT
0x00020002 (expected 0x00060006) of burst 0, while the other eleven runs pass. The mutant check, run
afterwards as ``mutants29``, catches 27 of 30 over all modules and 18 of 20 in control logic, with the
same mutants proved equal as before. Mutant 29 is now caught by the ``threshold`` run, and 0, 4, 14,
91 and 100 survive. The bench now has twelve runs, the most that sign-off accepts, so a further case
will have to join an existing run.

Mutant 0 falls in stage 1. The mutant check names a bit by its place in the whole packed ``y_pipe``,
so ``y_pipe[1]`` is bit 1 of element 0. In the netlist that it simulates, the stuck bit feeds pin A of
the subtraction whose other operand is ``x_pipe[0]`` shifted right by one, which is the arm of stage
1 (``i`` = 1) taken when the residual is negative. That is exactly the mutant of our stage-1 proof,
and ``make check-mutant-proofs`` proves it equal. Stage 0 loads y with K or -K at every edge, and
both have bit 1 clear.

Sign-off's prover now sets aside the ``vector_cordic`` and ``burst_buffers`` mutants of our old
proofs (12 and 15), and the two ``coef_shift`` mutants are no longer drawn. Their four proofs were
dropped, together with the live ``coef_shift`` mutant of the fault target and the cut-out kit cells,
which only those proofs used. ``make check-mutant-proofs`` keeps the proofs of mutants 0 and 14, and
``make check-mutant-proofs-fault`` keeps their two live mutants (bit 3 of ``y_pipe[0]`` stuck at 0,
and the read address taken from AWADDR). Both targets pass on this RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Result
   * - ``check-mutant-proofs``
     - Both proved by PDR, in 3 s (stage 1) and 1 s (slave)
   * - ``check-mutant-proofs-fault``
     - Both live mutants give a counterexample, at step 15 (phasor) and step 2 (read address)

A further mutant check, ``mutants_m0``, drew the same mutants and again caught 27 of 30 and 18 of 20,
with 12, 15, 90 and 97 proved equal by its own prover. So every survivor of the full draw is now
proved equal (0 and 14) or argued (4), and the two survivors of the control draw are argued.

What the bench leaves out
-------------------------

The exact cycle of a commit cannot be seen at the ports, so the request "in the first cycle after the
commit" is approached with requests on an idle port one after the other. In the last run the two on
either side of the commit were taken 11 cycles apart. A request that the model takes just after a
commit, for a code that the next generation's list does not hold, has no expected value in the case.
Its tag and order are checked, and it is counted as an answer outside the case data. A burst cut by
``rst_n`` while it is still being received is not exercised, because the bench resets while one
buffer drains and the other is in processing.
