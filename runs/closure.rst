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

What is left
------------

* Port register skew and the timing misses that follow from it, as above.
* The shift SDC's 1,000 ps bound on functional inputs, which the hold padding now exceeds. The bound is the project's own, and a bound that counts the clock latency as the functional budget does would be consistent with it.
* Idle power at 16.00% (run E before the ECO). The root trees grew with the balancing buffers, and the builder's 110 BUFx12 delay buffers draw 0.84 mW. A swap to BUFx4 on run E's database saved about 0.3 mW in a vectorless estimate; it has not been built.
* Three well-founded attempts were not reached for the clock classes: runs C and E each changed the trees, and the extracted-wire balance is the third.

Release check
-------------

``signoff run signoff/cunner_ilm.toml --release`` on run E after its ECO (``build/signoff_release``):

::

   SIGNOFF FAIL cunner_ilm (not signed off): 27 passed; failed: slack, clocks, electrical;
   not applicable: frozen, antenna, levels, faults

The release bars count the three open checks as failures, and ``record`` passes against the figures that the full run of the same database wrote. Release 1.0 is therefore not declared.
