Shift-mode IR drop
==================

In shift, every chain of both levels loads random fill under the four
staggered scan clocks, with ``scan_en`` high and the core clock stopped. We
take the activity from the benches' shift test and run the sign-off command's
power and drop checks on each final layout. The top is fed at the bump points
of ``flow/top/power_sources.toml`` and the tile over its M6 supply pins. The
drop is static, on both rails. These are the shift-mode IR reports of the
hand-off, made by ``make ir-shift-tile ir-shift-top``.

The mean power and drop of both levels are measured by the sign-off command.
At the top each tile counts at the tile's own shift power and each SRAM at
what its Liberty gives under the shift activity, with its clock stopped by
test mode. The drop in the 1.2 ns after each stagger group's edge is
computed, because it needs tiles at different powers, which no sign-off run
can take.

Release 1.5
-----------

The release run of release 1.5 (record "Release 1.5": ``make signoff`` from
a clean checkout of commit 25036a4) ran these targets on the released
layouts, the tile of tile-signoff-12 and the top of top-signoff-8. Its
figures are the shift-mode IR report of the hand-off from this release on:

.. list-table::
   :header-rows: 1

   * - level and window
     - power
     - VDD drop
     - VSS drop
     - share
     - how
   * - tile, mean over the shift test
     - 2.062 mW
     - 0.056% (0.389 mV)
     - 0.066% (0.459 mV)
     - 0.5%
     - measured
   * - tile, 1.2 ns after its edge
     - 14.04 mW
     - 0.283% (1.98 mV)
     - 0.351% (2.46 mV)
     - 0.5%
     - measured
   * - top, mean over the shift test
     - 22.08 mW
     - 0.150% (1.05 mV)
     - 0.111% (0.78 mV)
     - 1.9%
     - measured
   * - top, group 0's window
     - 53.80 mW
     - 0.971% (6.80 mV)
     - 0.865% (6.06 mV)
     - 1.9%
     - computed
   * - top, groups 1 to 3's windows
     - 30.30, 32.83, 30.34 mW
     - 0.849%, 0.668%, 0.807%
     - 0.819%, 0.717%, 0.813%
     - 1.9%
     - computed
   * - top, all groups in phase
     - 140.73 mW
     - 1.015% (7.10 mV)
     - 0.958% (6.71 mV)
     - 1.9%
     - computed

Every SRAM clock stood still (16 of 16, 2.077 mW of SRAM power, nearly all
leakage). Group 0's window and the in-phase case peak at ``rebuffer6705``
(75.41, 217.35) um, in the spine's edge rows under tile 0, where release
1.4's second M5 strap had taken them to 0.888% and 0.975%. Both rose by
about 0.04 to 0.08 points in this release, which we did not trace further.

Release 1.2
-----------

The release run of release 1.2 (``runs/release-1.2.rst``: ``make signoff``
from a clean checkout of commit efe20ec) ran these targets on the released
layouts, the tile of tile-signoff-8 and the top of top-signoff-4. Its
figures are the shift-mode IR report of the hand-off:

.. list-table::
   :header-rows: 1

   * - level and window
     - power
     - VDD drop
     - VSS drop
     - share
     - how
   * - tile, mean over 590 shift cycles
     - 2.050 mW
     - 0.048% (0.337 mV)
     - 0.045% (0.318 mV)
     - 0.5%
     - measured
   * - tile, 1.2 ns after its edge
     - 13.94 mW
     - 0.324% (2.27 mV)
     - 0.318% (2.23 mV)
     - 0.5%
     - measured
   * - top, mean over 590 shift cycles
     - 21.63 mW (tiles 16.40, SRAMs 2.08, own cells 3.15)
     - 0.171% (1.19 mV)
     - 0.143% (1.00 mV)
     - 1.9%
     - measured
   * - top, 1.2 ns after group 0's edge (worst of the four groups)
     - 52.70 mW (tiles 27.95, SRAMs 2.16, own cells 22.59)
     - 1.448% (10.14 mV)
     - 1.159% (8.11 mV)
     - 1.9%
     - computed
   * - top, groups 1, 2 and 3
     - 30.13, 32.51, 30.14 mW
     - 0.848%, 0.663%, 0.806%
     - 0.815%, 0.716%, 0.809%
     - 1.9%
     - computed
   * - top, the same window with all four groups on one edge
     - 138.90 mW
     - 1.555% (10.89 mV)
     - 1.264% (8.85 mV)
     - 1.9%
     - computed

From the output of ``make ir-shift-top``::

  ir-shift-top             21.626 mW over 5900 ns
                         VDD 0.17071 % (at most 1.9), 1.19 mV at clkbuf_2_0_0__09660_ (74.628, 217.89)
                         VSS 0.14257 % (at most 1.9), 0.998 mV at load_slew8674 (268.515, 132.3)
  ir-shift-top           16 of 16 SRAM clocks stopped; SRAMs 2.077 mW: leakage 2.062, pin power 0.0142 (at most 0.0010 a SRAM)

Both levels together drop 0.219% on VDD and 0.188% on VSS over the mean,
against 2.4%. The computed drop after group 0's edge is 0.36 points more than
on release 1.1's layout, and it peaks at ``_16168_`` (74.5, 216.3) um, in
the spine under tile 0 beside the write-bus registers of the north row,
where the top's functional drop also peaks in this release (0.81%). The top's
own cells draw 22.59 mW in that window against 19.28 mW on release 1.1's
layout. We did not trace the spot further. The figure is under the top's
1.9% share, and the project's solver read the mean 0.176% where sign-off
read 0.171%.

Release 1.3
-----------

The release run of release 1.3 (record "Release 1.3") ran the same targets
on the ECO'd top, with the tile of tile-signoff-9. The tile's figures are
those above. At the top, sign-off read the mean drop as in release 1.2, and
the computed windows moved by at most 0.05 points::

  ir-shift-top             21.631 mW over 5900 ns
                         VDD 0.17071 % (at most 1.9), 1.19 mV at _16191_ (74.304, 217.89)
                         VSS 0.14257 % (at most 1.9), 0.998 mV at load_slew8674 (268.515, 132.3)
  ir-shift-top           16 of 16 SRAM clocks stopped; SRAMs 2.077 mW: leakage 2.062, pin power 0.0143 (at most 0.0010 a SRAM)
  ok    group0     VDD   52.75 mW  1.451% (10.16 mV, at most 1.9%) at _16168_ (74.5200, 216.2700)
  ok    group0     VSS   52.75 mW  1.202% (8.42 mV, at most 1.9%) at _16146_ (127.7910, 216.5400)
  ok    inphase    VDD  138.97 mW  1.511% (10.58 mV, at most 1.9%) at _16168_ (74.5200, 216.2700)

Groups 1 to 3 read as in release 1.2 (0.848%, 0.663% and 0.806% on VDD).
The spot of group 0's window is the one that review P1 traced (record "Top
VDD drop at the spine under tile 0").

Layout of release 1.1, with the new limits
------------------------------------------

The specification's limits no longer add 3 mW to each SRAM, so we ran the
targets again on the layouts of the release 1.1 run (the tile of
tile-signoff-7 and the top of top-signoff-3), from a copy of that run's build
files, with ``make ir-shift-top THREADS=3``, which also runs the tile's
targets. These figures came before the release run of release 1.2.

.. list-table::
   :header-rows: 1

   * - level and window
     - power
     - VDD drop
     - VSS drop
     - share
     - how
   * - tile, mean over 590 shift cycles
     - 2.051 mW
     - 0.049% (0.342 mV)
     - 0.049% (0.345 mV)
     - 0.5%
     - measured
   * - tile, 1.2 ns after its edge
     - 13.93 mW
     - 0.370% (2.59 mV)
     - 0.310% (2.17 mV)
     - 0.5%
     - measured
   * - top, mean over 590 shift cycles
     - 21.63 mW
     - 0.150% (1.05 mV)
     - 0.116% (0.81 mV)
     - 1.9%
     - measured
   * - top, 1.2 ns after group 0's edge (worst of the four groups)
     - 49.42 mW
     - 1.090% (7.63 mV)
     - 0.863% (6.04 mV)
     - 1.9%
     - computed
   * - top, the same window with all four groups on one edge
     - 135.58 mW
     - 1.142% (7.99 mV)
     - 1.002% (7.01 mV)
     - 1.9%
     - computed

From the output of ``make ir-shift-top``::

  ir-shift-top             21.630 mW over 5900 ns
                         VDD 0.14986 % (at most 1.9), 1.05 mV at tile[7].u_tile (362.688, 69.171)
                         VSS 0.11629 % (at most 1.9), 0.814 mV at rebuffer8424 (127.44, 217.08)
  ir-shift-top           16 of 16 SRAM clocks stopped; SRAMs 2.076 mW: leakage 2.062, pin power 0.0139 (at most 0.0010 a SRAM)

The top's 21.63 mW are 16.41 mW in the eight tiles, 3.14 mW in its own cells
and 2.08 mW in the 16 SRAMs. Both levels together drop 0.199% on VDD and
0.165% on VSS over the mean, against 2.4%.

SRAM clocks in shift
--------------------

Each SRAM's clock gate takes ``!test_mode`` as its enable and ignores
``scan_en``, so the SRAMs never clock in shift or capture. ``make
ir-shift-top`` reads the pin activity of the top's mean run and fails unless
every SRAM clock pin stands still in it. ``ir-shift-gated-fault`` runs the
same check on a copy of that activity with the clocks of the eight
``u_sram_a`` running, and the check fails there as it must::

  MISS  tile[0].u_sram_a.u_ram.clk toggles 2e+08 times a second in build/ir-shift-gated-fault/activity/activity.tcl
  ir-shift-gated-fault   8 of 16 SRAM clocks stopped; SRAMs 2.076 mW: leakage 2.062, pin power 0.0139 (at most 0.0010 a SRAM)

In the power report of the mean run each SRAM draws 0.1297 to 0.1299 mW. Of
that, 0.1289 mW is the Liberty's leakage (``cell_leakage_power`` 128.9 uW),
and under 1 uW is input-pin power from the write bus, addresses and
``ce_in``, which the fill toggles (``ce_in`` of ``tile[0].u_sram_a`` at
4.2e7 transitions a second). The read data does not switch. The leakage is
that of the SRAM's typical-only Liberty, so the SRAM part is an estimate.

Stagger
-------

The stagger puts two tiles on each scan clock: tiles 0 and 6 with the top's
own flops on ``scan_clk0``, tiles 1 and 7 on ``scan_clk1``, tiles 2 and 4 on
``scan_clk2``, and tiles 3 and 5 on ``scan_clk3``, 2.5 ns apart. We compare
the drop in a 1.2 ns window after each group's edge with the same window when
all four groups shift on one edge.

The power check can count a window, but it gives every copy of a hardened
block one power (``macro_mw`` is set per macro, not per instance), and the
top bench starts each scan clock 2.5 ns after the last, with no option to put
them in phase. The windows are therefore computed. The top's own cells and
the SRAMs draw what the power check measures in the window
(``ir-shift-top-groupN``), the two tiles of the group draw the tile's edge
power (13.93 mW, from ``ir-shift-tile-edge``) and the other six its leakage
(0.015 mW). In phase, the dynamic power of the four windows is added on one
edge, leakage is counted once, and all eight tiles draw their edge power.

.. list-table:: Computed static drop in the 1.2 ns after a shift edge
   :header-rows: 1

   * - window
     - power (tiles, SRAMs, own cells)
     - VDD, worst
     - VSS, worst
     - VDD at the tiles
     - VSS at the tiles
   * - group 0
     - 49.42 mW (27.96, 2.18, 19.28)
     - 1.090% (7.63 mV)
     - 0.863% (6.04 mV)
     - 0.681%
     - 0.753%
   * - group 1
     - 30.15 mW (27.96, 2.07, 0.13)
     - 0.848% (5.93 mV)
     - 0.814% (5.70 mV)
     - 0.848%
     - 0.814%
   * - group 2
     - 32.40 mW (27.96, 2.06, 2.38)
     - 0.663% (4.64 mV)
     - 0.716% (5.01 mV)
     - 0.663%
     - 0.716%
   * - group 3
     - 30.18 mW (27.96, 2.07, 0.16)
     - 0.807% (5.65 mV)
     - 0.810% (5.67 mV)
     - 0.807%
     - 0.810%
   * - all four groups in phase
     - 135.58 mW (111.46, 2.20, 21.92)
     - 1.142% (7.99 mV)
     - 1.002% (7.01 mV)
     - 0.889%
     - 0.850%

The stagger cuts the power after an edge from 136 to 49 mW at most. It does
much less for the static drop, which falls from 1.142% to 1.090% on VDD and
from 1.002% to 0.863% on VSS, since the worst point in group 0's window is a
buffer in the spine beside tile 0 (74.4, 217.9 um), among the top's own
cells, which all shift with group 0 and draw 19.3 of that window's 49.4 mW.
At a 50 um bump pitch each tile draws mostly from the bumps above it, so a
tile's drop changes little with what its neighbours do.

With the tile's edge window (0.370% and 0.310%) both levels reach 1.46% on
VDD and 1.17% on VSS in group 0's window, and 1.51% and 1.31% in phase,
against 2.4%. The shares are set for the mean power, so these window figures
are a margin check, not a limit.

These window figures are those of the release run to the last digit. Its
window runs had the SRAMs at the locked 3 mW as well, but the solves already
took each SRAM at its Liberty power from the run's instance report, and the
layouts and the activity are the same.

Computed drop
-------------

``ir-shift-estimate`` solves the top's grid again with OpenROAD's
``analyze_power_grid`` on the same final DEF, the bump points as 1.6 um
sources, and the kit's sheet resistances (the platform's wire resistance per
micron times each layer's minimum width, with M8 and M9 at M7's figure). Its
scenario "measured" loads the top's mean run exactly (21.63 mW) and reads
1.01 mV on VDD and 0.92 mV on VSS, where sign-off reads 1.05 mV and 0.81 mV.
Computed figures can therefore lie about 4% below sign-off's on VDD and 13%
above on VSS. At the 69.63 mW of the release run the same comparison gave 5%
above on VDD and 2% below on VSS. The estimate stops when the top's runs do
not hold the same instances, because the layout can be rebuilt between them.

The judge of the computed drop fails any solve over the top's 1.9%. Its
failure case, ``ir-shift-fault``, takes the measured loads twenty times over
and must fail, and does::

  MISS  ir-shift-fault VDD  432.59 mW  2.881% (20.17 mV, at most 1.9%) at rebuffer6991 (263.9790, 217.8900)
  MISS  ir-shift-fault VSS  432.59 mW  2.616% (18.31 mV, at most 1.9%) at rebuffer6206 (127.1700, 217.0800)

Eight times the mean, as before, would no longer reach the share once the
SRAMs count at their Liberty power.

Runs
----

.. list-table::
   :header-rows: 1

   * - target
     - level
     - activity window
     - checks
   * - ``ir-shift-tile-mean``
     - tile
     - 100 to 6000 ns, 590 whole shift cycles
     - power, drop
   * - ``ir-shift-tile-edge``
     - tile
     - 3004.75 to 3005.95 ns, one shift edge
     - power, drop
   * - ``ir-shift-top-mean``
     - top, each tile at 2.051 mW
     - 100 to 6000 ns
     - power, drop, stopped SRAM clocks
   * - ``ir-shift-top-group0`` to ``3``
     - top, each tile at 13.93 mW
     - 1.2 ns from 0.25 ns before the group's edge (3005, 3007.5, 3010 and
       3012.5 ns)
     - power
   * - ``ir-shift-estimate``
     - top
     - the runs above
     - drop computed from their instance powers

The mean starts at 100 ns, so it leaves out the resets and the running core
clock ahead of the shift. A group run's total counts all eight tiles at
their edge power (132.92 mW for group 0), so only its instance powers of the
top's own cells and SRAMs are used.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release run of release 1.1, SRAMs at the locked 3 mW
     - layout of release 1.1, new limits
   * - each SRAM in shift
     - 3.130 mW (3 mW locked, 0.130 mW from Liberty)
     - 0.130 mW
   * - top mean power
     - 69.63 mW measured, 21.63 mW computed without the 3 mW
     - 21.63 mW measured
   * - top mean VDD drop
     - 0.485% measured, 0.144% computed
     - 0.150% measured
   * - top mean VSS drop
     - 0.444% measured, 0.131% computed
     - 0.116% measured
   * - group 0's window, VDD and VSS
     - 1.090%, 0.863% computed
     - the same, computed
   * - in phase, VDD and VSS
     - 1.142%, 1.002% computed
     - the same, computed
   * - tile, mean and edge
     - 2.051 mW, 0.049%; 13.93 mW, 0.370%
     - the same

Release 1.0 and the first runs on the layout of top-signoff-1 measured the
top's mean with the locked 3 mW as well (0.525% and 0.395%, and 0.479% and
0.419%).

Not checked
-----------

- Dynamic drop on a single edge. The windows spread an edge's energy over
  1.2 ns of static current, with no decap, package or current shape.
- Current density. The kit states no limit. The sign-off runs write each
  segment's current (``ir/VDD.current.csv``, ``ir/VSS.current.csv``), which
  nothing judges.
- Every window at the top is computed, not measured.
- One shift cycle of one fill (the cycle at 3005 ns) stands for all windows.
- The SRAM's shift power beyond its typical Liberty's leakage and pin power.
- The release layouts with the new limits in a release run. These figures
  come from a copy of the release 1.1 build, and the next release run
  repeats them with the same targets.
