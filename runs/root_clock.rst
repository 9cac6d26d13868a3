Root gates and the clock trunk
==============================

Release 2.0 puts a clock gate below each group root mux and carries ``clk_core`` to the four muxes on one trunk. This record follows the physical side from placement to global route: where the roots went, the trunk and the trees below it, and the timing of the root gate enables. Every run was made at 8 threads in one build folder, from the root gate RTL of commit bdea740 merged at 77551a4, unless a section names another. Placement was run at 77551a4, and the tree and global route at 2fd391a. Figures are the flow's, on estimated wires unless the line says otherwise. No detailed route, ECO or sign-off check has been run on these databases.

Placement
---------

Synthesis maps the four muxes onto one AND shared by groups 1 to 3, while group 0 reaches ``clk_core`` through its AO21 alone, so no cell could stand at four roots. ``flow/root_place.tcl`` rebuilds each mux as one AO22x2 and places each group's row of root cells (mux, select inverter, root gate, tied-high gates, the enable's registers and its driver) twice: at the channel mouth before the first global placement, then at the flops' centroid held to the channel and the band. The centroids of groups 1 to 3 lie 30 to 63 um west of their channels, because the shared units and the 963 flops that scan balancing moves sit in the western band, so every row is held at a channel edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Centroid (um)
     - Mux (um)
   * - 0
     - 1,702
     - 56.3, 91.6
     - 27.6, 91.0
   * - 1
     - 1,750
     - 118.4, 130.1
     - 87.9, 91.5
   * - 2
     - 1,751
     - 111.5, 116.3
     - 156.3, 91.5
   * - 3
     - 1,763
     - 158.7, 101.6
     - 222.0, 91.5

Scan balancing's six gate copies and its moved flops hang on the root gate outputs (``scan_balance_gate_0`` to ``_5`` on ``g_root[2]`` and ``g_root[3]``). Both constraint checks pass. Spare insertion stopped on a register that global placement left over index copy 2, out of reach of every row; it now leaves such a register to legalization and places 96 clusters (1,056 cells, 14.9 um at most from a register) where release 1.1 had 98.

The enables were then timed against release 1.2's latencies and the gates at the planned 380 ps (``make enable-timing-place``). The paths have had no timing repair yet, and three gates miss at SS:

::

   enable_timing: g_root\[1\].u_root_gate.u_icg/ENA setup -144.8 ps from u_update_engine.committed_pending$_SDFFE_PP0P_/QN
   enable_timing: g_root\[2\].u_root_gate.u_icg/ENA setup -94.9 ps from u_allocator.pop_valid$_SDFFE_PP0P_/QN
   enable_timing: FAIL, 3 negative enable slacks at SS in func

Gate 0 reaches -0.5 ps from ``u_reg_core.inject_arm[5]`` through five AND gates, and gate 3 +89.3 ps. The fast corner and shift mode pass. Before the merge the enables were tied high and the same check stopped with ``could not run, no setup path ends at g_root\[0\].u_root_gate.u_icg/ENA``.

Trees
-----

The tree builder's own trunk (4 buffers) is replaced by a pin buffer, one feed buffer, the split, two arms and a delay chain. The mean is set on the estimate to 735.9 ps, release 1.2's 653.3 ps times the estimate's ratio to extraction on release 1.1's routed database (720.2 against 639.4 ps on the same database). The group balance added one buffer at each of the roots of groups 0 and 1.

::

   clock_trunk: 4 delay buffers, pin buffer BUFx4_ASAP7_75t_L, mean arrival 736.4 ps against 735.9 ps
   cts_after: clk_core reaches the root muxes at 293.2 293.1 293.6 293.5 ps
   clock_balance: 16 delay buffers removed, 28 added; 517 port registers from -11.1 ps to +20.6 ps about a mean of 625.3 ps

Below the gates the tree builder still takes about 340 ps on the estimate, about what release 1.2's trees took below their muxes (300 ps extracted), so the trunk carries 293 ps to the muxes and the gates clock at 385 to 406 ps. The tied-high gates clock 140 to 215 ps after the root gates, since the builder matches the always-on registers to the gated ones with chains of delay buffers (seven on group 0's before the merge).

Before the merge one BUFx4 of the port centring drove its 12 registers at 67.5 ps at TT, and the centring now adds BUFx8, as the ECO does. With clusters of 16 sinks the trees below the muxes held 834 buffers (and 278 dummy loads) against release 1.1's 790 (and 247). Clusters of 24 (2fd391a) gave the figures below.

After the trees the enables pass in both modes at both corners: +7.3, +4.6, +5.2 and +9.2 ps at SS for gates 0 to 3. Gate 1's worst path starts at ``u_update_engine.order_tail[2]``, which scan balancing moved to group 3 under an ICGx1 copy and which clocks at 813.8 ps, 77 ps after the mean. The cases fail as they must: gate 1 moved 100 um east gives -119.7 ps at 4_cts, and gates at 150 ps at placement give -129.2 to -363.3 ps.

Global route
------------

Global routing has no overflow (10.84% of M1 to M7). After its repair the flow reads setup +0.48 ps (``u_label_cam.bank_search_offset[132]``) and hold +9.8 ps on the global route's wires. On those wires the clock reads:

::

   grt_after: clk_core mean arrival 757.4 ps at SS over 6966 registers
   grt_after: 517 port registers from -14.9 to +19.2 ps about the mean
   grt_after: clk_core reaches the root muxes at 303.2 303.2 303.7 303.2 ps

The enables pass on the routed database at +18.7, +14.6, +21.3 and +56.6 ps (SS, estimated wires).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (final, extracted)
     - Release 2.0 after the trees (estimated)
     - Target
   * - Mean ``clk_core`` arrival at SS
     - 653.3 ps (release 1.2's)
     - 736.6 ps, which is 653.9 ps by the estimate's ratio
     - within 10 ps of 653.3 ps
   * - Port registers from the mean, SS / TT / FF
     - 48.7 / 34.8 / 29.8 ps
     - 20.8 / 21.5 / 20.6 ps
     - at most 35 ps
   * - Arrival at the four muxes, SS
     - 336.1 to 375.7 ps at the mux outputs
     - 329.4 to 332.3 ps at the mux outputs, 293.1 to 293.6 ps at their inputs
     - within about 5 ps
   * - Root gates, SS
     - none
     - 385.0 to 406.1 ps
     - about 380 ps
   * - Clock buffers in the trunk
     - 10 (and 1 dummy load)
     - 9
     -
   * - Clock buffers below the trunk
     - 790 (and 247 dummy loads)
     - 699 (and 249 dummy loads)
     - fewer than release 1.1
   * - Worst clock pin slew, SS / TT
     - 79.2 / 51.0 ps (a macro pin)
     - 80.4 / 51.6 ps (a macro pin)
     - 60 ps at TT
   * - Worst enable setup, SS
     - none
     - +4.6 ps
     - at least 0

Release 1.1's figures are ``make clock-report`` on its final database with its parasitics, and agree with its sign-off (653.3 ps and 48.7 ps at SS). Its tree database read 720.2 ps and 76.3 ps on the estimate.

Enables with only the first-seeing registers direct
---------------------------------------------------

The placement misses came from the wide ORs of each group's own busy state, which were direct terms. At bea4cda only the registers that first see an event stay direct (stage 0 of the group's port, and for group 0 the update input register and the request synchronizer), and every busy term passes the register beside the gate, whose one-edge lag the hold-off covers (plan, *Root gate enables*). The locked bench passes on it (20 of 20, coverage 3 of 3, 8 cycles of lookup latency and 10.14 cycles a command), and each of the three enable faults fails it (signoff ``faults``, 3 of 3). Placement of that RTL with the trunk's flow (commit fd0c44b, 4 threads) and ``make enable-timing-place`` against release 1.2's final database gave:

::

   enable_timing: g_root\[0\].u_root_gate.u_icg/ENA setup +49.4 ps from u_reg_core.u_request_sync.stage2/QN
   enable_timing: g_root\[1\].u_root_gate.u_icg/ENA setup +286.3 ps from g_port[1].u_lookup_port.arrival$_SDFF_PP0_/QN
   enable_timing: g_root\[2\].u_root_gate.u_icg/ENA setup +296.7 ps from g_root[2].u_root_enable.u_reset_copy/QN
   enable_timing: g_root\[3\].u_root_gate.u_icg/ENA setup +311.8 ps from g_port[3].u_lookup_port.arrival$_SDFF_PP0_/QN
   enable_timing: PASS, every root gate enable met in both modes

Hold into ENA is +182.7 ps or more at FF, and shift mode passes by over 3 ns. The trees, global route and later stages have not been run on this RTL yet.

The merged design to global route
---------------------------------

Main at dfaf7eb (the enables above with the trunk's flow and release 1.2's pins) was taken to global route in a build of its own at 6 threads, followed by ``make enable-timing-place``, ``make enable-timing-cts ENABLE_CTS_STAGE=5_1_grt`` and ``make clock-report CLOCK_STAGE=5_1_grt``. Synthesis gives 48,671 cells, against 48,733 in the same report for release 1.2's patched copy. The root gates add 18 ICGx1 cells, 24 flops and 4 reset copies, and ABC's mapping of the rest moves by more than that in both directions. The enables pass in both modes at both corners, at placement against release 1.2's latencies and after the trees on the global route's wires:

::

   enable_timing: g_root\[0\].u_root_gate.u_icg/ENA setup +140.3 ps from u_reg_core.u_request_sync.stage2/QN   (placement, SS)
   enable_timing: g_root\[0\].u_root_gate.u_icg/ENA setup +74.5 ps from u_reg_core.u_request_sync.stage2/QN    (global route, SS)
   enable_timing: PASS, every root gate enable met in both modes

.. list-table::
   :header-rows: 1

   * - Item (global route, estimated wires)
     - SS
     - TT
     - FF
   * - Mean ``clk_core`` arrival
     - 735.7 ps
     - 541.3 ps
     - 430.2 ps
   * - Port registers from the mean
     - 21.3 ps
     - 23.9 ps
     - 24.7 ps
   * - Muxes reached (input)
     - 270.2 to 270.9 ps
     - 201.1 to 201.7 ps
     - 160.6 to 161.2 ps
   * - Root gates clocked
     - 363.1 to 409.2 ps
     - 267.4 to 301.9 ps
     - 212.0 to 239.8 ps
   * - Worst clock pin slew
     - 94.9 ps
     - 76.1 ps
     - 67.9 ps
   * - Worst setup and hold (one corner a session)
     - -13.1 / +17.5 ps
     - +109.1 / +13.5 ps
     - +165.2 / +7.4 ps

The trunk has 8 buffers and the trees below the muxes 686 (and 246 dummy loads), against release 1.1's 790 (and 247). Global routing has no overflow. Two figures miss. The worst clock pin slew, 76.1 ps at TT against 60 ps, is at ``u_label_cam.g_search[0].pending``, a CAM flag that sat on the ungated root up to release 1.2 and now hangs on root gate 0's output, where the slew repair did not reach it. Spare insertion places 101 clusters (1,111 cells) where release 1.1 had 98, because the registers moved with the roots. Setup at SS in the single-corner session reads -13.1 ps on estimated wires, against +0.48 ps in the flow's own two-corner session of the earlier RTL, and was not traced.

A trial with the stock trees
----------------------------

To see the idle power of the root gates early, the root gate RTL of bdea740 was taken to GDS with the flow of main before the trunk (root rows of 177529f, the tree builder's own trunk, no ECO, 6 threads). ``make idle-power`` on that database gives 1.899 mW idle in both states against 19.33 mW at full load, 9.83%. Half the idle power (0.99 mW) is the builder's tree between the pin and the gates, and the always-on copies and their registers take most of the rest. The full-load power is 1.67 mW over release 1.1's, because the builder's trees reach the registers at about 850 ps. The trial says nothing about the trunk, which carries the delay in nine buffers, and it is not a candidate for release.

Not checked
-----------

- The mean on extracted wires is a prediction. The placement estimate's ratio gives 653.9 ps, and the global route's wires, by release 1.1's ratio on them (726.4 against 639.4 ps), give 666.7 ps, outside the 10 ps. The delay chain must be trimmed again on the extracted wires, which the ECO's clock session does not do yet.
- With the first enables, the enables meet after the trees by 4.6 to 9.2 ps only, and the placement check fails. The next section gives the enables as merged.
- The roots stand up to 63 um from their groups' centroids, because the centroids of groups 1 to 3 lie outside their channels.
- Detailed routing, the ECO, sign-off, idle power and the shift-mode clock slew were not run on the trunk's databases. The ECO's buffer on a slow root mux input goes to the middle of its wire from 6416409, which these runs do not reach.
- Spare insertion places 96 clusters (1,056 cells), where release 1.1 had 98.
- The single-corner report sessions read setup -6.9 ps at SS on the tree database and -6.3 ps after global route, against the flow's +0.18 and +0.48 ps in its two-corner sessions. The paths behind the difference were not traced.
