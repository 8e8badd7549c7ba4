Shift-mode IR drop
==================

In shift, every chain of both levels loads random fill under the four
staggered scan clocks, with ``scan_en`` high and the core clock stopped. We
take the activity from the benches' shift test and run the sign-off command's
power and drop checks on each final layout. The top is fed at the bump points
of ``flow/top/power_sources.toml`` and the tile over its M6 supply pins. The
drop is static, on both rails. These are the shift-mode IR reports of the
hand-off, made by ``make ir-shift-tile ir-shift-top``.

Release run
-----------

The release run of release 1.1 (``runs/release-1.1.rst``: ``make signoff``
from a clean checkout of commit aff72a6) ran these targets on the released
layouts, the tile of tile-signoff-7 and the top of top-final-13. Its figures
are the shift-mode IR report of the hand-off:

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
     - 0.049%
     - 0.049%
     - 0.5%
     - measured
   * - tile, 1.2 ns after its edge
     - 13.93 mW
     - 0.370%
     - 0.310%
     - 0.5%
     - measured
   * - top, mean, SRAMs at the locked 3 mW
     - 69.63 mW
     - 0.485%
     - 0.444%
     - 1.9%
     - measured
   * - top, mean, SRAMs at their Liberty power
     - 21.63 mW
     - 0.144%
     - 0.131%
     - 1.9%
     - computed
   * - top, 1.2 ns after group 0's edge (worst of the four groups)
     - 49.42 mW
     - 1.090%
     - 0.863%
     - 1.9%
     - computed
   * - top, the same window with all four groups on one edge
     - 135.58 mW
     - 1.142%
     - 1.002%
     - 1.9%
     - computed

The measured top figures are those of the sign-off command's drop check.
The estimate, which computes the other rows, reads 0.509% and 0.438% for
that same case. Both levels together, as measured, drop 0.534% on VDD and
0.493% on VSS over the mean, against the 2.4% left at the workload's power.
The stagger cuts the current after an edge from 136 to 49 mW at most, but
the drop in that window only from 1.14% to 1.09% on VDD, since the worst
point is a buffer in the spine beside tile 0, near the top's own cells,
which all shift with group 0. Release 1.0 read 0.525% and 0.395% for the mean and 1.032% for
group 0's window, on the layout before the hold repair change.

The figures of run shift-ir-1 below came from the layouts before the release
and are kept for the method.

Runs
----

All figures below come from run shift-ir-1: the targets' runs with
``SHIFT_OUT=build/ir-shift-dev``, made with the Makefile and scripts of the
commit that adds this record. The layouts are the tile of commit 8513777 (the
layout of tile-signoff-5) and the top of commit 537fd9c (top-eco-2, the
layout of top-signoff-1).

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
     - power, drop
   * - ``ir-shift-top-group0`` to ``3``
     - top
     - 1.2 ns from 0.25 ns before the group's edge (3005, 3007.5, 3010 and
       3012.5 ns)
     - power
   * - ``ir-shift-estimate``
     - top
     - the runs above
     - drop computed from their instance powers

The mean starts at 100 ns, so it leaves out the resets and the running core
clock ahead of the shift. The earlier record averaged over the whole run,
lead-in included.

Mean power and drop
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - power
     - VDD drop
     - VSS drop
     - share
     - source
   * - ``cre_tile``
     - 2.051 mW
     - 0.049% (0.342 mV)
     - 0.049% (0.345 mV)
     - 0.5%
     - measured
   * - ``cre_top``, SRAMs at the locked 3 mW
     - 70.62 mW
     - 0.479% (3.35 mV)
     - 0.419% (2.94 mV)
     - 1.9%
     - measured
   * - ``cre_top``, SRAMs at their Liberty power
     - 22.62 mW
     - 0.151% (1.06 mV)
     - 0.179% (1.25 mV)
     - 1.9%
     - computed
   * - both levels
     -
     - 0.53% measured, 0.20% computed
     - 0.47% measured, 0.23% computed
     - 2.4%
     - sums

From the output of ``make ir-shift-top``, which prints the drop items of the
top's shift run::

  ir-shift-dev-top         70.620 mW over 5900 ns
                         VDD 0.47871 % (at most 1.9), 3.35 mV at tile[2].u_sram_b.u_ram (221.393, 293.472)
                         VSS 0.41943 % (at most 1.9), 2.94 mV at tile[7].u_sram_a.u_ram (317.297, 104.76)

The top's 70.62 mW are 4.13 mW in its own cells, 16.41 mW in the eight tiles
and 50.08 mW in the 16 SRAMs. Each tile counts at the tile's own shift power,
2.051 mW, which the shift configuration gives the top as
``power.macro_mw.cre_tile``. Each SRAM counts at the locked 3 mW over its
Liberty power. Test mode gates the SRAM clocks off, and none of the 16 SRAM
clock pins toggles in the window, so only Liberty's part is real: 0.1297 mW a
SRAM, of which 0.1289 mW is the Liberty leakage (``cell_leakage_power``
128.9 uW) and the rest input-pin power from the write bus, which the fill
toggles.

The 3 mW cannot be taken out of a sign-off run. Included configuration files
add up, and a value set twice is refused. A configuration that includes the
top's and sets the SRAM's power gives::

  SIGNOFF ERROR: build/ir-shift-dev-config/sram.toml: power.macro_mw.fakeram7_64x256 is already set, to another value, by an included file

Entries of ``[vars]`` expand to text, while ``macro_mw`` and the window bounds
must be numbers, so a short configuration that includes the level's own is
written for each shift run. The row "SRAMs at their Liberty power" is
therefore computed, not measured.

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
them in phase. The top's window drop is therefore not measured. It is
computed from the measured instance powers of each window: the top's own cells and SRAMs from
``ir-shift-top-groupN``, the two tiles of the group at the tile's edge power
(13.93 mW, from ``ir-shift-tile-edge``) and the other six at its leakage
(0.015 mW). In phase, the dynamic power of the four windows is added on one
edge, leakage is counted once, and all eight tiles draw their edge power.

.. list-table:: Computed static drop in the 1.2 ns after a shift edge
   :header-rows: 1

   * - window
     - power
     - VDD, worst
     - VSS, worst
     - VDD at the tiles
     - VSS at the tiles
   * - group 0
     - 57.79 mW
     - 1.114% (7.80 mV)
     - 1.132% (7.92 mV)
     - 0.729%
     - 0.676%
   * - group 1
     - 30.19 mW
     - 0.895% (6.27 mV)
     - 0.676% (4.73 mV)
     - 0.895%
     - 0.676%
   * - group 2
     - 32.37 mW
     - 0.683% (4.78 mV)
     - 0.612% (4.28 mV)
     - 0.683%
     - 0.612%
   * - group 3
     - 30.11 mW
     - 0.855% (5.98 mV)
     - 0.672% (4.70 mV)
     - 0.855%
     - 0.672%
   * - all four groups in phase
     - 143.86 mW
     - 1.276% (8.93 mV)
     - 1.432% (10.02 mV)
     - 0.986%
     - 0.758%

The stagger cuts the supply current after an edge from 206 mA in phase to
83 mA at most (group 0). It does much less for the static drop, which falls
from 1.276% to 1.114% on VDD and from 1.432% to 1.132% on VSS. At a 50 um
pitch each tile draws mostly from the bumps above it, so a tile's drop
changes little with what its neighbours do (0.986% in phase against 0.895% at
worst staggered). In group 0's window the worst spot is at the spine's edge
(143.8, 133.7 um), among the top's own cells, whose flops all shift with
group 0 and draw 27.7 of that window's 57.8 mW. In phase it moves to the
north edge of the die (143.9, 348.6 um), outside the last row of bumps.

Inside the tile, the edge window measures 13.93 mW with 0.370% (2.59 mV) on
VDD and 0.310% (2.17 mV) on VSS, within the tile's 0.5%. With the top's worst
staggered window this gives 1.48% on VDD and 1.44% on VSS for both levels, and
1.65% and 1.74% in phase, against 2.4%. The shares are set for the mean power,
so these window figures are a margin check, not a limit.

Computed drop
-------------

``ir-shift-estimate`` solves the top's grid again with OpenROAD's
``analyze_power_grid`` on the same final DEF, the bump points as 1.6 um
sources, and the kit's sheet resistances (the platform's wire resistance per
micron times each layer's minimum width, with M8 and M9 at M7's figure). Its
scenario "measured" loads the top's sign-off run exactly (70.62 mW) and
reads 3.69 mV on VDD and 2.79 mV on VSS, where sign-off reads 3.35 mV and
2.94 mV. Computed figures can therefore lie about 10% above sign-off's on
VDD and 5% below on VSS. The estimate stops when the top's runs do not hold
the same instances, because the layout can be rebuilt between them. A second
pass of the targets (``SHIFT_OUT=build/ir-shift-dev-full``) stopped there,
after the top had been rebuilt twice during its runs.

The judge of the computed drop fails any solve over the top's 1.9%. Its
failure case, ``ir-shift-fault``, takes the measured loads eight times over
and must fail, and does::

  MISS  ir-shift-dev-fault VDD  564.96 mW  4.218% (29.52 mV, at most 1.9%) at tile[4].u_sram_b.u_ram (29.5850, 56.8560)
  MISS  ir-shift-dev-fault VSS  564.96 mW  3.188% (22.32 mV, at most 1.9%) at tile[4].u_sram_a.u_ram (29.5850, 104.7600)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - earlier record (top-signoff-1 layout)
     - shift-ir-1
   * - tile power
     - 2.056 mW, whole run
     - 2.051 mW, 590 shift cycles
   * - top power
     - 90.29 mW, tiles at their functional 4.463 mW
     - 70.62 mW measured, 22.62 mW computed
   * - top VDD drop
     - 0.51%
     - 0.479% measured, 0.151% computed
   * - top VSS drop
     - 0.45%
     - 0.419% measured, 0.179% computed

Not checked
-----------

- Dynamic drop on a single edge. The windows spread an edge's energy over
  1.2 ns of static current, with no decap, package or current shape.
- Current density. The kit states no limit. The sign-off runs write each
  segment's current (``ir/VDD.current.csv``, ``ir/VSS.current.csv``), which
  nothing judges.
- The top's drop with SRAMs at their Liberty power, and every window at the
  top, are computed, not measured.
- One shift cycle of one fill (the cycle at 3005 ns) stands for all windows.
- The release layouts. These runs are on the layouts named above, and the
  release run repeats them with the same targets.
