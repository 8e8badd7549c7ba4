Tile clock pins
===============

The tiles' registers should be clocked with the top's: a tile's clock pin
arrives its own insertion delay (from its timing view) ahead of the top's
registers. On the layout of commit 537fd9c, flat timing held -12.75 ps at the
tile boundary in func at FF, and ``make tile-clock-pins`` found tile 6's
registers on ``scan_clk0`` 31.0 ps ahead of the top's at SS, against the
30 ps that the budgets allow between the levels::

  ss tile[6].u_tile scan_clk scan_clk0 264.8 298.2 14.4 266.2 327.4 578.3 607.3 -29.1 586.1 607.3 -21.2 PASS
  MISS  ss tile[6].u_tile/scan_clk (scan_clk0): tile registers -31.0 ps from the top's scan_clk0 registers, budget 30 ps

The tree builder had balanced the tile pins on ``core_clk`` among
themselves, not against the top's registers, and the scan clocks of groups
1 to 3 had been delayed to group 0's tile pins, not to the top's registers.
Tile 6's pin on ``scan_clk0`` was simply the earliest of the group.

Fix
---

``flow/top/cts_post.tcl`` now aims every tile pin of both clocks at the
mean arrival of the top's registers on the same clock less the tile's
insertion delay, midway between early and late, as the check reads them.
The short trees of ``scan_clk1`` to ``scan_clk3`` get buffers at their roots
first, and each pin that is still early gets small buffers of its own. Two
corrections came from the runs:

- The scan pins of groups 1 to 3 are aimed 20 ps early. In capture they meet
  the top's registers across the 58 ps of hold uncertainty between scan
  clocks, on more inputs than outputs.
- On top-final-3b the routed tile pins came 15 to 20 ps later at SS than the
  estimate after the tree, and tile 6's ``core_clk`` registers ended 40.7 ps
  after the top's (flat). Every pin is now aimed 15 ps early for the route.

.. list-table:: Tile registers against the top's, worst tile (flat measure, ps)
   :header-rows: 1

   * - run
     - ``core_clk`` SS
     - ``core_clk`` FF
     - scan clocks SS
     - flat timing
   * - layout of 537fd9c
     - within budget
     - within budget
     - -31.0 (tile 6), miss
     - func and bist at FF miss (-33.2, and -12.75 at the boundary)
   * - top-final-3b
     - +40.7 (tile 6), miss
     - +15.1
     - +30.0 (tile 0)
     - every mode and corner passes
   * - top-final-4
     - +18.0 (tile 4)
     - +8.8
     - -19.1 (tile 1, group 1)
     - every mode and corner passes

On top-final-4 every tile pin of both clocks lies within the budget at SS
and FF (``make tile-clock-pins``), and ``make flat-timing`` passes every
mode at both corners (func at SS: setup +31.1 ps, hold +30.1 ps; at FF:
setup +253.9 ps, hold +11.8 ps).
