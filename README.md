# Cunner-ILM

Cunner-ILM is one slice of a router ASIC's incoming label map. It maps 2048 labels of the chip's dynamic MPLS range to 32-bit entries and answers four lookup ports every cycle at a fixed latency of 8 cycles. Each port reads its own SEC-DED protected copy of the index and the entry pool. An update engine installs batches of commands from a 64-bit command stream make-before-break, so that a whole batch goes live in one cycle at its commit. MBIST covers all 11 memories concurrently, a register port runs on its own 100 MHz clock, and four staggered shift clocks drive 16 scan chains. The block is built flat as the level `cunner_ilm` in ASAP7 at 1.0 GHz, with about 48,000 cells and 11 SRAM macros, using OpenROAD-flow-scripts with the project's own Tcl hooks.

![Routed layout of run E after its ECO: eight table macros in four facing pairs along the north edge, the shared logic in the band below](doc/images/routed.png)

The picture is the routed design of run E after its two-round ECO (variant `eco4`, RTL of commit dfeda49), from the flow's final report.

## Status

The design is **not signed off**, and release 1.0 is not declared. The latest run is run E after its two-round ECO (the variant `eco4`), signed off in full with `--record` (`build/signoff_e_eco4`): `SIGNOFF OPEN cunner_ilm (not signed off): 28 passed; open: slack`. Two setup misses stay open, each in `signoff/pending` with its figure and cause: -25 ps at SS on 23 endpoints of the core reset's distribution in functional mode, and -47 ps at SS on 80 endpoints in shift mode, where `constraints/shift.sdc` bounds the static functional inputs. Hold in both modes, port register skew, clock slew and electrical slew now pass. `signoff run --release` on `eco4` gives `SIGNOFF FAIL cunner_ilm (not signed off): 29 passed; failed: slack`, since the release bars count an open item as a failure (27 passed, with slack, clocks and electrical failed, after the first ECO alone). The specification's functional, verification, power, IR, area and integration targets are met. The record *Closure of run B's misses* in runs/ follows each class from run B through runs C, D and E, failed attempts included.

Run E is the RTL of commit dfeda49 (unchanged since) taken from synthesis to GDS at 8 threads in 86 minutes, with the tree step of commit aaa83e0. Its routed database was then repaired by the ECO stage (`make flow-eco`) of commit 8862659 in two rounds, each session with the routed wires extracted as signoff extracts them: a clock session that brings the port registers to the clock's mean latency (201 of the tree builder's and the balance steps' delay buffers removed, 34 added), shift hold, functional slew, setup and hold, and a new global and detailed route of every signal net (variant `eco3`); then shift hold and the functional repair again on the routed trees, and a second full route (variant `eco4`). The first round's functional session ran without the root mux input buffers, which `ECO_MUX_BUFFERS=0` keeps out of it in `make flow-eco`. The current commit differs from run E in the tree step only: it builds the SRAM gates as ICGx8 and the port register skew buffers as BUFx8. A rebuild at the current commit has not been run. `runs/signoff.csv` holds the figures of `eco4`. `make signoff` from a clean checkout takes about 3 hours 50 minutes at 8 threads (86 minutes to GDS, about 115 for the two ECO rounds, about 30 for the full sign-off run, with the own checks and hand-off views beside it); that time is the sum of run E's stages, not one timed run.

RTL freeze was declared at commit 1572ac2. Five changes followed, each for a report of a run, a check or a review, and `doc/design_review.rst` lists them: access-driven SRAM clock gates and unit gates in the register core and allocator (signoff `ir` and idle power), the register matching fixes (signoff `rtl`), the engine's window array written as whole words (four-state check), and the register crossing's held bus (clock gating review). The die outline is frozen at 263.52 x 263.52 um with a 259.2 x 259.2 um core. The kept CAM key copies raised the synthesized area, and sizing at 54% now asks for 259.454 um, so the flow holds the frozen core and reports 54.11% at sizing (`flow/core_size.tcl`).

| Target | Measured | Run | State |
|---|---|---|---|
| Lookup latency at most 9 cycles | 8 cycles | signoff `goals`, run E | met |
| Engine throughput at most 16 cycles a command | 10.14 cycles (`+test=workload`); 16.13 for batches of one command at full lookup load (`+test=gating`, reported) | signoff `goals`, run E | met |
| About 48,000 cells, die within 69,450 um2 | 48,637 synthesized cells; die 69,443 um2 | signoff `size` and `goals`, run E | met |
| Bench, gate-level simulation, mutants | 12 runs pass on RTL; 24 gate-level runs pass on the synthesized and final netlists; mutants 28 of 30 and 16 of 20 | signoff, run E | pass |
| Coverage at least 90% of lines and branches | 99.0% of lines, 98.5% of branches | signoff `coverage`, run E; in CI | pass |
| Netlist equal to the RTL | `rtl` 6,953 of 6,962 registers proved, 9 on random runs, 752 of 752 macro inputs; `equiv` pass | signoff, run E | pass |
| Setup and hold in both modes at SS, TT and FF | hold passes in both modes at every corner; setup -25 ps (func SS, 23 endpoints, the core reset's distribution), -47 ps (shift SS, 80 endpoints, functional inputs against their 1,000 ps bound); every other corner passes. After the first ECO alone: setup -142 ps (func), -290 ps (shift); hold -14 ps (func FF), -17 ps (shift FF) | signoff `slack`, run E after its two-round ECO (`eco4`) | open |
| Port registers within 50 ps of the clock's mean; clock slew at most 60 ps at TT | every port register within 50 ps of the clock's mean at SS, TT and FF, and clock slew within 60 ps at TT (after the first ECO alone the port registers were 181 ps from the mean) | signoff `clocks`, run E after its two-round ECO (`eco4`) | pass |
| Slew, capacitance, port buffers | pass at every corner in both modes (17 slew misses after the first ECO alone, 105 before it) | signoff `electrical`, run E after its two-round ECO (`eco4`) | pass |
| Static IR within 3% at 1.25 times the heaviest power (2.4% at that power) | signoff `ir` 1.59% VDD, 1.48% VSS at the workload; `make func-ir` 1.875% VDD, 1.721% VSS at 1.25 times 45.2 mW with the specification's macro figures | signoff, run E after its two-round ECO (`eco4`); `make func-ir`, run E before its ECO | met |
| Shift-mode IR | 0.529% VDD, 0.520% VSS at 1.25 times 10.4 mW | `make shift-ir`, run E | met |
| Idle standard-cell power at most 15% of full load | 13.78% (2.41 mW against 17.49 mW); 15.90% after the first ECO alone, 16.00% before it | `make idle-power`, run E after its two-round ECO (`eco4`) | met |
| SLVT at most 35% of cells | 11.6% (6,493 of 55,794 cells without taps, fill and decap) | `make final-counts`, run E after its two-round ECO (`eco4`) | met |
| Utilization 54% on the frozen outline | 53.97% at sizing as the check derives it (the flow's estimate is 54.11%); 54.85% of the 259.2 x 259.2 um core after the ECO, after 11.4% cell growth | `make final-counts`, run E after its two-round ECO (`eco4`) | met |
| Scan shift through every chain | 16 of 16 chains | `make scan-shift`, run E after its two-round ECO (`eco4`), after its first ECO and before it | pass |
| MBIST passes on every macro on the final netlist | 11 of 11 macros pass, started through the register port; a stuck-at cell planted in each macro in turn is reported on that macro alone (12 runs) | `+test=mbist` in signoff `gatesim`, run E; `make mbist-faults`, run E | pass |
| No control output unknown after reset | every control output known | `make fourstate` on the RTL as it is | pass |
| DRC, LVS, routing, antennas | router 0 violations; drc, lvs and routing pass; ASAP7 has no antenna rules | signoff, run E after its two-round ECO (`eco4`) | pass |
| Hand-off views read back | every view passes its check; Liberty port figures within 3 ps or 1% of the block at slow and fast (48 figures); the handoff SDCs time 6,810 of 6,810 scan inputs in func | `make handoff handoff-check` on run E after its first ECO (the views of `eco4` have not been written); failing cases on run B's views | pass |

Sign-off is `signoff run signoff/cunner_ilm.toml`. signoff's `ir` now passes, since each SRAM is clocked only when accessed and each bump is fed at its own net's strap crossing, so the `tool:` row for it is gone. `make func-ir` still runs with the specification's macro figures and stands as the project's own measure at 1.25 times the heaviest power. Flat timing across a hierarchy does not apply, because the block is one level.

Known weaknesses and open items:

- The two setup misses above, each in `signoff/pending`. The functional one is the core reset's distribution from one synchronizer copy, which carries hold buffers from the earlier rounds. The shift one is the functional inputs' hold padding for functional mode against `constraints/shift.sdc`'s 1,000 ps bound on those static inputs, which counts from the reference register's clock latency (about 600 ps) as well; that bound is the project's own choice.
- The ECO routes every signal net again in each round, because the incremental route crashed on run E, so it takes two full detailed routes (about 40 minutes each). Its first round times its repairs with the changed clock nets unrouted, which is why a second round is needed.
- The port registers on the gated trees have no delay buffer above them, so the clock session can only move the free ones; the latest port registers left after it are the update engine's status registers, 37.5 ps after the mean at SS on the session's wires.
- Idle power is within the bar mainly because the clock session removed 201 delay buffers; the remaining root trees are still the largest idle consumer (the check's breakdown report gives the split by unit and class).
- Surviving mutants that no port-level test shows: in the standard draw on commit 5ded210 only the batch buffer's read enable in scan mode is left (29 of 30 caught, and 16 of 20 in control logic). The error in index data bit 20 is now caught by a stuck-at cell that the `ecc` run plants in port 0's index macro. The record *Mutant draws and their survivors* lists the control survivors and the second draw (`--seed 2` on commit 5ded210: 25 of 30, under the 85% bar, and 17 of 20).
- Survivor 101 of the control draw on the gated RTL (the allocator's `retire_inject_used` inverted) keeps the allocator's gate open while idle and moves an armed injection while busy, which no port shows.
- The pipeline Murphi model has one port; two ports ran past the time limit.
- `constraints/shift.sdc` holds `scan_enable` at 1, and OpenSTA with the platform's libraries then passes no clock through a clock gate. The flow and signoff read libraries without the gates' `when` conditions; a chip-level tool reading the hand-off views must do the same, which `doc/integration.rst` states.
- The Liberty views keep only the late clock-to-out, so a chip-level hold check at the block's outputs is optimistic (123 ps at `update_ready`, slow corner, run B).
- The hand-off views' failing cases (`make handoff-check-case`) ran on run B's views, not on run E's.

## Running it

| Command | What it does | Time |
|---|---|---|
| `make ci` | The test command: lock, bench with coverage and mutants, synthesis to global placement with the flow's checks, `signoff run --early` on the placed database, the floorplan check and its failing cases | about 20 minutes |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` | 8 minutes |
| `make place` | synthesis, floorplan, power grid, placement and scan insertion into `build/cunner_ilm` | 15 minutes at 8 threads |
| `make flow-final` | the flow through the clock trees, shift-mode hold repair, routing and GDS | about 90 minutes at 8 threads |
| `make flow-eco` | the ECO stage on the routed database in two rounds, into the variants `eco1` and `eco` | about 115 minutes at 8 threads |
| `make signoff` | `make flow-eco`, the project's own checks with their failing cases, the hand-off views read back with their failing cases, and the full `signoff run` of the repaired database | about 3 hours 50 minutes |
| `make own-checks` | scan shift, the MBIST fault sweep, four-state reset, idle power, shift and functional IR, SLVT share and utilization on the final database, each with its failing case | 30 minutes |
| `make mbist-faults` | MBIST on the final netlist with no fault, then with a stuck-at cell planted in each of the 11 macro models in turn (`+stuck_macro`, `+stuck_address`, `+stuck_bit`, `+stuck_value`) | 2 minutes at 2 threads |
| `make handoff` | GDS, abstract LEF, netlists, SPEF, SDC for each mode, Liberty for each mode and corner, and the scan chain order as a DEF and a table, into `build/handoff` | 6 minutes at 2 threads |
| `make handoff-check` | reads every hand-off view back and compares the Liberty port timing with the block's | 6 minutes at 2 threads |
| `make handoff-check-case` | the nine spoiled views of `tests/cases/handoff`, each of which must fail its own check | 25 minutes at 2 threads |
| `make flow-bump-sources` | writes the bump feed points again from a built floorplan | 1 minute |
| `make model` | both Murphi models (outside CI) | 7 minutes |
| `make picture` | the reduced placed picture (ImageMagick) | 1 minute |

Tools the project needs: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog 13 for `make fourstate`, and for `make model` rumur (Debian package `rumur`) with gcc. `make picture` uses ImageMagick. `.ci/run` checks that each is present and calls `make ci`.

## Contents

| Path | Contents |
|---|---|
| `doc/` | The plan (the specification), the interface, the units, the protocol models, the design review table, the bench's reset cases and the integration notes |
| `rtl/` | The RTL, one module per file, and `rtl/macro_models/` with the write-overwrite model of each macro, which can hold one planted stuck-at cell |
| `tb/`, `model/` | The self-checking testbench and its reference model |
| `murphi/` | The protocol models |
| `constraints/` | `func.sdc` and `shift.sdc` for sign-off, and `flow.sdc`, which the flow reads |
| `flow/`, `scripts/` | ORFS settings and hooks, scan insertion, the floorplan check, the project's own checks and the hand-off views |
| `signoff/` | The sign-off configuration, the specification's locked limits, the bump feed points and the pending list |
| `runs/` | The run table and the records of runs that decided something |
| `tests/cases/` | Bad inputs that the project's own checks must fail on |
