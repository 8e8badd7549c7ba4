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
  clock through a tap buffer of its own from the latest net of the register
  tree, within 120 um of the gate, that brings the SRAM clock 5 ps or more
  ahead of the mean arrival of the top's registers at FF. Delay buffers hold
  it within 25 ps of that.
- Both pins of each clock at the clock muxes are joined on one net, and a
  tree buffer left driving nothing goes.

The lead is small on purpose. The SRAM clock's wires do not slow down at SS
as its buffers do, the SRAM's read delay is a typical figure, and the tiles'
read registers are clocked later at SS. A first lead of 20 ps (run
top-eco-4) brought the read data to the tiles only 9 ps after their hold at
SS, and the repair's 10 ps margin then put hold cells on the read wires,
whose detours broke the slew limit (next records).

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
   * - top-clock-3 (experiment, old RTL, lead 20 ps)
     - -29 to -5 ps (estimate after the tree)
     - 6 um2 at global route
     - met at global route
   * - top-final-3b (c205ec0 RTL, lead 5 ps)
     - -29 to -5 ps (estimate after the tree)
     - 48.6 um2 after the ECO
     - met: sign-off's slack check (run top-slack-2) passes in every mode and corner

Run top-slack-2 is ``signoff run signoff/cre_top.toml --only
slack,electrical,clocks,sdc,constrained`` on top-final-3b. Its slack check
passed 72 of 73 items; the one failure is the pending row ``cre_top:slack``,
which no longer covers a miss and has been removed. ``make flat-timing`` on
the same layout passes every mode at SS and FF (func at FF: setup +220.2 ps,
hold +11.8 ps).

Not checked here: the SRAM clock at TT on its own (sign-off's slack check
covers TT).
