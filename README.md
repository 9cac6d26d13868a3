# Cunner-ILM

Cunner-ILM is one slice of a router ASIC's incoming label map. It maps 2048 labels of the chip's dynamic MPLS range to 32-bit entries and answers four lookup ports every cycle at a fixed latency of 8 cycles. Each port reads its own SEC-DED protected copy of the index and the entry pool. An update engine installs batches of commands from a 64-bit command stream make-before-break, so that a whole batch goes live in one cycle at its commit. MBIST covers all 11 memories concurrently, a register port runs on its own 100 MHz clock, and four staggered shift clocks drive 16 scan chains. The block is built flat as the level `cunner_ilm` in ASAP7 at 1.0 GHz, with about 48,000 cells and 11 SRAM macros, using OpenROAD-flow-scripts with the project's own Tcl hooks.

![Routed layout of run E: eight table macros in four facing pairs along the north edge, the shared logic in the band below](doc/images/routed.png)

The picture is the routed design of run E after its ECO (RTL of commit dfeda49), from the flow's final report.

## Status

The design is **not signed off**, and release 1.0 is not declared. `signoff run --release` on run E after its ECO gives `SIGNOFF FAIL cunner_ilm (not signed off): 27 passed; failed: slack, clocks, electrical`, because the release bars count an open item as a failure. The latest run (run E, after its ECO) ends SIGNOFF FAIL on slack, clocks and electrical, with every other check of `signoff run` passing, and each miss stands in `signoff/pending` with its figure and cause. The specification's functional, verification, power, IR, area and integration targets are met except idle power. The record *Closure of run B's misses* in runs/ follows each class from run B through runs C, D and E, failed attempts included.

Run E is the RTL of commit dfeda49 (unchanged since) taken from synthesis to GDS at 8 threads in 86 minutes, with the tree step of commit aaa83e0. Its routed database was then repaired by the ECO stage (`make flow-eco`) as of commit 9348ee5: shift hold in one session, then functional slew, setup and hold in a second, both with the routed wires extracted as signoff extracts them, followed by a new global and detailed route of every signal net. The current commit differs from run E in the tree step only: it builds the SRAM gates as ICGx8 and the port register skew buffers as BUFx8, which the ECO applied to run E by upsizing only where a clock pin was slow (the skew buffers it did not reach stay BUFx4). A rebuild at the current commit has not been run. The ECO repaired most hold and slew misses, but it left functional setup worse (-142 ps against -32 ps) on the lookup inputs: after routing the port registers clock up to 183 ps apart, so the hold padding that the late ones need costs the same inputs their setup. The trees are balanced on estimated wires, and the balance has to be made on the extracted wires, in the ECO, before the repair. That has not been written. `runs/signoff.csv` holds run E's figures after the ECO. `make signoff` from a clean checkout takes about 2 hours 40 minutes at 8 threads (86 minutes to GDS, about 45 for the ECO, about 25 for the full sign-off run, with the own checks and hand-off views beside it); that time is the sum of run E's stages, not one timed run.

RTL freeze was declared at commit 1572ac2. Five changes followed, each for a report of a run, a check or a review, and `doc/design_review.rst` lists them: access-driven SRAM clock gates and unit gates in the register core and allocator (signoff `ir` and idle power), the register matching fixes (signoff `rtl`), the engine's window array written as whole words (four-state check), and the register crossing's held bus (clock gating review). The die outline is frozen at 263.52 x 263.52 um with a 259.2 x 259.2 um core. The kept CAM key copies raised the synthesized area, and sizing at 54% now asks for 259.454 um, so the flow holds the frozen core and reports 54.11% at sizing (`flow/core_size.tcl`).

| Target | Measured | Run | State |
|---|---|---|---|
| Lookup latency at most 9 cycles | 8 cycles | signoff `goals`, run E | met |
| Engine throughput at most 16 cycles a command | 10.14 cycles (`+test=workload`); 16.13 for batches of one command at full lookup load (`+test=gating`, reported) | signoff `goals`, run E | met |
| About 48,000 cells, die within 69,450 um2 | 48,637 synthesized cells; die 69,443 um2 | signoff `size` and `goals`, run E | met |
| Bench, gate-level simulation, mutants | 12 runs pass on RTL; 24 gate-level runs pass on the synthesized and final netlists; mutants 28 of 30 and 16 of 20 | signoff, run E | pass |
| Coverage at least 90% of lines and branches | 99.0% of lines, 98.5% of branches | signoff `coverage`, run E; in CI | pass |
| Netlist equal to the RTL | `rtl` 6,953 of 6,962 registers proved, 9 on random runs, 752 of 752 macro inputs; `equiv` pass | signoff, run E | pass |
| Setup and hold in both modes at SS, TT and FF | after the ECO: setup -142 ps (func SS, 197 endpoints, lookup inputs), -290 ps (shift SS, functional inputs against their 1,000 ps bound); hold -14 ps (func FF), -17 ps (shift FF). Before it: setup -32 ps (func), -113 ps (shift); hold -32 ps (func SS), -76 ps (shift SS) | signoff `slack`, run E after and before its ECO | open |
| Port registers within 50 ps of their mean clock; clock slew at most 60 ps at TT | port registers 181 ps from their mean at SS after the ECO (483 of 517 over; 183 ps before it); clock slew passes after the ECO (94 ps on one pin before it) | signoff `clocks`, run E after and before its ECO | open |
| Slew, capacitance, port buffers | 17 slew misses at SS after the ECO (105 before), worst 402 ps against 320 ps on the shift clock input of a cloned root mux; capacitance and port buffers pass | signoff `electrical`, run E after and before its ECO | open |
| Static IR within 3% at 1.25 times the heaviest power (2.4% at that power) | signoff `ir` 1.654% VDD, 1.533% VSS at the workload; `make func-ir` 1.875% VDD, 1.721% VSS at 1.25 times 45.2 mW with the specification's macro figures | signoff, run E; `make func-ir`, run E | met |
| Shift-mode IR | 0.529% VDD, 0.520% VSS at 1.25 times 10.4 mW | `make shift-ir`, run E | met |
| Idle standard-cell power at most 15% of full load | 15.90% (2.90 mW against 18.22 mW) after the ECO; 16.00% before it | `make idle-power`, run E after and before its ECO | open |
| SLVT at most 35% of cells | 11.4% (6,231 of 54,644 cells without taps, fill and decap) | `make final-counts`, run E after its ECO | met |
| Utilization 54% on the frozen outline | 53.97% at sizing as the check derives it (the flow's estimate is 54.11%); 54.75% of the 259.2 x 259.2 um core after the ECO, after 10.5% cell growth | `make final-counts`, run E after its ECO | met |
| Scan shift through every chain | 16 of 16 chains | `make scan-shift`, run E after and before its ECO | pass |
| MBIST passes on every macro on the final netlist | 11 of 11 macros pass, started through the register port; a stuck-at cell planted in each macro in turn is reported on that macro alone (12 runs) | `+test=mbist` in signoff `gatesim`, run E; `make mbist-faults`, run E | pass |
| No control output unknown after reset | every control output known | `make fourstate` on the RTL as it is | pass |
| DRC, LVS, routing, antennas | router 0 violations; drc (258 rules), lvs and routing pass; ASAP7 has no antenna rules | signoff, run E | pass |
| Hand-off views read back | every view passes its check; Liberty port figures within 3 ps or 1% of the block at slow and fast (48 figures); the handoff SDCs time 6,810 of 6,810 scan inputs in func | `make handoff handoff-check` on run E after its ECO; failing cases on run B's views | pass |

Sign-off is `signoff run signoff/cunner_ilm.toml`. signoff's `ir` now passes, since each SRAM is clocked only when accessed and each bump is fed at its own net's strap crossing, so the `tool:` row for it is gone. `make func-ir` still runs with the specification's macro figures and stands as the project's own measure at 1.25 times the heaviest power. Flat timing across a hierarchy does not apply, because the block is one level.

Known weaknesses and open items:

- Port register skew and the shift and functional timing misses above, each in `signoff/pending` with its cause. The trees are balanced on estimated wires after the tree step, and routing moved the group trees 70 ps apart again (record *Closure of run B's misses*). Balancing on the extracted wires in the ECO stage has not been written.
- Idle power is 15.90% of full load after the ECO (16.00% before it). The ungated root trees draw 2.35 mW of the 2.91 mW, 0.84 mW of it in 110 BUFx12 delay buffers that the tree builder adds to balance the free registers against the gated ones. Swapping them for BUFx4 on run E's database saved about 0.3 mW in a vectorless estimate (not a measurement), which is about the margin to 15%. It has not been built.
- The ECO's last session routes every signal net again, because the incremental route crashed on run E. It takes a full detailed route (about 45 minutes).
- `constraints/shift.sdc` bounds the functional inputs, which are static in shift, by 1,000 ps without clock latency. That bound is the project's own choice, and on run E the hold padding of those inputs exceeds it.
- Surviving mutants that no port-level test shows: an error in index data bit 20 (ECC_INJECT reaches only bits 0 and 1, and the bench may not reach into a macro model), the batch buffer's write enable in scan mode, a chip enable that only costs power. The record *Mutant draws and their survivors* lists the control survivors and the second draw (`--seed 2`: 25 of 30, under the 85% bar, and 17 of 20).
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
| `make flow-eco` | the ECO stage on the routed database, into the variant `eco` | about 45 minutes at 8 threads |
| `make signoff` | `make flow-eco`, the project's own checks with their failing cases, the hand-off views read back with their failing cases, and the full `signoff run` of the repaired database | about 2 hours 40 minutes |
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
