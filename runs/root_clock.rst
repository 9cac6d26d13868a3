Root gates and the clock trunk
==============================

Release 2.0 puts a clock gate below each group root mux and carries ``clk_core`` to the four muxes on one trunk. This record follows the physical side from placement to global route: where the roots went, the trunk and the trees below it, and the timing of the root gate enables. Every run was made at 8 threads in one build folder from the first root gate RTL (commit bdea740) merged at 77551a4, unless a section names another. The final placement was made at 8202caf and the final tree and global route at 1d406f2. Figures are the flow's, on estimated wires unless a line says otherwise. No detailed route, ECO or sign-off check has been run on these databases.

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

Enables with only the first-seeing registers direct
---------------------------------------------------

The placement misses came from the wide ORs of each group's own busy state, which were direct terms. At bea4cda only the registers that first see an event stay direct (stage 0 of the group's port, and for group 0 the update input register and the request synchronizer), and every busy term passes the register beside the gate, whose one-edge lag the hold-off covers (plan, *Root gate enables*). The locked bench passes on it (20 of 20, coverage 3 of 3, 8 cycles of lookup latency and 10.14 cycles a command), and each of the three enable faults fails it (signoff ``faults``, 3 of 3). Placement of that RTL with the trunk's flow of 2fd391a (a trial merge of the two, 4 threads) and ``make enable-timing-place`` against release 1.2's final database gave:

::

   enable_timing: g_root\[0\].u_root_gate.u_icg/ENA setup +49.4 ps from u_reg_core.u_request_sync.stage2/QN
   enable_timing: g_root\[1\].u_root_gate.u_icg/ENA setup +286.3 ps from g_port[1].u_lookup_port.arrival$_SDFF_PP0_/QN
   enable_timing: g_root\[2\].u_root_gate.u_icg/ENA setup +296.7 ps from g_root[2].u_root_enable.u_reset_copy/QN
   enable_timing: g_root\[3\].u_root_gate.u_icg/ENA setup +311.8 ps from g_port[3].u_lookup_port.arrival$_SDFF_PP0_/QN
   enable_timing: PASS, every root gate enable met in both modes

Hold into ENA is +182.7 ps or more at FF, and shift mode passes by over 3 ns. The trees, global route and later stages have not been run on this RTL yet.

The merged design to global route
---------------------------------

Main at dfaf7eb (the enables above with the trunk's flow and release 1.2's pins) was taken to global route in a build of its own at 6 threads, followed by ``make enable-timing-place``, ``make enable-timing-cts ENABLE_CTS_STAGE=5_1_grt`` and ``make clock-report CLOCK_STAGE=5_1_grt``. Synthesis gives 48,671 cells, against 48,733 in the same report for release 1.2's patched copy. The root gates add 18 ICGx1 cells, 24 flops and 4 reset copies, and ABC's mapping of the rest moves by more than that in both directions. The enables pass in both modes at both corners, at placement against release 1.2's latencies and after the trees on the global-routed database, whose wires the check estimates from placement:

::

   enable_timing: g_root\[0\].u_root_gate.u_icg/ENA setup +140.3 ps from u_reg_core.u_request_sync.stage2/QN   (placement, SS)
   enable_timing: g_root\[0\].u_root_gate.u_icg/ENA setup +74.5 ps from u_reg_core.u_request_sync.stage2/QN    (global route database, wires estimated from placement, SS)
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

The trunk has 8 buffers and the trees below the muxes 686 (and 246 dummy loads), against release 1.1's 790 (and 247). Global routing has no overflow. Two figures miss. The worst clock pin slew, 76.1 ps at TT against 60 ps, is at ``u_label_cam.g_search[0].pending``, a CAM flag of group 0 that scan balancing had moved alone onto root gate 2's output (below), where the slew repair, which leaves a net's single sink, did not reach it. Spare insertion places 101 clusters (1,111 cells) where release 1.1 had 98, because the registers moved with the roots. Setup at SS in the single-corner session reads -13.1 ps on estimated wires, against +0.48 ps in the flow's own two-corner session of the earlier RTL, and was not traced.

The same build was then routed to GDS without the ECO (detailed route 47 minutes at 8 threads) and ``make idle-power`` was run on it. The enabled idle window simulated, but in the next window the testbench's write of ``CONTROL`` that disables the slice got no acknowledge (``power_tb: FAIL no acknowledge for register 000``), so the check could not run. The RTL bench makes register accesses with every gate closed and passes, and the stock-tree trial of the first enables ran both windows on its netlist.

The cause lies in scan balancing, not in the RTL. Scan insertion moved 963 flops from groups 0 and 1 to groups 2 and 3 and hung them on the receiving root gates, as design review row 29 had it, so a moved flop clocked only while the receiving group was busy, whatever its own group did. Comparing each flop's root gate in the floorplan and placed databases of dfaf7eb shows that the 13 flops taken from group 0 were the hold-off counter, ``remote_seen`` and reset copy of ``g_root[0].u_root_enable``, the five copies of ``u_core_reset_sync``, all always-on, and the CAM flag ``u_label_cam.g_search[0].pending``, all moved below ``g_root[2].u_root_gate``. The last is the clock pin whose slew read 76.1 ps, alone on root gate 2's net far from its gate. Which of them stalled the write was not traced cycle by cycle. In the stock-tree trial the moved flops hung on the muxes, which clock at idle, and it ran. The fix (0c0391e, design review row 30) copies the donor's root gate onto the receiving mux and hangs the moved flops there, and never moves an always-on flop. The floorplan and scan check gained the item ``clock enables``, which compares every flop's gate enables in the placed database with the floorplan database's. On dfaf7eb's placed database it fails with 963 of 6,838 flops differing, the first of them ``g_root[0].u_root_enable.hold[0]``, gated by root enable 2's driver where synthesis gave it a tied-high gate.

Scan balancing on the donors' enables, to global route
-------------------------------------------------------

With each moved flop below a copy of its own root gate, the first try (33ef92f) gave group 0's 13 surplus flops straight to group 2. Its root gate copy, in group 2's row, took root enable 0 across 130 um, and at placement it missed by 129.4 ps at SS, while the extra load took ``g_root[0]`` itself to -13.6 ps. Two causes showed in the paths. The copy's enable crossed the die from the request synchronizer's cone, and that cone's AND3 had been placed 60 um east of the row, since the enable cells were left free in the first global placement. At abb20c6 the moves relay through the neighbouring group (group 0 gives 13 flops to group 1, which gives 324 to group 2 and 639 to group 3: 976 moved, three root gate copies ``scan_balance_root_gate_0_1``, ``_1_2`` and ``_1_3``, three branch copies), and the root rows keep the enable cells fixed through the first global placement. The build (8 threads, its own folder; the trunk trim of 590fbe0 changes only the ECO) gives:

- Floorplan and scan check: every item passes, ``clock enables`` with none of 6,838 flops differing, and the case ``moved_flop_gate`` fails it.
- Enables at placement against release 1.2's latencies, SS func: ``g_root[0]`` +58.9 ps from ``u_reg_core.u_request_sync.stage2``, ``scan_balance_root_gate_0_1`` +45.5 ps from the same, ``_1_2`` +200.3 ps, ``_1_3`` +184.4 ps, ``g_root[1]`` to ``[3]`` +236.8 ps or more. Hold at FF is +183.0 ps or more; shift mode passes at both corners.
- Spare insertion places 101 clusters (1,111 cells), as on dfaf7eb; the plan asks for about 100, and release 1.1 had 98.
- Global route: no overflow; the flow's repair ends at +0.58 ps of setup in its two-corner session.

.. list-table::
   :header-rows: 1

   * - Item (global route database, wires estimated from placement)
     - SS
     - TT
     - FF
   * - Mean ``clk_core`` arrival
     - 736.3 ps
     - 541.4 ps
     - 430.3 ps
   * - Port registers from the mean
     - -10.6 to +36.6 ps
     - -11.8 to +34.7 ps
     - -11.5 to +33.0 ps
   * - Muxes reached (input)
     - 279.8 to 280.3 ps
     - 207.6 to 208.1 ps
     - 165.5 to 166.0 ps
   * - Root gates clocked
     - 381.8 to 422.7 ps
     - 279.9 to 311.2 ps
     - 221.2 to 246.8 ps
   * - Worst clock pin slew
     - 80.5 ps
     - 51.6 ps
     - 44.1 ps
   * - Worst setup and hold (one corner a session)
     - -7.1 / +21.0 ps
     - +115.2 / +10.6 ps
     - +173.8 / +4.5 ps

The trunk has 9 buffers and the trees below the muxes 709 (and 250 dummy loads), against release 1.1's 790 (and 247). The worst clock slew at TT is 51.6 ps, at ``u_retire_ram``'s clock pin; the CAM flag's 76.1 ps is gone with its move. The latest port register is ``g_port[3].u_lookup_port.result_entry[29]``, 36.6 ps after the mean at SS, below root gate 3, a repair buffer on its wire, the index MBIST tree's first buffer (76 ps into 15 fF) and the lookup port's branch gate. The ECO's clock session brings the port registers to the mean again on the extracted wires. On the global route's own wires (``flow/grt_after.tcl``) the mean reads 757.7 ps and the port registers -16.9 to +45.7 ps.

Idle power of the fixed scan balancing
--------------------------------------

The build above was routed to GDS (detailed route 46 minutes at 8 threads, no violation) and ``make idle-power`` run on its base database, before the ECO. Both idle windows simulate now: the register writes that enable and disable the slice are acknowledged with every gate closed, so the gate-level miss of dfaf7eb is gone. The check fails on its limits:

.. list-table::
   :header-rows: 1

   * - Database (TT, 2,000 cycles)
     - Idle, enabled and disabled
     - Full load
     - Idle share
   * - Base ``6_final.odb``, extracted
     - 1.4235 mW
     - 17.915 mW
     - 7.95%
   * - Global route database, estimated wires
     - 1.4371 mW
     - 18.041 mW
     - 7.97%
   * - After the ECO's clock session (its SPEF, extracted before its edits)
     - 1.2529 mW
     - 17.468 mW
     - 7.17%
   * - The same, delay buffers swapped to BUFx2 (what-if, no timing)
     - 1.2085 mW
     - 17.341 mW
     - 6.97%
   * - The same, also centring buffers to BUFx2 and always-on tree buffers to BUFx4 (what-if, base SPEF, no timing)
     - 0.9212 mW
     - 16.921 mW
     - 5.44%

After the clock session the idle slice draws 0.283 mW in the ungated part of the trees (43 delay buffers ahead of the always-on gates 0.099 mW, the trunk, muxes and root buffers the rest), 0.282 mW in the update front end (26 buffers that centre its always-on port registers, 0.111 mW, and the registers' own clock pins, 0.083 mW), 0.248 mW in the lookup ports' stage 0, and 0.282 mW in the trees below the always-on gate copies. The gated trees draw nothing at idle. The idle floor is thus the always-on branch: registers that are port registers and must clock within 35 ps of the 653 ps mean, fed through about 370 ps of buffers below the mux. Its cells are the tree builder's BUFx12 and the centring step's BUFx8. The second what-if, which swaps them without timing, reaches 5.44%, so sizing the always-on branch for power is the next attempt, with the port registers held within 35 ps; what remains beyond it is mostly the registers' own clock pins. The global route estimate agrees with extraction within 0.02 points, so such changes can be judged there.

The ECO on the fixed scan balancing
-----------------------------------

abb20c6's routed base went into ``make flow-eco`` at 267d1e4, the commit that fixed the first try's crash (at 590fbe0 the trunk trim left routed wires that ended on removed buffers, and the extractor of the next session stopped on them). The clock session downsized 144 delay buffers to BUFx4, brought the port registers to -11.9 to +33.9 ps about the mean, and trimmed the trunk from 685.5 to 649.9 ps on the extracted wires (two delay buffers out, the last two BUFx2 and BUFx4). Each functional session reports its input on extracted wires before it repairs:

.. list-table::
   :header-rows: 1

   * - Session input (extracted)
     - Setup SS
     - Hold SS
     - Hold FF
   * - Routed base
     - -73.5 ps
     - -31.6 ps
     - -38.6 ps
   * - Round 1's route
     - -29.6 ps
     - +3.4 ps
     - -11.6 ps
   * - Round 2's route
     - +10.6 ps
     - -7.1 ps
     - -21.9 ps

Hold in shift mode read -64.2 ps at SS on the base and -18.5 ps at FF after round 2's route. After the third round and the threshold voltage session, the ECO's closing sessions read, on the final database's extracted wires: func setup +19.8 ps at SS, hold +23.0 ps at SS and +1.9 ps at FF; shift hold +24.9 ps at SS and +1.9 ps at FF (``shift_clk2``). The final database (variant ``eco``, MD5 ``b21000f497a0f3d7e8f4c3ed0a1ab2a6``) gives, with ``make clock-report`` on its SPEF, one corner a session:

.. list-table::
   :header-rows: 1

   * - Item (final database, extracted)
     - SS
     - TT
     - FF
   * - Mean ``clk_core`` arrival
     - 653.1 ps
     - 479.0 ps
     - 380.7 ps
   * - Port registers from the mean
     - -11.2 to +29.6 ps
     - -7.4 to +17.5 ps
     - -7.5 to +15.8 ps
   * - Muxes reached (input)
     - 215.1 to 217.4 ps
     - 158.6 to 160.6 ps
     - 126.5 to 128.3 ps
   * - Worst clock pin slew
     - 79.9 ps
     - 51.3 ps
     - 46.8 ps
   * - Worst setup and hold
     - +18.9 / +22.4 ps
     - +132.4 / +15.6 ps
     - +183.6 / +1.9 ps

The trunk has 7 buffers and the trees below the muxes 734 (and 250 dummy loads), against release 1.1's 790. The mean is within 0.2 ps of release 1.2's 653.3 ps, and the port registers are within 35 ps at every corner. Setup misses the +20 ps target by 1.1 ps and hold at FF the +5 ps target by 3.1 ps. ``make idle-power`` on the final database reads 7.13% in both idle states (1.2482 mW against 17.514 mW at full load, which is 0.147 mW below release 1.1's). No sign-off run has been made on this database.

The always-on branch sized for power, to global route
-----------------------------------------------------

The second attempt at the idle target (f7abd31) changes the tree step only. After the tree builder and the slew repair, ``flow/clock_slew.tcl`` downsizes each tree buffer below the four tied-high root gate copies, leaves first, to the smallest of BUFx2, BUFx3, BUFx4 and BUFx6f that keeps every clock pin below it under the 55 ps slew limit at SS on the estimate, and makes the tree builder's delay buffers ahead of those copies BUFx2. The port register centring, in the tree step and in the ECO's clock session, now adds BUFx4 cells in place of BUFx8 (``CLOCK_CENTRE_BUFFER``). The balancing and centring that follow restore the latencies. On abb20c6's placement, taken through the trees and global route in a build of its own at 4 threads:

- 67 always-on tree buffers downsized and 38 delay buffers made BUFx2; 9 trunk buffers and 713 below the muxes;
- no overflow; the flow's repair ends at +0.48 ps of setup;
- port registers from -11.8 to +36.5 ps at SS, -19.3 to +34.8 ps at TT and -24.9 to +33.3 ps at FF about the mean, on estimated wires;
- ``make idle-power`` on the global route database with estimated wires: 0.9711 mW idle in both states against 17.566 mW at full load, **5.53%**, against 7.97% for the first attempt's database at the same stage.

What is left at idle is the ungated part of the trees (0.346 mW, of which 0.149 mW is 50 delay buffers above the gates: the 38 made BUFx2 and 12 still BUFx12, which the attempt's walk from the always-on copies did not reach), the always-on registers' own clock pins (about 0.2 mW) and the always-on trees (about 0.3 mW). At aef66e3 every delay buffer whose clock comes from a root mux through buffers alone is made BUFx2, which adds the 15 ahead of the three root gate copies (52 in all). The same build from the same placement then gives 708 buffers below the muxes, no overflow, +0.31 ps at the end of the flow's repair, port registers from -11.2 to +38.5 ps at SS, -17.8 to +36.5 ps at TT and -23.6 to +34.9 ps at FF on estimated wires, and **5.08%** idle in both states (0.8877 of 17.458 mW). The latest port registers are port 3's result registers on a gated tree, as in the first attempt, and the ECO's clock session must bring them within 35 ps. Neither version of this attempt has been routed.

The second attempt through the ECO
----------------------------------

Main at f434aff, whose flow is aef66e3's, was built to GDS in a folder of its own at 8 threads (``make flow-final``, 5,418 s in all). Its global route repeats the 4-thread build's figures above to the tenth of a picosecond: on the global route's wires the mean reads 757.4 ps and the port registers -14.9 to +40.6 ps. Detailed route took 48 minutes and left no violation.

``make enable-timing-place`` gives abb20c6's figures, since the placement is the same. After the trees (``make enable-timing-cts``, on the built trees) every enable passes in both modes at both corners: +76.2 ps at worst at SS in func mode, into ``g_root[0]`` from the request synchronizer, and hold +194.9 ps or more at FF.

``make clock-report`` on the routed base with its extracted wires, one corner a session:

.. list-table::
   :header-rows: 1

   * - Item (routed base, extracted)
     - SS
     - TT
     - FF
   * - Mean ``clk_core`` arrival
     - 680.0 ps
     - 501.1 ps
     - 399.6 ps
   * - Port registers from the mean
     - -5.8 to +34.9 ps
     - -13.8 to +21.9 ps
     - -20.4 to +19.0 ps
   * - Worst clock pin slew
     - 80.0 ps
     - 51.3 ps
     - 40.9 ps
   * - Worst setup and hold
     - -1.6 / -8.1 ps
     - +124.9 / +0.7 ps
     - +178.4 / -2.4 ps

The trunk has 9 buffers and the trees below the muxes 708 (and 250 dummy loads). ``make idle-power`` on the routed base reads **5.06%** in both states (0.8764 of 17.326 mW). Of its 0.260 mW in the ungated part of the trees, the tree builder's 18 buffers between the root muxes and the gates, all BUFx12, draw 0.095 mW and the 50 delay buffers there, already BUFx2, 0.070 mW.

ECO changes
~~~~~~~~~~~

Three faults of the first attempt's ECO were traced on abb20c6's databases before this one was run.

- The threshold voltage session passed its slack limit to ``find_timing_paths`` in seconds, which reads ps, so it found only failing paths: it made one swap for hold and none for setup. With the limit in ps (89b640c) the same session on abb20c6's third-round database swaps 2 cells faster and takes setup at SS from +19.8 to +24.8 ps. The worst hold at FF, +1.9 ps, stays: it is a scan hop (``u_label_cam.bank_search_offset[75]`` to ``g_bank[2].u_bank.entry_installed[81]``, SI) with no cell between the flops, whose two clock branches the third round's route had moved. The session now swaps setup paths below +22 ps and hold paths below +7 ps, and the third round repairs hold to +22 ps in place of +10, since its route moved the worst hold at FF from the repair's +10 ps to -6.4 ps.
- The centring hangs BUFx4 cells on early always-on port registers, which clock at idle. After the clock session on abb20c6's database the 26 that centred the front end's always-on registers drew 0.111 mW. The clock session now sizes the centring buffers below the always-on copies for power after the centring, on the extracted wires (on abb20c6: 24 downsized, port registers -12.0/+33.8 ps before and -11.3/+33.8 ps after).
- The clock session downsized every BUFx12 delay buffer to BUFx4, which was the first attempt's idle fix. On this base the delay buffers ahead of the gates are BUFx2 already (the routed base's idle breakdown charges 0.015 mW to the delay buffers below the always-on copies and 0.0006 mW to those below the root gates), so downsizing the 94 BUFx12 ones saves little at idle, and the first run of the ECO at 89b640c showed what it costs: the centring's first pass read the latest port register at +51.8 ps, and the centring ended at -13.0/+36.9 ps, outside 35 ps. That run was stopped in its first round. At 3705a11 the clock session keeps the delay chains and sizes the buffers between the root muxes and the gates instead, each from the gates up to the smallest kind that keeps its pins under the 55 ps slew limit at SS on the extracted wires, and the trunk trim stops within 8 ps of 653.3 ps (with 4 ps it had overshot to 634.5 ps with a second buffer out, 638.7 ps after sizing the last two).

On this base the clock session at 3705a11 downsizes 16 of the 63 buffers between the muxes and the gates, removes 5 delay buffers above late port registers and adds 21 at early leaves, downsizes 20 centring buffers on the always-on branches, and leaves the port registers at -12.9 to +25.4 ps about the mean at SS. The trim takes one trunk delay buffer out and sizes the last two, for a mean of 651.9 ps on the extracted wires. ``make idle-power`` on the session's database, with the base's parasitics (the 21 new nets have none), reads 4.70% (0.8112 of 17.274 mW), against 5.06% for the base.

The ECO at 3705a11 then ran on this base in the same folder (``make flow-eco``, 8 threads). Each functional session reports its input on the extracted wires before it repairs:

.. list-table::
   :header-rows: 1

   * - Session input (extracted)
     - Setup SS
     - Hold SS
     - Hold FF
   * - Routed base
     - -1.6 ps
     - -8.1 ps
     - -2.4 ps
   * - After the clock session
     - -19.2 ps
     - +10.6 ps
     - -14.2 ps
   * - Round 1's route
     - -79.4 ps
     - -21.7 ps
     - -6.9 ps
   * - Round 2's route
     - +9.3 ps
     - +3.5 ps
     - -15.5 ps

Shift hold read -19.5 ps at FF on the base and -8.1 ps at FF after round 2's route (``shift_clk0``). With its 22 ps hold margin the third round inserted 3,871 cells in its shift session and 1,290 hold buffers in its functional one (5,170 cells in all, against 153 in the first attempt's third round), which left hold at +22.0 ps in both sessions on their estimate. Its route along the kept guides ended with no violation. The threshold voltage session then swapped 48 cells faster, which took setup at SS from +13.5 to +24.3 ps and hold at FF from +9.4 to +7.3 ps, above its 7 ps floor, and none slower. ``make flow-eco`` took 3 hours 43 minutes in all. The final database (variant ``eco``, MD5 ``451e7b921b79eae8139ff491090648c2``, netlist ``e5904341f54732c14a8fa0eae929419a``) gives, with ``make clock-report`` on its SPEF, one corner a session:

.. list-table::
   :header-rows: 1

   * - Item (final database, extracted)
     - SS
     - TT
     - FF
   * - Mean ``clk_core`` arrival
     - 656.8 ps
     - 482.4 ps
     - 382.9 ps
   * - Port registers from the mean
     - -17.7 to +28.2 ps
     - -19.7 to +26.6 ps
     - -25.0 to +24.5 ps
   * - Worst clock pin slew
     - 80.2 ps
     - 64.3 ps
     - 63.1 ps
   * - Worst setup and hold
     - +25.2 / +26.3 ps
     - +121.3 / +17.0 ps
     - +173.9 / +7.3 ps

The trunk has 8 buffers and the trees below the muxes 724 (and 250 dummy loads), against release 1.1's 790. The mean is 3.5 ps over release 1.2's, every port register is within 35 ps at every corner, setup at SS meets +20 ps and hold at FF +5 ps. The ECO's closing sessions agree: func setup +24.3 ps at SS, hold +26.3 ps at SS and +7.3 ps at FF; shift hold +26.3 ps at SS and +9.4 ps at FF.

Two sign-off limits fail on this database, and neither was there on the routed base:

- Clock slew at TT reads 64.3 ps, against 60 ps, at ``g_root[0].u_root_enable.hold[0]`` and the other always-on registers of root enable 0. Their leaf net (``clknet_1_0__leaf_g_root[0].u_always_branch_gate.gated_clock``, 8 registers and a slew buffer over 38 by 25 um) is driven by a BUFx12 whose own input comes from a BUFx4, the size that the always-on sizing after the trees chose on estimated wires. The routed base read 51.3 ps at worst at TT. The ECO's slew step upsizes only the leaf driver, which is already BUFx12, so it left the pin. Which route moved it was not traced.
- The sessions after round 2's route, in both modes, report max slew of 415 to 431 ps, against 320 ps, at the SE pins of 14 clock gates (``u_update_frontend.u_clock_gate``, ``g_root[0].u_root_gate`` and others). The one probed, ``u_update_frontend.u_clock_gate``, hangs on ``net6997``, a BUFx3 placement buffer driving 15 pins over 92 by 89 um, which carries the clock gates' test enable and first read over the limit after round 2's new global route. The slew repair of round 3's functional session left it as it was, and why was not traced.

``make idle-power`` on the final database reads **4.61%** in both idle states (0.8045 mW against 17.436 mW at full load, which is 0.226 mW below release 1.1's), within the 5% limit.

``signoff run`` on the final database (8 threads, from the build's own checkout, so ``lock`` compared nothing) printed ``SIGNOFF FAIL cunner_ilm: 28 passed; failed: clocks, electrical, record; not applicable: lock, antenna, levels``. It passed ``placement``, ``size``, ``structure``, ``grid``, ``design``, ``frozen`` (pins and outline against release 1.2), ``lvs``, ``drc``, ``routing``, ``parasitics``, ``slack`` (33 of 33), ``corners``, ``equiv``, ``rtl``, ``crossings``, ``constrained``, ``exceptions``, ``sdc``, ``macros``, ``ir``, ``power``, ``bench``, ``coverage``, ``mutants``, ``gatesim`` (24 of 24), ``goals`` (4 of 4) and ``faults`` (3 of 3, each enable fault fails the bench). It failed ``electrical`` on the test enable net above (0.4308 ns at SS in both modes, 14 pins) and ``clocks`` on the clock slew above (64.255 ps at TT in both modes, 7 of 7,042 pins; its other 20 items, the mean and port spread among them, passed). ``record`` fails because the figures differ from the recorded release's, as it does for any new database before ``--record``.

The ECO at 1f5dbeb answers both misses in every functional session. It splits the slow loads of any signal net that ``repair_design`` leaves above 288 ps (320 ps less the 10% margin) onto a buffer at their centre, or halfway along the wire for a single load, once on the extracted wires after ``repair_design`` and once more after the last repair on estimated wires. ``repair_design`` skips nets that are constant under the mode's case analysis, which the test enable and scan enable nets are in both modes. The clock slew step upsizes the buffer ahead of a BUFx12 leaf driver that is above the limit, and now also takes BUFx2, BUFx3 and BUFx6f drivers one step up. Both were tried on the tree database of 6a647d9's build with estimated wires, where the split found 219 nets above 200 ps.

The third attempt through the ECO
---------------------------------

The machine was replaced, so main at 6a647d9 was built to GDS again in a folder of its own at 8 threads (``make flow-final``, 1 hour 58 minutes beside CI). Detailed route left no violation (``6_final.odb`` MD5 ``076020fd28dcd23d318400cf52f6c909``). The ECO at 2e7fd09, which holds 1f5dbeb's slew fixes, then ran on it (``make flow-eco``, 3 hours 14 minutes). Its sessions made these changes:

.. list-table::
   :header-rows: 1

   * - Session
     - Nets split for slew (extracted, then estimated)
     - Clock drivers upsized
     - Cells added
   * - Round 1, func
     - 41, then 2
     - 0
     - 566
   * - Round 2, func
     - 13, then 0
     - 2 (3 pins below a BUFx12 leaf)
     - 247
   * - Round 3, shift and func
     - 0, then 0
     - 1
     - 3,827 and 5,021

Round 3's functional session read setup +3.9 ps at SS and hold -21.7 ps at SS and -3.2 ps at FF on round 2's wires. After its route the threshold voltage session read setup +15.4 ps at SS, hold -13.0 ps at SS and +0.6 ps at FF, and swapped 33 cells faster and 7 slower, for +22.7 ps, +9.5 ps and +7.3 ps. The closing sessions agree, with shift hold +9.5 ps at SS and +7.3 ps at FF. The final database is variant ``eco``, MD5 ``91c048f62203c830bd0007986e34ed74``, netlist ``9a3b4ea2a96c9b5e3e81251b9f1770f9``. ``make clock-report`` on its SPEF, one corner a session, gives:

.. list-table::
   :header-rows: 1

   * - Item (final database, extracted)
     - SS
     - TT
     - FF
   * - Mean ``clk_core`` arrival
     - 654.7 ps
     - 480.5 ps
     - 381.2 ps
   * - Port registers from the mean
     - -22.1 to +29.9 ps
     - -24.7 to +21.2 ps
     - -27.6 to +17.8 ps
   * - Worst clock pin slew
     - 79.8 ps
     - 51.2 ps
     - 44.8 ps
   * - Worst setup and hold
     - +20.8 / +9.5 ps
     - +121.2 / +7.1 ps
     - +174.2 / +7.3 ps

The trunk has 8 buffers and the trees below the muxes 722 (and 250 dummy loads), against release 1.1's 790. The mean is 1.7 ps over release 1.2's, and every port register is within 35 ps at every corner. The worst clock slew at TT is back at 51.2 ps, on ``u_retire_ram``'s clock pin. Root enable 0's always-on registers read 44.8 ps at FF and are no longer the worst at TT.

``signoff run`` on this database (8 threads, from the build's checkout at 2e7fd09) passed ``electrical`` (13 of 13) and ``clocks`` (22 of 22), the two checks that the second attempt failed, as well as ``slack`` (33 of 33), ``lvs``, ``routing``, ``placement``, ``bench``, ``coverage``, ``constrained``, ``corners``, ``sdc``, ``exceptions`` and ``macros``. It failed ``parasitics`` on 53 nets with no or partial parasitics, and ``rtl``, ``structure``, ``crossings``, ``equiv``, ``frozen``, ``power``, ``ir`` and ``gatesim`` could not run, because Yosys refuses the written netlist. Each of the 53 nets has the name of the buffer that split it, since ``insert_buffer`` appends one number to the buffer's name and the net's, and 2e7fd09 gave both the same base. The SPEF reader then takes the nets' nodes for pins of the buffers (STA-1652), and ``make idle-power``'s Verilator build fails on the same names. The run was stopped once that was clear. From ddf9adb the split names each net apart from its buffer, by session.

To judge the rest of the database, a probe copy renames the 53 nets (names only, with the SPEF extracted again as the ECO does), in a folder outside the build. Its results are below.

``make idle-power`` on the renamed copy with its SPEF reads **4.62%** in both idle states (0.8042 mW against 17.405 mW at full load, which is 0.257 mW below release 1.1's), within the 5% limit. The largest idle items are the trunk and root branches (``clock_root``, 0.179 mW) and the update front end's always-on registers and their clock (0.084 and 0.080 mW).

``signoff run`` on the renamed copy (8 threads) passed ``parasitics``, ``electrical``, ``slack`` (33 of 33), ``clocks``, ``frozen``, ``lvs``, ``drc``, ``rtl``, ``equiv``, ``structure``, ``crossings``, ``gatesim`` (24 of 24), ``power``, ``ir``, ``bench``, ``coverage``, ``mutants`` and ``goals``, and failed ``routing`` with about 12,000 markers in each of its nine tiles (corner spacing on M2 to M5 above all), where the original database had passed ``routing`` with tens of markers a tile. The copy was written by ``write_db`` in the session that renamed the nets and extracted its SPEF, so its stored wires differ from the original's in a way that was not traced. Its idle figure comes from the SPEF extracted before the write, on the original wires. Every check that reads the copy's wires (``routing``, ``parasitics``, ``slack``, ``ir``) therefore speaks for the copy alone, and none of these results signs off the database. A database from the ECO at ddf9adb or later needs none of this.

A trial with the stock trees
----------------------------

To see the idle power of the root gates early, the root gate RTL of bdea740 was taken to GDS with the flow of main before the trunk (root rows of 177529f, the tree builder's own trunk, no ECO, 6 threads). ``make idle-power`` on that database gives 1.899 mW idle in both states against 19.33 mW at full load, 9.83%. Half the idle power (0.99 mW) is the builder's tree between the pin and the gates, and the always-on copies and their registers take most of the rest. The full-load power is 1.67 mW over release 1.1's, because the builder's trees reach the registers at about 850 ps. The trial says nothing about the trunk, which carries the delay in nine buffers, and it is not a candidate for release.

Not checked
-----------

- For run E's databases the mean on extracted wires is a prediction. The placement estimate's ratio gives 652.2 ps, and the global route's wires, by release 1.1's ratio on them (726.4 against 639.4 ps), give 664.1 ps, outside the 10 ps. Since 590fbe0 the ECO's clock session trims the trunk on the extracted wires (sections above).
- With the first RTL the enables close only at global route and by 1.2 ps at best, and the placement check fails before repair. The binding paths are the update engine's and the allocator's busy terms, five to seven gates deep. The merged design's enables, above, do not have this problem.
- The roots stand up to 63 um east or west of their groups' centroids, because the centroids lie outside the channels.
- The single-corner report session reads setup -15.2 ps at SS on the tree database, against the flow's -14.7 ps at the engine's branch gate enable before global route. The paths behind it were not traced.
- Detailed routing, the ECO, sign-off, idle power and the shift-mode clock slew were not run on the trunk's databases. The ECO's buffer on a slow root mux input goes to the middle of its wire from 6416409, which these runs do not reach.
- Spare insertion places 102 clusters in run E and 101 in the merged design, where release 1.1 had 98.
