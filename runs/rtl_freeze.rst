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
