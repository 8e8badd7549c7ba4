ECO rounds on extracted wires
=============================

Top-signoff-1 (layout of commit 537fd9c) failed its electrical check on two
slews at SS::

  fail slew/func/SS: 2 pins over; worst rebuffer32085/Y 0.3301 ns (at most 0.32)
  ... hold32246/Y 0.3246 ns

Both were cells that the ECO had added. The ECO stage repaired once on the
routed database and routed again, and its repair estimated the wires of the
nets that it changed from the placement, so nothing judged its result on
extracted wires.

The ECO (``flow/top/eco.tcl``, stage in ``flow/top/top.mk``) now runs in
rounds. Each round extracts the routed database and judges it: hold at both
corners, slew and capacitance, with a slew within 5% of its limit counted as
a miss. A clean round ends the stage. Otherwise the round repairs hold (10 ps
above zero) and design rules (slews 8% inside their limits), strips the
signal wires, and the flow's routing stages route the design again. After
three repairs a last round only judges. Three faults showed up in the first
rounds and were fixed where they arose:

- The ECO extracted in a session with both corners, and the extraction
  reached one corner only; the other was timed without wires. Its hold
  misses at the tile inputs (-99.5 ps in run top-eco-3) were false, and the
  repair padded them. The extraction is now written out and read back for
  each corner, and the false misses are gone (-14.0 ps before repair in run
  top-eco-4, on the same layout).
- Hold cells on the SRAM read wires (read hold at SS, see "SRAM write-data
  hold") stood in the spine, since the notch channels have no rows, and made
  the straight wires across the channel into detours: 360, 114 and 39 slew
  misses in the rounds of top-eco-4. The read nets are kept out of repair.
- A weak delay cell driving an SRAM input from the spine read 0.3246 ns at
  sign-off (top-slack-2) where the ECO read just under 0.32 ns. Every SRAM
  input that a delay cell drives now gets a buffer after each hold repair,
  and slews are repaired 8% inside their limits in the flow as well.

.. list-table::
   :header-rows: 1

   * - run
     - rounds
     - last judgement on extracted wires
   * - top-eco-2 (537fd9c, one repair)
     - 1
     - not judged; sign-off found 2 slews over 0.32 ns
   * - top-eco-3 (one corner without wires)
     - 4
     - hold -93.7 ps (false), rounds spent
   * - top-eco-4 (read wires repaired)
     - 4
     - 39 slew misses, rounds spent
   * - top-final-3b (read wires left alone)
     - 2
     - clean: hold +1.9 ps, no slew or capacitance miss
   * - top-final-4 (slew room counted)
     - 4
     - one slew 1.1% over its limit, rounds spent
   * - top-final-5 (SRAM inputs buffered)
     - 2
     - clean: hold +2.0 ps, setup +46.8 ps, slew room 10.1%
   * - top-final-6 (input ports buffered again)
     - 2
     - clean: hold +1.0 ps, setup +20.8 ps
   * - top-final-11 (released layout)
     - 3
     - clean: hold +4.0 ps, slew room 9.5%; setup -4.2 ps by the flow's
       constraints, +12.1 ps at sign-off (top-slack-4)

Top-eco-3 and top-eco-4 ran on the frozen RTL of 3a609c2 with the new clock
structure, the final runs on the RTL of c205ec0.

A round judges setup too but repairs it only when it misses, and the clean
test leaves setup out. In top-final-11 the flow's constraints, which time
every clock in phase with ``test_mode`` and ``scan_en`` free, read -4.2 ps
at SS on the last round, where sign-off's mode constraints read +12.1 ps.
This was seen after the release run had started, and is left as it is in
release 1.0 (listed in the README).
