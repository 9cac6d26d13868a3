Runs
====

Each row is one run of the flow on the full design at 1.0 GHz, at the slow corner, with scan flops, clock gates, 5% OCV and the clock uncertainty in. A dash means the stage was not reached. Commits name the RTL and flow that the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - CAM depth 128, 112, 96, 64 (synthesis only, see CAM depth record)
     - 4f7359f
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 35,142 to 33,723
   * - First placement
     - 4c5f112 (flow files before commit)
     - detailed placement
     - -53.6
     - -1,257.5
     - -
     - -
     - -
     - 35,917 (53%)
   * - Clock tree trial
     - 4c5f112 (flow files before commit)
     - clock tree
     - -3
     - -
     - -70
     - -
     - -
     - -
   * - Placement with split core reset
     - 5f73fe6
     - detailed placement
     - -1.4
     - -1.4
     - -
     - -
     - -
     - 35,934 (53.4%)
   * - Clock tree and global route
     - 5f73fe6
     - global route
     - -30.1
     - -30.9
     - +9.8
     - 0
     - -
     - 36,648 (54.5%)
   * - Detailed route, stopped during its third iteration
     - 5f73fe6
     - detailed route (unfinished)
     - -
     - -
     - -
     - -
     - 15,840, then 1,858
     - -
   * - Run A: clock tree (func repair, then shift hold in its own session)
     - 021ed73
     - clock tree
     - +1.0
     - 0
     - -54.3 func, +10.2 shift
     - -
     - -
     - -
   * - Run A: global route
     - 021ed73
     - global route
     - +1.8
     - 0
     - +10.0
     - 0
     - -
     - 36,432 (54%)
   * - Run A: to GDS, then full sign-off
     - 021ed73
     - GDS
     - -102 (signoff), -7.7 (flow)
     - -716 (signoff)
     - -396 (signoff)
     - 0
     - 0 router, drc pass
     - 7,078 cells (53.8%)
   * - Run B: clock tree with the SRAM gates attached, flow SDC with the test inputs free
     - 334b380
     - clock tree
     - +0.1
     - 0
     - +10.0 func, +10.1 shift
     - -
     - -
     - -
   * - Run B: global route
     - 334b380
     - global route
     - -40.1
     - -1,953.6
     - +10.0
     - 0
     - -
     - -
   * - Run B: to GDS, then full sign-off
     - 334b380 (RTL 1572ac2)
     - GDS
     - -56 (signoff), -56 (flow)
     - -3,342 (signoff)
     - -97 shift, -9 func (signoff)
     - 0
     - 0 router, drc pass
     - 7,370 cells
   * - Run C: run B's placement with the designed trees, to GDS, signoff timing before the ECO
     - 2e0f296 to 1d55af0 (RTL 1572ac2)
     - GDS
     - -33.6 (signoff and flow)
     - -58 (flow)
     - -20.8 shift SS, -12.0 func FF (signoff)
     - 0
     - 0 router
     - -
   * - Run D: RTL with the SRAM gates, trees with slew buffers at macro origins
     - 1a878fe
     - detailed route, stopped (the merge of later RTL restarted it)
     - -0.1 (flow, global route)
     - -
     - +10 (flow, global route)
     - 0
     - 0 router
     - -
   * - Run E: release RTL, trees balanced at the port registers, to GDS, full sign-off
     - dfeda49, tree of aaa83e0
     - GDS
     - -112.7 shift (functional inputs), -32.3 func (signoff)
     - -8,659 shift, -510 func (signoff)
     - -76.4 shift SS, -25.3 func FF (signoff)
     - 0
     - 0 router, drc pass
     - 7,567 cells (54.62%)
   * - Run E after its two-round ECO (variant eco4): port registers centred on the clock's mean, repairs twice, two full routes, full sign-off
     - dfeda49, tree of aaa83e0, ECO of 8862659
     - GDS
     - -47.4 shift (functional inputs), -25.3 func (signoff)
     - -1,711 shift, -170 func (signoff)
     - met in both modes at every corner (signoff)
     - 0
     - 0 router, drc pass
     - 7,716.9 cells (54.85%)
   * - Run E, second round again on eco3 with a 25 ps setup margin (variant eco5), signoff slack, electrical and the checks before them
     - dfeda49, tree of aaa83e0, ECO of 699ae20
     - GDS
     - -19.1 func, at one clock gate enable (signoff); shift passes
     - -38 func (signoff)
     - -0.6 func FF (3 endpoints), -0.02 shift FF (1) (signoff)
     - 0
     - 0 router
     - -
   * - Run E, third round on eco5 with an incremental detailed route (variant eco6), stopped
     - dfeda49, tree of aaa83e0, ECO of 39139ca
     - detailed route, third of the first pass
     - -15.1 func (repair estimate)
     - -
     - +10.0 (repair estimate)
     - -
     - 767,845 router violations
     - -
   * - Run F: clean clone of main, to GDS, three ECO rounds (make signoff), full sign-off
     - dfeda49, flow of 699ae20, ECO of f62ca6a
     - GDS
     - -6.3 func (signoff); shift passes
     - -51.7 func (signoff)
     - -6.8 func and shift, one scan stitch path (signoff)
     - 0
     - 0 router, drc and lvs pass
     - 7,731.1 cells (54.87%)
   * - Run F after its threshold voltage swaps (12 cells, no route), full sign-off with --release --record
     - ECO of 35d694a
     - GDS
     - +0.42 func SS (signoff)
     - 0
     - +2.04 func and shift FF (signoff)
     - 0
     - 0 router, drc and lvs pass
     - 7,731.1 cells (54.87%)
   * - Run G: one make signoff from a clean clone, every stage scripted, final database identical to run F's
     - bf18d31
     - GDS
     - +0.42 func SS (signoff)
     - 0
     - +2.04 func and shift FF (signoff)
     - 0
     - 0 router, drc and lvs pass
     - 7,731.1 cells (54.87%)
   * - Run H: release 1.1's spare cells and gate copies at their enables, clean clone to the ECO's final database, tie nets renamed in a copy (eco_low), full sign-off
     - e15f9ec, resumed at 96c5e55 from detailed placement
     - GDS
     - +22.8 func SS (signoff)
     - 0
     - +7.36 func and shift FF (signoff)
     - 0
     - 0 router; drc, lvs and routing pass; one slew miss (electrical)
     - 7,568.5 cells without the 161.5 um2 of spares (54.63%)
   * - Run H with a metal-only fix through spare_95_buf (eco_fix), sign-off checks that the change reaches
     - 8894985 (change), metal ECO of 89c5647
     - GDS
     - +22.8 func SS (signoff)
     - 0
     - +7.36 func and shift FF (signoff)
     - 0
     - 0 router; electrical, routing, drc, lvs and frozen pass
     - as run H
   * - Run I: release 1.1, one make signoff from a clean clone with the metal stage (variant release), sign-off with --record, then --release
     - 4715782 (build and record), b1ef61e (release run)
     - GDS
     - +22.8 func SS (signoff)
     - 0
     - +7.36 func and shift FF (signoff)
     - 0
     - 0 router; drc, lvs and routing pass; worst slew 290 ps against 320
     - 7,568.5 cells without the 161.5 um2 of spares (54.63%)

   * - Release 2.0's roots, trunk and root gate enables on release 1.2's pins, root gate RTL of bdea740 (run E of the record *Root gates and the clock trunk*)
     - 8202caf (placement), 1d406f2 (tree and global route)
     - global route
     - -0.15 func SS (flow, global route wires), one endpoint
     - -0.15
     - +9.3
     - 0
     - -
     - 7,699.3 cells (54.82%)

   * - Release 2.0's merged RTL and trunk flow, release 1.2's pins (record *Root gates and the clock trunk*)
     - dfaf7eb
     - global route
     - -13.1 func SS (single-corner report, global route wires)
     - 0
     - +7.4 func FF
     - 0
     - -
     - -

Records:

- CAM depth from the first synthesis
- Placement and the core reset's fanout
- Clock tree and global route of the placed design
- First pass to GDS and the full sign-off
- Second pass with the SRAMs timed in the flow
- Idle power by unit and class
- Register matching against the RTL
- Hand-off views of run B
- Functional IR against signoff's ir
- Closure of run B's misses
- Spare cells in the checks of run H
- Spare readiness trial
- Spare cells and the new closure (run H)
- Idle power in both states on release 1.2
- Root gates and the clock trunk
- Update throughput with lookups that hit
- Update throughput bound
