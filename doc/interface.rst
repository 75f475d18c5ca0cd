Portlandite-CE interface
========================

This is what the joint detector, the front end and firmware see of the block: its ports, its registers,
the values it produces, and what happens when two requests meet on one address or resource. The
arithmetic behind every value is defined in the specification (section Processing), and the model in
``model/`` computes it bit for bit.

Ports
-----

Every port is registered at the boundary, and no path runs combinationally from one port to another.
Both streams and the tap request and answer ports follow AXI4-Stream handshakes: a transfer happens at a
rising edge of ``clk`` where valid and ready are both high, and a source never withdraws valid or changes
its payload before the transfer.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 53

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk`` domain, active low
   * - ``axil_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, 57.5 MHz, rising edges on every other rising edge of ``clk``
   * - ``axil_rst_n``
     - in
     - 1
     - async
     - Reset of the ``axil_clk`` domain, active low
   * - ``smp_valid``, ``smp_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Sample stream handshake
   * - ``smp_data``
     - in
     - 48
     - ``clk``
     - One chip: antenna 0 I in bits 11:0, antenna 0 Q in 23:12, antenna 1 I in 35:24, antenna 1 Q
       in 47:36, two's complement
   * - ``smp_last``
     - in
     - 1
     - ``clk``
     - High on chip 864 of a burst
   * - ``drt_valid``, ``drt_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Derotated stream handshake
   * - ``drt_data``
     - out
     - 48
     - ``clk``
     - One derotated chip, packed as ``smp_data``
   * - ``drt_last``
     - out
     - 1
     - ``clk``
     - High on chip 864
   * - ``drt_tag``
     - out
     - 2
     - ``clk``
     - Burst number modulo 4
   * - ``treq_valid``, ``treq_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Tap request handshake
   * - ``treq_cell``
     - in
     - 2
     - ``clk``
     - Cell 0 to 2 (3 answers zero taps)
   * - ``treq_antenna``
     - in
     - 1
     - ``clk``
     - Antenna
   * - ``treq_group``
     - in
     - 5
     - ``clk``
     - Group g asks for taps 4g to 4g+3
   * - ``treq_segment``
     - in
     - 3
     - ``clk``
     - Segment 0 to 7 of the burst whose phase ramp is applied
   * - ``tap_valid``, ``tap_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Tap answer handshake
   * - ``tap_data``
     - out
     - 32
     - ``clk``
     - One tap: I in bits 15:0, Q in 31:16
   * - ``tap_last``
     - out
     - 1
     - ``clk``
     - High on the fourth beat of an answer
   * - ``tap_tag``
     - out
     - 2
     - ``clk``
     - Number of the burst that the answer comes from, modulo 4
   * - ``s_axil_*``
     - 
     -
     - ``axil_clk``
     - AXI4-Lite slave, 12-bit address, 32-bit data, no PROT signals
   * - ``irq``
     - out
     - 1
     - ``axil_clk``
     - High while any enabled bit of IRQ_STATUS is set. It rises at the first ``axil_clk`` edge after
       the bit is set, one or two ``clk`` cycles after a commit and four or five after the handshake of
       the chip that ends a dropped burst, unless that chip waits in the input queue for a buffer.
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - both
     - Scan shift enable and test mode, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - both
     - Eight scan chains, stitched in layout

The AXI4-Lite ports are ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[11:0]``,
``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``,
``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``, ``s_axil_arvalid``, ``s_axil_arready``,
``s_axil_araddr[11:0]``, ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]`` and
``s_axil_rresp[1:0]``. Address bits 1:0 are ignored.

Sample stream
-------------

A burst is 864 chips, the last one marked by ``smp_last``. The block accepts chips at up to one a cycle.
``smp_ready`` is low while neither burst buffer can take the next burst, and while ``clk``'s domain is in
reset. Bursts are numbered from 0 after a reset of ``clk``'s domain, in the order in which they are
accepted. A dropped burst takes no number.

A burst whose ``smp_last`` does not come on chip 864 is dropped, DROP_COUNT is incremented and
IRQ_STATUS.FRAMING is set. When ``smp_last`` comes early, the chip that carries it ends the dropped burst
and the next chip starts a new one. When chip 864 comes without ``smp_last``, every chip up to and
including the next one with ``smp_last`` is discarded.

Derotated stream
----------------

Each accepted burst leaves as 864 chips on the derotated stream, in order, after it has been processed
and committed. Bursts leave in the order in which they arrived. ``drt_tag`` carries the burst number
modulo 4 on every chip. Each 12-bit value is the stored 16-bit value rounded and saturated as the
specification gives (section Drain). ``drt_valid`` may stay low for any time while ``drt_ready`` is
high, and ``drt_ready`` may stay low for any time; a buffer that cannot drain holds up the next burst,
and ``smp_ready`` then falls. A draining buffer can take the next burst once the drain has read its last
word, up to 12 chips before that burst's last chip leaves.

Tap requests and answers
------------------------

A request names a cell, an antenna, a group of four taps and a segment. Its answer is four beats, taps
4g to 4g+3 in order, with ``tap_last`` on the fourth. Answers leave in the order of their requests.

The generation of an answer is fixed at the request handshake: all four taps, the phase ramp and the
tag come from the burst last committed before that edge, even if a commit comes while the answer is
still being read or sent. The answer is four zero taps when the cell is 3, when no burst has been
committed since the reset of ``clk``'s domain, or when the cell was not enabled in the committed burst.
The tag is then the number of the last committed burst modulo 4, or 0 when none has been committed.

``treq_ready`` is high only while the answer buffer has room for all four beats of one more request
besides those already accepted, so a stall on ``tap_ready`` never delays the tap-history reads of a
request already taken. The buffer holds six beats, so one request is in flight at a time and the port
sustains four beats in nine cycles. A request whose handshake falls on the edge of a commit is served
from the generation before that commit.

When the answer port is idle, ``tap_ready`` is high and the request is not contended, the first beat of
the answer is transferred 7 cycles after the request handshake, within the limit of 8 (counting the request
handshake edge as 0). A request is contended when one of its four tap-history reads waits for the
writer of the tap history or for a forced read of pass 1, which delays its first beat by one cycle at
most. Contended requests are counted in CONTENDED_COUNT. A burst's schedule only delays a request in
these two cases.

Value of an answer
~~~~~~~~~~~~~~~~~~

For cell c, antenna a, group g and segment s, served from burst G, tap ``4g + i`` is

``answer = rot(v, ramp)``

where ``ramp`` is the cell's phase ramp at the centre of segment s and ``v`` is the smoothed tap of
burst G. While pass 2 of burst G+1 rewrites the tap history, a word that has already been rewritten no
longer holds the tap of burst G itself but the same tap turned into the phase of burst G+1, and the
block then removes the turn from the ramp instead. The two ways agree within 28 LSB while the smoothed
tap's magnitude is at most 32,767; a larger tap is clipped differently by the two ways. Which one a tap
takes depends on the cycle in which its word is read, so a testbench must accept either for a request
that overlaps pass 2. The specification (section Tap answers) gives both.

Registers
---------

Registers are 32 bits at word-aligned offsets. Reserved bits read as 0 and ignore writes. A write to a
read-only register is answered OKAY and changes nothing. Writes honour
``s_axil_wstrb`` byte by byte. An access to an offset not listed here is answered SLVERR, reads with
zero data, and writes change nothing.

.. list-table::
   :header-rows: 1
   :widths: 9 18 8 65

   * - Offset
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - IDENT
     - RO
     - 0x504F5254
   * - 0x004
     - HWCFG
     - RO
     - [3:0] LANES, [7:4] number of cells (3)
   * - 0x008
     - CTRL
     - RW
     - [1:0] SERVING, the serving cell, 3 for none (0); [12:8] TAP_SHIFT, the right shift of the
       correlator's half sums (15)
   * - 0x00C
     - WINDOW
     - RW
     - [9:0] START, the first chip of the midamble window (368). A write that would leave START above
       736, after its byte strobes, is answered SLVERR and changes nothing.
   * - 0x010
     - STATUS
     - RO
     - [0] PROCESSING, a burst is between its start and its commit; [1] DRAINING, a committed burst has
       chips not yet transferred on the derotated stream; [3:2] TAG of the last committed burst;
       [4] SERVED, at least one burst has been committed
   * - 0x014
     - IRQ_STATUS
     - W1C
     - [0] COMMIT, a burst was committed; [1] FRAMING, a burst was dropped (0)
   * - 0x018
     - IRQ_ENABLE
     - RW
     - [0] COMMIT, [1] FRAMING (0)
   * - 0x01C
     - BURST_COUNT
     - RO
     - Committed bursts since reset (0)
   * - 0x020
     - DROP_COUNT
     - RO
     - [15:0] Dropped bursts, saturating (0)
   * - 0x024
     - CONTENDED_COUNT
     - RO
     - [15:0] Contended tap requests, saturating (0)
   * - 0x100 + 0x20 × c
     - CELL_CFG(c)
     - RW
     - [0] ENABLE (0); [5:4] BANK, the coefficient bank (c); [10:8] SMOOTH, the smoothing shift b (0);
       [14:12] GAIN, the tracking-loop shift g (2)
   * - 0x104 + 0x20 × c
     - THRESHOLD(c)
     - RW
     - Tap power threshold, unsigned (0)
   * - 0x108 + 0x20 × c
     - OFFSET(c)
     - RO
     - Tracked frequency offset F, signed, in 2^-32 turn per chip (0)
   * - 0x10C + 0x20 × c
     - ANGLE(c)
     - RO
     - [15:0] pass-1 angle, [31:16] pass-2 residual angle, signed, in 2^-16 turn (0)
   * - 0x110 + 0x20 × c
     - TURN(c)
     - RO
     - [15:0] burst-to-burst turn, signed, in 2^-16 turn (0)
   * - 0x114 + 0x20 × c
     - SIGNIFICANT(c)
     - RO
     - [8:0] significant taps in pass 1, [24:16] in pass 2 (0)
   * - 0x800 to 0xFFC
     - COEF
     - RW
     - Word i holds coefficient (i mod 128) of bank (i div 128): [15:0] I, [31:16] Q, two's complement

Cell c runs from 0 to 2. The estimate registers (OFFSET, ANGLE, TURN, SIGNIFICANT) and BURST_COUNT change
only at a commit, so firmware that reads them after IRQ_STATUS.COMMIT sees one burst's results. One
frequency-offset unit of OFFSET is 1.28e6 / 2^32 Hz, about 0.3 mHz, so a 1,300 Hz offset reads as about
4,362,000.

The sequencer takes a burst's snapshot of CTRL, WINDOW and the three CELL_CFG and THRESHOLD registers
when it starts the burst: when the burst is complete, or after the commit of the burst before if that one
is still in processing. A change made after a burst's snapshot never affects it.

A cell restarts when ENABLE is written from 0 to 1, when BANK is written with a new value, and at a reset
of ``clk``'s domain. Its next processed burst then stores its new taps unsmoothed and measures no turn,
and its tracked offset is set from its next valid measurement instead of being filtered.

Coefficient window
~~~~~~~~~~~~~~~~~~

Coefficient reads and writes go to the coefficient memory, which the correlator reads in every cycle of
a block. An access waits for the free cycle between two blocks, at most one block (132 cycles with three
lanes, about 1.2 us), and does not wait for a free cycle when the correlator is idle, although the
access takes about four ``clk`` cycles more than a register access. A write to a bank that an enabled
cell of the burst in processing uses is answered SLVERR and changes nothing. The intended order is to
load a new cell's inverse midamble into a free bank and then write the cell's BANK, which takes effect
with the next burst.

Where accesses meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two AXI4-Lite accesses
     - The slave serves one at a time. When a read and a write are both waiting, the write goes first.
       A write is taken only when AWVALID and WVALID are both high, and AWREADY and WREADY rise together.
   * - Coefficient access against the correlator
     - The access waits for the free cycle between blocks (above). Its data is the memory content at
       that cycle.
   * - Coefficient write to a bank in use
     - SLVERR, no write, while a burst whose snapshot has an enabled cell on that bank is between its
       start and its commit.
   * - Setting written during a burst
     - Read back at once. Used from the next snapshot on (above).
   * - IRQ_STATUS write against a new commit or dropped burst in the same cycle
     - The bit stays set.
   * - Tap request against the tap-history writer
     - Reads win while the writer's queue is less than half full. When it is half full, and from the last
       tap of pass 2 until the queue is empty, the writer wins and the request is contended.
   * - Tap request against pass 1's history reads
     - Requests win, but a pass-1 read that has waited 4 cycles takes the next cycle, and the request is
       contended.
   * - Commit against answers in flight
     - Each answer keeps the generation that it was given at its request handshake (above). The commit
       itself waits until the tap-history writer's queue is empty.
   * - ``rst_n`` alone, in mid-traffic
     - Settings, estimates, counters, buffer ownership and the tap-history state return to their reset
       values. IRQ_STATUS and IRQ_ENABLE are cleared too, so ``irq`` falls. A partly received or drained
       burst and any answer in flight are dropped: ``smp_ready``, ``drt_valid``, ``treq_ready`` and
       ``tap_valid`` are low during the reset and the cycle after it (below). The memories' contents are
       undefined for use. The AXI4-Lite ready outputs fall at the first ``axil_clk`` edge after
       ``clk``'s domain enters reset, and an access taken up to that edge is answered SLVERR unless the
       register bank had already completed it. After the reset an access is taken at the
       second ``axil_clk`` edge after ``clk``'s domain leaves reset. The AXI4-Lite domain is otherwise
       undisturbed.
   * - ``axil_rst_n`` alone, in mid-traffic
     - The slave returns to idle and its outputs to their reset values, without answering an access in
       progress. Processing, streams and tap answers go on. A register or coefficient access that the
       register bank held but had not completed is dropped, and a write that had not reached the memory
       or register does not happen.
   * - Reset timing and the first access after a reset
     - Each reset must stay low across at least two rising edges of its own clock, with that clock
       running. Assertion is synchronized too, so the domain enters reset at the second of them, and a
       transfer at the edges before it is taken and then dropped by the reset. Release passes the same
       two-flop synchronizer, so the domain leaves reset at the second rising edge of its clock after the
       input rises. A chip, a request or an AXI4-Lite access offered in the cycle after that edge is
       taken at the fourth rising edge of the domain's clock after the input rises, and served with
       reset values.
   * - Framing error
     - The burst is dropped, counted and flagged (above). Bursts already accepted are unaffected.
   * - Bank switch
     - The cell restarts at the next burst (above). Answers keep serving the cell's last committed
       generation until that burst commits, formed with that generation's smoothing shift.
