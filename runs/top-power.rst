Top power
=========

The top's power check counts every cell and SRAM at what its Liberty gives
under the workload's activity, and each tile at the tile's own sign-off
figure. Until the limits changed, the check also added the locked 3 mW to
each SRAM, so every SRAM was counted twice, once at 3 mW and once at its
Liberty power (section "Top power in top-signoff-1" below). The
specification's limits no longer set ``power.macro_mw`` for the SRAM, and
each SRAM now counts once.

SRAMs counted once
------------------

We ran the sign-off command's power and drop checks on the layout of release
1.1, with the new limits: the top of top-signoff-3 and the tile of
tile-signoff-7, from a copy of the release run's build files::

  signoff run signoff/cre_top.toml --only power,ir -j 3 --out SCRATCH

The workload is that of top-signoff-3 (both inputs on random dense 32x32
TUs, 2,829 ns). These figures came before the release run of release 1.2
(section "Release 1.2" below). From its output and the items of its
report::

  PASS  power        8 of 8 items passed, 253 s
          note: each cre_tile counts with the 4.463 mW of its own run
          note: the power of fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  ir           2 of 2 items passed, 718 s
  figures: power_mw=91.205

  drop/VDD  0.69371 % (at most 1.9), 4.86 mV at tile_0__u_sram_b_u_clock_gate_u_icg_tap10329 (68.85, 217.35)
  drop/VSS  0.64914 % (at most 1.9), 4.54 mV at _17402_ (135.486, 217.08)

The top falls from 139.2 to 91.2 mW, exactly the 48 mW that the locked
figure added, because the layout and the activity are those of
top-signoff-3. The parts come from the run's ``power/instances.tsv``, with
the top's own cells sorted by their instance names.

.. list-table:: Top power by part, layout of release 1.1 with the new limits
   :header-rows: 1

   * - part
     - mW
     - note
   * - tiles
     - 35.70
     - eight times the tile's 4.463 mW of tile-signoff-7
   * - SRAMs
     - 39.05
     - 2.44 mW each: 2.29 internal, 0.02 switching on the read data, 0.129
       leakage
   * - repair buffers
     - 7.92
     - 7.12 of it switching, on the write buses, result buses and read wires
   * - registers
     - 4.18
     -
   * - clock tree and gates
     - 2.19
     -
   * - other logic
     - 1.83
     -
   * - hold cells
     - 0.33
     - 2,521 cells since only the misses are padded
   * - whole top
     - 91.20
     - the top's own cells 16.45


Release 1.2
~~~~~~~~~~~

The release run of release 1.2 (top-signoff-4, ``runs/release-1.2.rst``)
measured the top with its spare cells and the tile of tile-signoff-8::

  PASS  power        8 of 8 items passed, 287 s
  drop/VDD  0.81357 % (at most 1.9), 5.7 mV at _16162_ (73.872, 217.35)
  drop/VSS  0.72143 % (at most 1.9), 5.05 mV at rebuffer3681 (268.758, 132.3)
  figures: power_mw=91.434

The tiles and SRAMs draw 75.03 mW (eight tiles at 4.497 mW and the 16 SRAMs
at about 2.44 mW each), and the top's own cells 16.40 mW. The worst VDD
point lies in the same spot as on release 1.1's layout, in the spine under
tile 0's south edge (68.9, 217.4 um there), and drops 0.12 points more.
Both levels together drop 1.14% on VDD at the workload's power against
2.4%, and 1.43% at 1.25 times full load against 3%.

The SRAM's Liberty is a typical view only, with one energy a clock edge and a
flat leakage, so the SRAMs' 39 mW, and with them the top's power and drop,
are estimates, as the check notes.

The SRAM clocks run on every cycle in function. The gate in ``sram_bank``
stops an SRAM's clock in test mode only, and the workload's activity has
every SRAM clock pin at 1.70e9 transitions a second (850 MHz), while
``ce_in`` is high 21% of the time::

  set "::so::activity(tile\[0\].u_sram_a.u_ram.clk)" {1.70068e+09 0.5}
  set "::so::activity(tile\[0\].u_sram_a.u_ram.ce_in)" {1.80954e+08 0.212801}

The Liberty charges 1.345 pJ on each clock edge whatever ``ce_in`` is, which
gives the 2.29 mW of internal power of each SRAM. An idle block therefore
draws it as well. The earlier reading below, that the gates stop the SRAM
clocks in every cycle without an access, was wrong.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - top-signoff-3
     - release 1.1 layout, new limits
   * - top power
     - 139.2 mW
     - 91.2 mW
   * - each SRAM
     - 5.44 mW (3 mW locked and 2.44 mW from Liberty)
     - 2.44 mW
   * - VDD drop
     - 0.860% (6.02 mV) at ``tile[0].u_sram_b.u_ram``
     - 0.694% (4.86 mV) at an SRAM clock-gate tap in the spine
   * - VSS drop
     - 0.808% (5.66 mV) at ``tile[4].u_sram_a.u_ram``
     - 0.649% (4.54 mV) at a cell of the spine
   * - both levels, worst rail, with the tile's 0.30% (tile-signoff-7)
     - 1.16% against 2.4%
     - 0.99% against 2.4%
   * - both levels at 1.25 times full load
     - 1.45% against 3%
     - 1.24% against 3%

The worst points have moved off the SRAMs, which now draw less than half as
much, to the top's own cells at the spine's north edge (y = 217 um). The top
uses 0.69% of its 1.9% share.

Not checked: an SRAM power from anything but its typical Liberty, an idle or
partly loaded block, and the tile's power inside the top, which is the
tile's own sign-off figure.

Top power in top-signoff-1
--------------------------

The top's power check in top-signoff-1 (layout of commit 537fd9c, functional
workload of both inputs on dense 32x32 TUs) gave 144.7 mW. A first reading
took 84 mW for eight tiles at 4.46 mW and sixteen SRAMs at 3 mW, and left
61 mW for the top's own 3,459 um2 of cells, about fourteen times a tile's
power for the same area. The per-instance report
(``power/instances.tsv``) and the report's figures say otherwise: the top's
own cells draw 21.9 mW, and the SRAMs are counted twice.

From the report::

  "power_mw": 144.65570490924023,
  "internal_power_mw": 43.599292335278896,
  "switching_power_mw": 15.275511671211584,
  "leakage_power_mw": 2.0746247559391904,
  "clock_power_mw": 2.36043772326866,
  "macro_power_mw": 122.76664860703833,

The internal, switching and leakage figures (61.0 mW) are the sum of the
per-instance report, SRAM instances included. ``macro_power_mw`` is what the
check adds for each macro: each tile's own sign-off figure (4.463 mW, eight
times 35.7 mW) and the locked 3 mW for each SRAM (48 mW). The SRAM's Liberty
also carries internal power, which the workload's activity turns into
2.44 mW a SRAM (39.1 mW in all), on top of the locked 3 mW. So the 144.7 mW
counts each SRAM at 5.44 mW.

.. list-table:: Top power by part, top-signoff-1
   :header-rows: 1

   * - part
     - instances
     - mW
     - note
   * - tiles
     - 8
     - 35.7
     - each tile's own sign-off figure
   * - SRAMs, locked figure
     - 16
     - 48.0
     - ``macro_mw`` in the locked limits of that time
   * - SRAMs, from their Liberty
     - 16
     - 39.1
     - internal power under the workload's activity, counted as well
   * - repair buffers
     - 10,966
     - 8.8
     - 7.9 of it switching: the write buses, result buses and read wires
   * - hold cells
     - 12,747
     - 5.3
     - mostly on the SRAM write data (record "SRAM write-data hold")
   * - clock tree and gates
     - 361
     - 2.4
     - tree buffers, SRAM clock gates, scan clock delays
   * - write-bus and dispatcher registers
     - 1,254
     - 2.0
     - four copies of the write bus, loaded every cycle
   * - other registers and logic
     - 8,630
     - 3.4
     - level inputs, buffer slices, arbiter, context loader, BIST, register port

The top's own cells (21.9 mW, 7.0 internal, 14.9 switching) are dominated by
wires: the write buses run from the spine into the notch channels, the
result buses along the spine, and every bit of them toggles with the random
levels of the workload, through repeaters that repair placed. The hold cells
add 5.3 mW. About 6.3 mW/mm2 of cell area for the top's own cells against
0.43 for a tile follows from that wire load, not from a fault.

We looked for a bus that toggles with no write and a clock that never stops.
The level input copies each beat every cycle, and the write-bus copies copy
it on, whether or not ``lvl_valid`` is high (``level_input`` and
``dispatcher``, a choice made so that ``lvl_valid`` does not drive 270 enables).
Under the full-load workload the inputs are valid almost every cycle, so this
costs nothing in the figure above. On an idle block it costs whatever the
chip's quantizer toggles on ``lvl_data`` while ``lvl_valid`` is low, and a
quantizer that holds its data then avoids it. The scan clocks stop in
function. The SRAM clocks stop in test mode only (section "SRAMs counted
once").

The double count came from the limits of that time, which added 3 mW to each
SRAM on top of its Liberty power, so the static drop was pessimistic by about
39 mW of 144.7 mW.
