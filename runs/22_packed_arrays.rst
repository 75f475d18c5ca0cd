Packed arrays: the RTL after release 1.0
========================================

In release 1.0 sign-off's ``rtl`` check stopped because ``read_slang`` reads every unpacked array of
the RTL as a memory (``$mem_v2``), which the check does not model, and the same memories kept the
``mutants`` prover from setting aside survivors that change no output. Every unpacked array in
``rtl/`` is now a packed array, and the arctangent case tables of ``vector_cordic`` and
``phasor_cordic_serial``, which ``proc`` turned into ROMs, are constant tables. Registers, widths,
resets and behaviour are unchanged. The signed CORDIC stages use signed element types, because an
element select of a packed array is signed only when its element type is.

.. list-table::
   :header-rows: 1

   * - ``read_slang``, ``hierarchy``, ``proc`` on the whole design
     - Release 1.0
     - Packed arrays
   * - Memory read and write ports
     - 288
     - 0
   * - Memories after ``memory_collect``
     - 17
     - 0

The proof
---------

``signoff run --only rtl`` with the new RTL against s9's final database, whose layout stages have
release 1.0's checksums, with its own output folder:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 253 s
           note: compared only with scan_en = 0, test_mode = 0
           note: nothing fails under the pending row portlandite:rtl in signoff 1.6d: remove the row
           if its fault is mended

So the restyled RTL is proved equal to the netlist of release 1.0 in functional mode, and the
``rtl`` row is dropped. ``make check-rtl-lockstep`` was also run on the new RTL against r10's final
netlist, and passed (six runs, every output compared at every ``clk`` edge).

Function
--------

The testbench passes 15 of 15 items on the new RTL (``signoff run --only lock,design,bench``), and
``make check-mutant-proofs`` proves its six mutants again. The four-state check failed at first,
because Icarus has no model of the ``$bwmux`` cells that writes into packed arrays leave in its flat
netlist (eight of them). ``flow/checks/xprop.py`` now maps them to gates with ``bwmuxmap`` before it
writes that netlist. It then passes (1,199 clock edges after reset, no unknown control output), and
its fault case still fails on a register without reset.

The mutant check draws by location in the logic, so the new text moved most of the draw.

.. list-table::
   :header-rows: 1

   * - Draw
     - Release 1.0 (r10)
     - Packed arrays
   * - Full, caught
     - 23 of 30, 0 proved equal
     - 26 of 30, 2 proved equal (12, 15)
   * - Control, caught
     - 16 of 20, 0 proved equal
     - 18 of 20, 2 proved equal (90, 97)
   * - Survivors, full
     - 0, 3, 12, 14, 15, 23, 26
     - 0, 4, 14, 29
   * - Survivors, control
     - 90, 91, 97, 100
     - 91, 100

The four that the prover sets aside are those of our proofs (``vector_cordic`` and ``burst_buffers``)
and the two ``coef_done`` mutants of the register bank that the verification document argues. The
two ``coef_shift`` mutants are no longer drawn, and ``derot_write_word[0]`` moved from number 3 to 4.
Survivor 29, ``product[3]`` stuck at 0 in the frequency estimator, is new. It was not analysed, and
no test catches it yet. The check passes, so the ``mutants`` row is dropped as well.

Synthesis
---------

The flow already read the arrays as registers (``--no-implicit-memories``), with element 0 in the top
bits. The packed form puts element 0 in the bottom bits, so the synthesized netlist numbers those bits
the other way round and ABC gives a slightly different result.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Release 1.0
     - Packed arrays
   * - Instances, ABC buffers included
     - 173,438
     - 173,204
   * - Flops
     - 11,385
     - 11,385
   * - Area without buffers
     - 1,227,507 um2
     - 1,227,391 um2

Layout trial g11
----------------

g11 is a clean clone at f51491e, run to the tree stage and then through global route. Its first tree
step stopped in ``macro_clock_tap.tcl``:

.. code-block:: text

   macro clock tap: u_burst_buffers.u_buf0_ant0.u_macro/A_CLK cannot be tapped 0.40 ns ahead of its
   capture registers (1.871 ns)

The tree had already clocked that pin at 1.279 ns, 0.59 ns ahead of its registers, and the script only
looks for taps further up the pin's chain, which are earlier still. In release 1.0 every pin found a
tap within 0.3 ns of its target, so the case never arose. A pin that already leads by the target, within
the 0.1 ns tolerance, now stays where the tree put it. Release 1.0 would build the same tree with this
change, since the new branch is taken only where the old script stopped. In g11 the four burst-buffer
pins stay at 0.59 to 0.66 ns of lead and the other three are moved as before.

.. list-table::
   :header-rows: 1

   * - After the tree, wires from placement
     - Release 1.0 (r10)
     - g11
   * - Logic cells without ABC buffers
     - 82,359
     - 82,340
   * - Setup WNS after the tree's repair
     - +0.052 ns
     - +0.018 ns
   * - Hold buffers of the tree's repair
     - 1,220
     - 1,173
   * - Own insertion check, ``clk`` worst flop
     - 2.467 ns (on s9's tree database, which has r10's checksum)
     - 2.436 ns

At global route, after the flow's repair there, on global-route wires:

.. list-table::
   :header-rows: 1

   * - Global route
     - Release 1.0 (r10)
     - g11
   * - Overflow, gcells
     - 3 (Metal3 1, Metal5 2)
     - 0
   * - Wire length
     - 7,970,155 um
     - 7,942,305 um
   * - Setup WNS, TNS after the repair
     - +0.001 ns, 0.0
     - -0.065 ns, -0.1 ns (one endpoint)

The one endpoint is ``u_tap_extrapolator.u_rotate.product_ic_high[22]``. Release 1.0 gained 0.086 ns
from global route to sign-off, so the new netlist is expected to close, but that was not shown. The
clock was not changed for this trial, so the insertion margin of release 1.0 is not addressed.

Release 1.1 still needs one full run at one commit.

A clock trial
-------------

Trial c1 took release 1.0's RTL and regrouped, at the tree stage, the leaf buffers of branch nets
above the table gates by location, as the leaves under the gates already are. It moved 7 leaves
between 2 branch nets and reached global route with one overflowing gcell on Metal5. Its insertion
was not judged, because the flow's global-route estimate did not carry over the guides to the clock
nets' parasitics, and the change is not in the flow.
