ECO 2
=====

ECO 2 adds ``MBIST_CTRL[3]``, the flag of a memory BIST start that was ignored, to release 1.2 in metal only. ``make ECO=eco2 eco`` runs ``flow/eco2.tcl`` on release 1.2's final database, which was rebuilt from an empty build folder at commit 307814b on 8 threads and had MD5 9a37d54f3af9a898116fd2a045e397f3, the release's. The figures below come from that database and the ECO stage of commit 341f416, then ``make ECO=eco2 final`` and ``signoff run signoff/dxu_eco2.toml --only equiv,rtl,frozen``. A whole sign-off run of ``dxu_eco2`` and a clean ``make signoff`` of the ECO were not complete when this record was written.

Logic as mapped
---------------

Every register of the block is mapped with QN carrying the inverse of its value, and so is the spare flop. The flag's next state is ``!(reset | (start ? idle : !flag))``, where ``reset`` is the bypass OA21 of the core reset synchronizer (the core reset asserted high) and ``idle`` is the AND3 of the three state QNs. The read term ANDs ``!write``, the five zero address bits, ``accessing``, ``address[3]`` and the flag, and is ORed into the D of ``access_rdata[3]``.

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - inputs
   * - ``spare_g9_and30``
     - idle, state == IDLE
     - QN of ``u_mbist.state[2:0]``
   * - ``spare_g9_inv0``
     - start
     - QN of ``u_regs.mbist_start``
   * - ``spare_g9_ao220``
     - start ? idle : !flag
     - start, idle, QN of ``mbist_start``, QN of the flag
   * - ``spare_g9_nor20``
     - next state of the flag
     - ``net8651`` (a buffer of the bypass OA21), the AO22
   * - ``spare_g9_flop0``
     - ``u_regs.mbist_ignored``, inverted flag on QN
     - D from the NOR2; clock, SE and SI unchanged
   * - ``spare_g9_buf0``
     - inverted flag to the read term, 64 um east
     - QN of the flag
   * - ``spare_g11_and30``
     - !write & address[5:4] == 0
     - QN of ``write``, ``address[5]``, ``address[4]``
   * - ``spare_g0_and30``
     - address[2:0] == 0
     - QN of ``address[2:0]``
   * - ``spare_g11_or20``
     - !accessing | !address[3]
     - QN of ``accessing`` and ``address[3]``
   * - ``spare_g11_nor20``
     - accessing & address[3] & flag
     - the OR2, the buffered inverted flag
   * - ``spare_g11_ao220``
     - address[2:0] == 0 & the NOR2, as an AND2
     - each input on both pins of its pair
   * - ``spare_g11_ao210``
     - next state of ``access_rdata[3]``
     - the two ANDs, and release 1.2's next state on B

Ten gates, one buffer and one flop from groups 9, 11 and 0. Group 9 lies nearest the state, start and reset registers, group 11 nearest the register port's access registers, and group 0 gives the second AND3 that a group lacks. Each used input left its tie net, and each used spare lost dont_touch.

Masks and routing
-----------------

The script destroys the wires of the 29 nets whose pins changed (14 new nets, 12 existing nets that gained a load or lost the flop's D, and the three groups' tie nets) and routes them again with incremental global routing and the detailed router in place. The router cleared its markers with none left, and moved neighbours too. Sign-off counted 77 rerouted nets on the first trial's database, 31 of them the script's. The bound of 100 in ``signoff/dxu_eco2.toml`` is the script's nets and one and a half times the 46 neighbours of that trial; the count of the present mapping is not yet read from a whole sign-off run.

Layers above M4 taken by the change:

- M5 by ``_00139_`` (QN of ``address[2]``, which now also reaches group 0, 15 um south) and by ``eco2_lower`` from group 0 back to group 11. ``_00658_`` (QN of ``mbist_start``) left its M5 segment.
- M5 and M6 by ``eco2_flag_n_far``, the buffered flag over the 64 um from group 9 to group 11.
- M5 and M6 by ``net8651``, the reset leaf that gained the NOR2, which used both before as well.

No signal net took M7. ``[frozen]`` layers holds M8, M9, V7 and V8 and passed, so those masks are reused. M7 and V6 are not in the list yet, since the layers of the moved neighbours have not been read.

Timing
------

From ``make ECO=eco2 final`` (routed, extracted), against release 1.2:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - ECO 2
   * - setup, func and mbist at SS (ps)
     - +53.9
     - +53.9
   * - setup, shift at SS (ps)
     - +1001.1
     - +1000.2
   * - hold at FF, every mode (ps)
     - +10.0
     - +9.2
   * - hold at SS (ps)
     - +27.7
     - +27.9
   * - cells, cell area (um2)
     - 46,025, 6,069.9
     - 46,025, 6,069.9
   * - router markers after the ECO
     - 0
     - 0

``make ECO=eco2 eco-timing`` times every new net in each mode at both corners. On the first trial's database the worst hold through a new net at FF was +26.0 ps (the flag's D) and +45.6 ps at ``access_rdata[3]``, and setup at SS kept over 800 ps in func, so no new path needed a delay buffer.

Checks
------

- ``signoff run signoff/dxu_eco2.toml --only equiv,rtl,frozen``: equiv 6 of 6, rtl 6 of 6, frozen 10 of 10 passed.
- ``make ECO=eco2 floorplan-final`` (on the first trial's database): passed with 14 used spares judged as used and left out of the reach.

Trials that failed
------------------

The first mapping took each register's QN as its value and the bypass OA21 as ``core_rst_n``. It routed clean with 31 nets and timed as above, but equiv failed 356 registers and rtl 13. Release 1.2's own database against the patched RTL failed with the same counts, and the corrected mapping passes both, so every one of those failures followed from the flag. The patched RTL's synthesis showed QN as the inverse of each register and the OA21 as the reset asserted high, so the mapping was written again on that polarity. Renaming the spare flop to the RTL register's name did not help and is not needed; equiv pairs them unaided once the logic agrees. A resynthesis with ``busy`` taken as ``pending | running`` in the register port instead of the engine's ``state != IDLE`` was tried. It decodes the unused state codes 6 and 7 apart, so its flag would need three more gates, and it was dropped.
