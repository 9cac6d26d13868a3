Clock tree and global route of the placed design
================================================

The placed design of commit 5f73fe6 was taken through the clock tree and global routing with the flow's own hooks (``flow/cts_before.tcl`` and ``flow/cts_after.tcl``), at 4 threads, to see whether detailed routing can start. Figures are the flow's, at the slow corner for setup and the fast corner for hold, with estimated parasitics. No signoff check has been run on this database.

After the tree, the SDC was sourced again and timing was repaired. Setup closed (+0.02 ps), and hold repair stopped with misses on the scan inputs of chained flops:

::

   [INFO RSZ-0046] Found 2557 endpoints with hold violations.
   final |  0 |  22 |  0 | +1.0% | -82.070 | -2093.661 | g_port[3].u_lookup_port.index_queue[1][6]$_SDFFCE_PN0P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The repair after global routing, with the routed parasitics, cleared them. Global routing had no overflow at 10.8% of the M1 to M7 resources.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
   * - Clock tree, after repair
     - +0.02
     - 0
     - -82.1 (2,557 endpoints before repair)
     - -
   * - Global route, after repair and antenna check
     - -30.1
     - -30.9
     - +9.8
     - 0

The setup miss after global routing is the CAM search of lookup port 0 (``search_offset`` to ``g_search[0].pending``), as after placement. The search key fans out to all 128 entries from one register in port 0's channel, 200 um north of the CAM. Hold on ``update_valid`` needed a chain of hold buffers, since the input's minimum delay is 0 against a propagated clock.

Detailed routing was started from this database at 8 threads. The router reported 15,840 violations after its first pass and 1,858 after the first optimization iteration, and it was stopped during the second, so no routed database or DRC figure exists.

Not run: shift-mode timing and hold repair (the flow repairs func only), and every signoff check on the routed database.
