Root gates and the clock trunk
==============================

Release 2.0 puts a clock gate below each group root mux and carries ``clk_core`` to the four muxes on one trunk. This record follows the physical side from placement to global route: where the roots went, the trunk and the trees below it, and the timing of the root gate enables. Every run was made at 8 threads in one build folder from the RTL of ``root-gates`` merged at 77551a4. The final placement was made at 8202caf and the final tree and global route at 1d406f2. Figures are the flow's, on estimated wires unless a line says otherwise. No detailed route, ECO or sign-off check has been run on these databases.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Result
   * - A
     - 1015f25
     - roots, trunk and scan balancing, enables tied high
     - enable check stops with no path (as it must); 834 buffers below the trunk
   * - B
     - 5de24d4
     - enables merged, clusters of 16
     - enables pass after the trees; 834 buffers below the trunk against 790
   * - C
     - 2fd391a
     - clusters of 24
     - 699 buffers below the trunk; but the pin placer had moved 343 of release 1.2's 416 pin shapes, ``clk_core`` from 152.6 to 98.3 um
   * - D
     - 8202caf
     - pins frozen, enable cells free
     - the tree step's legalization first stopped on a FIRM enable driver that repair had upsized (DPL-0033); with the cell free, the enable of ``g_root[1]`` misses by 16.7 ps after global route
   * - E
     - 1d406f2
     - scan balancing's copies made ICGx4
     - global route ends at setup -0.15 ps on one endpoint and hold +9.3 ps

Runs A to C had the moved pins, so only runs D and E stand. The figures below are run E's.

Placement
---------

Synthesis maps the four muxes onto one AND common to groups 1 to 3, while group 0 reaches ``clk_core`` through its AO21 alone, so no cell could stand at four roots. ``flow/root_place.tcl`` rebuilds each mux as one AO22x2 and places each group's row of root cells twice: at the channel mouth before the first global placement, then at the flops' centroid held to the channel and the band. The centroids of groups 0 and 1 lie 13 and 7 um east of their channels and those of groups 2 and 3 42 and 61 um west of theirs, because the engine, allocator, CAM and MBIST controller and the 963 flops that scan balancing moves sit in the band between channels 0 and 2, so every row is held at a channel edge. Group 1's row does not fit between the tap cells inside its channel and starts 0.6 um west of it.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Centroid (um)
     - Mux (um)
   * - 0
     - 1,702
     - 56.8, 91.2
     - 27.6, 90.7
   * - 1
     - 1,754
     - 116.1, 130.1
     - 87.9, 91.5
   * - 2
     - 1,755
     - 111.7, 114.8
     - 156.3, 91.5
   * - 3
     - 1,767
     - 158.6, 101.2
     - 222.0, 91.5

Every pin has release 1.2's shape and place, ``clk_core`` at 152.6 um on the south edge. Scan balancing's six gate copies and its moved flops hang on the root gate outputs (``scan_balance_gate_0`` to ``_4`` on ``g_root[2]``, ``_5`` on ``g_root[3]``). Both constraint checks and the floorplan check pass. Spare insertion now leaves to legalization a register that global placement put over a macro, out of reach of every row, where it used to stop; it places 102 clusters (1,122 cells) where release 1.1 had 98.

The enables were timed against release 1.2's latencies and the gates at the planned 380 ps (``make enable-timing-place``). The paths have had no timing repair yet, and two gates miss at SS:

::

   enable_timing: g_root\[1\].u_root_gate.u_icg/ENA setup -245.1 ps from u_update_engine.allocator_commit$_SDFF_PP0_/QN
   enable_timing: g_root\[2\].u_root_gate.u_icg/ENA setup -115.9 ps from u_allocator.pop_valid$_SDFFE_PP0P_/QN
   enable_timing: FAIL, 2 negative enable slacks at SS in func

Gates 0 and 3 reach +15.5 and +112.2 ps. The fast corner and shift mode pass.

Trees
-----

The tree builder's own trunk (4 buffers) is replaced by a pin buffer, three delay buffers, one feed buffer, the split and two arms. The split drives wires of 66.5 and 65.1 um to the arms, and the arms 30.0 and 31.1 um and 32.5 and 33.3 um to the muxes. The mean is set on the estimate to 735.9 ps, release 1.2's 653.3 ps times the estimate's ratio to extraction on release 1.1's routed database (720.2 against 639.4 ps on the same database).

::

   clock_trunk: 3 delay buffers, pin buffer BUFx12_ASAP7_75t_L, mean arrival 734.3 ps against 735.9 ps
   cts_after: clk_core reaches the root muxes at 270.0 269.8 270.3 270.2 ps

Below the gates the tree builder still takes about 350 ps on the estimate, about what release 1.2's trees took below their muxes (300 ps extracted), so the trunk carries only 270 ps and the gates clock at 362 to 408 ps. The group balance put its buffers between the mux and the gate, one for group 0 and group 1 each and two for group 3, which spreads the gates over 46 ps. The tied-high gates clock 140 to 240 ps after the root gates, since the builder matches the always-on registers to the gated ones with chains of delay buffers.

The builder takes scan balancing's copies as sinks on leaves of the receiving trees. As ICGx1 cells they clocked the engine registers moved to group 2 at 874 ps, 136 ps after the mean, and those registers launch ``g_root[1]``'s enable. As ICGx4 (run E) they leave that enable 2.1 ps short after the trees. The repair at global route ends with it as its one miss (-1.9 ps), the stage's last report reads -0.15 ps on one endpoint, and on the estimate it reads +1.2 ps:

::

   enable_timing: g_root\[1\].u_root_gate.u_icg/ENA setup -2.1 ps from u_update_engine.fetch_slot[5]$_SDFFE_PP0P_/QN
   enable_timing: FAIL, 1 negative enable slacks at SS in func

After global route the four enables read +23.1, +1.2, +18.1 and +67.8 ps at SS on the estimate, and pass at FF and in shift mode. The cases fail as they must: gate 1 moved 100 um east after global route reads -84.3 ps against +1.2 ps, and gates at 150 ps at placement read -106.3 to -463.6 ps.

Global route
------------

Global routing has no overflow (10.78% of M1 to M7). The stage's last report reads setup -0.15 ps at one endpoint and hold +9.3 ps on the global route's wires. On those wires the clock reads:

::

   grt_after: clk_core mean arrival 754.5 ps at SS over 6978 registers
   grt_after: 517 port registers from -16.0 to +20.0 ps about the mean
   grt_after: clk_core reaches the root muxes at 277.7 278.1 278.4 278.2 ps

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (final, extracted)
     - Release 2.0, run E, after the trees (estimated)
     - Target
   * - Mean ``clk_core`` arrival at SS
     - 653.3 ps (release 1.2's)
     - 734.6 ps, which is 652.2 ps by the estimate's ratio
     - within 10 ps of 653.3 ps
   * - Port registers from the mean, SS / TT / FF
     - 48.7 / 34.8 / 29.8 ps
     - 17.9 / 17.6 / 18.7 ps
     - at most 35 ps
   * - Arrival at the four muxes, SS
     - 336.1 to 375.7 ps at the mux outputs
     - 306.3 to 308.8 ps at the mux outputs, 269.8 to 270.3 ps at their inputs
     - within about 5 ps
   * - Root gates, SS
     - none
     - 361.6 to 407.5 ps
     - about 380 ps
   * - Clock buffers in the trunk
     - 10 (and 1 dummy load)
     - 8
     -
   * - Clock buffers below the trunk
     - 790 (and 247 dummy loads)
     - 700 (and 233 dummy loads)
     - fewer than release 1.1
   * - Worst clock pin slew, SS / TT
     - 79.2 / 51.0 ps (a macro pin)
     - 80.5 / 51.6 ps (a macro pin)
     - 60 ps at TT
   * - Worst enable setup, SS
     - none
     - -2.1 ps after the trees, +1.2 ps after global route
     - at least 0

Release 1.1's figures are ``make clock-report`` on its final database with its parasitics, and agree with its sign-off (653.3 ps and 48.7 ps at SS). Its tree database read 720.2 ps and 76.3 ps on the estimate.

Not checked
-----------

- The mean on extracted wires is a prediction. The placement estimate's ratio gives 652.2 ps, and the global route's wires, by release 1.1's ratio on them (726.4 against 639.4 ps), give 664.1 ps, outside the 10 ps. The delay chain must be trimmed again on the extracted wires, which the ECO's clock session does not do yet.
- The enables close only at global route and by 1.2 ps at best, and the placement check fails before repair. The binding paths are the update engine's and the allocator's busy terms, five to seven gates deep.
- The roots stand up to 63 um east or west of their groups' centroids, because the centroids lie outside the channels.
- The single-corner report session reads setup -15.2 ps at SS on the tree database, against the flow's -14.7 ps at the engine's branch gate enable before global route. The paths behind it were not traced.
- Detailed routing, the ECO, sign-off, idle power and the shift-mode clock slew were not run. The ECO still puts a root mux input's buffer beside the mux, not at the middle of its wire.
