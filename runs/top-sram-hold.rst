SRAM write-data hold
====================

Top-signoff-1 (layout of commit 537fd9c) missed hold in the functional and
BIST modes at FF and TT, on the SRAMs' write-data pins: -37.6 ps at FF on 90
of 15,521 endpoints, -20.6 ps at TT. Flat timing gave -33.2 ps on the same
paths. The worst path, from the slack report at FF::

  0.2879 ^ row[1].u_dispatcher.bus_data[131]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  0.4560 ^ tile[6].u_sram_a.u_ram/wd_in[131] (fakeram7_64x256)   data arrival
  0.3450 ^ clkbuf_leaf_122__09583_/Y (BUFx3_ASAP7_75t_R)
  0.3682 ^ tile[6].u_sram_a.u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
  0.3865 ^ clkbuf_0__07543_/Y (BUFx10_ASAP7_75t_R)
  0.4427 ^ clkbuf_leaf_0__07543_/Y (BUFx24_ASAP7_75t_R)
  0.4639 ^ tile[6].u_sram_a.u_ram/clk (fakeram7_64x256)
  0.4936   data required time
  -0.0376  slack (VIOLATED)

Diagnosis
---------

The SRAM clock reached the SRAM 115 to 175 ps after the write-bus registers
at FF. Three causes added up, found by tracing each SRAM's clock back up the
tree:

- The SRAM's clock pin is the last pin of its pin edge, at the end of the
  SRAM away from the spine, and the notch channels keep no rows. The placer
  therefore put each clock gate in the strip along the die's nearest edge
  (tile 0's gate for SRAM B at (44.7, 347.5), 110 um from its SRAM), and the
  tree reached it there on a leaf of its own, 60 to 80 ps after the
  registers at the slow corner.
- The tree builder then buffered each gated net on its own, two levels for a
  single SRAM, and balanced none of it against the registers.
- Each clock mux is an OA222 gate after synthesis, and its consensus term
  takes each clock a second time. The tree builder fed the two pins of a
  clock from different leaves, and the timer takes the early arrival through
  one pin and the late through the other, with no reconvergence credit past
  the gate: up to 67 ps of skew between any two of the top's registers at
  FF. This one was found on the paths of the next record, and it touched
  every short path of the top.

The hold repair had padded the write data with 8,839 of the top's 12,747
hold cells (754 of 1,011 um2), and ran short at the SRAMs by 30 ps.

Fix
---

The clock relation between the write-bus copies and the SRAMs is designed
in, and stated in the specification's clocking section:

- Before the tree (``flow/top/cts_pre.tcl``) each SRAM's clock gate is placed
  in the spine at the foot of its SRAM's notch channel.
- After the tree (``flow/top/cts_post.tcl``) the gate drives its SRAM
  directly (its tree buffers go, and it becomes an ``ICGx4``), and takes its
  clock through a chain of buffers of its own, about 60 um apart, from the
  net of the register tree that brings the SRAM clock closest to 5 ps ahead
  of the mean arrival of the top's registers at FF.
- Both pins of each clock at the clock muxes are joined on one net, and a
  tree buffer left driving nothing goes.

The first form of the tap took any net of ``core_clk``, and found the best
ones on the tree that feeds the tiles' clock pins, ahead of the top's clock
mux: every SRAM clock came 5 to 30 ps ahead of the registers, and the SRAM
inputs' hold cells fell from 754 to 49 um2 (top-final-3b to top-final-7).
The release run release-3 then failed sign-off's ``rtl`` and ``equiv``
checks on that layout::

  FAIL  rtl          4 of 6 items passed, 1137 s
        fail registers: 15 of 3023 registers' next states differ from the RTL:
        tile[0].u_sram_a.u_clock_gate.u_icg, tile[0].u_sram_b.u_clock_gate.u_icg, ...
        fail macros: 15 of 9776 macro inputs differ from the RTL:
        tile[7].u_sram_b.u_ram/clk, tile[7].u_sram_a.u_ram/clk, ...

A gate clocked ahead of the mux takes ``core_clk`` in test mode too, where
the RTL gives it ``scan_clk0``. The taps now come only from the tree behind
the core domain's mux. That mux stands in the middle of the spine, 170 ps
into the port's tree at FF, so the SRAM clocks of the outer columns cannot
lead the registers from there. An attempt to hang the mux on the port's
first net and delay the register tree after it (top-final-10) gained only
about 30 ps, because the port's first buffer stands at the south edge, 200 um
from the mux, and was dropped.

The lead is small on purpose. The SRAM clock's wires do not slow down at SS
as its buffers do, the SRAM's read delay is a typical figure, and the tiles'
read registers are clocked later at SS. A first lead of 20 ps (run
top-eco-4) brought the read data to the tiles only 9 ps after their hold at
SS, and the repair's 10 ps margin then put hold cells on the read wires,
whose detours broke the slew limit (run record "ECO rounds on extracted
wires").

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - SRAM clocks at FF against the registers' mean
     - hold cells on SRAM inputs
     - hold at FF, SRAM inputs
   * - top-signoff-1 (537fd9c)
     - +115 to +175 ps
     - 754 um2 (8,839 cells on write data)
     - -37.6 ps (sign-off)
   * - top-final-3b (c205ec0 RTL, taps ahead of the mux)
     - -29 to -5 ps (estimate after the tree)
     - 48.6 um2
     - met (sign-off slack check, top-slack-2), but the netlist does not match the RTL
   * - top-final-11 (taps behind the mux, as released)
     - -22 to +139 ps (estimate after the tree)
     - 145.7 um2
     - met (sign-off slack, electrical and equiv checks, top-slack-4: setup +12.1 ps, hold +12.8 ps)

Runs top-slack-2 and top-slack-4 are ``signoff run signoff/cre_top.toml
--only`` the slack and electrical checks (and ``equiv`` in top-slack-4) on
those layouts. The release run gives the whole sign-off of the released
layout (``runs/release-1.0.rst``).
