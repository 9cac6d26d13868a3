Reserved labels refused in metal (release 1.2)
==============================================

Release 1.2 makes an install of a label below 16 get ``REJECT_RANGE``, as a change in the metal layers alone on release 1.1's final database (run I, variant ``release``). The RTL of record stays as released. ``eco/release_1_2`` holds the change as patches to a copy (update front end, reference model, bench) and the layout script ``layout.tcl``. This record gives the change, its timing before and after, the routing rounds that were tried, the line-end mend that closed the routing, the sign-off of the change on a rebuilt release 1.1, and the trace of the port budgets' reference register.

The first sections come from a scratch copy: run I's ``release`` variant copied to a build folder of its own, with ``make metal-eco`` of ``eco/release_1_2/layout.tcl`` at 4 threads for the first route (variant ``r12_try``) and at 8 threads for the later rounds. The rerouted nets broke the corner spacing rule at seven places there. The section *The line-end mend* gives the stage's repair, and *Sign-off on the rebuilt release 1.1* the run that passes everything but the record.

The change
----------

The layout script found the compare and its taps by query:

::

   reserved_labels: range compare result _15117_ from _50131_ (AND4x1_ASAP7_75t_SL)
   reserved_labels: merge at _50131_/D, subtree _15116_
   reserved_labels: 588 free spare gates
   reserved_labels: 17 spare gates in 5 clusters: spare_0, spare_1, spare_24, spare_4, spare_6
   metal_eco: 40 nets touched

The compare's root is an AND4 of two XNOR2 outputs and two AND subtrees. The script merges at the input that the nearer subtree drives (an AND4 of four XNOR2 gates), so the compare's result keeps its driver and its three loads. Of the 17 taps, 14 are outputs of hold or repair buffers beside their register, with 0.3 to 1.1 um of extent before the change and 4.9 to 18.8 um after it. Three are register outputs, because the register drives no local buffer: offset bits 5 and 7 (14.1 and 1.4 um before, 24.3 and 14.0 um after) and ``label[13]`` (2.1 and 12.7 um). Eight NAND2 (three native, three AOI21 with ``B`` low and two OAI21 with ``A2`` low), four NOR2, two NAND2, one NOR2, an inverter and the merging AOI21 come from clusters 0, 1, 4, 6 and 24. No spare flop is used. The 40 touched nets are the 17 taps, the 17 new gate outputs, the compare's subtree and the tie nets of the five clusters.

Timing of the change
--------------------

``make r12-timing`` times every path through each tapped register's output, the batch buffer's write enable and the new term, at both corners in both modes, on run I's database and on the change (OpenROAD with the flow's extraction, so the figures sit a few picoseconds from sign-off's). The design's worst slack in ``func`` stays where it was: setup +24.52 ps and hold +18.18 ps at the slow corner, hold +7.36 ps at the fast one. In ``shift`` the worst hold stays at +18.18 ps (slow, ``shift_clk3``) and +7.36 ps (fast, ``shift_clk1``), and ``shift_clk0``'s worst hold at the slow corner moves from +31.42 to +31.25 ps. Slow corner, ``func``:

.. list-table::
   :header-rows: 1

   * - Through
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - ``arrival_offset[4]`` (tap on a hold buffer)
     - 74.8
     - 75.0
     - 77.6
     - 88.6
   * - ``arrival_offset[5]`` (tap on the register)
     - 73.1
     - 53.5
     - 61.7
     - 72.9
   * - ``arrival_offset[6]``
     - 42.1
     - 41.4
     - 61.7
     - 62.4
   * - ``arrival_offset[7]`` (tap on the register)
     - 90.0
     - 65.2
     - 43.4
     - 60.8
   * - ``arrival_offset[8]``
     - 44.1
     - 32.1
     - 78.9
     - 89.1
   * - ``arrival_offset[9]``
     - 100.9
     - 101.2
     - 48.4
     - 60.7
   * - ``arrival_offset[10]``
     - 65.0
     - 48.8
     - 82.5
     - 96.4
   * - ``label[19:11]`` and ``opcode[0]``, worst
     - 429.4
     - 235.8
     - 42.4
     - 51.0
   * - ``buffer_write`` (batch buffer write enable)
     - 102.1
     - 90.9
     - 49.2
     - 48.9
   * - ``reserved_label_range_ok``
     - 
     - 173.3
     - 
     - 165.7

The offset bits lose up to 24.8 ps of setup where the register's own output is tapped, and the worst of them, ``arrival_offset[8]``, keeps 32.1 ps, above the design's worst setup path. Shift mode shows the same hold figures (the stitches are the same wires) and 4 ns more setup. Every hold slack through a tapped register rose or stayed within 0.4 ps, since the tap adds load. The sign-off run on the same copy (below) read setup +22.8 ps and hold +7.36 ps, release 1.1's figures.

The sign-off run on the scratch copy
------------------------------------

``signoff run signoff/cunner_ilm_1_2.toml`` on the first route's variant, without the bench checks (the bench patches were not yet written), gave 21 checks passed and ``routing``, ``drc`` and ``goals`` failed. ``goals`` failed only because the bench figures were not measured; ``nets_rerouted`` read 40 of at most 40. ``equiv`` and ``rtl`` passed against the patched copy, and ``frozen`` passed on ``base_layers``, ``pins`` and ``outline`` against run I's database.

::

   FAIL  routing      5 of 7 items passed
           fail rules/Corner_Spacing/M2: 1 ... _06419_ and _06545_ at 35.474 53.829 um
           fail rules/Corner_Spacing/M3: 6 ... _06154_ and reserved_label_1_3 at 32.535 47.279 um, ...
   FAIL  drc          3 of 4 items passed
           fail rule/M3.S.6: 6 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (11.47, 44.72) ...

The metal ECO stage's route reported no violation. It holds every other net as special wires, so that the router cannot move them, and the detailed router does not check corner spacing against special wires: each marker lies between a rerouted wire and a held one, 3 to 8 nm from corner to corner against 20 nm.

Routing rounds
--------------

The stage now checks its own result as sign-off does (``flow/metal_eco_check.tcl``: ``drt::check_drc`` on the spliced database, with every wire regular, in the box around the touched wires) and fails on any marker that names a touched net. The first route's check found the same seven markers as sign-off. Repair rounds were then tried, each from the same first route:

.. list-table::
   :header-rows: 1

   * - Repair
     - Round 2
     - Round 3
   * - Every touched net routed again, 40 nm keep-outs at the marked places
     - 1 marker (the tie net of cluster 1)
     - the router ended with 2 violations at the keep-outs
   * - Held nets beside a marker released into the route
     - 4 markers on newly released nets, one of them a clock net
     - not run
   * - Marked places added to the held net's special wire
     - 5 markers, 3 of them on the tie net of cluster 1
     - the router ended with 4 violations at cluster 1's pins
   * - Touched nets at twice the minimum spacing (a non-default rule)
     - 120 violations in the first route, not converging
     - 
   * - Held nets near the change left regular
     - the router saw 203 to 300 violations of its own against the special wires around them
     - 
   * - Only the marked nets routed again, 5 nm keep-outs
     - 5 markers, 3 on the tie net of cluster 1
     - the router ended with 4 violations
   * - The same without cluster 1
     - the router ended with 4 violations (the first route had 10 markers)
     - 

The stage keeps that last form (marked nets alone, 5 nm keep-outs) as its fallback after the mend below. None of these routes closed, because a keep-out near cluster 1's tie net and the register outputs leaves the router no access, and without one the router, blind to the held corners, puts a wire within 20 nm of them again.

The line-end mend
-----------------

Reading the seven markers against the routed DEF showed where the near corners come from. Five are end patches that the detailed router adds to a touched wire after routing (``RECT`` items in the routed DEF, such as ``NEW M3 ( 32553 47244 ) RECT ( -9 17 9 34 )`` on ``reserved_label_1_3``, which carries an M3 via landing 17 nm further up its track), and two are via landings of touched wires. In each case the touched end stops 2 to 3 nm short of the end of a held wire on the next track, 18 nm away, so the two convex corners are about 18.2 nm apart against 20 nm. The router takes no corner spacing against the held special wires when it places those ends.

The usual repair is at the line end: a corner-to-corner conflict between ends on next tracks clears when one end stops far enough short, or when it runs past the other so that the two wires run side by side at the track spacing. ``flow/metal_eco_mend.tcl`` does this for the touched wires alone. For each marker it finds the touched shape whose end meets the marker's box on its track, and lists its edits: a patch shortened to end 10 nm short of the far side of the box, then the end carried 3, 5, 10 or 20 nm past it (a patch is rewritten, a via landing gets a new patch). A session applies the current edit of every marker to the spliced database, runs ``drt::check_drc`` on the stage's box, and moves each marker that is still there to its next edit. It fails when a marker has no edit left or when a new marker appears away from every mended place, and the stage then routes the marked nets again as before. The mended wires are written to ``routed_1_mend.def``, which the wire comparison reads after the round's route, and the stage's check runs again on the mended database.

On the clean rebuild of release 1.1 (below) at commit b2a8970, the mend cleared all seven markers in its first round with two tries:

::

   metal_eco: 7 markers to mend
   metal_eco: mend Corner Spacing on M3 at (11.4660, 44.7170): edit 1 of 5, patch of reserved_label_1_7 at (11457, 44748) shortened
   ...
   metal_eco: 7 markers on touched nets after this try
   metal_eco: mend Corner Spacing on M3 at (11.4660, 44.7170): edit 2 of 5, patch of reserved_label_1_7 at (11457, 44748) carried 3 nm past
   metal_eco: mend Corner Spacing on M3 at (9.8100, 44.9510): edit 2 of 4, patch of spare_1_low at (9801, 44973) carried 5 nm past
   metal_eco: mend Corner Spacing on M3 at (20.9340, 36.5090): edit 2 of 5, patch of reserved_label_compare_n at (20961, 36540) carried 3 nm past
   metal_eco: mend Corner Spacing on M3 at (32.5260, 47.2780): edit 2 of 5, patch of reserved_label_1_3 at (32553, 47244) carried 3 nm past
   metal_eco: mend Corner Spacing on M3 at (35.5140, 46.8410): edit 2 of 4, via of reserved_label_2_0 at (35541, 46860) carried 5 nm past
   metal_eco: mend Corner Spacing on M3 at (34.3260, 47.2780): edit 2 of 5, patch of reserved_label_1_2 at (34353, 47244) carried 3 nm past
   metal_eco: mend Corner Spacing on M2 at (35.4650, 53.8200): edit 2 of 4, via of _06419_ at (35451, 53811) carried 5 nm past
   metal_eco: every marker mended, 7 edits
   metal_eco: no design rule marker names a touched net
   metal_eco: PASS 40 nets rerouted, every other wire as at the start

Shortening the patches to end 10 nm short of the far side left the corners still marked, so the router's patches are needed where they are. A 3 nm run past cleared four patches, and 5 nm the two via landings and the patch on cluster 1's tie net, where a 3 nm run was still marked and a 10 nm run met the end-of-line rule against a held wire further down the same track (scratch copy). An earlier form of the edit list without the 5 nm step left that marker with no edit, and the stage then cleared it in its second round, after routing the seven marked nets again (scratch copy, variant ``r12_mend`` of an uncommitted form).

The variant is the same on the scratch copy of run I and on the rebuild: ``6_final.odb`` 9b7a76f78751ce161f2c73ca757e2ba6, ``6_final.def`` 0a0735ce31780020bf267931ba29842e, ``6_final.v`` e6544b137caed484e103236d03185c05, in two runs of the stage on the scratch copy and one on the rebuild. Release 1.1's change through the same stage still gives release 1.1's DEF and netlist MD5 (``make metal-eco`` of ``eco/root_mux_slew.tcl`` on run I's ECO result, variant ``relcheck_mend``). ``make r12-timing`` on the mended variant gives the same figures as the table above, to 0.1 ps.

Sign-off on the rebuilt release 1.1
-----------------------------------

``make signoff -o flow-metal`` at b2a8970 in the clone that holds the clean rebuild of release 1.1 (below) kept release 1.1's stages and ran the rest: the MD5 check of the base, ``make r12-metal``, ``make r12-synth``, the sign-off run of ``signoff/cunner_ilm_1_2.toml`` with default flags, and the own checks and hand-off views beside it. The sign-off run's figures:

::

   FAIL  routing      6 of 7 items passed, 1309 s
           fail pending/*: nothing fails under the pending row cunner_ilm-1.2:routing: remove the row
   FAIL  drc          3 of 4 items passed, 1843 s
           fail pending/*: nothing fails under the pending row cunner_ilm-1.2:drc: remove the row
   PASS  gatesim      24 of 24 items passed, 1496 s
   PASS  mutants      2 of 2 items passed, 1870 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cunner_ilm-1.2: run once with --record, and commit it
   figures: bench_cycles_per_command=10.14 bench_lookup_latency=8 synth_cells=48722 die_area_um2=69443 core_area_um2=67185 cell_area_um2=7729.9 wire_length_um=4.5948e+05 power_mw=38.194 period_ns=1 setup_slack_ns=0.022808 hold_slack_ns=0.007356 timed_endpoints=28400 exceptions=20 excepted_endpoints=1928 max_delays_ns=1
   SIGNOFF FAIL cunner_ilm-1.2 (not signed off): 27 passed; failed: routing, drc, record; not applicable: lock, antenna, levels, faults

Routing and the deck pass on every rule; they failed only because the two pending rows had nothing left to hold, and commit bc0b7ff empties ``signoff/pending``. ``record`` fails because the configuration had no recorded figures yet. ``lock`` is not applicable in that clone, whose parent folder holds no lock; the record and release runs below are made from the project's own checkout, where it passes. Setup is +22.8 ps and hold +7.36 ps, release 1.1's figures, and the synthesized netlist of the patched copy has 48,722 cells, 85 more than release 1.1's. The gate-level runs on release 1.2's synthesized and final netlists pass from every start, ``test=limits`` included.

The record run was made from the project's own checkout at 5e0aa11 on the same variant, with the rebuild's patched copy and its synthesis (``signoff run signoff/cunner_ilm_1_2.toml --record -j 8 -D results=... -D synth=... -D start=... -D copy=...``, 29 minutes). It wrote the configuration's 15 figures to ``runs/signoff.csv``:

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  routing      6 of 6 items passed, 1397 s
   PASS  drc          3 of 3 items passed, 1752 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cunner_ilm-1.2: 30 passed; not applicable: antenna, levels, faults, record

The release run followed at d804422, which holds that record, on the same variant (``--release`` in place of ``--record``, 6 jobs, 36 minutes):

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cunner_ilm-1.2: 31 passed; not applicable: antenna, levels, faults

The own checks and hand-off views passed on the variant except one case of the spare check: ``floating_input`` took ``spare_0_nand``, which release 1.2 uses, so the check judged it as a used spare and the case failed on ``used`` rather than on ``inputs``. Commit 5e0aa11 takes the first free spare NAND instead (``spare_1_nand`` here), and ``make spares spares-case`` on the variant then passed with every case failing as expected. The spare check passes with both releases' used spares, 18 in all: ``used 18 spares listed as used by metal changes, 18 found, 0 not wired in whole``.

The clean run (run J)
---------------------

``make signoff`` with its default flags at d804422, in a fresh clone of main with an empty build folder and an empty home folder, at 8 threads, started at 04:52. It rebuilt release 1.1 to GDS, ran the ECO's three rounds and release 1.1's metal change (variant ``release`` at 08:30), checked the base, made release 1.2's change (variant ``release_1_2`` at 08:35), synthesized the patched copy, and signed the variant off:

::

   release_1_2: base database .../results/asap7/cunner_ilm/release/6_final.odb, MD5 d33d7f39aa351b8f1dd33a1d066e4b4e
   release_1_2: 6_final.def MD5 eb5b21fa1e279beda3a7332597ab63c6, as release 1.1
   release_1_2: 6_final.v MD5 25c44e05a1edbe95d4c58df9f743d1fe, as release 1.1
   metal_eco: every marker mended, 7 edits
   metal_eco: PASS 40 nets rerouted, every other wire as at the start
   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cunner_ilm-1.2: 31 passed; not applicable: antenna, levels, faults

The variant's ``6_final.odb``, ``6_final.v`` and ``6_final.def`` have the MD5 sums of the variant on which the record and release runs passed (9b7a76f7..., e6544b13..., 0a0735ce...). The own checks beside the sign-off step (scan shift, MBIST faults, four-state reset, idle power, shift and functional IR, final counts, spares) passed, and each failing case failed, the spare check's ``floating_input`` included. The hand-off views were written and read back, every view passing and each of the fourteen spoiled views failing. ``make signoff`` ended with ``signoff: sign-off run status 0, own checks status 0`` and exit status 0 after 18,858 s (5 hours 14 minutes).

Figures against release 1.1
---------------------------

Release 1.1's figures are run I's record; release 1.2's come from the sign-off run above and the own checks beside it, on the variant ``release_1_2`` of the clean rebuild.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run I)
     - Release 1.2
   * - Worst setup, func SS (signoff)
     - +22.82 ps
     - +22.81 ps
   * - Worst hold, FF (signoff)
     - +7.357 ps
     - +7.356 ps
   * - Synthesized cells
     - 48,637
     - 48,722 (the patched copy)
   * - Cell area
     - 7,729.9 um2
     - 7,729.9 um2 (no cell added or moved)
   * - Wire length
     - 459,055 um
     - 459,477 um (+422 um)
   * - Nets rerouted against release 1.1
     - 
     - 40 (goal at most 40)
   * - Spares used
     - 1 (``spare_95_buf``)
     - 18: release 1.1's and 17 gates in clusters 0, 1, 4, 6 and 24
   * - Power (signoff, TT)
     - 38.19 mW
     - 38.19 mW
   * - signoff ``ir``, VDD / VSS
     - 1.32% / 1.35%
     - 1.32% / 1.35%
   * - Idle power, shift IR, functional IR (own checks)
     - 12.68%; 0.536% / 0.496%; 1.691% / 1.561%
     - the same
   * - SLVT share, utilization (own checks)
     - 11.7%, 54.63%
     - the same

The reference register of the port budgets
------------------------------------------

Release 1.1's readiness trial moved an input launch by 2.9 ps with no change near the inputs. The SDC times each port against the register whose clock arrives nearest the mean of all registers, taken midway between the early and the late arrival, and sign-off chooses it at each corner in a session of its own. ``make r12-reference`` lists the nearest registers on both databases (``flow/clock_reference.tcl``):

::

   clock_reference: release clk_core slow mean 653.303 ps over 6942 registers
   clock_reference: release clk_core slow g_port[1].u_lookup_port.index_queue[0][14]$_SDFFCE_PN0P_/CLK arrival 653.297 ps (early 609.830, late 696.764), 0.005 ps from the mean
   clock_reference: release clk_core slow u_update_engine.write_index_word[2][34]$_SDFFCE_PN0P_/CLK arrival 653.296 ps (early 607.045, late 699.547), 0.006 ps from the mean
   clock_reference: release clk_core slow u_update_engine.pool_request_word[99]$_SDFFE_PP0P_/CLK arrival 653.296 ps (early 607.009, late 699.583), 0.007 ps from the mean
   clock_reference: r12_try clk_core slow mean 653.312 ps over 6942 registers
   clock_reference: r12_try clk_core slow g_port[1].u_lookup_port.pool_queue[0][17]$_SDFFCE_PN0P_/CLK arrival 653.323 ps (early 609.867, late 696.779), 0.011 ps from the mean

Dozens of registers lie within 0.02 ps of the mean, so any change that touches the clock nets' neighbours (the rerouted wires add coupling) moves the mean by about 0.01 ps and hands the choice to another register. Registers near the mean can differ by about 3 ps in their late arrival, because their early and late arrivals spread differently, and the late arrival is what launches an input at setup. The trial's choice moved from ``index_queue[0][14]`` (late 696.764 ps) to ``pool_request_word[99]`` (699.583 ps), which is the 2.8 ps seen there. On this change the choice moves to ``pool_queue[0][17]``, as the sign-off run on the scratch copy confirms in its SDC, and the launch moves by 0.015 ps. The choice is sign-off's own and the budgets hold at every choice, so nothing is changed for it.

The bench cases and the netlists
--------------------------------

The release 1.2 cases join ``+test=limits`` (``eco/release_1_2/bench.patch``). On release 1.1's RTL, with the same bench and model, that run fails and the other eleven pass (``make r12-bench-1-1``):

::

   fail run/test=limits: BENCH FAIL: 120 checks failed, after: CHECK FAIL ... tag 78: no REJECT_RANGE by cycle 33010, 4 cycles after its check
   bench_runs: PASS, test=limits failed and every other run passed

On the patched copy the bench passes, coverage reaches 99.2% of lines and 98.7% of branches, and 28 of 30 mutants and 18 of 20 control mutants are caught (``make r12-bench``). The four survivors lie outside the changed logic: 104 and 28 change no output, 18 shows only with the update stream run in scan mode, and 92 survives in release 1.1's sign-off as well. On release 1.1's synthesized and final netlists (run I, variant ``release``) the same run fails from every start and the other eleven pass (``make r12-gatesim-1-1``, 4 threads):

::

   FAIL  gatesim      22 of 24 items passed, 822 s
           fail synth/test=limits: fails from seed1, seed2, seed3, ones: BENCH FAIL: 120 checks failed, after: CHECK FAIL t=33011.0 ns cycle 33011 [Update stream] tag 78: no REJECT_RANGE by cycle 33010, 4 cycles after its check
           fail final/test=limits: fails from seed1, seed2, seed3, ones: BENCH FAIL: 120 checks failed, ...

The gate-level runs on release 1.2's synthesized and final netlists pass in sign-off (*Sign-off on the rebuilt release 1.1*).

One case of the plan cannot be made: a command is never held in the skid register behind a commit. ``update_ready`` falls at the commit's own transfer edge, so an install offered on the next beat waits outside the block and is transferred when the commit takes effect. The bench sends a reserved install on the beat after each of four commits, checks that each was offered while its commit was outstanding, and checks its ``REJECT_RANGE``.

The clean rebuild and the stage at 8 threads
--------------------------------------------

Release 1.1's database was rebuilt by ``make flow-metal`` in a fresh clone at f76d37e with an empty build folder, at 8 threads. The ECO's functional session was killed once for lack of memory (other work shared the machine) and ``make flow-metal`` was run again in the same clone, which redid the ECO from the routed database. The result equals release 1.1 to the byte:

::

   release_1_2: base database .../results/asap7/cunner_ilm/release/6_final.odb, MD5 d33d7f39aa351b8f1dd33a1d066e4b4e
   release_1_2: 6_final.def MD5 eb5b21fa1e279beda3a7332597ab63c6, as release 1.1
   release_1_2: 6_final.v MD5 25c44e05a1edbe95d4c58df9f743d1fe, as release 1.1

``make r12-metal`` on that database at commit 4c94965 and 8 threads made the same change (17 gates in clusters 0, 1, 4, 6 and 24, 40 nets touched) and the same seven markers in its first round as the scratch copy. Its second round left five (three at cluster 1's tie net), and its third round's route could not close at the keep-outs, so the stage stops and no variant ``release_1_2`` is written. ``make signoff`` would stop at the same place; it also runs the whole ECO again before it, since ``flow-eco`` has no stamp, so it was not run for release 1.2. No own check, hand-off view or sign-off was made on a release 1.2 database.
