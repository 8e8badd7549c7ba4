Surviving mutants
=================

Sign-off's mutant check leaves the same four survivors on both levels in
every run since tile-signoff-5 and top-signoff-1: top 15 and 109, tile 22 and
97 (109 is 97 seen from the top). We took each one apart to find a bench case
that kills it. None exists: each mutation changes a register that no legal
input sequence lets reach a port. No bench case was added, and the design and
the draw are unchanged.

On the ECO'd top of release 1.3 (top-eco-signoff-1) the same two top
mutations survive as 17 and 109: the patched RTL has more mutation sites
ahead of ``rate_output.sv``. The draw put two mutants into the clear's new
logic (4, in a level input's flag update, and 15, in the register bridge's
clear gate), and the bench caught both.

Release 1.4's clock gating left the top's two survivors where they were (17
and 110 in the trial run of its sign-off, the same mutations as 15 and 109)
and added one in the tile, 9, which holds the tile gate open. A gate held
open changes no output of the tile, since every register behind it keeps its
value when it has no work and only power differs. Sign-off replaces such a
mutant when its proof shows that, but the proof did not decide within its
time on the tile, so the mutant stays a survivor. ``make
gating-activity-fault`` runs exactly this change (the tile gate's enable at
1) and the gating check fails on it, with the tile's gated clock rising at
edges where the tile is idle by its own pins. A bench of sign-off's own
cannot see it: we tried the tile bench with the gating monitor bound in as a
further bench of the tile's configuration, but in sign-off's mutant build
the monitor saw no edge of the gated clock, whose net the flattened design
does not keep, so the mutant still survived and the bench was taken out
again.

In the release run (tile-signoff-11) control mutant 108 of the tile,
``level_lanes.sv:156``, bit 4 of ``base`` inverted on the path that holds it
while ``group_valid`` is low, survived as well. In an earlier run of the same
draw on the same RTL (a run of the tile's function items before the release)
the proof had shown it to change no output, and sign-off had replaced it;
in the release run the proof did not decide within its time. It was not
analysed further in this release, and no bench case was added for it.

We analysed 108 for release 1.5. ``base`` is loaded at every group load
before it is used, and while no group is valid it reaches only the
remaining-coefficient count of the chain, which ``rem_coded`` masks, so on
every input sequence that the tile's protocol allows it changes no output.
The check's proof, however, takes the tile's inputs free. Since release 1.4
the group analysis runs on the free clock while the lanes stand behind the
tile gate, and ``held`` counts ``res_taken`` without looking at
``res_valid``. A ``res_taken`` with no result pending, which the arbiter
never sends, can then shut the gate while a TU is still being read, a group
loads with no edge at the lanes, and the flipped bit reaches ``group_done``.
That is why the proof had replaced the mutant when the group analysis was
still behind the gate (2.3 s) and no longer does. On a quiet machine, in a
run of the tile's mutant items alone on the RTL with the new gates' test
enable on ``scan_en``, the check's first analysis found a difference at an
output of its circuit in frame 8 and its bounded proof gave up at its
conflict limit, so 108 stayed a survivor. The locked bench cannot catch it,
because it raises ``res_taken`` only for a valid result, and neither can a
proof that takes the inputs free. It stays listed. The stray ``res_taken``
that it needs is listed as a weakness below.

.. list-table::
   :header-rows: 1

   * - mutant
     - mutation
     - why no port sees it
   * - top 15
     - ``rate_output.sv:115``, reset value of ``waiting_low[5]`` set to 1
     - The value differs only in the first cycle after reset, and it acts only
       through ``res_valid[5] & ~waiting_low[5]``. The tiles' reset is the top's
       reset two cycles of the same clock earlier (one stage in ``reset_ctrl``,
       one inside the tile), so tile 5's ``res_valid`` is low in that cycle,
       and ``waiting_low[5]`` is 0 in both designs from the next cycle on.
   * - top 109, tile 97
     - ``scan_sequencer.sv:271``, ``if (start)`` taken in every cycle
     - The counts of uncoded middle groups are then reloaded every cycle, but
       they reach the stage register two cycles after the load, and on a TU's
       first token (the only token whose counts ``side_cost`` reads) they come
       from the load in the start cycle in both designs.
   * - tile 9 (release 1.4)
     - ``cre_tile.sv:120``, ``!reset_n || post_seen`` stuck at 1 in the tile
       gate's enable
     - The tile gate passes every edge. Every register behind it holds its
       value at an edge where the tile has no work (each valid flag is 0 and
       the data registers are read only under one), so no output changes.
   * - tile 22
     - ``rate_accumulator.sv:78``, ``sum_tu_end`` stuck at 1 in the slot write
     - Every summed beat then writes the slot at ``finish_pointer``. That slot
       could be sent early only if it were done, which needs four done slots
       plus the TU being summed, five claims, while a claim needs fewer than
       four. The end beat writes the same total in both designs.

What was run
------------

All of this ran in a scratch copy of the RTL, outside the repository, with
the simulator on one thread and seed 1, and none of it is kept in the
repository:

- The mutations were applied by hand. Every case of both benches passes on
  each mutant (10 tile and 12 top runs), which reproduces the survivors.
- Every output of the level was written on every clock edge and compared
  between the RTL and each mutant: 52 comparisons, all identical. A visible
  change (the rate's lowest bit inverted) fails the bench and gives differing
  traces, so the comparison sees a change.
- Shadow copies of each mutated register, with an error on any difference
  where it is read, gave no error in all 22 runs. The benches come close to
  the limits in the arguments: tile 5 held a result at 31 of 110 resets, and a
  beat was summed with three slots done 140 times in the tile bench and 1,546
  times in the top bench.
- An unbounded proof (PDR) of each module with its shadow register passed:
  ``rate_output`` assuming that ``res_valid`` is low in the cycle after a reset
  cycle, ``scan_sequencer`` with every input free, and ``rate_accumulator``
  assuming in-order TUs with one end beat each and claims only with room.
  Each proof fails, as it must, once its assumption is removed or, for the
  sequencer, once it checks every token rather than first tokens.

Not covered: the proofs hold for one module each, and the assumptions about
its neighbours rest on the arguments above and on the simulations, not on a
proof of the whole level. Scan shift and capture are not covered, since the
chains exist only in the netlists. The simulations ran in the project's
simulator, while sign-off runs the benches in Verilator.

Weaknesses
----------

A ``res_taken`` pulse at a tile that holds no valid result counts down
``held`` all the same, and can shut the tile gate while the tile still reads
a TU, which would stall that tile. The arbiter never sends one, and the
tile's interface states that ``res_taken`` comes only for a valid result, so
this is a weakness against a protocol fault outside the block, not a fault
of the block.

Mutant 15 stays hidden only because the tiles leave reset exactly two cycles
before the top's arbiter. A change that let a tile hold ``res_valid`` high
when the arbiter leaves reset would turn this mutation into a lost grant for
that tile, and no bench case checks the alignment directly.
