Idle power by unit and class
============================

The idle power check now breaks the standard-cell power of both windows down by unit and by class, and you get it from ``make idle-power`` as ``idle_breakdown.rpt`` beside ``idle_power.rpt``. It was run on run B's routed database and SPEF (RTL 1572ac2, flow 334b380) at 3 threads with the breakdown of commit c49f9f0, and for comparison on run A's database (RTL ce7301c, flow 021ed73). Both runs used 2000-cycle windows with seed 1 at TT and gave the same shares as before, 16.59% for run B and 14.96% for run A. The failing case ``idle_traffic`` still fails on run B as expected (idle 100.00% of full load).

::

   idle_power: 1501 clock tree cells behind 39 clock gates
   idle_power: cell sums match the design totals of every class
   clock_root             clkbuf                   97     1.0433     1.0433
   clock_root             delaybuf                101     0.7935     0.7935
   u_reg_core                    339        302          0             0.3772
   idle_power: FAIL idle 16.59% of full load (idle 3.0603 mW, full 18.4502 mW, TT, extracted parasitics), above the 15% limit

Clock cells are charged to the unit of the nearest clock gate above them, and the ungated trees from the clock ports to the registers, gates and macros form the row ``clock_root``. Other cells take their unit from their name, their output net or their nearest named neighbour. The column sums agree with OpenSTA's class totals to within 0.1%.

Run B, idle window, standard cells in mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Sequential
     - Combinational
     - Leakage
     - Total
   * - clock_root (ungated trees)
     - 2.000
     - 0
     - 0
     - 0.001
     - 2.001
   * - u_reg_core
     - 0.000
     - 0.377
     - 0
     - 0.003
     - 0.380
   * - SRAM wrappers (u_index_ram, u_pool_ram, u_buffer_ram, u_free_ram, u_retire_ram)
     - 0.200
     - 0
     - 0
     - 0.003
     - 0.203
   * - u_label_cam
     - 0.001
     - 0.061
     - 0
     - 0.061
     - 0.123
   * - u_allocator
     - 0.000
     - 0.107
     - 0
     - 0.004
     - 0.112
   * - u_update_frontend
     - 0.001
     - 0.083
     - 0
     - 0.010
     - 0.095
   * - u_lookup_port (4 ports)
     - 0.001
     - 0.071
     - 0
     - 0.016
     - 0.088
   * - u_table_control, reset synchronizers, u_reg_frontend
     - 0
     - 0.031
     - 0
     - 0.001
     - 0.032
   * - u_update_engine
     - 0.000
     - 0
     - 0
     - 0.019
     - 0.019
   * - MBIST units
     - 0.004
     - 0
     - 0
     - 0.002
     - 0.006
   * - All cells
     - 2.210
     - 0.731
     - 0
     - 0.120
     - 3.060

Run B, full-load window, standard cells in mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Sequential
     - Combinational
     - Leakage
     - Total
   * - u_lookup_port (4 ports)
     - 2.262
     - 2.352
     - 0.542
     - 0.013
     - 5.169
   * - u_label_cam
     - 0.357
     - 0.456
     - 4.058
     - 0.052
     - 4.923
   * - u_update_engine
     - 0.908
     - 1.975
     - 0.448
     - 0.015
     - 3.347
   * - clock_root (ungated trees)
     - 2.000
     - 0
     - 0
     - 0.001
     - 2.001
   * - u_update_frontend
     - 1.539
     - 0.293
     - 0.028
     - 0.008
     - 1.869
   * - SRAM wrappers
     - 0.200
     - 0
     - 0.250
     - 0.002
     - 0.453
   * - u_reg_core
     - 0.000
     - 0.377
     - 0.004
     - 0.003
     - 0.384
   * - u_allocator
     - 0.039
     - 0.140
     - 0.020
     - 0.004
     - 0.203
   * - MBIST units
     - 0.004
     - 0
     - 0.060
     - 0.002
     - 0.067
   * - u_table_control, reset synchronizers, u_reg_frontend
     - 0
     - 0.031
     - 0.003
     - 0.001
     - 0.035
   * - All cells
     - 7.311
     - 5.624
     - 5.414
     - 0.101
     - 18.450

By class, run B spends 1.295 mW of internal and 0.915 mW of switching power in the clock trees while idle, 0.731 mW of internal power in registers and nothing in combinational logic. No register output and no combinational net toggles in the idle window, so the whole sequential figure is clock-pin power of the 574 registers whose clock still runs. That is 8.6% of the 6,679 registers, where the *Cunner-ILM plan* (section *Power and threshold targets*) estimated about 2% of the flops.

Causes
------

Every branch gate closes when the slice is idle. The gates of the four lookup ports, the four CAM banks, the update engine, the update front end (with its three copies from scan insertion), the allocator and every MBIST unit pass no clock edge in the idle window, and their gated trees cost 0.01 mW together. The idle power comes from clocks that no gate controls:

.. list-table::
   :header-rows: 1

   * - Contributor
     - Idle (mW)
     - Share
     - Cause
   * - Ungated root trees (clkbuf, delaybuf, clkload and the root muxes)
     - 2.000
     - 65.4%
     - The group roots of ``clk_core`` run every cycle down to the registers, the branch gates and the SRAM gates. The tree holds 97 buffers, 101 latency buffers and 59 dummy loads.
   * - Event counters and control registers of ``u_reg_core``
     - 0.377
     - 12.3%
     - 302 of its 339 registers are clocked by the ungated ``clock`` in ``rtl/cunner_reg_core.sv``. Most are the 17 saturating 16-bit counters (line 191), with ``inject_arm`` (line 152), ``mbist_start`` (line 143), the acknowledge (line 107) and the status registers (lines 202 and 217).
   * - SRAM clock gates
     - 0.200
     - 6.5%
     - Each SRAM wrapper gates its macro clock with ``enable(!scan_mode)`` (line 18 of the SRAM wrappers, line 19 of ``cunner_regfile_128x64.sv``), so the eleven ICGx4 gates and the buffers below the register-file gate switch every cycle.
   * - Ungated registers in other units
     - 0.354
     - 11.6%
     - ``u_allocator`` 70 registers (lines 263 and 419), ``u_update_frontend`` 66 (lines 143 and 156, ``ready_register`` and the input register), ``u_lookup_port`` 14 per port (stage 0, line 208), ``u_label_cam`` 48 (the merged search key copies at line 44 and ``pending`` at line 91), ``u_table_control`` 13, reset synchronizers 13 and ``u_reg_frontend`` 6 on ``clk_reg``.
   * - Leakage
     - 0.120
     - 3.9%
     - All classes.
   * - Gated trees and branch gates
     - 0.009
     - 0.3%
     - Gates closed, so only the gate cells see the clock.

Run A against run B
-------------------

The rise from 14.96% to 16.59% is in the root trees. Run B keeps the SRAM gates on the tree as ICGx4 sinks at the macros, where run A hung ICGx1 gates on leaves after the tree was built. The tree builder reaches the macro row from every group root, which adds buffers, latency buffers and dummy loads that switch in both windows:

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Run A
     - Run B
   * - Root tree buffers (count)
     - 0.961 (88)
     - 1.043 (97)
   * - Root tree latency buffers (count)
     - 0.636 (84)
     - 0.794 (101)
   * - Root tree dummy loads and root muxes
     - 0.087
     - 0.164
   * - SRAM gates and the buffers below them
     - 0.169
     - 0.200
   * - Registers clocked while idle
     - 0.728
     - 0.731
   * - Leakage
     - 0.113
     - 0.120
   * - Idle cells
     - 2.704
     - 3.060
   * - Full-load cells
     - 18.070
     - 18.450
   * - Idle share
     - 14.96%
     - 16.59%

A power that is spent alike in both windows lowers the share by only 0.85 of itself, because it also leaves the full-load figure. Run B needs such a cut of at least 0.344 mW to reach 15%. The root tree growth of run B (0.317 mW) and the registers of ``u_reg_core`` (0.377 mW, clocked alike in both windows) are each of that order.

Open points
-----------

No change was made. The RTL is frozen, and neither a gated clock for the ungated registers nor a flow that keeps the SRAM gates off the root tree has been tried. The figures carry the check's own limits: zero-delay activity without glitch power, one seed and TT only. Combinational cells that the flow named are attributed by the nearest named neighbour, which can charge a full-load figure to the wrong unit but does not change an idle figure, since no combinational cell toggles there.
