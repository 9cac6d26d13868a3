Spare cells and the new closure (run H)
=======================================

Run H is the first run of release 1.1: the RTL, bench and constraints of release 1.0 with 98 spare clusters placed ahead of detailed placement, and with scan balancing's clock gate copies placed at their enable's driver. It is ``make flow-eco`` in a fresh clone of main at commit e15f9ec, on an empty build folder at 8 threads.

The first attempt stopped at detailed placement:

::

   Error: detail_place.tcl, 5 can't read "block": no such variable

ORFS sources a hook inside a procedure, and the insertion's procedures read names that were not declared global. Commit 96c5e55 declares them, and the same clone, pulled to that commit, went on from the resized database, so synthesis, the floorplan, global placement and scan insertion are those of e15f9ec. Nothing else changed between the two commits. The flow then ran to the ECO's final database without a step by hand, in 4 hours (14,456 s) from detailed placement.

Spare cells
-----------

``spare_insert: 98 clusters of 11 cells, 1078 cells`` and ``spare_insert: farthest register 17.6 um from a cluster`` at insertion. The spare check measures 14.6 um on the routed database, after detailed placement and to the centre of each cluster's cells, where the insertion measures on the resized placement. The constraint check of ``make place`` passed in both modes with the spare flops on their branch gates, and ``signoff run --early`` on the placed database passed with the same 28,400 timed endpoints and 1,928 excepted ones as release 1.0, since the spare flops' data pins are tied and carry no path.

Each tie net carried its tie cell's name (``spare_<cluster>_tie``). The hand-off read-back of run H's routed database then failed its SPEF item, ``2156 loaded drivers unannotated, such as spare_0_tie/L``, because a net and an instance of one name share an entry of the SPEF name map, and Yosys refused a netlist written from the database. Commit 26a1409 names the tie nets ``spare_<cluster>_low``. Run H had been built before it, so its final database was renamed in a copy (variant ``eco_low``, 98 nets renamed, no wire or cell changed), and the flow's final report and GDS were written again from it. Every figure below is of that variant. A rebuild from a commit after 26a1409 names the nets at insertion.

The clock gate copy
-------------------

Scan balancing moves 963 flops from group 1 to the short groups and gives three of them a copy of their unit's branch gate on the new root. In release 1.0 the copy ``scan_balance_gate_2`` (the update engine's gate, on group 3's root) was placed at its first flop, far from the engine, and was the worst setup endpoint at every stage. Run H places each copy at the driver of its enable.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own figures, slow corner)
     - Run G
     - Run H
   * - Repair after the tree, ``scan_balance_gate_2/ENA``
     - -110.3 ps
     - +0.2 ps
   * - Global route, worst setup
     - -63.3 ps (``scan_balance_gate_2/ENA``)
     - +0.3 ps
   * - Detailed route, final report WNS and TNS
     - -43.3 ps, -597 ps
     - -13.6 ps, -16 ps
   * - ECO round 1 routed, final report WNS
     - -139.7 ps
     - -96.3 ps
   * - Third round's repair input, func setup SS and hold FF
     - -51.1 ps, -14.4 ps
     - -15.4 ps, -2.6 ps
   * - After the third route, func setup SS and hold FF
     - -6.3 ps, -6.8 ps
     - +24.6 ps, +7.4 ps
   * - Threshold voltage swaps
     - 12
     - 0

The last two rows are the ECO session's figures on the extracted wires. Shift mode after the third route holds +7.4 ps of hold at FF (``shift_clk1``) and +18.2 ps at SS. Run H's worst path after detailed routing is no longer the gate copy but ``lookup_offset[2]`` into the CAM's search key register, an input crossing the band from the north edge.

Sign-off
--------

``signoff run signoff/cunner_ilm.toml -D results=<eco_low> --record`` (``build/signoff_h``, 6 threads):

::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 1 pins over; worst mux_input_114792/A 0.338 ns (at most 0.32)
           fail slew/shift/FF: 1 pins over; worst mux_input_114792/A 0.3273 ns (at most 0.32)
   PASS  slack        33 of 33 items passed
   PASS  clocks       22 of 22 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: ... cell_area_um2=7729.9 power_mw=38.193 period_ns=1 setup_slack_ns=0.022806 hold_slack_ns=0.007358 timed_endpoints=28400 ...
   SIGNOFF FAIL cunner_ilm (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record

Every other check passes, ``equiv`` and ``rtl`` against the RTL of release 1.0 included. Setup is +22.8 ps at SS and hold +7.36 ps at FF in both modes, against +0.42 ps and +2.04 ps in release 1.0. The one miss is the slew at the input of ``mux_input_114792``, a ``BUFx8`` that the ECO's second round put beside the clone of group 3's root clock mux at the north edge. Its input is the ``scan_mode`` net from the input buffer on the south edge, about 330 um away, and the ECO places the buffer at the mux, so the whole wire stays ahead of it.

Own checks and hand-off views
-----------------------------

``make own-checks`` on the ``eco_low`` database, with its placed database as the spares' reference, ended with status 0 and every failing case failing (``build/h_main/own_h.log``):

::

   scan_shift: PASS 16 of 16 chains
   mbist_faults: PASS 12 runs
   fourstate: PASS
   idle_power: PASS idle 12.68% of full load (idle 2.2401 mW, full 17.6613 mW, TT, extracted parasitics)
   shift_ir: PASS VDD 0.536%, VSS 0.496% of 0.7 V at 1.25x shift power
   func_ir: PASS VDD 1.691%, VSS 1.561% of 0.7 V at 1.25x full-load power
   final_counts: spares: 1078 instances, 196 of them flops, 161.5 um2, left out of the counts, SLVT share and utilization
   final_counts: PASS slvt_share 11.7% (6274 SLVT of 53806 cells without taps, fill and decap), limit 35%
   final_counts: PASS utilization final 54.63% (cells 7568.5 um2 and macros 29132.3 um2 over 67184.6 um2)
   spares: largest distance 14.59 um from a register to its nearest cluster
   spares: PASS placement 1078 spares placed, 1078 in the final database, 0 missing or changed
   spares: PASS clocks 196 spare flops, 0 not behind a clock gate, 18 gates clock the rest

Idle power falls from 13.79% to 12.68% and the cells grow by 9.3% from sizing to the final database against 11.6% in run G, because the ECO had less to repair. The spare flops sit behind closed branch gates at idle, as planned.

``make handoff handoff-check handoff-check-case`` on the same database passes every view, and every one of the 14 spoiled views fails its own check. The early and late views agree with the block within 0.5 ps at every timed port (350 in ``func``, 222 in ``shift``), the SPEF annotates every loaded driver, the scan check traces 6,810 flops in 16 chains and leaves out the 196 spare flops.

Spare readiness
---------------

The readiness trial (record *Spare readiness trial*) wired ``spare_83_flop0`` and ``spare_83_nor`` into lookup port 2's syndrome path on run H's final database. The metal ECO stage rerouted the 4 nets that the change touched and held every other wire, and the trial's sign-off passed ``frozen``, ``slack``, ``lvs``, ``routing``, ``drc``, ``goals`` and ``placement``. Its ``electrical`` failed on the miss below, which the start database already had.

That miss was then cleared with the spares themselves. ``eco/root_mux_slew.tcl`` feeds the long ``scan_mode`` wire through ``spare_95_buf``, 30 um from the wire's middle:

::

   root_mux_slew: mux_input_114792 fed through spare_95_buf, 30 um from the wire's middle
   metal_eco: rerouted net179, 23 segments, 27 vias, 203.10 um
   metal_eco: rerouted spare_95_buf_out, 8 segments, 10 vias, 182.10 um
   metal_eco: PASS 3 nets rerouted, every other wire as at the start

On that variant (``eco_fix``, ``build/signoff_h_fix``) the 11 checks that the change can reach pass: ``electrical`` 13 of 13 items, ``slack`` 33 of 33 with the same worst setup and hold (+22.8 ps, +7.36 ps), and ``clocks``, ``parasitics``, ``routing``, ``drc``, ``lvs``, ``placement``, ``structure``, ``equiv`` and ``corners``. The trial configuration's ``frozen`` against ``eco_low`` passes with 3 nets rerouted and no cell added, removed, resized or moved. The other checks were not run on that variant, and the spare check would count ``spare_95_buf`` as a spare output driving a net, because it does not yet know which spares a fix has used.

CI, the test command of the README, passed on a clean clone of commit 8894985 with an empty home folder in 1,398 s, with the floorplan check's new cases (``unchained_flop`` and ``chained_spare``) failing as expected.

The change as a flow stage
--------------------------

Commit 4715782 makes the change the last flow step of ``make signoff``: ``make flow-metal`` runs the metal ECO stage with ``eco/root_mux_slew.tcl`` on the variant ``eco`` into the variant ``release``, and sign-off, the own checks and the hand-off views read ``release``. The stage's first session lists in ``spares_used.txt`` each spare whose pins the change rewired, and the spare check takes that list (``SPARES_USED``): a listed spare must be still in place with every input on a driven net and every output on a net with a load, and every other spare must be free as before. The case ``used_input`` takes input ``A`` off the first listed spare and must fail the check's ``used`` item.

On run H's ``eco_low``, ``make metal-eco METAL_ECO_CHANGE=eco/root_mux_slew.tcl METAL_ECO_VARIANT=release_test`` at that commit (8 threads, about 4 minutes) touched the same three nets, wrote ``spares_used.txt`` with ``spare_95_buf``, and gave a ``6_final.def`` and ``6_final.v`` with the same MD5 sums as ``eco_fix`` (``eb5b21fa...``, ``25c44e05...``). ``make spares spares-case`` on ``eco_fix`` with that list passed every item (``used`` 1 of 1, 1,077 spares free) and every one of the seven cases failed as expected; without the list the same database fails ``inputs`` and ``outputs`` on ``spare_95_buf``.

The release run (run I)
----------------------

Run I is ``make signoff SIGNOFF_FLAGS="--release --record"`` in a fresh clone of main at commit 4715782 with an empty build folder, at 8 threads, started at 15:31 UTC. The flow reached GDS at about 16:50, the ECO's clock session started at 16:51, the threshold voltage session found nothing to swap at 19:12, the report sessions ended at 19:18, and the metal stage wrote the variant ``release`` by 19:22:

::

   root_mux_slew: mux_input_114792 fed through spare_95_buf, 30 um from the wire's middle
   metal_eco: spare spare_95_buf used
   metal_eco: PASS 3 nets rerouted, every other wire as at the start

Every log of the ECO's eleven sessions (``7_0`` to ``7_9``, compared line by line without paths, times, memory figures and the message-limit warning) agrees with run H's, and so do the repair tables of the tree and global route. The variant ``release`` has the same ``6_final.def`` (``eb5b21fa1e279beda3a7332597ab63c6``) and ``6_final.v`` (``25c44e05a1edbe95d4c58df9f743d1fe``) as run H's ``eco_fix``; its ``6_final.odb`` has MD5 ``d33d7f39aa351b8f1dd33a1d066e4b4e``.

The sign-off step of ``make signoff`` stopped at once: signoff refuses ``--release`` with ``--record`` (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``). The own checks and hand-off views ran beside it as usual and ended with status 0. ``make signoff`` took 18,411 s and exited with status 2, from the refused sign-off step alone. The sign-off was then made in two runs of its own on the variant ``release``:

* ``signoff run signoff/cunner_ilm.toml --record -j 8 -D results=build/cunner_ilm/results/asap7/cunner_ilm/release`` at 4715782 (``build/signoff_record``, 1,616 s): ``SIGNOFF PASS cunner_ilm: 29 passed; not applicable: frozen, antenna, levels, faults, record``. Its ``runs/signoff.csv`` is commit b1ef61e.
* ``signoff run signoff/cunner_ilm.toml --release -j 8`` on the same variant at b1ef61e (``build/signoff_release``, 1,641 s): ``SIGNOFF PASS cunner_ilm: 30 passed; not applicable: frozen, antenna, levels, faults``, with ``lock`` and ``record`` passing.

Figures of the release run: setup +22.8 ps (func SS), +133.5 ps (TT), +190.8 ps (FF), shift +231.2 ps (SS); hold +7.36 ps (func and shift FF), +18.2 ps (SS); worst slew 290 ps against 320 ps at SS (``_49246_/Y``); ``clk_core`` port registers within 48.7 ps of the mean at SS; clock slew 45.6 ps at TT; signoff ``ir`` 1.32% VDD, 1.35% VSS; power 38.2 mW; mutants 29 of 30 and 18 of 20; coverage 99.2% of lines and 98.7% of branches; router and deck 0 violations.

Own checks on the variant ``release`` (``build/own_checks.log``), each followed by its failing cases, which all failed as expected:

* ``make scan-shift``: 16 of 16 chains, 1,078 spares (196 flops) left out of the netlist.
* ``make mbist-faults``: 12 runs pass; ``make fourstate``: every control output known.
* ``make idle-power``: 12.68% (2.2402 mW against 17.6617 mW); ``make shift-ir``: VDD 0.536%, VSS 0.496% at 1.25 times 10.33 mW; ``make func-ir``: VDD 1.691%, VSS 1.561% at 1.25 times 44.68 mW.
* ``make final-counts``: SLVT 11.7% (6,274 of 53,806), utilization 54.63% with spares left out, sizing 53.97%, cells grew by 9.3%.
* ``make spares``: 1,078 spares in 98 clusters, ``spare_95_buf`` listed as used and wired in whole, 1,077 free, none in a chain, 196 flops behind 18 branch gates, farthest register 14.59 um (``u_label_cam.g_bank[0].u_bank.entry_offset[33]`` to cluster 26).
* ``make handoff handoff-check``: every view passes; the early and late views agree with the block within 0.5 ps at every timed port (350 in ``func``, 222 in ``shift``). At ``update_ready`` at the slow corner the late clock-to-out is 1,011.3 ps and the early 849.8 ps. Each of the 14 spoiled views of ``make handoff-check-case`` fails its own check.

What is left
------------

* The root mux input buffer of the ECO's second round is still placed at the mux, so a long input wire stays ahead of it, and the flow clears the slew with a spare buffer in its metal stage. That spends one of the 98 spare buffers before the release; placing the ECO's buffer at the middle of its wire would leave every spare free.
* Run H is not a single clean run: it was resumed from detailed placement at the next commit, and its tie nets were renamed in a copy. Run I repeats its ECO exactly from a clean clone and is the release's run.
