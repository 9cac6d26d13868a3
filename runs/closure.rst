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
