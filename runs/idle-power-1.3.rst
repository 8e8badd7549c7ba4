Idle power of release 1.3
=========================

An idle block runs its core clock at 850 MHz with the contexts of both banks
loaded and no TU in flight. Its power is the top's own cells, the 16 SRAMs
and the eight tiles, each tile at its own idle figure, taken by the sign-off
command's power check over a window of a bench run. The clock gating of the
next release is judged against this figure (specification, section "Power
targets"), so we measured release 1.3 first, on its released layouts.

What was run
------------

We ran ``make idle-power`` from the head against a clean checkout of release
1.3 (commit 513bae6) and the build of its release run (record "Release
1.3"): the tile of tile-signoff-9 and the ECO'd top of top-eco-signoff-1.
The root and the top's configuration of that checkout were given on the
command line, with the folder of the clean checkout in place of ROOT::

  make idle-power IDLE_ROOT=ROOT IDLE_TOP_CONFIG=signoff/cre_top_eco.toml

The target runs ``scripts/idle_power.py``, which does three things:

- It builds the checkout's RTL top bench with the idle probes of
  ``tests/idle/`` bound beside it, runs the BIST run of the bench, and fails
  unless the window lies inside a stretch that the probes report as idle,
  with at least 8 idle cycles at each end.
- It writes a copy of each level's configuration into ``build/idle/config/``
  with the ``[power]`` table replaced by the run and the window, checks the
  copy with ``signoff validate``, and runs
  ``signoff run COPY --only power -j 4 --out build/idle/LEVEL``. The top's
  copy adds ``macro_mw.cre_tile`` at the tile's idle figure. Nothing is added
  for the SRAMs, whose Liberty gives their power.
- It fails unless the bench printed the same lines in each power run as in
  the RTL run, the power run used the same seed, and the level's valid ports
  stood at 0 through the window in the power run's activity.

The checkout's tracked files were not changed. Its ``runs/signoff.csv`` was
already modified by the release run's ``--record``, which is why the summary
gives the commit "with local changes". Every file of this measurement is in
``build/idle/`` of that build (``idle_power.json`` holds the figures).

Window
------

The window is 2210 to 2315 ns of the top bench's run
``+test=bist +sram_fault=*tile[2]*sram_a* +sram_fault_word=63
+sram_fault_bit=77 +failing_srams=0010``, which is 89.3 core cycles. It lies
in the 100 cycles that the bench waits before its BIST run on an idle block,
after the malformed TUs that raise every ``ERROR`` flag have drained. The
probes see the block idle from the edge at 2197.356 ns to the edge at
2329.068 ns (113 cycles), where the synchronized BIST start reaches the core,
so about 11 cycles of margin remain at each end. The register port is quiet
in the window as well (``reg_req`` stands at 0 in the top's activity).

In every cycle of the stretch the probes see all of these:

.. list-table::
   :header-rows: 1

   * - condition
     - signals
   * - no level beat
     - ``lvl0_valid``, ``lvl1_valid``, ``beat_valid`` and ``in_tu`` low, every
       ``row_idle`` high, no ``bus_beat_tile``
   * - no context beat, both banks loaded
     - ``ctx_valid`` and ``bc_valid`` low, and every tile has seen all 13
       beats of its last load of each bank, beat 0 first
   * - no post, tiles idle
     - in every tile no ``tu_valid``, ``rd_en_a``, ``rd_en_b`` or buffer
       release, and every post released and its result taken
   * - no result pending
     - ``res_valid`` of every tile and ``rate_valid`` low
   * - no BIST
     - ``start_request_core``, ``bist_grant``, ``bist_op``, ``bist_en``,
       ``bist_cmp`` and ``bist_clear`` low
   * - out of reset
     - ``core_rst_n``, the top's ``rst_n`` and each tile's ``rst_n`` high

The window is found with Verilator and seed 1, as the power check runs the
bench, because the bench draws its traffic from the simulator's random
numbers. The team's simulator ran the same run to 8,539 cycles with 114
results, against 8,403 cycles and 113 results in Verilator and in the power
check, so its times do not carry over.

Why the tile is measured in the top bench
-----------------------------------------

The tile bench keeps its tile busy from the first context load to the end of
every run. We built it with the probes and ran its ten runs with
``+idle_level=cre_tile``, and none of them holds 16 idle cycles in a row (a
counter of our own found at most 4). The tile is therefore measured where it stands in the
top bench, in the same window, through the sign-off command's bench for a
block tested by its top: the tile's design copy names the top bench, the
top's other RTL and ``"instance": "dut.tile[0].u_tile"``. All eight tiles
run as the tile's final netlist in that simulation, and the figure is tile
0's. Each of the eight tiles is then counted at it.

Figures
-------

From the output of ``make idle-power``::

  idle: window 2210 to 2315 ns (89.3 core cycles) of +test=bist +sram_fault=*tile[2]*sram_a* +sram_fault_word=63 +sram_fault_bit=77 +failing_srams=0010, inside the idle stretch 2197.356 to 2329.068 ns (113 cycles)
  idle: cre_tile 2.216 mW
  idle: block 61.914 mW (top own 5.435, SRAMs 38.749, tiles 8 x 2.216)
  idle: cre_tile power run 7.8 minutes, annotated 100 % (at least 95), of 103081 pins
  idle: cre_top power run 3.9 minutes, annotated 100 % (at least 95), of 76704 pins

and from the top's power run::

  PASS  power        8 of 8 items passed, 230 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: activity is counted from 2210 to 2315 ns of the run's 9882.3
          note: the power of fakeram7_64x256, cre_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

.. list-table:: Tile 0 idle, in mW
   :header-rows: 1

   * - figure
     - idle
   * - power
     - 2.216
   * - internal, switching, leakage
     - 1.740, 0.459, 0.017
   * - clock, sequential, combinational
     - 0.698, 1.503, 0.015

The block's idle power against its full load in top-eco-signoff-1 (the top's
``test=workload``, each tile at its own run's 4.497 mW):

.. list-table:: Block power by part, in mW
   :header-rows: 1

   * - part
     - full load
     - idle
   * - top's own cells
     - 16.40
     - 5.43
   * - 16 SRAMs
     - 39.05
     - 38.75
   * - eight tiles
     - 35.98 (8 x 4.497)
     - 17.73 (8 x 2.216)
   * - block
     - 91.43
     - 61.91

The idle block draws 68% of its full load. The SRAMs hardly fall, because
each draws 2.293 mW of internal power at the clock edges that its Liberty
charges whether ``ce_in`` is high or not, and 0.129 mW of leakage. The top's
own 5.43 mW is 3.11 mW at the clock pins of its 3,071 flops, 1.76 mW in the
clock buffers and 0.26 mW in its clock gates (from ``power/instances.tsv``),
with almost nothing switching in the logic. In the tile 1.50 of its 2.22 mW
is sequential, the clock pins of registers that load in every cycle.
The specification's target of one third of this figure is 20.6 mW.

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - took
   * - RTL top bench with the probes, build and run
     - 1.6 min at the first check of the window, which the measured call
       reused
   * - tile power run
     - 7.8 min
   * - top power run
     - 3.9 min
   * - ``make idle-power`` in all
     - 11.8 min

A second call, with ``idle-power-fault`` after it, gave the same figures to
the last digit printed, with the tile's run in 8.0 min, the top's in 3.6 min
and both targets in 13.1 min.
The machine had 17 GB in use at one reading during the top's run.

Checks that must fail
---------------------

``make idle-power-fault`` runs the window check on a window from 2150 to
2300 ns, which opens in the malformed TUs, and then the power-run check on a
copy of the top's activity in which ``lvl0_valid`` toggles. Both fail as they
must::

  MISS  the window 2150 to 2300 ns is not inside an idle stretch with 8 cycles to spare at each end; stretches: 2024.484 to 2152.668, 2197.356 to 2329.068, 3880.212 to 4102.476, 4234.188 to 4351.788, 6608.532 to 8219.652, 8230.236 to 9881.340
  MISS  lvl0_valid toggles or stands high in the window 2210 to 2315 ns (2e+07 0.01)

What was not measured
---------------------

- The SRAM part rests on the SRAM's typical-only Liberty, so it and the
  block's figure are estimates. Glitch power is left out at both levels.
- Only tile 0 was measured. The other tiles hold other data and would
  differ a little in leakage.
- The head was not measured, because its build folder holds no layouts. Its
  RTL, with the clock gates in progress, gives the same idle stretch in the
  same run (``--check-only``).
- The same run holds two longer idle stretches near its end (6608.532 to
  8219.652 ns and 8230.236 to 9881.340 ns, about 1,400 cycles each), in
  which the bench reads ``BIST_STATUS`` over and over. We kept to the window
  without register traffic.
