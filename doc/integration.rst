Cunner-ILM integration notes
============================

Cunner-ILM is delivered as one hardened block, ``cunner_ilm``, for the 16 label-map slices of the chip. Its core is 259.2 by 259.2 um, with a row of eight table macros along the north edge and the shared logic below them. Signals use M1 to M7 and the block's power grid uses M8 and M9, so you cannot route over the block. The ports and registers are specified in *Cunner-ILM interface*, and the floorplan and budgets are derived in *Cunner-ILM plan*.

Pins
----

Every data port is registered just inside its pin. Place the driving and receiving registers of each interface near the pins' edge, because the outside budgets below assume that.

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - Edge
     - Pins
     - Signals
     - Notes
   * - North
     - 192
     - ``lookup_valid[3:0]``, ``lookup_offset[43:0]``, ``lookup_result_valid[3:0]``, ``lookup_result_entry[127:0]``, ``lookup_result_hit[3:0]``, ``lookup_result_corrected[3:0]``, ``lookup_result_error[3:0]``
     - The 48 pins of port k lie above macro pair k, ports 0 to 3 from west to east.
   * - West
     - 164
     - ``update_valid``, ``update_data[63:0]``, ``update_ready``, ``update_status_valid``, ``update_status[15:0]``, ``reg_request``, ``reg_write``, ``reg_address[11:0]``, ``reg_write_data[31:0]``, ``reg_acknowledge``, ``reg_read_data[31:0]``, ``clk_reg``, ``rst_reg_n``
     - Beside the update front end and register block, at the west end of the band.
   * - South
     - 40
     - ``clk_core``, ``rst_core_n``, ``shift_clk0`` to ``shift_clk3``, ``scan_mode``, ``scan_enable``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - Beside the root clock muxes.

The LEF gives each pin's layer and position.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Clock
     - Frequency
     - Relation
   * - ``clk_core``
     - 1.0 GHz
     - Lookup and update ports. Budgets count from the mean clock arrival at the block's port registers, which the Liberty views give.
   * - ``clk_reg``
     - 100 MHz
     - Asynchronous to ``clk_core``. Only the register port uses it.
   * - ``shift_clk0`` to ``shift_clk3``
     - 200 MHz
     - From the chip's test controller. ``shift_clk`` k rises k x 1.25 ns after ``shift_clk0``. Used in shift mode only, and you can hold them low in functional mode.

The root clock muxes are plain muxes, not glitch-free. Change ``scan_mode`` only while the clocks on both inputs of the muxes are stopped low.

Reset sequence
--------------

Both resets are synchronized inside the block on assertion and release, so you can drive them from any clock or none, in any order. Bring a slice up as follows:

1. Start ``clk_core`` and ``clk_reg``, with ``scan_mode`` and ``scan_enable`` at 0.
2. Hold ``rst_core_n`` low for at least 64 ns and ``rst_reg_n`` low for at least 50 ns, then release them.
3. Poll ``STATUS.INIT_DONE`` through the register port. The init sweep takes a little over 2048 ``clk_core`` cycles.
4. Write the slice's label range to ``LABEL_BASE[19:11]``.
5. Optionally run MBIST by writing ``CONTROL.MBIST_START``. Wait until ``MBIST_STATUS.DONE`` is set and ``MBIST_STATUS.BUSY`` is clear, and check that the 11 fail bits are 0.
6. Write 1 to ``CONTROL.SLICE_ENABLE``. ``update_ready`` then rises and lookups are answered.

A slice that is not assigned stays disabled. Its lookups miss at the normal latency, and its branch clock gates keep it near idle power.

After any time in shift mode, every register holds shift data. Go through the sequence again before functional use.

Scan hand-off
-------------

The block has 16 chains, four for each shift group. Chain 4k + j belongs to group k, is clocked by ``shift_clk`` k and runs from ``scan_in[4k+j]`` to ``scan_out[4k+j]``. The chains are ordered by placement and are within 4 flops of each other in length. To shift, hold ``scan_mode`` and ``scan_enable`` at 1 and run the four shift clocks. The macros are held idle in shift mode and are tested by MBIST instead.

The scan flop is ``SDFHx1``, which shifts through its inverting QN output, so the shift data is inverted at every flop. One group 0 chain contains the register front end as a segment between two ``DLLx1`` lockup latches. The chain order file lists each chain's flops and latches from ``scan_in`` to ``scan_out``. Your pattern tool must take the order and the inversions from it.

Only shift is a timed mode. Capture with ``scan_mode`` at 1 and ``scan_enable`` at 0 is not signed off.

Power connection
----------------

The block expects VDD and VSS bumps at 50 um pitch over its whole area, in a checkerboard. Each rail's M9 straps run under the pads of that rail's bumps, with M8 straps across them, and the block's M9 supply pins mark where each pad lands. Align the bump array to those pins.

The block's static drop is at most 2.4% of the supply at its heaviest power in each mode, which is the specification's 3% at 1.25 times that power. It is measured from the feed points under the bump pads, so any drop in the bumps, redistribution layer and package comes on top.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - The routed layout, macros merged
   * - LEF
     - Outline, pins and obstructions on M1 to M9
   * - Liberty
     - One view for each corner (slow, fast, typical), each written in a session of its own so that the fast view does not carry slow delays
   * - Netlist
     - The final scan-inserted netlist
   * - SPEF
     - Extracted parasitics of the final layout
   * - SDC
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - Chain order
     - The chain order file written at scan insertion

The Makefile builds these views from a clean checkout. Until the block is signed off, they come from the best routed database, and the README states what is not yet met.

Constraints
-----------

The two modes have one SDC each, in ps and fF. Both files source the sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``, which counts port budgets from the mean clock arrival at the registers. Where you read them at the chip level, that helper must be available, or you replace it with the mean latency that the block's Liberty gives. Set ``::clock_tree_built`` to 1 before you source them on a layout with a built tree, so that clocks are propagated.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``constraints/func.sdc``
     - ``clk_core`` at 1000 ps and ``clk_reg`` at 10,000 ps, uncertainty 30 ps setup and 10 ps hold, 5% derates on cells and nets and 10% on the SRAMs. Case analysis holds ``scan_mode`` and ``scan_enable`` at 0. Budgets outside the block: lookup 450 in and 400 out, update 550 in and 500 out, register 4,000 both ways. Driver ``BUFx2_ASAP7_75t_R`` and a 5 fF load on every port. The crossings between ``clk_reg`` and ``clk_core`` and both reset inputs are bounded by ``set_max_delay`` 1000 with ``-ignore_clock_latency`` and carry no hold check. The scan ports are not timed in this mode.
   * - ``constraints/shift.sdc``
     - ``shift_clk0`` to ``shift_clk3`` at 5,000 ps, rising at 0, 1,250, 2,500 and 3,750 ps. Case analysis holds ``scan_mode`` and ``scan_enable`` at 1. Scan ports have 2,000 ps outside in each direction against their own group's shift clock. The reset inputs are bounded as in functional mode, and the functional outputs are not timed, since the tester masks them while shifting.
