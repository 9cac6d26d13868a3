Cunner-ILM integration notes
============================

Cunner-ILM is delivered as one hardened block, ``cunner_ilm``, for the 16 label-map slices of the chip. The die is 263.52 by 263.52 um, with a core of 259.2 by 259.2 um inside a 2.16 um margin. A row of eight table macros stands along the north edge and the shared logic lies in the band below them. Signals use M1 to M7 and the block's power grid uses M8 and M9, so you cannot route over the block. The ports and registers are specified in *Cunner-ILM interface*, and the floorplan and budgets are derived in *Cunner-ILM plan*.

The README gives the block's sign-off state. Every figure on this page names the run that made it. The pin positions, clock arrivals, scan chain lengths, power and IR figures are those of run I, the clean ``make signoff`` of release 1.1 at commit 4715782 (RTL of commit dfeda49), on its final database (the variant ``release``). The pins, arrivals and chains were read from the hand-off views that the same ``make signoff`` wrote, and the power and IR figures from its own checks and its sign-off run. The port budgets are those of the constraints and have not changed since run B. The pin positions and chain lengths are the same as those of release 1.0 (run G).

Pins
----

Every data port is registered just inside its pin, so no macro or logic cone lies on a port path. Place the driving and receiving registers of each interface near the pins' edge, because the outside budgets below assume that.

The table gives where each group of pins lies on the run I abstract, measured from the lower left corner of the die. Within a group the pins stand in the order that the pin placer chose, not in bus order, so you must take each pin's position from the LEF.

.. list-table::
   :header-rows: 1
   :widths: 10 42 8 22 18

   * - Edge
     - Pins
     - Count
     - Position (um)
     - Layer
   * - North
     - ``lookup_*`` of port 0
     - 48
     - x 26.8 to 42.4
     - M5
   * - North
     - ``lookup_*`` of port 1
     - 48
     - x 89.4 to 108.3
     - M5
   * - North
     - ``lookup_*`` of port 2
     - 48
     - x 155.1 to 174.1
     - M5
   * - North
     - ``lookup_*`` of port 3
     - 48
     - x 221.0 to 238.4
     - M5
   * - West
     - ``reg_*``, ``clk_reg``, ``rst_reg_n``
     - 81
     - y 20.7 to 46.2
     - M4
   * - West
     - ``update_*``
     - 83
     - y 46.4 to 80.2
     - M4
   * - South
     - ``scan_enable``, ``scan_in[15:0]``
     - 17
     - x 97.7 to 100.8
     - M5
   * - South
     - ``shift_clk1``, ``shift_clk2``, ``shift_clk3``, ``scan_mode``, ``shift_clk0``, ``clk_core`` (west to east)
     - 6
     - x 151.6 to 152.6
     - M5
   * - South
     - ``rst_core_n``
     - 1
     - x 160.5
     - M5
   * - South
     - ``scan_out[15:0]``
     - 16
     - x 214.0 to 230.4
     - M5

The 48 pins of lookup port k lie above the channel of macro pair k. Port k's fields are the slices ``[W*k +: W]`` of each ``lookup_*`` bus.

Fifteen inputs reach no register, and five outputs, ``reg_read_data[31:27]``, are 0 in every read's data. None of them carries a timing arc in the Liberty views. The inputs are ``reg_address[1:0]``, ``reg_write_data[31:20]`` and ``reg_write_data[10]``. You can tie these inputs to any value and leave these outputs open.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Clock
     - Frequency
     - Use
   * - ``clk_core``
     - 1.0 GHz
     - Lookup and update ports, and every register but the register front end.
   * - ``clk_reg``
     - 100 MHz
     - Register port only. Asynchronous to ``clk_core``.
   * - ``shift_clk0`` to ``shift_clk3``
     - 200 MHz
     - Shift mode only, from the chip's test controller. ``shift_clk`` k rises k x 1.25 ns after ``shift_clk0``, and falls half a period after its rise. You can hold them low in functional mode.

The stagger spreads the shift current of the four groups over the shift period. The shift constraints and the shift Liberty views define the four clocks with this stagger.

The root clock muxes are plain muxes, not glitch-free. Change ``scan_mode`` only while the clocks on both inputs of the muxes are stopped low.

The insertion delay of each clock is large (the mean arrival at the registers is given under Port budgets). The Liberty views carry it as clock tree path arcs, so time the chip with propagated clocks. With ideal clocks OpenSTA takes the insertion delay out of every clock-to-out of the block, which then comes out early by about the mean arrival given under Port budgets (653 ps for ``clk_core`` at the slow corner in run I).

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock arrival at the block's registers. The inside part is the period less the outside part and the 30 ps setup uncertainty. Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF in the constraints. Every minimum outside delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Ports
     - Clock
     - Outside in (ps)
     - Outside out (ps)
     - Mode
   * - ``lookup_*``
     - ``clk_core``
     - 450
     - 400
     - ``func``
   * - ``update_*``
     - ``clk_core``
     - 550
     - 500
     - ``func``
   * - ``reg_*``
     - ``clk_reg``
     - 4,000
     - 4,000
     - ``func``
   * - ``scan_in[4k+j]``, ``scan_out[4k+j]``
     - ``shift_clk`` k
     - 2,000
     - 2,000
     - ``shift``

In ``func`` the scan ports carry no data, and in ``shift`` the tester must hold the functional ports static. These ports are bounded to 1 ns like asynchronous inputs and carry no hold check, and so are both reset inputs in both modes. The bound covers the path between the port and its register alone, so these ports' delays name the clock without a reference register.

The mean clock arrival at the registers of run I's final database is given below, as the hand-off constraints state it. It is the figure that the constraints' reference registers stand for, and you need it if you budget the ports against the Liberty views alone.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - ``clk_core``
     - 653.3
     - 476.7
     - 375.6
   * - ``clk_reg``
     - 445.6
     - 323.3
     - 253.1
   * - ``shift_clk0``
     - 560.0
     - 407.1
     - 318.3
   * - ``shift_clk1``
     - 488.2
     - 350.1
     - 270.7
   * - ``shift_clk2``
     - 523.5
     - 380.0
     - 295.5
   * - ``shift_clk3``
     - 466.3
     - 341.7
     - 267.5

Reset
-----

Both resets are synchronized inside the block on assertion and on release, so you can drive them from any clock or none, in any order. Every register resets synchronously, so the clocks must run while a reset is held.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum low time
     - What it clears
   * - ``rst_core_n``
     - 64 ns, with both clocks running
     - Every lookup in flight (no result is returned), every accepted update command without a status, the table contents and every core register, including ``LABEL_BASE`` and ``CONTROL``. ``update_ready`` falls two ``clk_core`` edges before the registers are cleared. An access that the register front end has already seen acknowledged completes with the data read before the reset.
   * - ``rst_reg_n``
     - 50 ns, with both clocks running
     - The register front end only. An access in progress when ``rst_reg_n`` falls may still be acknowledged at the first two ``clk_reg`` edges after the fall (three if the synchronizer resolves late), and is not acknowledged after that. It may or may not have taken effect in the core. The core, the table and the lookup ports keep running.

While the core is in reset, register requests wait and are performed after it leaves reset. Bring a slice up as follows:

1. Start ``clk_core`` and ``clk_reg``, with ``scan_mode`` and ``scan_enable`` at 0.
2. Hold ``rst_core_n`` and ``rst_reg_n`` low for at least their minimum time, then release them.
3. Poll ``STATUS.INIT_DONE`` through the register port. The init sweep takes a little over 2048 ``clk_core`` cycles.
4. Write the slice's label range to ``LABEL_BASE[19:11]``.
5. Optionally run MBIST by writing ``CONTROL.MBIST_START``. Wait until ``MBIST_STATUS.DONE`` is set and ``MBIST_STATUS.BUSY`` is clear, and check that the 11 fail bits are 0.
6. Write 1 to ``CONTROL.SLICE_ENABLE``. ``update_ready`` then rises and lookups are answered.

A slice that is not assigned stays disabled. Its lookups miss at the normal latency, and its branch clock gates keep its standard cells near idle power.

Scan
----

``scan_mode`` and ``scan_enable`` are static test controls. Neither is timed as a signal, so change them only while every clock of the block is stopped low.

.. list-table::
   :header-rows: 1
   :widths: 18 14 16 52

   * - Mode
     - ``scan_mode``
     - ``scan_enable``
     - Effect
   * - ``func``
     - 0
     - 0
     - The roots select ``clk_core`` and ``clk_reg``, and every clock gate follows its enable.
   * - ``shift``
     - 1
     - 1
     - The roots select the shift clocks, every clock gate is held open, every flop takes its scan input, and every macro's chip enable and clock gate are held off.
   * - capture
     - 1
     - 0
     - Not signed off and not timed.

The block has 16 chains, four for each shift group. Chain 4k + j belongs to group k, is clocked by ``shift_clk`` k and runs from ``scan_in[4k+j]`` to ``scan_out[4k+j]``. In run I the chains hold 425 or 426 flops (6,810 in all), so one load takes 426 shift cycles, or 2.13 us at 200 MHz. The macros are idle in shift mode and are tested by MBIST.

The scan flop is ``SDFHx1``, which shifts through its inverting QN output, so the shift data is inverted at every flop. Chain 0 holds the register front end as a segment between two ``DLLx1`` lockup latches, which add no shift cycle. Your pattern tool must take the order, the latches and the inversions from the chain views:

* ``cunner_ilm_scan.def`` holds a DEF ``SCANCHAINS`` section with each chain's start and stop pins and its elements in shift order, from ``scan_in`` to ``scan_out``.
* ``cunner_ilm_scan_chains.txt`` holds one summary line a chain (group, shift clock, ports, length, lockup latches and the polarity at ``scan_out``) and one line an element with its polarity. Polarity 1 marks an element whose output holds the inverse of the bit that entered at ``scan_in``.

After any time in shift mode every register holds shift data, so go through the reset sequence again before functional use.

Power and IR drop
-----------------

The block expects VDD and VSS bumps at 50 um pitch over its whole area, in a checkerboard. Each rail's M9 straps run under the pads of that rail's bumps, with M8 straps across them, and the block's M9 supply pins mark where each pad lands. Align the bump array to those pins.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Mode
     - Power
     - Source (run I, typical corner)
   * - ``func``, full load
     - 44.7 mW
     - ``make func-ir``: standard cells 17.6 mW at the full-load activity, and the 11 macros at the specification's 27.1 mW. This is the heaviest power of the block.
   * - ``func``, full load
     - 38.2 mW
     - signoff ``power``, with the workload activity and the macro power of the platform Liberty. Each SRAM is clocked only when it is accessed.
   * - ``func``, idle
     - 3.66 mW
     - ``make idle-power``: 2.24 mW of standard cells, which is 12.68% of the 17.66 mW that the same check measures at full load, within the specification's 15%, and 1.42 mW of macro leakage.
   * - ``shift``
     - 10.3 mW
     - ``make shift-ir``, all chains shifting, macros held off.

The specification allows a static drop of 3% of the supply on each rail at 1.25 times the heaviest power of each mode. The block's own share is measured from the feed points under the bump pads. The drops of the chip's levels add to it, so the bumps, the redistribution layer and the package must keep within the rest of the 3% at the same load.

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 22 20

   * - Mode
     - Load (1.25 times)
     - Block's drop, VDD / VSS
     - Left for the chip, worst rail
     - Run
   * - ``func``
     - 55.8 mW
     - 1.691% / 1.561%
     - 1.309% (9.2 mV)
     - I, ``make func-ir``
   * - ``shift``
     - 12.9 mW
     - 0.536% / 0.496%
     - 2.464% (17.2 mV)
     - I, ``make shift-ir``

signoff's own ``ir`` check on run I, at the workload's power with the platform Liberty's macro power (38.2 mW, not scaled), gives 1.32% on VDD and 1.35% on VSS against its 2.4%.

The millivolt figures are at the typical 0.7 V that the IR analysis uses.

Estimates
---------

The ASAP7 SRAM models (``fakeram7_2048x39``, ``fakeram_256x128``, ``fakeram7_256x32`` and ``fakeregfile_128x64``) have Liberty views at the typical corner only and no layout. The following figures rest on them and are therefore estimates:

* The block's internal setup and hold slack on every path through a macro, at the slow and fast corners. These paths are timed with the typical macro arcs and a 10% derate.
* The functional power and the functional IR drop, which charge each macro the specification's figure, and signoff's 38.2 mW (run I), which charges the platform Liberty's typical macro power.
* The GDS, in which each of the 11 macros is an empty cell. DRC and LVS do not see inside the macros.

The port timing of the Liberty views does not rest on the SRAM models, because every port is registered at its pin and no port path or port register clock passes through a macro.

Hand-off views
--------------

``make handoff`` writes the views from the final database into ``build/handoff``, and ``make handoff-check`` reads each one back. Each check is shown to fail on a spoiled copy of its view (``make handoff-check-case``, cases in ``tests/cases/handoff``). The run record *Hand-off views of run B* gives the results on run B. On run I's final database, in release 1.1's own ``make signoff``, every view passes its read-back check, early views included, and each of the fourteen spoiled views fails its own check.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - File
     - Contents
     - Read-back check
   * - ``cunner_ilm.gds``
     - The routed layout, with empty cells for the macros
     - One top cell, outline equal to the LEF's, no empty cell but the four SRAM masters, 11 macros placed
   * - ``cunner_ilm.lef``
     - Outline, pins and obstructions on M1 to M9, VDD and VSS on M9
     - Pins equal to the netlist's ports with their directions, every shape inside the outline
   * - ``cunner_ilm.v``
     - The scan-inserted netlist without supplies or physical cells
     - Links on the platform LEF, 11 macros, no tap, filler or decap cell
   * - ``cunner_ilm_pg.v``
     - The same netlist with VDD and VSS and every physical cell
     - Links, every supply pin on VDD or VSS, same logical instances as ``cunner_ilm.v``
   * - ``cunner_ilm.spef``
     - Extracted parasitics of the final layout
     - Every driver annotated, read at all three corners
   * - ``cunner_ilm_func.sdc``, ``cunner_ilm_shift.sdc``
     - Each mode's constraints, resolved for this layout
     - Read without the sign-off helper, the same endpoints and slacks as the sign-off SDC at all three corners
   * - ``cunner_ilm_MODE_CORNER.lib``
     - Late timing model of each mode at the slow, typical and fast corners
     - Every expected arc present, clock-to-out ordered by corner, setup, hold and latest clock-to-out of every timed port and clock-to-out of every other output within 3 ps or 1% of the block
   * - ``cunner_ilm_MODE_CORNER_early.lib``
     - Early timing model of each mode at the slow and fast corners
     - The late view's pins and arcs, hold and earliest clock-to-out of every timed port and earliest clock-to-out of every other output within 3 ps or 1% of the block when read for min beside the late view
   * - ``cunner_ilm_scan.def``, ``cunner_ilm_scan_chains.txt``
     - Chain order traced on the final layout
     - Equal to scan insertion's order, and every link traced back through the netlist

The kit's extraction rules hold one process corner, so one SPEF serves the slow, typical and fast corners.

Constraints
-----------

The sign-off constraints (``constraints/func.sdc`` and ``constraints/shift.sdc``) source the sign-off tool's ``sdc.tcl``, which picks for each clock the register nearest the mean clock arrival and counts every port budget from it. That helper is not available at the chip level, so ``make handoff`` reads each SDC on the extracted layout with all three corners loaded and writes out what it resolves. Each port delay then names its reference register with ``-reference_pin``. The file begins with a comment that gives the mean arrivals, followed by ``set_units -time ps -capacitance fF``, which makes a tool warn if its library units differ. You can read these files alone with the block's netlist. If your tool times the block through its Liberty view instead, the reference registers do not exist, and you budget against the mean arrivals above.

Liberty views
-------------

Each mode comes as a pair of views at the slow and fast corners, and as a late view alone at the typical corner:

* The late view (``cunner_ilm_func_slow.lib``) is written by OpenSTA's ``write_timing_model``, after which ``make handoff`` replaces every clock-to-out table with the block's latest arrival and slew, timed on the extracted block at each load of the table. It carries setup and hold at every input and the latest clock-to-out at every output. Read alone, it gives the latest arrival as the earliest one too.
* The early view (``cunner_ilm_func_slow_early.lib``) is written by ``make handoff`` from the same block and in the same session. It has the late view's library format, cell, pins and arcs, but each clock-to-out gives the block's earliest arrival, rising and falling apart, and each hold arc the block's hold requirement. Setup and clock tree path arcs are those of the late view.

Read the late view for max analysis and the early view for min analysis at each corner, for example in OpenSTA:

.. code-block:: tcl

   define_corners slow fast
   read_liberty -corner slow -max cunner_ilm_func_slow.lib
   read_liberty -corner slow -min cunner_ilm_func_slow_early.lib
   read_liberty -corner fast -max cunner_ilm_func_fast.lib
   read_liberty -corner fast -min cunner_ilm_func_fast_early.lib

Your setup checks at the block's ports then use the late figures and your hold checks the early ones. If you read only the late view, a hold check at a receiver of the block's outputs is optimistic by the difference between the two. In run I, release 1.1's own ``make signoff``, the late view's clock-to-out of ``update_ready`` at the slow corner is 1,011.3 ps for a rising output and the early view's 849.8 ps, so the difference there is 161.5 ps (123 ps in run B). The read-back of run I found every early and late figure of every view within 0.5 ps of the block's at 5 fF (350 timed ports in ``func``, 222 in ``shift``). The typical corner has no early view, so check hold at the slow and fast corners.

The views of each corner are written in sessions of their own, so that the fast views do not carry slow delays, and without ``set_driving_cell``, because the timing model would count the driver into every arc. The shift views are written with ``scan_enable`` at 0, because OpenSTA passes no clock edge through a clock gate whose test enable is held at 1. VDD and VSS are ``pg_pin`` groups.

Note the following when you use the views:

* The arcs carry neither the sign-off derates (5% on cells and nets, 10% on the macros) nor the clock uncertainty. Apply your own on-chip variation at the chip level. In run B the derates make the setup requirement of ``lookup_offset[0]`` at the slow corner 29 ps larger than the view's, and its hold requirement 45 ps larger, before the uncertainty.
* Every figure of both views counts from the clock edge at the block's clock port. The clock-to-out tables of both views are timed on the block at each load of the table, and the read-back compares both views with the block at 5 fF on each output.
* The clock-to-out tables are not ``write_timing_model``'s own. At a few outputs whose port nets carry long wire inside the block, such as ``lookup_result_corrected[0]``, the model writer's late arcs were up to 8 ps early and rose far more slowly with load than the block does. The run record *Hand-off views of run B* gives the figures under *Late clock-to-out*.
* The ports that a mode bounds like asynchronous inputs (the scan ports in ``func``, the functional ports in ``shift`` and both resets) carry no hold arc in either view, because their constraints hold no hold check.
* Time the chip with propagated clocks (see Clocks).
