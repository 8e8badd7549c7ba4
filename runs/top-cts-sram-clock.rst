Top: SRAM clocks on the register tree
=====================================

The top's first clock tree was built on a trial placement (scratch abstract
of the tile, no timing views of the tile, slow corner only). We followed the
usual recipe for SRAMs at a top: take their clock pins off before the tree is
built and hang them back afterwards, so that the tree builder does not put
them on a macro tree ahead of the registers.

Cause
-----

At this top every SRAM clock comes through its own clock gate in
``sram_bank``, and the gate sits on the register tree. With the SRAM pins
taken off, each gate output was a net without loads while the tree was built.
Hung back afterwards, it was an unbuffered wire from the gate to the SRAM
clock pin, and the SRAMs were clocked 290 to 500 ps after the registers::

  late 811.2 {tile[1].u_sram_a.u_ram/clk}
  late 1020.3 {tile[7].u_sram_a.u_ram/clk}
  [INFO RSZ-0046] Found 1978 endpoints with hold violations.
  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 5835 buffers

The write bus (256 data, 6 address and 2 control pins an SRAM) then missed
hold at every SRAM.

Fix
---

The SRAM pins stay on their gates. The tree builder balances the gated
branches with the rest, and the SRAM clocks land 15 to 35 ps after the
registers. The clock tree hook now only reads the SDC again once the tree is
built, so that the port budgets follow the mean register arrival, and
repairs timing against them. The tree's skew is bounded at 50 ps.

.. list-table:: Clock tree of the trial placement, slow corner
   :header-rows: 1

   * - SRAM clock pins
     - register clock arrival
     - SRAM clock arrival
     - hold endpoints before repair
     - hold buffers
     - WNS
     - TNS
     - worst hold
   * - held off, hung back after
     - 500 to 550 ps
     - 750 to 1020 ps
     - 1,978
     - 5,835 (limit)
     - +2.6 ps
     - 0
     - -335.2 ps
   * - left on their gates
     - 608 to 643 ps
     - 623 to 643 ps
     - 631
     - 1,978
     - -9.8 ps
     - -205.9 ps
     - +6.4 ps

With the tile's views
---------------------

In run 5 of the write-bus record the tiles' timing views were read. Their
clock pins carry an insertion delay of 284 to 344 ps (``max_clock_tree_path``
at the slow corner), and the tree builder allowed for it: the tiles' clock
pins are reached at 320 to 322 ps, and the top's registers at 599 to 634 ps
(median 609 ps), so the tiles' own flops and the top's registers are clocked
within a few tens of picoseconds of each other.

Open
----

- Hold was repaired and reported at the slow corner only. The fast corner
  and the other modes were not run.
- 1,978 hold buffers on a trial placement is high. Most of them sit on SRAM
  write pins, which need 50 ps of hold against a typical-only view.
