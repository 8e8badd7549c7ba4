Metal-only ECO trial on the top
===============================

A later fix of the top is to be made in the metal and via layers only, on
spare cells that the base layers already hold. We tried the metal-only ECO
stage (``flow/common/metal_eco.tcl``) on a scratch copy of the top with
spare clusters, with the smallest change that uses spares: the buffer pair
of one cluster put in series into one net. The release itself is not
touched. The run is::

  make metal-eco-trial        # stage on build/metal_eco, then sign-off
  make metal-eco-trial-fault  # the two failure cases

The stage reads the change file ``eco/spare_buffer_trial.txt`` and a copy of
``build/cre_top/final.odb``, reconnects the pins, routes the touched nets
against the standing wires with the flow's detailed routing options, and
writes ``build/metal_eco/final.odb`` and ``final.def``. Sign-off then runs
``signoff/cre_top_metal_trial.toml`` with ``--only frozen,equiv,routing``.
Its ``[frozen]`` table starts from the top's ``final.def`` and keeps the
ports, clock tree, placement, base layers, block pins, pin order and outline,
and every shape on V7, M8, V8 and M9.

Layout and net
--------------

The layout is the top of release 1.2 with its 32 spare clusters (512 cells,
66.3 um2). The trial ran in the working tree at commit 9cefbba, whose
``build/cre_top`` came out byte for byte as the release run's (the same
``routed.def`` and ``eco.def``), and the stage worked on a copy of its
``final.odb`` in ``build/metal_eco``. The release run itself was going on
beside it. The stage was first developed on a copy of release 1.1 without
spares, with three spare cells placed by hand in the place of a fill cell,
and then on two earlier builds with spares, with the same verdicts.

The net was chosen on the earlier build with spares, by slack and distance,
with slacks from the flow's constraints and the layout's own parasitics at
SS and FF. Within 5 um of a cluster's buffer pair there were 857 pairs of a
cluster and a two-pin signal net, and 490 of them had over 400 ps of setup
slack. Of these, ``_13799_`` (``_21385_/Y`` to ``_21386_/B2``, beside cluster
27) had the most hold slack: 468.2 ps of setup slack and 164.4 ps of hold
slack, with its driver 1.8 um and its load 0.05 um from the cluster. In the
release, cluster 27 and both cells of the net stand where they stood then.
The script that chose the net is not kept.

Results
-------

The stage routed the four nets in 3 s of detailed routing. Its report::

  cells and fill: 157099 instances, the same masters in the same places
  cells touched: 3 (_21386_, spare_27_buf0, spare_27_buf1)
  nets added: 2 (eco_trial_0, eco_trial_1)
  nets rerouted: 4 (_13799_, eco_trial_0, eco_trial_1, spare_27_low)
  router violations: none on rerouted nets, 0 elsewhere
  layers changed: M1 M2 M3 M4 V1 V2 V3

M1 changed only by the bottom enclosures of the new V1 vias, as no wire was
drawn on M1. M4 and V3 changed on one net, ``eco_trial_0`` between the two
buffers. The tie net ``spare_27_low`` lost the two buffer inputs and was
routed again to its other 20 loads. ``make metal-eco-trial
metal-eco-trial-fault`` took 12.2 minutes with four cores::

  PASS  equiv        6 of 6 items passed, 100 s
  PASS  frozen       11 of 11 items passed, 155 s
  PASS  routing      6 of 6 items passed, 574 s
  SIGNOFF PARTIAL cre_top_metal_trial (not signed off): 3 passed

The frozen check gives ``cells_added``, ``cells_removed``, ``cells_resized``
and ``cells_moved`` at 0 and ``nets_rerouted`` at 4, the stage's own count.
Equivalence proves the changed netlist equal to the synthesized one, since a
buffer pair changes no function. The routing check finds no open, short or
rule violation.

The same configuration fails on the stage's layout with ``spare_27_buf1``
moved by one site (0.054 um) in the DEF::

  FAIL  frozen       9 of 11 items passed, 128 s
        fail placement: 1 changes: spare_27_buf1 (was 327.834 208.17 MX, is 327.888 208.17 MX)
        fail base_layers: 2 changes: spare_27_buf1 (BUFx2_ASAP7_75t_R gone from 327.834 208.17 MX),
        spare_27_buf1 (BUFx2_ASAP7_75t_R new at 327.888 208.17 MX)

The stage itself refuses a change that puts ``spare_27_buf0/Y`` on
``_13799_``, which has a driver::

  [ERROR FLW-0070] net _13799_ has 2 drivers after the change

.. list-table::
   :header-rows: 1

   * - figure
     - top with spares
     - after the ECO
   * - setup slack through ``_13799_`` (ps)
     - +468.2
     - +409.8
   * - hold slack through ``_13799_`` (ps)
     - +164.4
     - +187.6
   * - worst setup and hold slack, flow's constraints (ps)
     - +11.7, +9.2
     - +11.7, +9.2
   * - wire of ``_13799_`` and the two new nets (um)
     - 1.872
     - 2.802
   * - signal wire, all nets (um)
     - 820,489.7
     - 820,490.6
   * - vias
     - 268,252
     - 268,254
   * - cells and fill
     - 157,376
     - 157,376

The table is from the earlier build with spares, where the same change gave
the same verdicts. Its slacks and wire lengths come from the flow's own
extraction and database, not from sign-off.

Not checked
-----------

- No GDS was written for the changed layout, so sign-off's DRC and LVS did
  not run. Timing, the electrical checks and the structure check did not run
  at sign-off either, and the slacks above are the flow's estimate.
- The stage's fallback for a detailed routing that stops on untouched nets
  (DRT-1231) did not come into play, so it is untested.
- On the tile the stage ran once, on the release tile without spares, with
  the two inputs of one NAND2 swapped. It routed the two nets and counted the
  1,024 markers that the router always reports at the notch wall as standing.
  Sign-off did not run on that result.
