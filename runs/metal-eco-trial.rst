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

The layout is the top with 32 spare clusters (512 cells, 66.3 um2), as built
in ``build/cre_top`` with its tile views when this run started, and copied
to a scratch build folder. The same change on the build of 18 minutes
before, where the cells of cluster 27 stood a little apart, gave the same
verdicts. The stage was first developed on a copy of the release without
spares, with three spare cells placed by hand in the place of a fill cell,
and gave the same kind of result there.

The net was chosen by slack and distance, with slacks from the flow's
constraints and the layout's own parasitics at SS and FF. Within 5 um of a
cluster's buffer pair there are 857 pairs of a cluster and a two-pin signal
net, and 490 of them have over 400 ps of setup slack. Of these, ``_13799_``
(``_21385_/Y`` to ``_21386_/B2``, beside cluster 27) has the most hold slack:
468.2 ps of setup slack and 164.4 ps of hold slack, with its driver 1.8 um
and its load 0.05 um from the cluster.

Results
-------

The stage took 10 s. Its report::

  cells and fill: 157376 instances, the same masters in the same places
  cells touched: 3 (_21386_, spare_27_buf0, spare_27_buf1)
  nets added: 2 (eco_trial_0, eco_trial_1)
  nets rerouted: 4 (_13799_, eco_trial_0, eco_trial_1, spare_27_low)
  router violations: none on rerouted nets, 0 elsewhere
  layers changed: M1 M2 M3 M4 V1 V2 V3

M1 changed only by the bottom enclosures of the new V1 vias, as no wire was
drawn on M1. M4 and V3 changed on one net, ``eco_trial_0`` between the two
buffers. The tie net ``spare_27_low`` lost the two buffer inputs and was
routed again to its other 20 loads. Sign-off (9.9 minutes with four
cores)::

  PASS  equiv        6 of 6 items passed, 109 s
  PASS  frozen       11 of 11 items passed, 173 s
  PASS  routing      6 of 6 items passed, 581 s
  SIGNOFF PARTIAL cre_top_metal_trial (not signed off): 3 passed

The frozen check gives ``cells_added``, ``cells_removed``, ``cells_resized``
and ``cells_moved`` at 0 and ``nets_rerouted`` at 4, the stage's own count.
Equivalence proves all 3,023 registers, 85 outputs and 9,776 macro inputs
equal to the synthesized netlist, since a buffer pair changes no function.
The routing check finds no open, short or rule violation on the 25,672
signal nets.

The same configuration fails on the stage's layout with ``spare_27_buf1``
moved by one site (0.054 um) in the DEF, in 1.8 minutes::

  FAIL  frozen       9 of 11 items passed, 101 s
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

The slacks and wire lengths come from the flow's own extraction and
database, not from sign-off, whose routing check reads 820,032.7 um of wire
after the ECO.

Not checked
-----------

- No GDS was written for the changed layout, so sign-off's DRC and LVS did
  not run. Timing, the electrical checks and the structure check did not run
  at sign-off either, and the slacks above are the flow's estimate.
- The layout with spares came from the working tree of the time, not from a
  release, so this trial is to be run again on the release that carries the
  spares. The net must then be chosen again if the clusters move.
- The stage's fallback for a detailed routing that stops on untouched nets
  (DRT-1231) did not come into play, so it is untested.
- On the tile the stage ran once, on the release tile without spares, with
  the two inputs of one NAND2 swapped. It routed the two nets and counted the
  1,024 markers that the router always reports at the notch wall as standing.
  Sign-off did not run on that result.
