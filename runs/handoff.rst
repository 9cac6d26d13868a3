Hand-off views of run B
=======================

``make handoff`` wrote every view from run B's final database (RTL of commit 1572ac2, flow of commit 334b380) with the hand-off scripts of commit e2a3875, at 2 threads in 5 minutes 45 seconds. ``make handoff-check`` then read each view back in 6 minutes, and ``make handoff-check-case`` ran the nine failing cases in 25 minutes. Every view passed, and every case failed on its own view.

::

   handoff: every chain matches the order written at scan insertion
   handoff: chain lengths 0:418 1:418 2:417 3:417 4:418 5:417 6:417 7:417 8:418 9:417 10:417 11:417 12:418 13:417 14:417 15:417
   handoff: mean arrival of clk_core slow 551.4, typical 400.8, fast 315.3 ps
   handoff_check: scan PASS 16 chains, 6677 flops, every link traced on the netlist
   handoff_check: spef PASS every loaded driver annotated (588 drive no load), read at slow, typical and fast
   handoff_check: sdc_func PASS same endpoints, slacks and port figures as the sign-off SDC at every corner
   handoff_check: ports PASS 48 figures, Liberty within 3 ps or 1% of the block at slow and fast
   handoff_check: PASS every view

Three views were wrong before this pass. The mode SDCs were resolved in a session at the slow corner without parasitics, so ``at_mean_arrival`` chose its reference registers on unextracted wire. Every lookup, update and register budget therefore counted from another register than the one that sign-off chooses on the extracted layout. Read against the sign-off SDC on that layout, those files gave 223 differing report lines in ``func`` and 63 in ``shift``, with slacks up to 17 ps apart in ``func`` and up to 1.8 ns apart on the functional inputs of ``shift``, whose bounds count from the reference register too. The SDCs are now resolved after the SPEF with all three corners loaded, as sign-off reads them, and give the same endpoints and slacks.

The Liberty views listed VDD and VSS as signal inputs, which a chip-level tool would time and connect as signals. They are now ``pg_pin`` groups with a voltage map. The chain order was a copy of the list written at scan insertion, without shift clocks or ports. It is now traced on the final layout through every buffer and inverter, compared with insertion's list, and written as a DEF ``SCANCHAINS`` section and a table.

.. list-table::
   :header-rows: 1

   * - View
     - Before (commit 87aab7a)
     - After (commit e2a3875)
   * - SDC, func and shift
     - reference registers chosen without parasitics at slow only, 223 and 63 report lines differ from sign-off's reading
     - chosen after the SPEF at all corners, no line differs
   * - Liberty supplies
     - VDD and VSS as signal inputs
     - ``pg_pin`` groups
   * - Chain order
     - copy of scan insertion's list
     - traced on the layout, DEF and table, equal to insertion's list
   * - Read-back
     - file sizes only
     - 15 verdicts, nine failing cases

The first read-back also failed three checks of its own. The SPEF check counted 588 unannotated drivers, which are 573 clock tree dummy loads and 15 inputs that no register reads, so it now judges only drivers with a load. The same 15 inputs and five tied-low outputs have no Liberty arc, and the check now skips ports that the netlist leaves unloaded or ties. The clock-to-out of the model came out 659 ps short, because the top level was timed with ideal clocks and OpenSTA then takes the block's clock tree path arcs out. The model is now timed with propagated clocks, and the integration notes say so.

Port timing
-----------

Each figure counts from the clock edge at the block's clock port, as a Liberty arc does. The Liberty column times a top level that holds only the view. The block column times the netlist with the SPEF under the same conditions as the view (no derates, no uncertainty, 5 fF load, no driving cell). The sign-off column reads the hand-off SDC with its derates, and is empty in ``shift`` because that SDC holds ``scan_enable`` at 1, which leaves these ports without a timed path (see below). The early clock-to-out is listed but not judged, because ``write_timing_model`` keeps only the late one.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Port
     - Figure
     - Liberty (ps)
     - Block (ps)
     - Sign-off (ps)
   * - func
     - slow
     - ``lookup_offset[0]``
     - setup / hold
     - -304.2 / 398.7
     - -304.2 / 398.7
     - -275.2 / 443.4
   * - func
     - slow
     - ``update_data[0]``
     - setup / hold
     - -235.1 / 348.0
     - -235.1 / 348.0
     - -196.4 / 382.6
   * - func
     - slow
     - ``lookup_result_entry[0]``
     - clock-to-out late / early
     - 672.3 / 669.6
     - 672.5 / 642.1
     - 721.6 / 622.9
   * - func
     - slow
     - ``update_ready``
     - clock-to-out late / early
     - 793.1 / 791.6
     - 794.7 / 668.4
     - 849.8 / 647.8
   * - func
     - fast
     - ``lookup_offset[0]``
     - setup / hold
     - -183.0 / 248.6
     - -183.0 / 248.6
     - -159.6 / 266.4
   * - func
     - fast
     - ``update_data[0]``
     - setup / hold
     - -184.9 / 222.9
     - -184.9 / 222.9
     - -155.4 / 237.4
   * - func
     - fast
     - ``lookup_result_entry[0]``
     - clock-to-out late / early
     - 387.0 / 386.8
     - 387.3 / 373.0
     - 402.3 / 349.6
   * - func
     - fast
     - ``update_ready``
     - clock-to-out late / early
     - 458.6 / 458.4
     - 460.1 / 397.7
     - 477.7 / 372.9
   * - shift
     - slow
     - ``scan_in[0]``
     - setup / hold
     - -376.4 / 443.1
     - -376.4 / 443.1
     - none
   * - shift
     - slow
     - ``scan_in[13]``
     - setup / hold
     - -418.2 / 472.1
     - -418.2 / 472.1
     - none
   * - shift
     - slow
     - ``scan_out[0]``
     - clock-to-out late / early
     - 813.3 / 806.0
     - 813.5 / 774.0
     - none
   * - shift
     - slow
     - ``scan_out[13]``
     - clock-to-out late / early
     - 765.8 / 762.0
     - 766.0 / 731.1
     - none
   * - shift
     - fast
     - ``scan_in[0]``
     - setup / hold
     - -224.5 / 255.4
     - -224.5 / 255.4
     - none
   * - shift
     - fast
     - ``scan_in[13]``
     - setup / hold
     - -246.3 / 274.9
     - -246.3 / 274.9
     - none
   * - shift
     - fast
     - ``scan_out[0]``
     - clock-to-out late / early
     - 466.9 / 463.2
     - 467.2 / 447.9
     - none
   * - shift
     - fast
     - ``scan_out[13]``
     - clock-to-out late / early
     - 434.7 / 429.4
     - 435.0 / 414.8
     - none

Setup and hold agree to the tenth of a picosecond and the late clock-to-out within 1.6 ps, which the check holds to 3 ps or 1%. The sign-off derates add 23 to 39 ps to each setup requirement, 15 to 45 ps to each hold requirement and 15 to 55 ps to each late clock-to-out. The early clock-to-out of the view is up to 123 ps later than the block's (``update_ready``, slow), so a chip-level hold check at that output is optimistic by as much.

Open and unchecked
------------------

* In shift mode the hand-off SDC, like ``constraints/shift.sdc``, holds ``scan_enable`` at 1, and OpenSTA then passes no clock edge through a clock gate. Read on run B's netlist it times only 443 of the 6,677 scan inputs, against all 6,677 with ``scan_enable`` at 0 (``handoff_check: note shift reference constraints time 443 of 6677 scan inputs``). The shift Liberty views are written with ``scan_enable`` at 0 and cover every chain. The constraints are unchanged.
* The SDC check compares the top 20 endpoints of every path group at each corner and the port figures, not every endpoint. It reads the sign-off SDC in one session with all three corners, while sign-off reads it once for each corner, and whether sign-off's per-corner sessions choose the same reference registers was not checked.
* The typical Liberty views are compared with the block but not judged, and only four ports a mode were compared.
* The DEF ``SCANCHAINS`` section was read back by the project's own parser only. No pattern tool or DEF reader on this machine took it.
* One SPEF serves all three corners because the kit's extraction rules hold one process corner. The GDS holds the 11 macros as empty cells, because the kit has no SRAM layout.
* These are run B's views. The final run must repeat ``make handoff`` and ``make handoff-check`` on its own database.

Early views
-----------

The late views keep only the latest clock-to-out, so a chip that reads them alone checks hold at the block's outputs against the latest arrival. ``make handoff`` now also writes an early view of each mode at the slow and fast corners (``cunner_ilm_MODE_CORNER_early.lib``), and ``make handoff-check`` compares every port that a mode times and every output with a clock-to-out arc with the block, both views at once. The late views were left as ``write_timing_model`` writes them, and on release 1.0's database they came out byte for byte equal to the released ones.

``make -k handoff handoff-check handoff-check-case`` ran at 2 threads with the scripts of commit ea29921 on a copy of release 1.0's final database (run G's ``eco/6_final.odb``, MD5 ``3e3d29203532c591ee107dcf3020934b``). ``make handoff`` took 17 minutes, of which each of the four early sessions took 3 minutes, and ``make handoff-check`` took 763 s and ``make handoff-check-case`` about 34 minutes, 63.5 minutes in all. The same targets ran at 1 thread with commit db741eb, which differs only in a refactor of the read-back, on a copy of run H's routed database before its ECO (``base/6_final.odb``, MD5 ``6b7c30685d90ba4f7267af7c9cae4920``), where ``make handoff`` took 20 minutes, ``make handoff-check`` 1,053 s and the cases 34 minutes, 71.7 minutes in all.

::

   handoff: cunner_ilm_func_slow_early.lib holds the early figures of 144 hold and 206 clock-to-out arcs
   handoff_check: ports_func_slow_early PASS 700 figures on 350 ports within 3 ps or 1% of the block, worst +0.6 ps (lookup_result_error[3] early_fall)
   handoff_check: ports_func_fast FAIL 4 faults: lookup_result_corrected[0] late_rise: 493.6 ps against the block's 501.8 ps; ...
   handoff_check: FAIL ports_func_typical ports_func_fast ports_shift_typical ports_shift_fast

The early view is the late view with every clock-to-out table and every hold arc replaced by the block's own figures. Each session loads its own corner alone, times the extracted block with propagated clocks and no derate, and takes the clocks and case analysis from the mode's hand-off SDC. Two properties of OpenSTA shaped it. A tool that reads a view adds the output pin's own capacitance, which ``write_timing_model`` sets to the port net's wire, to the load that indexes the table, so each column is timed with that capacitance taken off the port's load. OpenSTA also keeps the reduced parasitics of a port's net when its load changes after a timing update (the earliest rising clock-to-out of ``update_status[0]`` at slow stays at 778.98 ps as the load is raised from 0 to 5 fF on release 1.0's database), so the SPEF is read again for each column. Read that way it gives 795.64 ps at 5 fF, as a fresh session does.

.. list-table:: ``update_ready``, func, slow, earliest clock-to-out rising / falling (ps)
   :header-rows: 1

   * - Read at chip level
     - Release 1.0, view
     - Release 1.0, block
     - Run H, view
     - Run H, block
   * - Late view alone (before)
     - 916.4 / 917.7
     - 795.0 / 790.6
     - 1,037.4 / 1,035.7
     - 856.7 / 851.2
   * - Late view with the early view for min (after)
     - 795.0 / 790.6
     - 795.0 / 790.6
     - 856.7 / 851.2
     - 856.7 / 851.2

Read alone, the late views are optimistic for hold at every output. On release 1.0's database the optimism is 6.3 to 127.1 ps, worst at ``update_ready`` falling at slow (93.3 ps at typical, 72.5 ps at fast). On run H's it is 6.2 to 186.5 ps, worst at ``update_ready`` in ``shift`` at slow.

Each figure below is the view's worst difference from the block, in ps, on release 1.0's database and on run H's. A figure fails beyond 3 ps or 1% of the block's. Setup and hold agree within 0.1 ps in every view on both.

.. list-table::
   :header-rows: 1

   * - View
     - Latest clock-to-out
     - Earliest clock-to-out
     - Release 1.0
     - Run H
   * - ``func_slow``, ``shift_slow``
     - -7.2 / -7.2
     - not judged
     - pass
     - pass
   * - ``func_typical``
     - -7.9 / -7.9
     - not judged
     - fail, 2 figures
     - fail, 2 figures
   * - ``func_fast``
     - -8.2 / -8.2
     - not judged
     - fail, 4 figures
     - fail, 8 figures
   * - ``shift_typical``
     - -7.9 / -7.9
     - not judged
     - fail, 4 figures
     - fail, 3 figures
   * - ``shift_fast``
     - -8.2 / -8.2
     - not judged
     - fail, 10 figures
     - fail, 10 figures
   * - every early view
     - not judged
     - +0.6 / +0.5
     - pass
     - pass

The late views fail at the typical and fast corners, where 1% is smaller than their error. The failing outputs are ``lookup_result_corrected[0]``, ``lookup_result_error[0]`` and ``update_status[0]``, ``[1]`` and ``[7]``, whose port nets carry 6.6 to 11.2 fF of wire inside the block. Their late tables rise more slowly with load than the block does. For ``lookup_result_corrected[0]`` at slow on release 1.0's database the late table gives 877.8, 883.8 and 894.4 ps at 11.52, 23.04 and 46.08 fF, against 884.7, 907.6 and 953.6 ps for the block with the SPEF read at each load, so the latest clock-to-out of the view grows more optimistic as the chip's load grows. Only the 5 fF point is judged. The late tables are now timed on the block too (see Late clock-to-out).

On release 1.0's database every other view passed, and every one of the 13 cases failed on its own view. On run H's database every case failed on its own view too, but ``spef_lost_net`` only adds one unannotated driver to a view that fails already (see below). The new cases are ``ports_early_from_late`` (the slow functional early view carries the late arcs, 412 faults), ``liberty_early_lost_hold``, ``liberty_unparsed_line`` and ``scan_flop_out_of_chain``.

Late clock-to-out
~~~~~~~~~~~~~~~~~

``make handoff`` now writes the clock-to-out tables of the late views from the block as well. After ``write_timing_model`` has written each model, one session per mode and corner times the extracted block as the early view is timed (propagated clocks, clocks and case analysis of the hand-off SDC, the output pin's own capacitance taken off each load, the SPEF read again for each column) and writes the latest arrival and slew over the model's clock-to-out tables. At the slow and fast corners the same session then writes the early view from the minimum paths. No derate or uncertainty is applied, because ``write_timing_model``'s setup and hold arcs carry none (they agree with the block timed without them to 0.1 ps). Setup, hold and clock tree path arcs of the late view stay the model writer's.

``make handoff``, ``make handoff-check`` and ``make handoff-check-case`` ran with the scripts of commit c704408 on a copy of release 1.0's final database (run G's ``eco/6_final.odb``, MD5 ``3e3d29203532c591ee107dcf3020934b``). ``make handoff`` took 19 minutes at 2 threads, of which each of the six sessions that time the clock-to-out tables took about 2 minutes. ``make handoff-check`` took 678 s at 2 threads, and ``make handoff-check-case`` ran beside it at 1 thread in 37 minutes. Every view passed, and every one of the 14 cases failed on its own view. The new case ``ports_late_optimistic`` sets the clock-to-out of ``lookup_result_corrected[0]`` in the typical functional view 10 ps early, and the read-back fails it (``630.5 ps against the block's 640.5 ps``). The early views came out byte for byte equal to those of the previous run.

::

   handoff: cunner_ilm_func_fast.lib holds the late figures of 206 clock-to-out arcs
   handoff: cunner_ilm_func_fast_early.lib holds the early figures of 144 hold and 206 clock-to-out arcs
   handoff_check: ports_func_fast PASS 988 figures on 350 ports within 3 ps or 1% of the block, worst +0.6 ps (lookup_result_error[3] late_rise)
   handoff_check: PASS every view

Each figure below is the view's worst difference from the block at 5 fF, in ps, on release 1.0's database. Setup and hold agree within 0.1 ps in every view, before and after.

.. list-table::
   :header-rows: 1

   * - View
     - Latest clock-to-out, before
     - Latest clock-to-out, after
     - Earliest clock-to-out, after
     - Verdict, before / after
   * - ``func_slow``, ``shift_slow``
     - -7.2
     - +0.6
     - +0.6
     - pass / pass
   * - ``func_typical``
     - -7.9
     - +0.6
     - no early view
     - fail, 2 figures / pass
   * - ``shift_typical``
     - -7.9
     - +0.6
     - no early view
     - fail, 4 figures / pass
   * - ``func_fast``
     - -8.2
     - +0.6
     - +0.5
     - fail, 4 figures / pass
   * - ``shift_fast``
     - -8.2
     - +0.6
     - +0.5
     - fail, 10 figures / pass

The new tables follow the block at every load. At ``lookup_result_corrected[0]`` in ``func`` at slow the late table now gives 884.7, 907.6 and 953.6 ps at 11.52, 23.04 and 46.08 fF, the block's figures above. At 737.28 fF the model writer's tables were up to 1,252 ps below the block's (``lookup_result_corrected[0]`` falling, fast), and the early views lay up to 1,237 ps above the late ones. Now every late table lies at least 7.0 ps above its early table at every load (``reg_acknowledge``, fast). No late clock-to-out came out below the model writer's, and no slew more than 0.5 ps below it.

Spare cells
~~~~~~~~~~~

The chain tracing and the read-back leave out every ``spare_*`` instance. On the placed test database with 98 spare clusters (``spare_try/spared.odb``) the tracing printed ``handoff: 196 spare flops (spare_*) left out of the chains``, and the read-back of a netlist written from it printed ``handoff_check: note 196 spare flops (spare_*) left out of the scan check`` and passed. With one spare flop renamed ``stray_flop``, ``make handoff`` stopped with ``1 scan flops are in no chain, such as stray_flop``. On run H's routed database both printed 196 and the scan check passed.

Run H's SPEF fails its read-back::

   handoff_check: spef FAIL 2156 loaded drivers unannotated, such as spare_0_tie/L, and 98 partly annotated

Each cluster's tie cell and its tie net carry the same name, ``spare_<cluster>_tie``, so the SPEF's name map holds the name twice (``*8115 spare_95_tie`` and ``*61156 spare_95_tie``), and OpenSTA reads a node of the tie net such as ``spare_95_tie:55`` as a pin of the tie cell (``pin spare_95_tie:55 not found``, until OpenSTA stops at its limit of 1,000 such warnings). The tie nets then lose their parasitics. The names are set by the spare insertion, so the fix lies there and is not part of this change.

Open and unchecked
~~~~~~~~~~~~~~~~~~

* Run H's databases were not handed off again with the late tables timed on the block.
* Run H's SPEF fails on the spare tie names, as above.
* Both views are compared with the block at 5 fF only. The other loads of the tables were compared only between the late and early views of the same run.
* The typical corner has no early view.
* Inputs that a mode bounds like asynchronous inputs carry only the bound's setup arc and are not compared.
* The views were read by OpenSTA alone. No other chip-level tool read the ``-min`` pair.
* Run H's ECO database was not ready, so the release 1.1 candidate's final views were not read.
