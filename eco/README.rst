Metal-only ECO
==============

A metal-only change moves pins of existing cells, spares included, between
nets on a routed and filled database. The stage (``flow/common/metal_eco.tcl``)
reads a change file, makes the edits, routes the touched nets against the
standing wires and fails on any change to the cells, the fill, the block pins
or the outline.

Change files
------------

A change file holds one edit a line. Every instance must exist already.

.. list-table::
   :header-rows: 1

   * - line
     - effect
   * - ``net NAME``
     - makes a new net
   * - ``disconnect INSTANCE/PIN``
     - takes the pin off its net
   * - ``connect INSTANCE/PIN NET``
     - puts the pin on the net; a pin on a net must be disconnected first,
       except a spare input on its tie net

The stage stops when the detailed routing stops. Where the router's messages
name standing nets beside the change, the stage lists them and leaves their
wires alone, so the change must be widened to those nets or routed by hand.

Trial on the top
----------------

``spare_buffer_trial.txt`` is the trial's template: the buffer pair of one
spare cluster put in series in front of one load of a net. Its three names
(``@CLUSTER@``, ``@NET@`` and ``@LOAD@``) are filled in on each run by
``scripts/eco_trial_net.tcl``, which works on the released top, so the trial
follows every change of the RTL without being pointed at a new net by hand.

The net is the output of a register that the RTL names (synthesized names
such as ``_123_`` and the spares are left out). The load is a combinational
cell within ``METAL_ECO_REACH_UM`` (20 um) of a free buffer pair, one whose
inputs are still on their tie net and whose outputs are open. Candidates are
ordered by the wire from the register through the pair to the load, then by
cluster, register and load name, and the first whose load pin keeps
``METAL_ECO_SETUP_PS`` (300 ps) of setup and ``METAL_ECO_HOLD_PS`` (30 ps) of
hold slack is taken. Slack is taken in function mode at SS and FF on the
flow's extraction of the released top. The other modes, and sign-off's own
extraction, are judged afterwards by ``make eco-paths``. The choice stops
with an error when no cluster has a free pair, when no register output has
a load within reach, or when no candidate keeps both margins.

The trial's folder is ``METAL_ECO`` (``build/metal_eco``). ``METAL_ECO_VARS``
passes ``-D`` options to its sign-off runs, for example ``top_views`` and
``tile_views`` to judge another build's release.

The log ``trial_net.log`` in the trial's folder names the register, net,
load and cluster that were taken, with the slacks, and the first candidates
that were turned down with the margin each missed. The filled change file
is written beside it as ``spare_buffer_trial.txt``.

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make metal-eco-trial-stage``
     - chooses the net and runs the stage on a copy of the released top in
       ``build/metal_eco``
   * - ``make metal-eco-trial``
     - the stage, then sign-off's frozen, equivalence, routing and
       parasitics checks on its layout
   * - ``make metal-eco-trial-fault``
     - a second driver on the trial's net must stop the stage, and one spare
       moved a site must fail the frozen check
   * - ``make eco-paths``
     - setup, hold and slew of every new net in each mode at SS and FF

Earlier changes
---------------

The folders below keep the files of earlier changes that the head's layouts
no longer need. Nothing in them is built, run or tested by make or CI. Each
runs only in a checkout of its commit, where its files stand at the paths
given.

.. list-table::
   :header-rows: 1

   * - folder
     - change
     - commit
     - paths at that commit
   * - ``release-1.3``
     - ``ERROR`` write-1-to-clear, as a metal-only ECO on release 1.2's top
       (``make eco-top``, then ``signoff-top-eco-run`` and
       ``signoff-checks-eco``)
     - 513bae6 (release 1.3)
     - ``error_clear.txt``, ``error_clear_rtl.patch`` and
       ``error_clear_tb.patch`` in ``eco/``, ``eco_changes.py``,
       ``eco_design.py`` and ``eco_picture.py`` in ``scripts/``,
       ``cre_top_eco.toml`` in ``signoff/``, and ``eco.mk`` in
       ``flow/common/``, which holds the ECO's stages beside that release's
       metal-only trial
   * - ``release-1.4``
     - the metal-only trial's change file for release 1.4's top, the buffer
       pair of spare cluster 27 in series into one net
     - af7c585 (release 1.4)
     - ``spare_buffer_trial.txt`` in ``eco/``
