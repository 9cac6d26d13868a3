Closure of run B's misses
=========================

This record follows run B's sign-off misses class by class through runs C, D and E. Run C is run B's placement (RTL 1572ac2) taken through the new tree, routing and the ECO stage with the flow of commits 2e0f296 to 1d55af0. Run D is the RTL with the register matching fixes, the four-state rewrite and the access-driven SRAM gates (commit 1a878fe). Run E adds the register crossing fix and the port register balancing.

Flow against sign-off
---------------------

Run B's flow reported hold at +10 ps in both modes after repair, and signoff then found -9 ps (func, FF) and -97 ps (shift, FF, 329 endpoints). Two paths were timed in a flow session with signoff's inputs (its ``sta.tcl``, Liberty list, SDC and SPEF under ``build/signoff_b``), and four differences were found.

* Corner libraries. signoff reads copies of the register libraries in which the clock gates' clock arcs have no ``when`` condition (``(ENA) + (!ENA * SE)``). The flow read the platform's own. With the condition, OpenSTA passes no edge through a gate whose ENA or SE is held at 1, so in the shift session, where ``scan_enable`` holds every unit gate's SE at 1, every register behind a unit gate was untimed. That is why the flow never saw the 329 D-pin paths from ``u_reg_frontend`` (behind its gate) into ``u_reg_core``. The same condition had left the SRAMs untimed in run A, which ``constraints/flow.sdc`` then worked around.
* The SDC as read. The repair after the tree read ``flow.sdc``, which leaves ``scan_mode`` and ``scan_enable`` free, instead of ``func.sdc``.
* Parasitics. The flow's last repair was at global route, and the final report reads one SPEF for both corners. signoff extracts with the platform's rules and the via resistances set on the technology, and reads the SPEF at each corner.
* The shift-mode clock tree. The register tree and group 0 share ``shift_clk0`` in shift, but the tree builder built them from different roots. The register tree clocked 213 ps after the source and group 0's registers 366 ps after it at FF, so every path from the register front end into the register core missed hold.

::

   u_reg_frontend.core_write_data[1]$_SDFFE_PP0P_/CLK   0.2130  (launch, register tree)
   u_reg_core.mbist_start$_SDFF_PP0_/CLK                0.3661  (capture, group 0)
   -0.0973   slack (VIOLATED)

The flow now makes run-time copies of the six SS and FF register libraries with the 40 conditions of each removed (``make flow-liberty``, before synthesis), and names them in ``SLOW_LIB_FILES`` and ``FAST_LIB_FILES``. The repair after the tree reads ``func.sdc``, the shift session reads ``shift.sdc`` and first matches the register root to group 0, and the ECO stage extracts the routed wires as signoff does and reads them at both corners, one mode a session. On run C's routed database, before the ECO, the flow and signoff agree:

.. list-table::
   :header-rows: 1

   * - Check
     - Flow, ECO session (ps)
     - signoff (ps)
   * - Setup, func, SS
     - -33.6
     - -33.6
   * - Hold, func, FF
     - -15.3
     - -12.0
   * - Hold, shift, SS
     - -20.8
     - -20.8
   * - Hold, shift, FF
     - -14.7
     - -10.9

The flow's final report (``6_report``) also gives -33.6 ps of setup. The fast corner differs by 3 to 4 ps, and the flow is the more pessimistic of the two. The flow's slow-corner hold in ``func`` read -9.0 ps where signoff passes; that path has not been read.

Shift-mode hold
---------------

The 329 endpoints of run B were D pins of scan flops in ``u_reg_core`` and ``u_reg_frontend``, launched by the register tree and captured by group 0's tree, both on ``shift_clk0`` in shift. The SDFH cells' D hold arc has an unconditional table beside the ones conditioned on ``!SE``, so these paths are checked in shift although ``scan_enable`` holds every flop on SI, and a capture cycle would use them. No exception was written. The register tree now gets buffers at its root in the shift session until its mean arrival is within 10 ps of group 0's (6 BUFx8 on run C, where it went from 427 ps to 558 ps against 551 ps at SS, estimate), and the session's hold repair then sees every path, since it reads the same register libraries as signoff.

On run C the shift session closed at +10 ps after the tree, and routing left -20.8 ps at SS on ``scan_in[0]`` into the update front end's stitch (signoff). The ECO's shift session repairs that with the extracted wires.

Clock trees
-----------

Run B's 93 ps of port register skew came from the four group trees, which the builder balanced one root at a time. At SS their means at the port registers were 551, 629, 635 and 565 ps (run B's signoff SPEF, this record's measurement). Its 186 ps of clock slew at TT came from leaves whose buffer stood up to 60 um from its sinks (``clkbuf_3_3_0_g_port[2].u_index_mbist.clock_regs`` at x = 85 um, its 23 sinks at x = 24 to 44 um). The design of the trees is now in the plan (section *Clock tree design*).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run B (signoff)
     - Run C (signoff, before the ECO)
   * - Port register skew, func SS
     - 93 ps, 99 of 385 over
     - 63 ps, 81 of 385 over
   * - Port register skew, func TT
     - 74 ps
     - 53 ps, 12 of 385 over
   * - Clock slew, TT
     - 186 ps, 76 pins over
     - 114 ps, 16 pins over

Run C balanced only the group roots. Its remaining skew is the spread inside a group: free registers against gated ones, and registers behind the buffers that split slow leaves, which added a stage. Its slew buffers were placed at the sinks' instance origins, which for a macro is 170 um from its clock pin (found on run D's first tree and fixed before run D's second). Runs D and E add the leaf balance of the port registers and move a slow leaf's buffer to its sinks instead of splitting it where all its sinks are slow. On run E's tree the port registers came from 76 ps below to 103 ps above their mean before the leaf balance and from 47 ps below to 46 ps above after it (SS, estimate), with 229 BUFx4 ahead of early leaves.

Functional setup
----------------

Run B's -56 ps path ran from ``u_update_frontend.arrival_offset[10]``, clocked 663 ps after the source on group 2's free tree, to ``u_update_frontend.buffer_data[11]``, clocked 430 ps after it behind the front end's gate on group 0. The 233 ps of skew between the two groups was the cause, not the logic depth (780 ps of data path through one comparison and the buffer's write mux). No RTL was restructured. With the groups balanced, run C's worst setup after the tree moved to the CAM search path and closed at +0.8 ps in the flow, and routing left -33.6 ps on ``u_label_cam.bank_search_offset[136]`` to ``u_label_cam.g_search[0].pending``, 2 endpoints (signoff, before the ECO).

Run E at sign-off
-----------------

Run E is the release RTL (commit dfeda49) to GDS in 86 minutes at 8 threads, with the router at 0 violations, and signed off in full before any ECO (``build/signoff_e``):

::

   SIGNOFF FAIL cunner_ilm (not signed off): 26 passed; failed: slack, record; open: clocks, electrical;
   not applicable: frozen, antenna, levels, faults
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   fail port_skew/func/SS/clk_core: 0.18262 ns (at most 0.05), ... 483 of 517 port registers over
   fail setup/shift/SS: -0.11266 ns (at least 0), update_data[41] to u_update_frontend.arrival_offset[9]$_SDFFE_PP0P_/D

.. list-table::
   :header-rows: 1

   * - Class
     - Run B (signoff)
     - Run E before the ECO (signoff)
   * - Setup, func SS
     - -56 ps, 98 endpoints
     - -32 ps, 71 endpoints (CAM search into ``pending``)
   * - Setup, shift SS
     - pass
     - -113 ps, 242 endpoints (functional inputs against their 1,000 ps bound)
   * - Hold, func
     - -9 ps at FF, 21 endpoints
     - -32 ps at SS, -25 ps at FF, 189 endpoints at FF (lookup inputs)
   * - Hold, shift
     - -97 ps at FF, 329 endpoints
     - -76 ps at SS, 42 endpoints at FF (``scan_in`` into the CAM key copies)
   * - Slew, SS
     - 30 pins, 365 ps
     - 105 pins, 443 ps (the shift clock input of a cloned root mux)
   * - Port register skew, SS
     - 93 ps, 99 of 385
     - 183 ps, 483 of 517
   * - Clock slew, TT
     - 186 ps, 76 pins
     - 94 ps, 1 pin (``u_core_reset_sync.g_copy[5].u_reset``)
   * - ``rtl``
     - 979 registers unmatched
     - pass
   * - ``ir``
     - 3.0% VDD, 4.8% VSS
     - pass
   * - Power (signoff, workload)
     - 53.5 mW
     - 38.8 mW

The port registers are where the trees failed. The balancing was done on the estimated clock wires after the tree, and the routed trees moved apart again: with signoff's SS parasitics the group means at the port registers are 729, 738, 765 and 799 ps, 70 ps apart, where the estimate had them within 10 ps. The 229 skew buffers that the leaf balance added sit on those trees too. The kept CAM key copies (176 of the 517 port registers) are clocked by several leaves each. The balance has to be measured on extracted wires to hold, which means doing it in the ECO stage, and that has not been written.

The shift-mode setup miss is new. ``constraints/shift.sdc`` bounds the functional inputs, which the tester holds static in shift, by ``set_max_delay 1000 -ignore_clock_latency``. Run E's hold repair padded those inputs for the port registers that clock late, and the padded path plus the input buffer exceeds 1,000 ps without the clock latency that the functional budget counts. The bound is the project's own choice, not the specification's.

Functional hold, slew and the ECO
---------------------------------

Run E's functional hold misses are the lookup and update inputs into their first registers (``lookup_valid[3]`` into ``g_port[3].u_lookup_port.input_valid``), whose minimum outside delay is 0 against the mean clock arrival while the registers clock up to 183 ps later. The slew misses are the shift clock's input pins of the root muxes, where the tree step's repair cloned one mux (``clone_1__82162_``), and the scan inputs of CAM key copies. Both classes are for the ECO stage, which repairs them with the extracted wires.

The ECO stage ran to completion only on run E, and only after two faults in it were found on runs C and D: the list of routed cells was read back as Tcl words, which unescaped the bus names and opened 15,950 nets on run C (fixed in commit b9e8ff8, which reads the list by line), and the incremental detailed route of run E's first ECO found 3,011 untouched nets broken and crashed with signal 11. The last session now destroys every signal wire and routes the design again from a new global route.

On run E the shift session added 236 cells (hold at SS from -76.5 ps on ``shift_clk2`` and -113 ps on the functional inputs), and the functional session upsized 18 clock drivers for slew, buffered 44 slew violations with 75 buffers, closed setup at +0.2 ps and hold at +9.7 ps on the extracted wires, and added 854 cells in all.

The repaired database was routed again in full (0 violations) and signed off in full with ``--record`` (``build/signoff_e_eco``):

.. list-table::
   :header-rows: 1

   * - Class
     - Run E before the ECO
     - Run E after the ECO
   * - Setup, func SS
     - -32 ps, 71 endpoints
     - -142 ps, 197 endpoints (``lookup_valid`` into the CAM key copies)
   * - Setup, shift SS
     - -113 ps, 242 endpoints
     - -290 ps, 301 endpoints
   * - Hold, func
     - -32 ps at SS, 189 endpoints at FF
     - -14 ps at FF, 6 endpoints
   * - Hold, shift
     - -76 ps at SS, 42 endpoints at FF
     - -17 ps at FF, 3 endpoints
   * - Slew, SS
     - 105 pins, 443 ps
     - 17 pins, 402 ps

The ECO fixed most of the hold and slew misses and made setup on the port inputs worse. Its functional session closed setup at +0.2 ps and hold at +9.7 ps on the extracted wires of the incrementally repaired database, but the full reroute that followed changed every wire, and the hold buffers on the lookup inputs, which the port registers that clock late need, cost those inputs their setup against the 450 ps outside budget. Setup and hold on one input path conflict because the port registers of one input port clock far apart. The next step is to balance the port registers on the extracted wires at the start of the ECO, before the repair, and to route only the changed nets once the incremental route can be made to hold. Neither has been written.

Port registers against the clock's mean
---------------------------------------

signoff's ``clocks`` check holds each port register within 50 ps of the mean latency of all the clock's registers (clock gates and macros left out, midway between early and late), which is also the point that ``at_mean_arrival`` gives the port budgets. The tree step and the ECO's first clock session (commit 4909c85) balanced the port registers against their own mean instead. That first session, run on run E's routed database as the variant ``eco2``, brought the port registers to 32 ps below and 34 ps above their own mean, and signoff (``--only slack,clocks,electrical``, ``build/signoff_e_eco2``) still found them 157 ps from the clock's mean at SS (104 ps at TT, 84 ps at FF), with functional setup at -343 ps: every port register was late. A measurement on ``eco2``'s routed database with signoff's SS parasitics grouped the clock's 7,800 registers by the gate above them: the gated registers sat at 630 to 750 ps and the port registers at 790 to 815 ps (midway, SS). The free registers' branches carried a chain of nine delay buffers below each root mux (``delaybuf_92`` to ``delaybuf_100`` on group 0, about 250 ps at SS), with which the builder balances them against the gated branches, and the tree step's leaf buffers added up to 75 ps more.

The ECO's clock session (commit 804a6ff, ``centre_port_registers`` in ``flow/clock_balance.tcl``) now measures every register's latency with the helper that the SDC sources, at the slow corner on the extracted wires, and removes delay buffers (the builder's chains and both balance steps' buffers) above port registers that are more than 12.5 ps late, nearest them first, keeping any buffer whose removal would move the mean by 1 ps or more. Then it delays port registers more than 12.5 ps early by a BUFx8 at their leaf. A first version took a buffer list as one argument, so ``remove_buffers`` matched none and removed all 12,257 buffers; the session was stopped, and the proc now checks the names and the count. A second version let the group roots' balance buffers go, which pulled the mean 16 ps earlier and left the gated trees' port registers late; that is why the 1 ps rule exists. On run E's routed database (variant ``eco3``) it removed 201 delay buffers and added 34:

::

   clock_balance: pass 0, 517 port registers from 0.0 ps to +208.4 ps about a mean of 630.5 ps
   clock_balance: 201 delay buffers removed, 34 added; 517 port registers from -11.1 ps to +37.5 ps about a mean of 619.3 ps

The latest port registers left are the update engine's status registers behind the engine's gate, which have no delay buffer above them. signoff on ``eco3`` (``--only slack,clocks,electrical``, ``build/signoff_e_eco3``) passed ``port_skew`` at every corner. Its functional hold missed by 80.6 ps at SS on scan stitch paths from the now early free registers into the CAM banks (``u_label_cam.bank_search_offset[10]`` to ``g_bank[0].u_bank.entry_offset[189]/SI``), although the ECO's functional session had closed hold at +9.2 ps. The flow's own report of ``eco3``'s routed database agreed with signoff (-80.61 ps hold SS, -61.09 ps FF), so the difference was in the session before the route: the clock nets that the clock session had joined carried no wires there. ``make flow-eco`` therefore runs a second round of the shift and functional sessions on the routed result, then routes again (commit 8862659), and the second round's functional session also puts a BUFx8 beside a root mux input that stays above 256 ps after its driver's upsizing. ``eco3`` gave an idle power of 13.86% (``make idle-power``, ``build/power_e_eco3``), against 15.90% after the first ECO, since the removed delay buffers no longer toggle.

The second round on ``eco3`` (variant ``eco4``) added 288 cells in shift (hold +10.0 ps on the extracted wires) and 1,188 in the functional session (setup +0.015 ps, hold +10.0 ps), two buffers at root mux inputs, and routed to 0 violations.

signoff in full with ``--record`` on ``eco4`` (``build/signoff_e_eco4``), against the first ECO alone and the clock session's first round:

.. list-table::
   :header-rows: 1

   * - Check
     - First ECO (``build/signoff_e_eco``)
     - Clock session, one round (``eco3``)
     - Two rounds (``eco4``)
   * - Setup, func SS
     - -142 ps, 197 endpoints
     - -98 ps, 94 endpoints
     - -25 ps, 23 endpoints (the core reset's distribution)
   * - Setup, shift SS
     - -290 ps, 301 endpoints
     - -148 ps, 119 endpoints
     - -47 ps, 80 endpoints (functional inputs against their bound)
   * - Hold, func
     - -14 ps at FF, 6 endpoints
     - -81 ps at SS, -61 ps at FF
     - passes at every corner
   * - Hold, shift
     - -17 ps at FF, 3 endpoints
     - -81 ps at SS, -61 ps at FF
     - passes at every corner
   * - Port registers from the clock's mean
     - 181 ps at SS
     - passes at every corner
     - passes at every corner
   * - Slew
     - 17 pins at SS, 402 ps
     - 7 pins at SS, 366 ps
     - passes
   * - Idle power (``make idle-power``)
     - 15.90%
     - 13.86%
     - 13.78%

::

   SIGNOFF OPEN cunner_ilm (not signed off): 28 passed; open: slack; not applicable: frozen,
   antenna, levels, faults, record

Worst hold is +2.1 ps (signoff figure ``hold_slack_ns``), signoff ``ir`` reads 1.59% on VDD and 1.48% on VSS, and ``make scan-shift`` passes 16 of 16 chains and ``make final-counts`` gives 11.6% SLVT and 54.85% utilization on ``eco4``. The hand-off views, the MBIST fault sweep, the four-state check, ``make func-ir`` and ``make shift-ir`` were not run on ``eco4``.

The functional setup miss left is the core reset from copy 1 of its synchronizer, a free register on group 2, into lookup port 1's result registers behind their gate, through five hold buffers that earlier rounds put on the reset tree and five placement buffers. The shift setup miss is the lookup inputs into the CAM key copies against ``constraints/shift.sdc``'s bound of 1,000 ps on the static functional inputs. That bound counts from the reference register's clock latency (about 600 ps at SS) as well as through the inputs' hold padding for functional mode. Both are in ``signoff/pending``. Neither was repaired: a third round would take another full route.

Static port bounds and the last repairs
---------------------------------------

The 80 shift setup misses of ``eco4`` were ``lookup_valid`` paths into the CAM key copies against the 1,000 ps bound on static functional inputs. The bound is a ``set_max_delay -ignore_clock_latency``, but the ports' input delay named the reference register through ``at_mean_arrival``, so the path started at that register's clock latency (about 600 ps at SS) instead of at the port. The static and asynchronous ports of both modes (functional ports and resets in shift, scan ports and resets in ``func``) now name their clock alone. signoff's ``slack``, ``sdc``, ``constrained`` and ``exceptions`` on ``eco4`` with the new constraints (``build/signoff_sdc_eco4``) passed every shift item, with the worst shift setup at +203 ps (SS), and left the functional figures as they were.

The functional misses of ``eco4`` had passed the second round's repair at +0.015 ps and lost 25 ps in the route and extraction that followed. The second round now repairs to a setup margin of 25 ps, which the hold repair also keeps. Run again on ``eco3`` (variant ``eco5``), the repair reached +15.1 ps, with one update input short of the margin, and hold again took 894 buffers to +10.0 ps. signoff on ``eco5`` (run stopped after ``slack`` and ``electrical`` to free memory for the rebuild, ``build/signoff_e_eco5``):

::

   fail hold/func/FF: -0.000567 ns (at least 0), u_allocator.gather[4][6]$_SDFFCE_PN0P_/QN to u_free_ram.u_macro/wd_in[70]; 3 of 14316 endpoints miss
   fail hold/shift/FF: -1.6e-05 ns (at least 0), ... to u_label_cam.g_bank[0].u_bank.entry_offset[62]$_SDFFE_PP0P_/D; 1 of 13648 endpoints miss
   fail setup/func/SS: -0.019054 ns (at least 0), u_update_engine.write_tail[2]$_SDFFE_PP0P_/QN to scan_balance_gate_2/ENA; 2 of 14338 endpoints miss
   fail slew/func/SS: 1 pins over; worst mux_input_117229/A 0.3551 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Check
     - ``eco4``
     - ``eco5`` (25 ps margin)
   * - Setup, func SS
     - -25 ps, 23 endpoints
     - -19 ps, 2 endpoints
   * - Setup, shift SS
     - -47 ps, 80 endpoints (the old bound)
     - passes
   * - Hold, func FF
     - passes
     - -0.6 ps, 3 endpoints
   * - Hold, shift FF
     - passes
     - -0.02 ps, 1 endpoint
   * - Slew
     - passes
     - 1 pin, 355 ps

The setup miss is a clock gate enable. ``scan_balance_gate_2`` is a copy of the update engine's gate that scan insertion put on group 3's root, so its clock pin sits high in the tree (317 ps at SS) while the enable is launched under the engine's own gate (714 ps) and crosses long wires. The slew miss is the input of a buffer that the second round put beside a root mux, at the far end of its wire.

A third round therefore repairs what the second route leaves, on that route's extracted wires. Its first form routed only the changed nets: on ``eco5`` (variant ``eco6``) it repaired with the second round's moves to -15.1 ps of estimated setup at the same enable and took 217 hold buffers, and its detailed route reached 767,845 violations a third of the way through its first pass, so it was stopped. The round now routes every net again along the guides that the routed database keeps (56,349 of 56,364 signal nets carry guides in ``eco5``), and its repair may also remove buffers, swap pins and clone gates, since every wire is routed again anyway. The repair alone, on the same input, then reached +10.7 ps of estimated setup with 50 resized cells and 5 pin swaps, and took 55 hold buffers to +10.0 ps. The full third round has not been run on run E; it runs in the rebuild below.

The rebuild also found that the tree step of commit f37a0a3 named ICGx8 for the SRAM gates, a cell that the Liberty does not have (its gates end at ICGx5): ``cts_before.tcl`` would have failed on it, and the ECO's driver upsizing had counted 11 swaps to it that did nothing. The tree step is back to run E's ICGx4 gates and BUFx4 port register buffers. The change of the static port bounds moved one endpoint of the tree step's setup repair (988 violating endpoints against run E's 989), so the rebuild's databases differ from run E's from the tree step on; its placement is identical.

Rebuild from a clean checkout (run F)
-------------------------------------

Run F is main rebuilt in a fresh clone. Synthesis to global route ran at commit 699ae20 (35 minutes), detailed route to GDS at the same commit (57 minutes), and ``make signoff`` at commit f62ca6a (three ECO rounds in 2 hours 51 minutes, then the sign-off run beside the own checks and hand-off views). Its placement is identical to run E's. The rounds went as follows (slack at SS from the sessions' own reports on the extracted wires, hold at the worst corner):

.. list-table::
   :header-rows: 1

   * - Round
     - Repair
     - After its route
   * - 1: clock session, shift hold, functional repair, new global route
     - 200 delay buffers removed and 33 added, port registers -12.4 to +37.4 ps about the mean of 619.2 ps; 127 setup endpoints repaired
     - (second round's input)
   * - 2: 25 ps setup margin, new global route
     - setup to -0.23 ps at ``scan_balance_gate_2/ENA``, 845 hold buffers to +10.0 ps
     - setup -51 ps, hold -21.5 ps
   * - 3: every repair move, route along the kept guides
     - setup +25.1 ps, 159 hold buffers to +10.0 ps
     - signoff: setup -6.3 ps on 33 endpoints, hold -6.8 ps on one scan stitch path
   * - Threshold voltage swaps, no route
     - 11 cells to SLVT, one scan flop to RVT: setup +0.42 ps, hold +2.04 ps
     - no wire changed

signoff on the third round's database (``make signoff``'s own run) passed every check apart from ``slack`` and ``record``:

::

   fail setup/func/SS: -0.006265 ns (at least 0), u_update_frontend.arrival_offset[8]$_SDFFE_PP0P_/QN to u_update_frontend.buffer_data[53]$_SDFFE_PP0P_/D; 33 of 14338 endpoints miss
   fail hold/func/FF: -0.006766 ns (at least 0), u_label_cam.bank_search_offset[64]$_DFFE_PP_/QN to u_label_cam.g_bank[1].u_bank.entry_offset[252]$_SDFFE_PP0P_/SI; 1 of 14316 endpoints miss
   SIGNOFF FAIL cunner_ilm (not signed off): 27 passed; failed: slack, record

The route along the kept guides moved setup by 31 ps, not by the few picoseconds hoped for, so another round of repair and route would not have converged. A threshold voltage swap keeps the cell's footprint and pins, so it needs no route, and its timing on the extracted wires is the timing that signoff reads. The session (``ECO_REPAIR=vt``) swaps the cells of paths below +5 ps to SLVT one at a time, and keeps a swap only where it leaves the worst hold slack above +5 ps or no worse than before; then it does the same for hold with RVT against setup. Its first form wrote the database after extracting it, and signoff's ``lvs`` then found six M2 shapes of the database missing from the GDS: the extractor orders the routed wires in place. The session now lists its swaps, and ``flow/vt_apply.tcl`` applies them to the routed database as it was.

The swap session was added to ``make flow-eco`` after run F's ``make signoff`` and run on its database with the flow's commands, so the final database (variant ``vt2`` of the clone, ``eco`` in the flow) is not the output of one ``make signoff``.

signoff on the final database with ``--record`` (``build/signoff_f_final``):

::

   PASS  slack        33 of 33 items passed
   PASS  lvs          7 of 7 items passed
   figures: ... power_mw=38.147 period_ns=1 setup_slack_ns=0.000417 hold_slack_ns=0.00204 timed_endpoints=28400 ...
   SIGNOFF PASS cunner_ilm: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run E, ``eco4``
     - Run F, third round
     - Run F, final
   * - Setup, func SS
     - -25 ps, 23 endpoints
     - -6.3 ps, 33 endpoints
     - +0.42 ps
   * - Setup, shift SS
     - -47 ps, 80 endpoints
     - passes
     - +204 ps
   * - Hold, func
     - passes
     - -6.8 ps at FF, 1 endpoint
     - +2.04 ps at FF
   * - Hold, shift
     - passes
     - -6.8 ps at FF, 1 endpoint
     - +2.04 ps at FF
   * - IR (signoff)
     - 1.59% / 1.48%
     - passes
     - 1.63% / 1.51%


One make signoff from a clean checkout (run G)
----------------------------------------------

Run G is ``make signoff`` in a fresh clone of main at commit bf18d31, started on an empty build folder at 8 threads. It runs every stage from synthesis through the three ECO rounds and the threshold voltage session, then the full sign-off run beside the own checks and the hand-off views with their failing cases. No step was run by hand.

The databases of synthesis, placement and the clock trees have the same hashes as run F's. The global route database differs in its byte order only: its route guides are identical and its log is the same line for line, as is the written SDC apart from the order of two derate lines. From detailed routing on, every database and every ECO session's log matches run F's apart from run times, and the threshold voltage session lists the same 12 swaps. The final ``6_final.odb`` and ``6_final.v`` carry the same MD5 sums as those of run F's final database, which had been made by hand with the flow's commands. The GDS differs in its header only.

The sign-off run of ``make signoff`` (``build/signoff`` of the clone):

::

   PASS  slack        33 of 33 items passed
   PASS  clocks       22 of 22 items passed
   PASS  record       17 of 17 items passed
   figures: ... power_mw=38.147 period_ns=1 setup_slack_ns=0.000417 hold_slack_ns=0.00204 timed_endpoints=28400 ...
   SIGNOFF PASS cunner_ilm: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``lock`` is not applicable in the clone, because the locked limits that it compares are not beside the clone. It passes in the release run below.

The own checks and hand-off views beside it (``build/own_checks.log`` of the clone) all pass, and each failing case fails:

::

   scan_shift: PASS 16 of 16 chains
   mbist_faults: PASS 12 runs
   fourstate: PASS
   idle_power: PASS idle 13.79% of full load (idle 2.4123 mW, full 17.4993 mW, TT, extracted parasitics)
   shift_ir: PASS VDD 0.529%, VSS 0.505% of 0.7 V at 1.25x shift power
   func_ir: PASS VDD 1.857%, VSS 1.702% of 0.7 V at 1.25x full-load power
   final_counts: PASS slvt_share 11.8% (6611 SLVT of 55951 cells without taps, fill and decap), limit 35%
   final_counts: PASS utilization final 54.87% (cells 7731.1 um2 and macros 29132.3 um2 over 67184.6 um2)
   handoff_check: PASS every view
   handoff_check: every case failed as expected
   signoff: sign-off run status 0, own checks status 0

``make signoff`` ended with status 0 after 19,516 s (5 hours 25 minutes) at 8 threads, with a test run of CI beside it for 22 minutes.

What is left
------------

* The margins are thin (+0.42 ps setup, +2.04 ps hold on the extracted wires). A chip that times the block flat with its netlist may read hold inside the block a few picoseconds worse than the block alone, so such a chip should expect a few hold repairs inside it.

Release check
-------------

``signoff run signoff/cunner_ilm.toml --release`` on run F's final database (``build/signoff_f_release``), after the ``--record`` run:

::

   PASS  record       17 of 17 items passed
   SIGNOFF PASS cunner_ilm: 30 passed; not applicable: frozen, antenna, levels, faults

The same command at commit 578a6fc on run G's database (``build/signoff_g_release``), with the bench that catches five more mutants:

::

   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   figures: ... power_mw=38.147 period_ns=1 setup_slack_ns=0.000417 hold_slack_ns=0.00204 timed_endpoints=28400 ...
   SIGNOFF PASS cunner_ilm: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.0 is declared on run G's database, which is identical to run F's final database. Its mutant figures are 29 of 30 and 18 of 20, and coverage is 99.2% of lines and 98.7% of branches. On run E after its two-round ECO the same command gave 29 passed with ``slack`` failed, and after its first ECO 27 passed.
