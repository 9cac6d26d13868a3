CAM depth from the first synthesis
==================================

The CAM depth is the block's sizing parameter (64 to 128 entries, planned 128), and the planned size is about 48,000 cells. The first synthesis of the full RTL was run at the planned depth, and then at three smaller depths, each with the flow's synthesis settings (slow corner, LVT, RVT and SLVT, no adder map, ``-noabc``). The cell figures are signoff's ``size`` check on each netlist (``signoff run signoff/cunner_ilm.toml --only size -D results=...``).

.. list-table::
   :header-rows: 1

   * - CAM depth
     - synth_cells
     - logic_cells (buffers and ties aside)
     - Area with macros (um2)
   * - 128
     - 48,228
     - 40,887
     - 35,142
   * - 112
     - 45,804
     - 38,893
     - 34,809
   * - 96
     - 43,201
     - 36,897
     - 34,458
   * - 64
     - 37,749
     - 32,626
     - 33,723

Each 16 entries cost about 1,260 mapped cells, nearly all of them in the CAM's compare and flag logic. The planned depth of 128 lands nearest 48,000 on both counts: 48,228 mapped cells and 40,887 logic cells. No depth in range reaches 48,000 logic cells, so the planned figure of about 48,000 holds for the mapped netlist, and about 41,000 of those are logic cells. The depth stays at 128, and the batch limit and the table cap (1920 labels) follow from it.

The runs were made from the RTL of the commit that adds this record.  Areas are Yosys's chip area, macros included.
