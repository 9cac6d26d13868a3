Placement and the core reset's fanout
=====================================

The first placement of the full design (RTL of commit 4c5f112, flow of commit 1bc5736 before its reset change) ended detailed placement 53.6 ps short at the slow corner, against a budget of 50 ps (5% of the period) for a placed design.

::

   Startpoint: u_core_reset_sync.reset$_DFF_P_
   Endpoint: u_update_engine.index_request_word[74]$_SDFFE_PP0P_
                                   -53.64   slack (VIOLATED)
   worst slack max -53.64
   tns max -1257.48

Every register resets synchronously, so the core reset is data on about 6,600 D inputs spread over the whole die, and one synchronizer flop drove all of them through a buffer tree across the band and up the channels. The logic paths of the units had 30 ps or more to spare.

The reset synchronizer now ends in eight kit flops (``DFFHQNx1``) fed from the same synchronized reset, one for each group of units: the four lookup ports with their MBIST slices, the CAM, the engine, the front end with the buffer slice, table control and register core, and the allocator with its slices and the MBIST controller. They are instantiated cells so that synthesis cannot merge them, and each is placed beside the units that it drives. Every copy asserts and releases at the same edge as the single flop did, so the reset timing seen at the ports is unchanged, and the bench passes all twelve runs.

.. list-table::
   :header-rows: 1

   * - Placement at SS
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - One reset flop
     - -53.6
     - -1,257.5
     - engine index request word, from the reset
   * - Eight reset copies (commit 5f73fe6)
     - -1.4
     - -1.4
     - lookup port 0's CAM search result

The worst path is now the CAM search from port 0's stage-0 offset register, through the buffer tree to all 128 entries and the OR of the matches (949 ps against 948 ps required). The next paths are in the engine, with 30 ps and 39 ps of slack.

Not run: global routing, the clock tree on this RTL, hold repair and the shift mode's timing after placement. A clock tree trial on the earlier RTL reached -3 ps of setup and -70 ps of hold, with 1,986 hold endpoints left after repair, from ``scan_in`` into the first SI pins of the chains. The timing figures rest on the typical-only SRAM views with a 10% derate, so they are estimates for the macro paths.
