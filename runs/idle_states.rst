Idle power in both states on release 1.2
========================================

Release 2.0 adds a clock gate below each group root, so that an idle slice stops its trees. Its own idle power check therefore measures two idle states, each with the clock running and no traffic, and holds each to 5% of full-load standard-cell power. In the enabled state ``CONTROL.SLICE_ENABLE`` stays 1 after the preload batch. In the disabled state it is written 0 after the preload batch, which is how you take a slice out of service, and the testbench checks that ``update_ready`` is low in every cycle of the window. Full-load standard-cell power must also stay at most 17.66 mW, release 1.1's figure, and the report sets it against release 1.1's own breakdown, ``scripts/power/release_1_1.breakdown``.

Release 1.2 has no root gates, so the check must fail on it. It was run with ``make idle-power`` at commit 2eb68b8 on release 1.2's final database (variant ``release_1_2`` of the clean rebuild of release 1.1, ``6_final.odb`` MD5 ``9b7a76f78751ce161f2c73ca757e2ba6``) with its SPEF, at TT, in windows of 2,000 cycles with seed 1, at 4 threads (``build/power/idle``, 234 s with the simulator of an earlier run). It failed on all three bounds:

::

   idle_power: full load 17.6621 mW, release 1.1 17.6616 mW, change +0.0005 mW
   idle_power: FAIL enabled idle above the 5% limit, disabled idle above the 5% limit, full load above 17.66 mW: enabled 12.68%, disabled 12.68% of full load (idle 2.2404 and 2.2403 mW, full 17.6622 mW, TT, extracted parasitics)

The reference table was written by ``make idle-power-reference`` from release 1.1's final database (variant ``release``, MD5 ``d33d7f39aa351b8f1dd33a1d066e4b4e``), which gives the same shares.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Release 2.0 bound
   * - Idle standard cells, slice enabled
     - 2.2402 mW, 12.68%
     - 2.2404 mW, 12.68%
     - at most 5%
   * - Idle standard cells, slice disabled
     - 2.2401 mW, 12.68%
     - 2.2403 mW, 12.68%
     - at most 5%
   * - Full-load standard cells
     - 17.6617 mW
     - 17.6622 mW
     - at most 17.66 mW
   * - signoff ``power_mw`` on the workload
     - 38.1932 mW (``runs/signoff.csv``)
     - 38.194 mW (``--only power,goals``, goal failed)
     - at most 38.19 mW

The two states draw the same power to 0.1 uW. ``SLICE_ENABLE`` acts only on table control's accept and miss registers, and no clock gate of release 1.2 takes it, so a disabled slice clocks exactly what an enabled idle one does. In both windows the ungated trees (``clock_root``) take 1.6864 mW, 75.3% of the idle standard-cell power: 103 tree buffers (0.954 mW), 96 delay buffers (0.346 mW), 63 other tree cells with the root muxes among them (0.333 mW) and 27 clock load cells. The registers clocked at idle are those left on the roots, 180 in the CAM (0.226 mW), 66 in the update front end, 56 in the lookup ports, 13 in table control and 10 in the core reset synchronizers. Full load is 0.5 uW above release 1.1's, 0.3 uW of it in the update front end, where release 1.2's range check sits.

The failing cases ran with ``make idle-power-case`` on the same database at commit 2eb68b8 (217 and 234 s). Each keeps the full-load traffic running in one idle state and must fail for that state:

.. list-table::
   :header-rows: 1

   * - Case
     - Enabled
     - Disabled
     - Result
   * - ``idle_enabled_traffic``
     - 100.00%
     - 12.68%
     - fails, enabled idle above the 5% limit
   * - ``idle_disabled_traffic``
     - 12.68%
     - 62.69%
     - fails, disabled idle above the 5% limit

In the disabled state the lookups miss and no command is taken, but each lookup still runs its port's pipeline. Both states are above 5% on release 1.2 anyway, so here each case fails for the same reason as the check itself. The cases tell the two states apart only on a database that passes.

The sign-off configuration now keeps release 1.2's pins and outline in ``[frozen]``, against ``signoff/release_1_2_outline.def`` from ``make outline-def``. ``signoff run signoff/cunner_ilm.toml -j 4 --only frozen`` on release 1.2's database passed ``pins`` and ``outline`` (``build/signoff_frozen``, 47 s). ``make frozen-case`` moves ``lookup_valid[1]`` by one M5 pitch on a copy, and the same run on the copy failed:

::

   FAIL  frozen       1 of 2 items passed, 48 s
           fail pins: 1 changes: lookup_valid[1] (was M5 107.088 263.436 107.112 263.52, is M5 107.136 263.436 107.16 263.52)

The copy was the only file in its results folder, so ``frozen`` alone reads nothing of ``[files]`` but ``odb``. The start holds the macros but no standard cell or wire, so the check's figures ``cells_added`` (54,884) and ``nets_rerouted`` (54,374) count the whole design.

``make shift-ir`` and ``make func-ir`` share the testbench, and on the same database they give release 1.2's figures as before (VDD 0.536% and 1.691%, VSS 0.496% and 1.561%).

Not checked: no release 2.0 database exists yet, so neither idle bound, the full-load bound nor the ``power_mw`` goal has been seen to pass. A slice that was never enabled was not simulated, because it differs from the disabled state only in the table and the allocator's counts.
