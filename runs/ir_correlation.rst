Functional IR against signoff's ir
==================================

``make func-ir`` can now charge each macro its platform Liberty power at the simulated activity instead of the required figure. You select it with ``FUNC_IR_MACROS=liberty``, and the default stays ``required``. The Liberty run also prints the power and the chip enable duty of every macro, which gives the access rates used below. It was run with the check of commit 82c7d7d on run B's routed database and SPEF (flow 334b380, RTL 1572ac2) at 3 threads, with the same 2000-cycle full-load window and seed 1 as before.

::

   func_ir: u_buffer_ram.u_macro fakeregfile_128x64 5.511 mW, enable duty wen_in 0.096, ren_in 0.096
   func_ir: grid load 52.2000 mW on VDD and 52.2000 mW on VSS matches the 52.1856 mW charged
   func_ir: FAIL VDD VSS above the 3% limit: VDD 3.357%, VSS 3.696% of 0.7 V at 1.25x full-load power
   (drop at 1x 18.800 and 20.700 mV, scaled linearly; cells 18.4502 mW, macros 33.7354 mW at their
   platform Liberty power, TT, extracted parasitics)

How signoff loads the grid
--------------------------

signoff's ir scripts (``VDD.tcl`` and ``VSS.tcl`` of its run B output) set every instance to the power of its own power check, which is 53.47 mW on the bench workload of 20,575 ns. No 1.25 scale is applied, and its 2.4% bar is the specification's 3% divided by 1.25. Macros get 35.34 mW, which is the Liberty power plus ``macro_mw`` (0.18 mW on each ``fakeram7_2048x39``). Each bump is fed at a 1.6 um square on the M9 strap at the point in ``bump_sources.toml``, where ``make func-ir`` uses a 16 um pad. signoff also sets the layer resistances itself, with 0.401 ohm/sq on M8 and M9, against 0.336 and 0.356 ohm/sq from the extraction rules that the project's analysis loads.

Comparison
----------

Every row except the first was made with the check's own analysis (``scripts/power/shift_ir.tcl``) on run B's database and the same full-load VCD. The rows marked "analysis" were run by hand outside ``make``, with a different pad size, a moved feed point or a case file that set each macro's power. Drops are at the simulated power (1x), so they compare directly with signoff's figures and its 2.4% bar.

.. list-table::
   :header-rows: 1

   * - Run
     - Macro power (mW)
     - Feed
     - Total (mW)
     - VDD (mV)
     - VSS (mV)
   * - signoff ``ir``
     - 35.34, Liberty and ``macro_mw``
     - 1.6 um squares
     - 53.47
     - 21.1 (3.02%)
     - 33.5 (4.79%)
   * - ``make func-ir``, ``FUNC_IR_MACROS=liberty``
     - 33.74, Liberty
     - 16 um pads
     - 52.19
     - 18.8 (2.69%)
     - 20.7 (2.96%)
   * - analysis, Liberty
     - 33.74, Liberty
     - 1.6 um squares
     - 52.2
     - 19.8 (2.83%)
     - 30.1 (4.30%)
   * - analysis, signoff's macro figures
     - 35.34, from signoff's script
     - 1.6 um squares
     - 53.6
     - 19.9 (2.84%)
     - 30.2 (4.31%)
   * - analysis, Liberty, point on its own M8 and M9 crossing
     - 33.74, Liberty
     - 1.6 um squares
     - 52.2
     - 19.3 (2.76%)
     - 21.3 (3.04%)
   * - ``make func-ir``, required figures (second pass record)
     - 27.10
     - 16 um pads
     - 45.38
     - 10.3 (1.47%)
     - 10.4 (1.49%)
   * - analysis, required figures
     - 27.10
     - 1.6 um squares
     - 45.4
     - 11.3 (1.61%)
     - 16.0 (2.29%)
   * - analysis, gated macros and ``macro_mw``
     - 15.91, see below
     - 1.6 um squares
     - 34.2
     - 10.1 (1.44%)
     - 13.7 (1.96%)

Given signoff's macro power and feed squares, the project's analysis lands 6% under signoff on VDD and 10% under on VSS. The rest of the gap is explained by the higher M8 and M9 resistance that signoff uses and by the workload. signoff's bench workload places 18.13 mW in the cells against 18.45 mW in the full-load window, and the two spread it differently. The feed squares move VDD by only 1 mV. The project's 1.857% at the required figures can therefore be trusted as a measure of the grid, and signoff's VSS figure cannot be, for the reason below. Even with signoff's feed squares, the required figures give 16.0 mV on VSS, which is 2.86% at 1.25 times the power and still within 3%.

Why VSS is worse than VDD
-------------------------

The grid is not the cause. VSS is VDD shifted by 3.2 um, with the same strap widths and pitches and 100 M8 to M9 via arrays on each net. Both nets have 44 V4 connections into the register file's M4 pins and the same V5, V6 and V7 arrays over it. With 16 um pads, VSS is 10% worse at the register file (20.7 against 18.8 mV). That part comes from the bump assignment. The corner bump at (26.6, 25) is VDD and lies 20.6 um from the macro's node, while the nearest VSS bump at (73.4, 25) lies 27.8 um away and also feeds the free and retire lists.

The remaining 50% comes from the 1.6 um feed squares. Each point in ``bump_sources.toml`` is written 1.6 um beside its net's M8 and M9 crossing, at the bump centre's y. Every VDD square lies on the mesh node of its via array. At (73.4, 25) and at the other five VSS bumps on x = 73.4 and x = 173.4, the solver's mesh has no M9 segment from the square down to the via array at y = 23.4. Those squares only feed north along the M9 strap to the next crossing, 23 um away. In signoff's current files these six bumps carry 1.8 to 3.3 mA, against 6.7 to 12.6 mA at the other six VSS bumps. The average VSS drop over the whole die doubles (13.8 mV against 6.2 mV on VDD), so the effect is not confined to the register file. Moving each point onto its own net's crossing (VDD at +1.6 um in y, VSS at -1.6 um) brings VSS back to 21.3 mV with VDD at 19.3 mV.

The proposed fix is in ``flow/pdn_checks.tcl``, not in ``flow/pdn.tcl``. Each feed point should be written at the centre of its net's M8 strap under the pad, as it already is for M9, because the real pad covers that crossing. The flow and the committed ``signoff/bump_sources.toml`` then have to be made again together. This change was not made here.

signoff's ir with gated macros
------------------------------

With each SRAM clocked only on access, a macro's Liberty power becomes its present figure less 2.69 mW (1.345 pJ on each clock edge at 1 GHz) times the share of cycles without access, for each clock pin. The leakage stays at 0.129 mW. The duties come from the Liberty run above.

.. list-table::
   :header-rows: 1

   * - Macro
     - Enable duty
     - Liberty now (mW)
     - Gated (mW)
   * - 4 x index copy (``fakeram7_2048x39``)
     - 0.996
     - 2.822
     - 2.811
   * - 4 x pool copy (``fakeram7_2048x39``)
     - 0.159 to 0.174
     - 2.825
     - 0.563 to 0.603
   * - register file (``fakeregfile_128x64``)
     - 0.096 read, 0.096 write
     - 5.511
     - 0.647
   * - free and retire lists
     - 0.000
     - 2.819 each
     - 0.129 each

The gated macros draw 14.47 mW, or 15.91 mW with signoff's ``macro_mw``, against 33.74 mW today. At signoff's feed squares the analysis then gives 10.1 mV on VDD and 13.7 mV on VSS. Scaled by the ratios of the comparison above (1.06 and 1.11), signoff's ir would read about 10.7 mV (1.5%) on VDD and 15.2 mV (2.2%) on VSS, within the 2.4% bar. VSS keeps only 1.6 mV of margin until the feed points are moved.

Open items
----------

- The gated figures are an estimate. No database with the gated RTL has been built, so neither signoff nor ``make func-ir`` has run on one. The added clock gates and the changed tree are not in it.
- The duties come from the full-load window, in which the free and retire lists are never accessed. signoff's bench workload also commits and drains, so it will clock those two macros in some cycles and the pool copies at another rate.
- The hand-run analyses are not reproducible from a ``make`` target, and the 1.6 um feed squares and per-instance macro figures are not options of the check.
- The meshing gap at the VSS squares was read from signoff's current files and not traced into the solver.
