Spare cells in the checks of run H
==================================

Run H is the release 1.1 candidate flow with spare cells, built from a clean clone at commit 96c5e55. Its placed database ``3_place.odb`` holds 98 clusters of eleven spare cells, 1,078 cells in all, of which 196 are ``SDFHx1`` flops. The floorplan check in CI counted every ``SDFH`` flop as a scan flop, so on run H's placed database it failed its chains item on the spare flops:

::

   check_floorplan: PASS utilization: 54.0% of a 259.2 by 259.2 um core, target 54% within 3.0 points
   check_floorplan: FAIL chains: 16 chains, 4 in each of 4 groups, lengths 426 426 426 425 ...; 196 scan flops lie in no chain

The final counts took the spare flops for scan flops too, which raised the sizing area by 71.4 um2 and put the derived outline a row and four sites outside the frozen core, at the edge of the outline tolerance.

The floorplan check, the scan shift simulation and the final counts now find the spares by their names (``spare_*``), leave them out and print their count on a line of their own. The floorplan check leaves them out of the utilization and of the scan flops, and it fails on a spare that it meets while walking a chain. The scan shift simulation removes the spares and their tie nets from its copy of the netlist. The final counts leave them out of the cell counts, the SLVT share and both utilization figures. A new check, ``make spares``, looks at the spares themselves on the final database and compares them with the placed one.

Results
-------

You can repeat every figure below from copies of run H's ``base`` results, the placed ``3_place.odb`` (MD5 52ffe598) and the routed ``6_final.odb`` before the ECO (MD5 6b7c3068), with ``FLOW_BUILD``, ``SPARES_DATABASE``, ``SPARES_REFERENCE``, ``FINAL_COUNTS_DATABASE`` and ``SCAN_DATABASE`` pointed at the copies. Each check ran at 3 threads.

.. list-table::
   :header-rows: 1

   * - Check, database
     - Before
     - After
   * - ``make floorplan-check``, placed
     - chains FAIL, 196 scan flops in no chain. Utilization 54.0%
     - every item passes. Utilization 53.8% without the spares (1,078 cells, 161.5 um2)
   * - ``make floorplan-check-cases``, placed
     - two cases (pins, table_row)
     - four cases, each failing on its own item. ``unchained_flop`` leaves an ordinary flop of chain 5 out and fails on chains with 1 scan flop in no chain. ``chained_spare`` stitches ``spare_0_flop0`` into chain 9 and fails on chains
   * - ``make final-counts``, routed
     - sizing 54.07%, derived outline 259.416 by 259.470 um, SLVT 11.6% of 52,264 cells
     - sizing 53.97%, derived outline 259.2 by 259.2 um, SLVT 11.8% (6,042 of 51,186 cells), final utilization 54.36%
   * - ``make scan-shift``, routed
     - not run
     - 16 of 16 chains, with 1,078 spares left out of the netlist. The case ``swapped_scan_inputs`` fails on chain 5
   * - ``make spares``, routed against placed
     - no check
     - every item passes, and each of the six cases fails on its own item

The "before" figures come from the scripts of commit e15f9ec on the same databases.

The spare check on the routed database:

::

   spares: 1078 spares in 98 clusters
   spares: largest distance 14.59 um from a register to its nearest cluster, u_label_cam.g_bank[0].u_bank.entry_offset[33]$_SDFFE_PP0P_ to cluster 26, over 6812 registers
   spares: PASS inputs 0 spare inputs off their cluster's tie net
   spares: PASS outputs 98 tie nets, 0 spare outputs or tie nets reaching logic
   spares: PASS placement 1078 spares placed, 1078 in the final database, 0 missing or changed
   spares: PASS chains 9293 nets in 16 chains, 0 spares in a chain
   spares: PASS clocks 196 spare flops, 0 not behind a clock gate, 18 gates clock the rest

Every cluster holds eleven cells. The count by cell:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - ``TIELOx1_ASAP7_75t_R``
     - 98
   * - ``NAND2x1_ASAP7_75t_R``
     - 98
   * - ``NOR2x1_ASAP7_75t_R``
     - 98
   * - ``INVx2_ASAP7_75t_R``
     - 196
   * - ``AOI21x1_ASAP7_75t_R``
     - 98
   * - ``OAI21x1_ASAP7_75t_R``
     - 98
   * - ``XOR2x1_ASAP7_75t_R``
     - 98
   * - ``BUFx8_ASAP7_75t_R``
     - 98
   * - ``SDFHx1_ASAP7_75t_R``
     - 196

The insertion log of run H reports the farthest register at 17.6 um. It measures on the resized placement before detailed placement, to the strip that it has just planned, while the check measures on the final database to the centre of each cluster's placed cells, so the two figures differ. After the clock tree every spare flop is clocked from a tree buffer under its branch gate (194 from ``BUFx12``, 2 from ``BUFx8`` on ``4_1_cts.odb``), and the check follows the buffers up to the gate.

Open items
----------

- The spare check, the scan shift simulation and the final counts ran on run H's routed database before the ECO, not on the ECO's final database in ``eco/``. The spare flops are not dont_touch, so if an ECO session swaps or resizes one, the placement item will fail there. You run the check there with ``SPARES_DATABASE`` set to ``eco/6_final.odb`` and ``SPARES_REFERENCE`` set to ``base/3_place.odb``, as ``make own-checks`` does.
- The largest distance is printed, not bounded.
- The chain item follows only buffers and inverters in front of a scan input, up to eight deep. A spare wired into a chain through any other cell is caught by the inputs and outputs items instead.
- The hand-off scan check, ``make idle-power`` and the constraint check of ``make place`` were not run here.
