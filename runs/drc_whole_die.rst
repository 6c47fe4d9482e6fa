DRC of the whole die
====================

Sign-off's DRC deck does not read the whole die. It cuts the die into 18 by 11 windows of 9.540 by 9.769 um, 198 in all with the 30 of the notch, and runs the flow's KLayout deck on 40 of them. Its seed draws the 40, and a window with more wiring is drawn more often, so the notch and the windows over the SRAMs come up rarely. The command reports only that much::

    note: the deck ran on 40 of the die's 198 windows; --seed draws others

It names no window, in its output, in ``report.json`` or in ``violations.txt``. It does write each window as a clip (``drc/windowN.gds``) before it runs the deck, and ``scripts/drc_windows.py`` places each clip on the grid by the window whose margin holds most of its shapes. A clip in the notch holds only the die outline, a notch box and a copied tap cell, so notch clips cannot be told apart. The script prints them as in the notch, and stops on a folder with no clips or a clip it cannot read (seen on an empty folder and a missing one).

We judged release 1.1's GDS (``build/eco1/flow/6_final.gds`` of the fourth trial of ``runs/eco1.rst``, MD5 32c691f2107724e43b6f44e07a406aa3) with sixteen seeds besides the default draw, two runs at a time on three threads each (``make -j2 drc-seeds ECO=eco1 DRC_THREADS=3``, 66 minutes). The seeds were chosen on release 1.0's layout so that each adds windows that the default and the earlier seeds left out. We found them from the weighting that the command applies, read from its installed deck, checked against 77 of its own draws, and took only seeds whose windows lay clear of the cut-off, so that release 1.1's slightly different wiring would draw the same ones.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 52 22

   * - seed
     - clips with layout
     - notch clips
     - windows that it adds (column/row from the lower left)
     - result
   * - default
     - 40
     - 0
     - 0/3 0/7 1/2 2/1 2/3 2/4 2/8 3/2 3/4 3/7 4/1 4/4 4/5 5/1 5/8 5/9 6/1 6/4 6/9 6/10 7/5 7/6 7/8 7/9 7/10 8/4 8/5 8/7 9/5 9/8 10/8 11/1 11/5 11/9 12/2 12/3 14/1 15/3 16/2 17/4
     - PASS, in the sign-off run
   * - 18117
     - 37
     - 3
     - 0/1 0/5 1/1 1/3 1/4 1/5 1/9 2/7 2/9 4/2 4/6 4/8 5/6 5/7 6/0 6/3 6/5 6/8 8/0 8/6 8/8 9/7 10/6 10/9 11/4 11/7 11/8 13/1 14/2 17/2
     - PASS, 65,075 stock markers
   * - 35346
     - 37
     - 3
     - 1/6 2/2 2/5 2/6 3/3 3/6 3/8 5/2 5/5 8/1 9/1 9/2 9/3 9/4 9/6 10/2 10/7 11/3 12/0 13/3 16/4
     - PASS, 66,289
   * - 168340
     - 38
     - 2
     - 0/6 0/8 1/8 3/0 3/1 4/3 4/7 7/1 7/3 8/2 8/3 9/0 10/0 10/1 10/3 10/5 11/0 13/4
     - PASS, 65,273
   * - 35605
     - 38
     - 2
     - 1/7 3/5 5/0 5/4 6/6 6/7 7/2 7/7 9/9 11/6 12/4 16/1 16/3
     - PASS, 65,611
   * - 21548
     - 38
     - 2
     - 0/9 0/10 4/0 7/0 7/4 11/10 13/0 15/2 17/5
     - PASS, 65,383
   * - 13314
     - 37
     - 3
     - 0/4 1/0 8/9 12/1 13/2 14/0
     - PASS, 63,426
   * - 143013
     - 40
     - 0
     - 0/0 0/2 9/10 10/10 14/3 15/4 16/0 17/0
     - PASS, 69,427
   * - 4303
     - 38
     - 2
     - 2/0 4/9 6/2 12/5 15/1
     - PASS, 66,422
   * - 86974
     - 36
     - 4
     - 4/10 5/3 15/0
     - PASS, 63,070
   * - 98345
     - 40
     - 0
     - 1/10 2/10 5/10 8/10 11/2
     - PASS, 69,612
   * - 127941
     - 40
     - 0
     - 13/5 14/4 15/5 16/5 17/3
     - PASS, 65,173
   * - 40620
     - 40
     - 0
     - 3/9 3/10 10/4 17/1
     - PASS, 70,119
   * - 24390
     - 37
     - 3
     - none
     - PASS, 65,527
   * - 135278
     - 38
     - 2
     - 14/5
     - PASS, 65,007
   * - 55318
     - 38
     - 2
     - none
     - PASS, 65,610
   * - 73189
     - 38
     - 2
     - none
     - PASS, 66,367

Every run passed with no judged marker. The stock markers are those of the 16 to 18 rules that stock blocks also break, which sign-off counts and does not judge.

Coverage
--------

- The 168 windows that hold layout were all judged, each identified by its clip. None is missing.
- The 30 windows of the notch (columns 12 to 17, rows 6 to 10) hold no layout of the block, apart from a few wires of 12/6, 12/7 and 12/8 along the notch's edge. The runs judged 30 notch clips in all, and the weighting predicts one draw of each notch window, in the numbers per seed seen here (3, 3, 2, 2, 2, 3, 0, 2, 4, 0, 0, 0, 3, 2, 2 and 2). That each notch window was judged rests on that prediction, since their clips look alike.
- The die's 198 windows were therefore judged once at least: 168 shown by their clips and 30 by count.

The clean run of release 1.1 (``runs/release_1_1.rst``) wrote a GDS whose MD5 sum differs (8b05a8495c43deee58baacaee33b1e82), since a GDS carries the time it was written. Compared record by record with the dates of its 202 library and structure headers set aside, it equals the GDS judged here, so these results hold for the released GDS.
