Spare readiness trial
=====================

The spares of release 1.1 are ready only if a metal-only change can use them and close. The trial wires one spare gate and one spare flop into a path with slack to spare in both modes, through the metal ECO stage (``make metal-eco``), on a scratch copy of a routed final database. Its result is not shipped.

The metal ECO stage
-------------------

``make metal-eco METAL_ECO_CHANGE=FILE`` takes a change, a Tcl file that only disconnects and connects pins of placed cells, and the routed final database in ``METAL_ECO_INPUT``. It runs in four sessions:

1. The change is sourced on a copy of the database. The session stops if a cell was added, removed, resized or moved, or if a supply net was rewired. A net is touched when its pins differ from the start, or when the change created it. The touched nets lose their wires, and the patched database is written as a ``.odb`` and a DEF.
2. A scratch session reads the patched DEF. Every other net is made special, with each of its segments and vias as a special wire, so that the global and detailed routers take it as fixed metal. The touched nets are then routed. The session stops on any router violation or a touched net left without wires.
3. The new wires are read from the scratch DEF and encoded into the patched database, which is written as ``6_1_fill.odb`` of the variant ``METAL_ECO_VARIANT``. ORFS's final report and GDS steps then write ``6_final.*`` beside the views that sign-off reads.
4. ``flow/metal_eco_compare.py`` compares the variant's final DEF with the start, entry by entry. It lists the touched nets, the nets rerouted in the scratch route, and the nets whose pins or wires differ from the start, and fails unless every cell, pin and supply wire is unchanged, only touched nets differ, and each of those carries exactly the scratch route.

The scratch session works from the DEF because making nets special in a session read from the ``.odb`` crashes the router. ``make metal-eco-timing`` reports the worst slack of each mode and corner and the slack at every pin of the touched nets, on the start and on the variant, with the SPEF of each. ``make metal-eco-case`` runs the three spoiled cases of ``tests/cases/metal_eco``, each of which must fail. On run H's base trial below, a change that also moves a spare failed the first session (``cell spare_97_flop1 was resized or moved``), obstructions over the cells of a touched net failed the route (``82 routing violations`` after 3 iterations), and a held net whose wires were destroyed after the route failed the comparison (``net _00000_ differs from the start but was not touched``).

The change
----------

``eco/spare_trial.tcl`` copies a register into the cluster's spare flop ``flop0`` (D from the register's D net, SE and SI left on the tie net, CLK already on a leaf of the same clock gate), and drives the loads of the register's output inverter from the cluster's ``nor``, whose input B stays on the tie net, so that it inverts the copy. The inverter is left without a load and its input stays on the register. The loads see the same value a cycle after the same D as before, so the function in ``func`` mode is unchanged. In ``shift`` mode the copy is not in a chain, so it takes D while the register shifts, and the moved loads follow the copy instead of the chain. They feed only functional logic. The copy cannot be scanned, which costs a little fault coverage.

The change touches four nets: the register's D net, the copy's output net ``spare_trial_copy``, the loads' net, and the cluster's tie net. The trial's goal ``nets_rerouted`` is therefore at most 4.

``eco/spare_trial_paths.tcl`` lists the candidates: registers within 30 um of a cluster whose flop hangs from the same clock gate, with an inverter on their output, and the worst setup and hold slack at the register's D and at the inverter's output. In run H's routed base database it found 2,860 in both modes. The trial takes lookup port 2's ``stage2_syndrome[5]`` register (a SEC-DED syndrome bit), 2.6 um from cluster 83, with at least 419.6 ps of setup and 103.6 ps of hold at both pins in both modes.

Tie net names
-------------

``flow/spare_insert.tcl`` names each cluster's tie cell and its tie net alike, ``spare_<cluster>_tie``. A netlist written from such a database declares a wire and a cell of one name, and Yosys stops on it. On run H's routed base database, sign-off's ``frozen`` fails before it compares anything:

::

   ERROR frozen       0 of 1 items passed, 67 s
           error run: yosys exited with 1: .../frozen/start.v:337468: ERROR: Cannot add cell `\spare_0_tie' because a signal with the same name was already created at .../frozen/start.v:8256.7-8256.18!

All 98 clusters clash. The same will stop every sign-off check that reads the final netlist (``equiv``, ``rtl``, ``structure``, ``crossings``, ``gatesim``) on release 1.1 until the tie nets or tie cells are renamed in ``flow/spare_insert.tcl``. So that the rest of the trial could run, ``eco/spare_tie_rename.tcl`` renames every clashing tie net to ``spare_<cluster>_low`` in a copy of the database, which changes no layout. That copy is the start of each trial below, and ``frozen`` compares the trial with it, not with the database as the flow wrote it.

Development on release 1.0
--------------------------

Release 1.0 has no spares, so the stage was developed on a copy of its final database with stand-in spares (a TIELOx1, a NOR2x1 and an SDFHx1) placed in place of fill cells and routed by the stage itself. The first stand-ins were placed under an existing M2 wire of net ``_20174_``, and the SDFHx1 has an M2 rectangle in its SE pin, so the trial on them failed sign-off's ``lvs`` with ``1 shorts: _20174_ to spare_900_tie``. The short came from placing a cell under finished wires, which the real spares never are. The second stand-ins were placed where no M1 or M2 wire crossed them.

On the second stand-ins the change touched 4 nets, which routed in 20 s of detailed routing with no violation, and the comparison passed:

::

   metal_eco: 56502 routed nets held as special wires, 15 nets without wires held
   metal_eco: 0 routing violations, 0 touched nets without wires
   metal_eco: 4 nets with wires that differ from the start: _11051_ _35328_ spare_900_low spare_trial_copy
   metal_eco: PASS 4 nets rerouted, every other wire as at the start

Sign-off's ``frozen`` (base layers, pins, outline) and ``lvs`` passed, and ``nets_rerouted`` was 4. The worst slack of every group, mode and corner was the same to 0.01 ps before and after the change (``make metal-eco-timing``: func setup +0.42 ps at slow, hold +2.04 ps at fast), because no other wire moved.

Run H, routed base database
---------------------------

The trial ran on run H's ``6_final.odb`` before its ECO (results of ``base``, copied at 11:15 UTC, tie nets renamed). The change touched ``_09408_`` (the register's D net), ``_29913_`` (the loads), ``spare_83_low`` (20 pins, every input of cluster 83) and ``spare_trial_copy``. The stage took 6 minutes 52 seconds at 4 threads, of which the scratch route took 67 s and the final report 5 minutes. The final report now skips its timing and drop reports, and the same trial then took 2 minutes 39 seconds with the same wires in every net.

::

   metal_eco: 51731 routed nets held as special wires, 15 nets without wires held
   metal_eco: rerouted spare_83_low, 30 segments, 33 vias, 6.72 um
   metal_eco: rerouted _09408_, 7 segments, 7 vias, 3.38 um
   metal_eco: rerouted _29913_, 14 segments, 16 vias, 12.30 um
   metal_eco: rerouted spare_trial_copy, 8 segments, 10 vias, 4.84 um
   metal_eco: 0 routing violations, 0 touched nets without wires
   metal_eco: PASS 4 nets rerouted, every other wire as at the start

``signoff run signoff/cunner_ilm_trial.toml --only frozen,slack,electrical,drc,lvs,routing,goals,placement,bench`` (``build/h_metal/signoff_trial_base``, 40 minutes at 4 jobs; ``placement`` and ``bench`` give the figures of the locked goals) gave:

::

   PASS  frozen       3 of 3 items passed, 137 s
   PASS  lvs          7 of 7 items passed, 235 s
   PASS  routing      6 of 6 items passed, 1059 s
   PASS  drc          3 of 3 items passed, 2039 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  electrical   7 of 13 items passed, 296 s
   FAIL  slack        26 of 33 items passed, 297 s
   SIGNOFF FAIL cunner_ilm-trial (not signed off): 7 passed; failed: slack, electrical; not run: ...

``nets_rerouted`` was 4, with no cell added, removed, resized or moved, and the router and the deck found no violation. ``slack`` and ``electrical`` fail because this database is the one that run H's ECO exists to repair: the same run on the start (``build/h_metal/signoff_runh_base_start``) fails the same items, with the same 74 slew misses at SS led by ``clone_1__82162_/A1`` (0.43 ns against 0.32) and the slacks below.

.. list-table::
   :header-rows: 1

   * - Sign-off slack (ps)
     - Before
     - After
   * - func setup SS / TT / FF
     - -13.642 / +135.797 / +197.550
     - -13.620 / +135.781 / +197.661
   * - func hold SS / TT / FF
     - -23.683 / -20.891 / -23.576
     - -23.674 / -20.876 / -23.473
   * - shift setup SS / TT / FF
     - +185.100 / +436.138 / +581.440
     - unchanged
   * - shift hold SS / TT / FF
     - -13.842 / -12.908 / -21.261
     - unchanged

The functional figures moved by at most 0.11 ps, from the coupling of the four new wires to their neighbours. At the trial's own pins, worst of slow and fast (``make metal-eco-timing``, with the final report's SPEF):

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - register D (``_09408_``)
     - 419.6
     - 415.3
     - 162.8
     - 164.2
   * - copy D (``spare_83_flop0/D``)
     - 
     - 409.2
     - 
     - 163.0
   * - loads of ``_29913_``, from ``_67529_`` before and ``spare_83_nor`` after
     - 505.4
     - 503.3
     - 103.6
     - 103.3

These are ``func`` figures. In ``shift`` the setup slack at the same pins is 4.4 to 4.5 ns and the hold slack is the same as in ``func``.

Run H, final database after the ECO
-----------------------------------

The trial then ran on run H's ``6_final.odb`` of the variant ``eco`` (written at 13:55 UTC, copied at 14:00, tie nets renamed), the release 1.1 candidate. The register, its inverter and cluster 83 were as in the base database. The stage took 2 minutes 33 seconds and touched the same 4 nets:

::

   metal_eco: 54351 routed nets held as special wires, 15 nets without wires held
   metal_eco: rerouted spare_83_low, 27 segments, 30 vias, 6.83 um
   metal_eco: rerouted _09408_, 4 segments, 4 vias, 3.25 um
   metal_eco: rerouted _29913_, 9 segments, 11 vias, 11.81 um
   metal_eco: rerouted spare_trial_copy, 5 segments, 6 vias, 4.40 um
   metal_eco: 0 routing violations, 0 touched nets without wires
   metal_eco: PASS 4 nets rerouted, every other wire as at the start

The trial's sign-off (``build/h_metal/signoff_trial_eco``, same command as above) gave:

::

   PASS  placement    4 of 4 items passed, 38 s
   PASS  frozen       3 of 3 items passed, 108 s
   PASS  lvs          7 of 7 items passed, 182 s
   FAIL  electrical   7 of 13 items passed, 214 s
           fail slew/func/SS: 1 pins over; worst mux_input_114792/A 0.338 ns (at most 0.32)
   PASS  slack        33 of 33 items passed, 215 s
   PASS  bench        20 of 20 items passed, 632 s
   PASS  routing      6 of 6 items passed, 697 s
   PASS  drc          3 of 3 items passed, 1685 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL cunner_ilm-trial (not signed off): 8 passed; failed: electrical; not run: ...

``frozen`` passed with ``nets_rerouted`` 4 and no cell added, removed, resized or moved, ``slack`` passed in both modes at every corner, and the router and the deck found no violation. The one failure is not the trial's: the same ``slack`` and ``electrical`` run on the start (``build/h_metal/signoff_runh_eco_start``) fails the same six items on the same pin, ``mux_input_114792/A`` at 0.338 ns against 0.32 ns at SS, an input buffer of a clock root mux that run H's ECO added. Release 1.1 needs that fixed whether or not a spare is ever used. With it fixed, the trial closes.

.. list-table::
   :header-rows: 1

   * - Sign-off slack (ps)
     - Before
     - After
   * - func setup SS / TT / FF
     - +22.806 / +134.488 / +190.275
     - +22.816 / +134.484 / +190.920
   * - func hold SS / TT / FF
     - +18.180 / +15.574 / +7.358
     - unchanged
   * - shift setup SS / TT / FF
     - +231.223 / +476.769 / +605.545
     - unchanged
   * - shift hold SS / TT / FF
     - +18.180 / +15.574 / +7.358
     - unchanged

At the trial's own pins (``make metal-eco-timing``, worst of slow and fast, ``func``):

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - register D (``_09408_``)
     - 393.6
     - 389.7
     - 143.4
     - 144.8
   * - copy D (``spare_83_flop0/D``)
     - 
     - 383.0
     - 
     - 144.2
   * - loads of ``_29913_``, from ``_67529_`` before and ``spare_83_nor`` after
     - 506.4
     - 506.8
     - 105.0
     - 103.6

In ``shift`` the setup slack at these pins is 4.4 to 4.5 ns and the hold slack is the same as in ``func``. The copy's extra load on the D net costs the register 3.9 ps of its 393.6 ps, and the NOR2 drives the two loads as fast as the INVx1 did.

Run I, release 1.1's final database
-----------------------------------

The trial ran again on the final database of release 1.1 (run I, variant ``release``, with the flow's own metal change through ``spare_95_buf`` already in it and the tie nets named at insertion), at commit 8b2cf44 with the same change: ``make metal-eco METAL_ECO_INPUT=<run I's release> METAL_ECO_CHANGE=eco/spare_trial.tcl METAL_ECO_VARIANT=trial`` in a build folder of its own. The register, its inverter and cluster 83 were as in run H. The stage listed ``spare_83_flop0`` and ``spare_83_nor`` as used and touched the same 4 nets:

::

   metal_eco: rerouted spare_83_low, 27 segments, 30 vias, 6.83 um
   metal_eco: rerouted _09408_, 4 segments, 4 vias, 3.25 um
   metal_eco: rerouted _29913_, 9 segments, 11 vias, 11.81 um
   metal_eco: rerouted spare_trial_copy, 5 segments, 6 vias, 4.40 um
   metal_eco: 0 routing violations, 0 touched nets without wires
   metal_eco: PASS 4 nets rerouted, every other wire as at the start

``signoff run signoff/cunner_ilm_trial.toml --only frozen,slack,electrical,drc,lvs,routing,goals,placement,bench -j 4`` with ``start`` set to run I's ``release/6_final.odb`` (``build/signoff_trial_i``, 1,554 s) gave:

::

   PASS  placement    4 of 4 items passed, 37 s
   PASS  frozen       3 of 3 items passed, 108 s
   PASS  lvs          7 of 7 items passed, 165 s
   PASS  electrical   13 of 13 items passed, 570 s
   PASS  slack        33 of 33 items passed, 571 s
   PASS  bench        20 of 20 items passed, 626 s
   PASS  routing      6 of 6 items passed, 772 s
   PASS  drc          3 of 3 items passed, 1551 s
   PASS  goals        4 of 4 items passed, 0 s

This is the pass that the trial asks for: ``frozen`` (base layers, pins and outline, 0 changes), ``slack`` and ``electrical`` in both modes, DRC, LVS and routing, with ``nets_rerouted`` at 4 of at most 4. The worst slew is the same as the release's (290 ps at ``_49246_/Y``, SS). Hold is unchanged (+7.36 ps at FF). The worst func setup at SS stays on the release's endpoint, ``lookup_offset[41]`` to ``u_label_cam.bank_search_offset[173]``, at +20.0 ps against +22.8 ps: the capture clock is the same to 0.1 ps, and the input's launch is 2.9 ps later (1.2025 ns against 1.1996 ns at the port), because the port delay counts from the clock arrival of a reference register, and signoff's report takes it at ``u_update_engine.pool_request_word[99]`` (0.6996 ns) in the trial against ``g_port[1].u_lookup_port.index_queue[0][14]`` (0.6968 ns) in the release run. Why the reference moved was not traced; the copy is one more clocked register with a live input on ``clk_core``. The data path's cells and loads are unchanged. Func setup at TT and FF moved by at most 0.5 ps, and shift setup not at all.

What was not checked
--------------------

- The trial's ``frozen`` compares with the renamed copy of each start. Against run H's databases as written it cannot run, because of the tie net names above.
- Function was argued, not simulated: ``equiv``, ``rtl``, ``gatesim`` and ``structure`` were not run on the trial, and with the tie net names as they are they would stop on the netlist. The inverter left without a load and the copy's unread scan pins were not judged.
- ``clocks``, ``sdc``, ``constrained``, ``parasitics``, ``ir``, ``power`` and the project's own checks were not run on the trial. The copy adds no clock pin, since its CLK was already on the tree.
- The stage's route check and comparison each have a failing case, but a splice that loses a net's wires is only caught by the comparison, which has no case of its own for it.
- The stage held and rerouted signal nets only. A change that rewires a supply or special net is refused, and one that needs a new cell is out of its scope.
