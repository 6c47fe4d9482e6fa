RTL freeze
==========

The RTL is frozen at commit bf5799e, the last change to ``rtl/`` and ``macros/``. The full pass to a routed database (see `First full pass <first_full_pass.rst>`_) called for no further change to the RTL. Later RTL changes need a reason from a report, a review or a failing test.

Outline
-------

Synthesis of the frozen RTL maps 40,986 cells (7,363.9 um2 with the macros), and the floorplan sizes the outline from that area. The figures below are from ``2_floorplan.log`` and ``reports/bumps.rpt`` of the CI run of commit 9605e47 and of every flow run since, which give the same outline::

    Outline: W 171.720 um, H 107.460 um, notch corner (114.480, 53.730)
    Areas: die box 18453.0 um2, L-shaped die 15377.5 um2, L-shaped core 14779.2 um2

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - width W, height H
     - 171.720 um x 107.460 um (1.598:1)
   * - notch (northeast corner removed)
     - x from 114.480 um, y from 53.730 um
   * - die bounding box
     - 18,453.0 um2
   * - L-shaped die
     - 15,377.5 um2
   * - L-shaped core
     - 14,779.2 um2

Bumps
-----

The bump grid has a 50 um pitch and its origin at (11.0, 25.0) um from the southwest corner. A bump belongs to the block when its 16 um landing lies wholly over the L. Each rail has three bumps, and the farthest end of the long leg is 61.0 um from a bump of each rail.

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres (um)
     - M9 straps under the landing (x, um)
   * - VDD
     - (11.0, 25.0), (61.0, 75.0), (111.0, 25.0)
     - 8.48; 62.48; 105.68 and 116.48
   * - VSS
     - (11.0, 75.0), (61.0, 25.0), (161.0, 25.0)
     - 13.88; 57.08 and 67.88; 154.28 and 165.08

Each strap under a landing is fed at three points, 6 um apart, which ``signoff/dxu.toml`` lists as the ``[power]`` sources and ``make bumps-check`` compares with the grid that ``flow/pdn.tcl`` builds.

Since freeze
------------

The record above is the state at freeze and is left as it was. The bump centres have not changed since, and the RTL changed once, when each issue lane got an input register (ed14b51). The outline is now fixed by its frozen figures, W 171.720 um by H 107.460 um with the notch corner at (114.480, 53.730) um, instead of following the netlist's area. At freeze the floorplan derived it from the synthesized area, and every run since has given these same figures (``2_floorplan.log`` of the second clean make signoff repeats the lines above). Since ed14b51 the floorplan builds the outline from these figures directly (``flow/settings.tcl``), so that a change of cell area moves the utilization and no longer the outline, the bumps or the grid.

The power grid under the bumps has changed three times, so the M9 straps and the three feed points a strap listed under Bumps hold for the first full pass only.

.. list-table::
   :header-rows: 1

   * - item
     - at freeze (first full pass)
     - now (release 1.0, commit 8331e38)
   * - bump centres
     - VDD (11, 25), (61, 75), (111, 25); VSS (11, 75), (61, 25), (161, 25) um
     - unchanged
   * - M8 straps
     - 1.6 um wide, 21.6 um pitch
     - 1.7 um wide, 5.4 um pitch, from commit 0ba5dfa
   * - M9 straps
     - 1.6 um wide, 10.8 um pitch
     - 2.0 um wide, 6.25 um pitch, with a VSS strap centred under each VSS bump; 4.4 um at 10.8 um pitch from 0ba5dfa until 92b384c
   * - core M7 straps
     - a pair every 10.8 um
     - a pair every 4.05 um, from f29a36e; a pair every 2.7 um (a strap every 1.35 um) from 92b384c until then
   * - banks' own straps
     - none
     - M5 every 1.08 um, M6 and M7 every 2.7 um, from 0ba5dfa
   * - M9 straps of VDD under each landing (x, um)
     - 8.48; 62.48; 105.68 and 116.48
     - 7.75 and 14.00; 57.75 and 64.00; 107.75 and 114.00
   * - M9 straps of VSS under each landing (x, um)
     - 13.88; 57.08 and 67.88; 154.28 and 165.08
     - 4.75, 11.00 and 17.25; 54.75, 61.00 and 67.25; 154.75, 161.00 and 167.25
   * - feed points
     - three a strap, 6 um apart
     - eight a strap, at y = -7, -5, -3, -1, 1, 3, 5 and 7 um from the bump centre, which tile the 16 um landing, from 92b384c
   * - ``[power]`` sources in ``signoff/dxu.toml``
     - 12 VDD, 15 VSS
     - 48 VDD, 72 VSS

The grid changes were chosen in the IR grid experiment (second and third rounds) and first built in the first clean make signoff (0ba5dfa) and the second clean make signoff (92b384c). The core M7 pitch of 4.05 um came from the fourth round (f29a36e) and was first built in the third clean make signoff. The run records give the drop that each grid reached, and the release 1.0 run read VDD 2.10% and VSS 2.22%. ``make bumps-check`` still compares the sources in ``signoff/dxu.toml`` with the grid that ``flow/pdn.tcl`` builds.
