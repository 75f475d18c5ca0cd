Portlandite-CE specification
============================

Portlandite-CE estimates the channel and the frequency offset of up to three cells from the midamble of
each TD-SCDMA burst, removes the serving cell's offset from the burst, and serves smoothed,
Doppler-rotated channel taps to the joint detector. It is one flat block, ``portlandite``, on IHP SG13G2
with the yield-approved cell list. It runs at 115 MHz, holds seven single-port SRAM macros and is planned
at about 82,000 logic cells, the count of its first synthesis at three lanes. The requirements estimated
about 32,000. Ports, registers and the outcome of colliding requests are given in the interface
document. This document gives the processing, the memories, the schedule, the clocks and the physical
plan, with the sizes and margins behind them.

Data flow
---------

A burst of 864 chips enters on the west edge and is written into one of two burst buffers. The
sequencer takes a burst's snapshot of the settings when it starts the burst: when the burst is complete,
or after the commit of the burst before if that one is still in processing. A change made after a
burst's snapshot never affects it. The sequencer then runs the burst through five steps while the other
buffer fills:

1. Pass 1. The correlator computes 128 taps for each enabled cell and antenna from the 128-chip midamble
   window, with a separate sum for each half of the window. While it does, the frequency estimator sums
   the conjugate product of the two halves over the cell's significant taps, and the conjugate product
   of the served smoothed taps and the new taps.
2. Frequency. The phase of each sum is taken with a vectoring CORDIC. The first updates the cell's
   tracked offset, the second is the cell's turn since the last burst.
3. Derotation. The lanes multiply every stored chip of both antennas by the serving cell's phase ramp
   and write it back in place.
4. Pass 2. The correlator runs again on the derotated window. Its taps are smoothed into the tap history
   and give each cell's residual offset.
5. Commit. The new taps and phase ramps become the ones that the tap extrapolator serves, the estimate
   registers are updated, and the burst drains out on the east edge.

The tap extrapolator answers requests from the joint detector at any time, from the last committed
burst.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - ``sample_in``
     - Input register stage, burst framing on ``smp_last``, buffer allocation, two chips per word
   * - ``burst_buffers``
     - Four macros behind their wrappers, capture registers, ownership of each buffer (fill, full,
       process, drain)
   * - ``sequencer``
     - Burst schedule, settings snapshot, cell restart flags, commit
   * - ``correlator``
     - Coefficient memory and its AXI4-Lite port, sample and coefficient delivery, ``LANES`` instances
       of ``cmac_lane``
   * - ``cmac_lane``
     - One complex multiply-accumulate lane with two half-window accumulators, also used for derotation
   * - ``freq_estimator``
     - Tap power and significance, conjugate products, vectoring CORDIC, tracking loop, turn
   * - ``phasor_gen``
     - Derotation phase accumulator and rotation CORDIC
   * - ``tap_history``
     - Two macros, the pass-2 read-modify-write smoothing, write pointer and write queue, the pass-1 reads
   * - ``tap_extrapolator``
     - Request to answer pipeline, its own phasor table, complex rotation, answer buffer
   * - ``sample_out``
     - Drain of the derotated burst, rounding and saturation to 12 bits
   * - ``axil_slave``
     - AXI4-Lite protocol, in the ``axil_clk`` domain
   * - ``reg_bank``
     - Settings, status, estimates, interrupt status, coefficient window, in the ``clk`` domain
   * - wrappers
     - ``sram_512x64``, ``sram_512x32``, ``clock_gate`` (sg13g2_slgcp_1), ``reset_sync``, ``sync_2ff``

The lane count ``LANES`` (3 to 5) is a parameter of the top. It is set to the value whose first
synthesis, counted without the buffers that ABC leaves, comes nearest 32,000 cells. The run record of
that synthesis gives the counts.

Processing
----------

Every value below is an integer. ``a >> n`` is an arithmetic shift right (a floor division by 2^n),
``sat16`` clamps to -32768..32767, and products and sums are exact unless a width is stated. The model
in ``model/`` follows this section line by line.

Stored samples
~~~~~~~~~~~~~~

A 12-bit input value v is stored as 8v in 16 bits. This leaves one guard bit, so a rotated chip cannot
overflow: the largest stored chip, -16384 - j16384, has a magnitude of 23,170. Word w of an antenna's
burst buffer holds chip 2w in bits 31:0 and chip 2w+1 in bits 63:32, each with I in the low half and Q in
the high half. Words 0 to 431 are used.

Correlation
~~~~~~~~~~~

The window starts at chip W (WINDOW.START, 0 to 736) and holds x[n] = chip W+n for n = 0 to 127. Bank
b of the coefficient memory holds c[m], m = 0 to 127. Tap k (0 to 127) of one cell and antenna has two
half sums,

``A1[k] = sum over n = 0..63 of x[n] * c[(n - k) mod 128]``

``A2[k] = sum over n = 64..127 of x[n] * c[(n - k) mod 128]``

with complex products. Each half sum is scaled by S = CTRL.TAP_SHIFT with rounding,
``H = sat16((A + 2^(S-1)) >> S)`` for each part (no rounding term when S = 0), and the tap is
``h = sat16(H1 + H2)``, part by part. A half sum needs 40 bits signed.

The lanes work on one cell and antenna at a time, in blocks of ``LANES`` consecutive taps. In each cycle
of a block one coefficient is read and one chip is handed to every lane, and the coefficient moves one
lane further each cycle, so lane j sees c[(n - k - j) mod 128] with the chip x[n]. A block takes
128 + LANES - 1 cycles plus two of overhead, one of which leaves the coefficient memory free. With three
lanes the last block of 128 taps holds two taps.

Significance and frequency sums
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tap is significant when its power ``hI^2 + hQ^2`` is at or above the cell's THRESHOLD, compared as
unsigned 32-bit values. For each pass and cell the estimator sums over the significant taps of both
antennas

``P = sum of conj(H1) * H2``

and counts them in N (0 to 256). A sum over every tap is useless, because the half sums' sidelobes cancel
the main term.

THRESHOLD must lie above the power of the half-window sidelobes of the cell's code, because a sidelobe
tap that passes it biases the angle. At the reset value 0 every tap is significant and the angle carries
no information, so THRESHOLD is set before a cell is enabled. With several cells of similar power on the
air, each cell's half sums also hold the others' codes, which bias its offset. No accuracy is given for
that case.

In pass 1 it also sums ``Q = sum of conj(s) * h`` over the same taps, where h is the new tap and s the
served smoothed tap of the same cell, antenna and index (section Tap history). Q is summed only when the
cell has a committed generation and is not restarting. Each sum fits 42 bits signed.

Vectoring CORDIC
~~~~~~~~~~~~~~~~

The angle of a sum (X, Y) is found in 2^-16 turn:

1. Let M = max(abs(X), abs(Y)). Find the least s at or above 0 with (M >> s) < 2^19, and set
   x = X >> s, y = Y >> s.
2. If x < 0, set x = -x, y = -y and z = 32768, else z = 0.
3. For i = 0 to 13: if y >= 0, then x, y, z = x + (y >> i), y - (x >> i), z + A[i], else
   x, y, z = x - (y >> i), y + (x >> i), z - A[i], each from the old values.
4. The angle is z modulo 65536, read as a signed 16-bit value.

The angle table is A[i] = floor(atan(2^-i) * 65536 / (2 pi) + 0.5), which gives 8192, 4836, 2555, 1297,
651, 326, 163, 81, 41, 20, 10, 5, 3 and 1. The internal values fit 23 bits signed.

Tracking and turn
~~~~~~~~~~~~~~~~~

The half-window centres are 64 chips apart, so a pass-1 angle theta (2^-16 turn) is an offset of
``m = theta * 1024`` in 2^-32 turn per chip, as a 32-bit two's complement value. After pass 1, for each
enabled cell with N > 0:

- if its tracking restart is pending, F = m and the restart is cleared;
- otherwise F = F + ((m - F) >> g), where m - F is formed in 33 bits and the sum wraps to 32 bits, and g
  is CELL_CFG.GAIN.

With N = 0 (every tap faded below the threshold) the tracked offset is held and a pending restart stays
pending. The turn is the angle of Q when Q was summed and N > 0, and 0 otherwise. After pass 2 the
residual angle is the pass-2 angle when N > 0, and the last residual otherwise.

Offsets are in 2^-32 turn per chip at 1.28 Mcps, so 1,302 Hz is 4,368,787 units and a pass-1 angle of
about 23.4 degrees.

A cell's restart (after reset, enable or a bank change) has two parts. The history part is used up by the
next burst in which the cell is enabled: that burst measures no turn and stores its taps unsmoothed. The
tracking part stays pending until a pass-1 measurement with N > 0 sets F. A restart written while a burst
is in processing belongs to the next burst, and a restart of a cell that is not enabled waits until it
is. With N = 0 the pass-1 angle register keeps its last value too. A cell that is not enabled in a burst
keeps all its estimate registers. A cell has a committed generation when it was enabled in the last
committed burst.

Rotation and phasors
~~~~~~~~~~~~~~~~~~~~

A phase p of 16 bits (2^-16 turn) gives the phasor (C, S) by a rotation CORDIC:

1. q = p >> 14 and z = p mod 16384. Start from (x, y) = (K, 0), (0, K), (-K, 0) or (0, -K) for q = 0, 1,
   2 or 3, with K = 19896.
2. For i = 0 to 13: if z >= 0, then x, y, z = x - (y >> i), y + (x >> i), z - A[i], else
   x, y, z = x + (y >> i), y - (x >> i), z + A[i].
3. C = sat16(x), S = sat16(y).

For example p = 0 gives (32765, 3) and p = 8192 gives (23167, 23168). A value v is rotated by
``rot(v, C, S)``:

``I = sat16((vI * C - vQ * S + 2^14) >> 15)``, ``Q = sat16((vI * S + vQ * C + 2^14) >> 15)``

A phase of 32 bits is used through its upper 16 bits.

Derotation
~~~~~~~~~~

Let F_s be the serving cell's tracked offset after pass 1, or 0 when CTRL.SERVING is 3 or names a cell
that is not enabled. The window centre is n_c = W + 64. Chip n (0 to 863) of both antennas is rotated by
the phase ``phi(n) = -F_s * (n - n_c)`` modulo 2^32, so the phase is 0 at the window centre, and written
back in place. The block forms it as phi(0) = F_s * n_c and phi(n+1) = phi(n) - F_s. Derotation runs in
every burst, also with F_s = 0.

Tap history
~~~~~~~~~~~

Each antenna's tap-history macro holds, at word 128c + k, the raw tap h of cell c from the last
committed burst in bits 31:0 and the smoothed tap t of the burst before, already turned into the newer
burst's phase, in bits 63:32. A generation G is served with its own smoothing shift b_G, kept per cell.
The served smoothed tap of a word is

``smooth(h, t, b) = h when b = 0, else t + ((h - t) >> b)``, part by part, with h - t in 17 bits.

Pass 2 of burst G+1 visits the words of each enabled cell in the order cell, antenna, tap. For each it
reads the old word {h_G, t_(G-1)} and the new tap h', and writes:

- when the cell has a committed generation and is not restarting: {h', t_G} with
  t_G = rot(smooth(h_G, t_(G-1), b_G), phasor(turn)), and b_(G+1) = CELL_CFG.SMOOTH;
- when the cell has a committed generation and is restarting: {h', smooth(h_G, t_(G-1), b_G)}, and
  b_(G+1) = 0. The turn is 0 in this case, so the words still serve generation G until the commit;
- when the cell has no committed generation: {h', h'}, and b_(G+1) = 0.

A restart (after reset, enable or a bank change) therefore never smooths against another cell, and the
served generation stays intact until the commit.

Tap answers
~~~~~~~~~~~

The phase ramp of cell c in generation G is R_c = F_c - F_s (32-bit wrap), with the offsets of burst G.
Segment s (0 to 7) covers chips 108s to 108s + 107, and its ramp phase is
``phi = R_c * (108 s + 54 - n_c)`` modulo 2^32, with n_c of burst G. For tap 4g + i the extrapolator reads
word 128c + 4g + i of the requested antenna. If pass 2 of burst G+1 has not yet rewritten that word,

``answer = rot(smooth(h, t, b_G), phasor(phi))``

and if it has, the word's second field is t_G, and

``answer = rot(t_G, phasor(phi - turn * 2^16))``

with the turn of burst G+1. Both forms are s_G rotated by the ramp, to within the rounding of one extra
phasor.

Drain
~~~~~

A stored value v leaves as ``clamp((v + 4) >> 3, -2048, 2047)``.

Schedule and throughput
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step (three cells, two antennas)
     - 3 lanes
     - 4 lanes
     - 5 lanes
   * - Blocks per cell and antenna
     - 43
     - 32
     - 26
   * - Cycles per block
     - 132
     - 133
     - 134
   * - One pass (6 x blocks x cycles)
     - 34,056
     - 25,536
     - 20,904
   * - Derotation (432 reads and 432 writes a macro)
     - about 900
     - about 900
     - about 900
   * - Frequency, commit and phasor tables
     - about 1,500
     - about 1,500
     - about 1,500
   * - Drain
     - 864
     - 864
     - 864
   * - Last input chip to last derotated chip
     - about 71,400
     - about 54,400
     - about 45,100

Every figure stays inside the 77,600 cycles of a 675 us slot. The block is built with three lanes, and
the testbench measures their figure as ``burst_cycles``.

The schedule has no slack for a burst to wait on the drain of the one before: a burst that cannot drain
(``drt_ready`` held low) holds its buffer, and when neither buffer is free ``smp_ready`` falls.

Tap-answer pipeline
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - 0
     - Request handshake into the boundary register, generation latched
   * - 1
     - The tap-history macro samples the first address (the other three follow on edges 2 to 4)
   * - 2
     - Read data captured; phasor looked up from the extrapolator's own table
   * - 3
     - Difference and shift of the smoothing
   * - 4, 5
     - Smoothing sum and the 16-bit complex multiply
   * - 6
     - Rounding and saturation into the answer buffer
   * - 7
     - First beat transferred
   * - 8
     - Spare, against the limit of 8

The extrapolator keeps its own phasor table of three cells by eight segments for the served generation,
and a second one for the same ramps less the turn of the burst in pass 2. Its own rotation CORDIC fills
them after pass 1 and again before the commit, so a request never waits for the lanes' phasor
generator, which is busy for about 900 cycles of derotation in every burst.

Tap-history port
~~~~~~~~~~~~~~~~

Each tap-history macro has one port shared by the extrapolator's reads, pass 1's reads of the served
taps and pass 2's read-modify-write. Reads of the extrapolator have priority. The writer queues its taps
in an eight-entry queue and takes the macro when the queue is half full, and from the last tap of pass 2
until the queue is empty. The commit waits for that. A pass-1 read that has waited four cycles takes the
macro. A request that meets either case is contended.

The writer turns its smoothed taps with the extrapolator's complex rotator, which saves a second
16-bit complex multiplier. The two macros are therefore scheduled as one port with one access a cycle,
and a forced write on one antenna also delays, and makes contended, a request on the other.

Memories
--------

All seven macros are single-port. A_DLY is tied high, the BIST port is tied off, and the memory enables
are held low while ``scan_en`` is high.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Instance
     - Macro
     - Contents
   * - ``u_buf0_ant0``, ``u_buf0_ant1``, ``u_buf1_ant0``, ``u_buf1_ant1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - One antenna of one burst, words 0 to 431
   * - ``u_coef``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - Four banks of 128 inverse-midamble coefficients, I in bits 15:0 and Q in 31:16
   * - ``u_taps_ant0``, ``u_taps_ant1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - One antenna's tap history, words 0 to 383

A buffer has one owner at a time (``sample_in`` while it fills, the correlator and lanes while it is
processed, ``sample_out`` while it drains), so its port is never shared.

Clocks, resets and modes
------------------------

``clk`` runs at 115 MHz (8.695 ns). ``axil_clk`` is 57.5 MHz (17.39 ns), divided 2:1 from the same source
outside the block, with its rising edges on every other rising edge of ``clk``. The SDC creates both
clocks on their ports and times every path between them at one ``clk`` period, with no exception between
them. There is no asynchronous clock domain.

Each reset input passes a two-flop synchronizer in its own domain, so assertion and release are both
synchronous to that domain's clock, and a reset must stay low across two rising edges of its running
clock (interface document, section Where accesses meet). The synchronized reset drives the asynchronous
reset pins of the domain's flip-flops. The AXI4-Lite slave hands each access to ``reg_bank`` through a level request and
acknowledge: it raises the request only while the acknowledge is low, and ``reg_bank`` drops a held
access whose request falls before it is acknowledged. The slave takes a write only when AWVALID and
WVALID are both high. The AXI4-Lite ready outputs fall at the first ``axil_clk`` edge after ``clk``'s
domain enters reset, and an access taken up to that edge is answered SLVERR unless the register bank had
already completed it.

The modes are ``func`` and ``shift``. In ``shift`` both clock ports run at 25 MHz (40 ns), and ``scan_en``
and ``test_mode`` are high. In ``test_mode`` the reset synchronizers are bypassed and the clock gates are
held open by their test enable. There are eight scan chains, stitched by placement, none mixing clock
domains, because standalone latches are banned and there is no lockup latch. The ``axil_clk`` domain has
one chain of its own.

Clock trees enter at the centre of the north edge. Insertion delay is planned at 2.3 ns or less at the
slow corner on both clocks, to every flip-flop and all seven macro clock pins, against a limit of
2.7 ns. The macros' clock pins are tapped about 0.4 ns ahead of their registers, which gains setup on
the read path and reduces hold buffering on the macro inputs (hold up to 1.05 ns at the slow corner).
Clock buffers are sg13g2_buf_2 or larger, with a fanout of 8 at most.

Timing budgets
--------------

The slow corner is 1.08 V and 125 C, with 5% on-chip variation early and late.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - Macro read to capture flop
     - 8.695 - 0.26 uncertainty - 6.88 clock to DOUT at 30 fF with derate - 0.34 scan-flop setup =
       1.2 ns, plus about 0.2 ns of the macro's clock lead after derates. DOUT drives at most 64 fF, so
       capture flops sit within about 150 um of the macro pins.
   * - Input ports
     - 8.695 - 0.26 - 3.5 = 4.9 ns to the first register
   * - Derotated stream outputs
     - 8.695 - 0.26 - 3.9 = 4.5 ns from the clock edge to the pin
   * - Tap outputs
     - 8.695 - 0.26 - 4.3 = 4.1 ns
   * - AXI4-Lite
     - 17.39 - 0.26 - 8.7 = 8.4 ns each way
   * - Between ``clk`` and ``axil_clk``
     - One ``clk`` period, 8.695 - 0.26 = 8.4 ns

The read path is the one that sets the clock. Its capture register sits in the channel in front of the
macro's pins, and nothing but that register is between DOUT and the next stage.

Restricted library
------------------

The yield-approved list bans and4, nand4, nor4, or4, a22oi, a221oi and mux4 (four or more inputs),
ebufn and einvn (tristate), dlhq, dlhr, dlhrq, dllr and dllrq (standalone latches), and buf_1, inv_1 and
the drive-1 delay cells on any clock net. The clock-gating cells sg13g2_slgcp_1 and sg13g2_lgcp_1 are
allowed. ``flow/restrict_library.py`` writes the restricted views from the installed PDK at build time,
and synthesis, scan insertion and every layout step use them. ``flow/check_banned_cells.py`` finds
banned cells in the synthesized, scan-inserted, post-CTS and routed netlists and in the GDS.

Floorplan
---------

The die is a 1.3:1 rectangle whose core holds standard cells and macros at 53% utilization. Six
512x64 macros of 784.48 by 191.34 um and one 512x32 macro of 416.64 by 191.34 um take 980,000 um2. With
our first estimate of 620,000 um2 of cells after scan and repair, the core is
(620,000 + 980,000) / 0.53 = 3.02 mm2, about 1,980 by 1,520 um. The outline was fixed at RTL freeze
from the area of the first routed design, 1,745,480 um2 of cells after its timing ECO:
(1,745,480 + 980,334) / 0.53 = 5.14 mm2 of core, 2,589.12 by 1,984.50 um, in a die of 2,609.28 by
2,007.18 um. Macros are placed in R0 or MX only, flush with a core edge, with their pin edge (the
bottom edge of these macros) facing a logic channel, and with 40 um halos.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Region
     - Contents
   * - West column
     - The four burst buffers, flush with the west edge and centred vertically, as two facing pairs, one
       pair a buffer (antenna 0 in MX below, antenna 1 in R0 above). Each pair's channel, about 150 um
       with the halos, holds its capture and write registers, and opens west to the ``smp_*`` pins and
       east to the lanes.
   * - Centre
     - Lanes, frequency estimator, phasor generator and sequencer, in the strip of about 330 um between
       the columns' halos (1,980 - 2 x 784.48 - 2 x 40 = 331 um). The clock spine runs down it, and all
       north-south traffic in the macro band uses it, because no signal layer crosses a macro north to
       south.
   * - South
     - ``u_coef`` in MX, its pins facing the lanes, spanning the strip and the west end of the east
       column (x about 865 to 1,282 um), because the strip alone is narrower than the macro.
   * - East column
     - The two tap-history macros as a facing pair, flush with the east edge near mid-height and clear
       of ``u_coef`` below. The extrapolator sits in their channel, whose east mouth holds the
       ``treq_*`` and ``tap_*`` pins. The ``drt_*`` pins and the drain's output stage lie south of them.
   * - North
     - AXI4-Lite slave and register bank below the north pins, which sit in the centre third of the edge
       beside the clock and scan pins.

The west column is 4 x 191.34 + 2 x 150 + 40 = 1,105 um tall, which leaves about 200 um above and below
it in a 1,520 um core for the cells that feed the pins.

Power
-----

Metal1 rails, Metal5 horizontal stripes and TopMetal1 vertical stripes form the grid. The Metal5 stripes
cross every macro and join its Metal4 supply pins, with VDDARRAY! on VDD. The block's supply pins are its
TopMetal1 stripes. TopMetal2 belongs to the chip, whose straps are taken to run east-west at a 150 um
pitch and to feed our TopMetal1 stripes where they cross. Those crossings are the sources of the IR-drop
analysis. Signals route on Metal1 to Metal5. The static drop must stay within 3% on VDD and on VSS.

Sign-off
--------

The level ``portlandite`` is signed off by ``signoff`` in the modes ``func`` and ``shift`` at the kit's
slow, typical and fast corners. The limits are the specification's: the clocks, port budgets, routing
layers, IR drop, a ceiling of 164,000 cells (twice the planned size), the die outline of the floorplan as
a goal (at most 5,237,300 um2, width over height 1.295 to 1.305), and two figures from the testbench's workload run,
``burst_cycles`` (at most 77,600) and ``tap_latency_cycles`` (at most 8). Insertion delay, utilization,
the scan chains and the banned-cell check are measured by the project's own scripts.
