# Cunner-ILM

Cunner-ILM is one slice of a router ASIC's incoming label map. It maps 2048 labels of the chip's dynamic MPLS range to 32-bit entries and answers four lookup ports every cycle at a fixed latency of 8 cycles. Each port reads its own SEC-DED protected copy of the index and the entry pool. An update engine installs batches of commands from a 64-bit command stream make-before-break, so that a whole batch goes live in one cycle at its commit. MBIST covers all 11 memories concurrently, a register port runs on its own 100 MHz clock, and four staggered shift clocks drive 16 scan chains. The block is built flat as the level `cunner_ilm` in ASAP7 at 1.0 GHz, with about 48,000 cells and 11 SRAM macros, using OpenROAD-flow-scripts with the project's own Tcl hooks.

![Routed layout of run B: eight table macros in four facing pairs along the north edge, the shared logic in the band below](doc/images/routed.png)

The picture is the routed design of run B (RTL of commit 1572ac2, flow of commit 334b380), from the flow's final report.

## Status

The design has been taken through to GDS and signed off in full in both modes twice. It is **not signed off**. The latest run (run B) ended SIGNOFF FAIL with slack, clocks, electrical, ir and rtl failing and everything else passing, and every failure stands in `signoff/pending` with its figure. The records *First pass to GDS and the full sign-off* and *Second pass with the SRAMs timed in the flow* in runs/ give the causes and the changes between the runs. `runs/signoff.csv` holds run B's figures.

RTL freeze is declared at commit 1572ac2. The RTL last changed in function at commit ce7301c (the CAM's search key copies). After freeze an RTL change needs a reason from a report, a review or a failing test. The die outline is 263.52 x 263.52 um with a core of 259.2 x 259.2 um (960 rows of 0.27 um, 4,800 sites of 0.054 um) and a 2.16 um margin. It follows from the 54% utilization as the plan derives it: the synthesized cells with their scan flops and estimated taps come to 7,134 um2 (6,304 + 487 + 343), and sqrt((29,132 + 7,134) / 0.54) = 259.15 um falls below the 259.2 um that the macro row and its halos set, so the macro floor stands. Run B was built on this outline. Run A, synthesized before the flow kept register names, had 7,194 um2 and a core of 259.416 x 259.470 um.

| Target | Measured | Run | State |
|---|---|---|---|
| Lookup latency at most 9 cycles | 8 cycles | signoff `goals`, run B | met |
| Engine throughput at most 16 cycles a command | 10.14 cycles | signoff `goals`, run B | met |
| About 48,000 cells | 48,062 mapped cells | signoff `size`, run B | met |
| Bench, gate-level simulation, mutants | 12 runs pass on RTL; 24 gate-level runs pass; mutants pass both bars | signoff, run B | pass |
| Coverage at least 90% of lines and branches | 99.0% of lines, 98.2% of branches | signoff `coverage`, run B; in CI | pass |
| Setup and hold in both modes at SS, TT and FF | setup -56 ps (func SS, 98 endpoints); hold -9 ps (func FF), -97 ps (shift FF) | signoff `slack`, run B | open |
| Port registers within 50 ps of the mean clock | 93 ps at SS; clock slew 186 ps at TT on 76 pins | signoff `clocks`, run B | open |
| Slew, capacitance, port buffers | 30 slew misses (365 ps against 320 ps); capacitance and port buffers pass | signoff `electrical`, run B | open |
| Static IR within 3% at 1.25 times the heaviest power (2.4% at that power) | func: 1.857% at 1.25 times the full-load power with the required macro figures (`make func-ir`); signoff's figure with Liberty macro power 4.8% | run B | met by the project's check; signoff's item pending as a tool limit |
| Shift-mode IR | 0.538% at 1.25 times the shift power | `make shift-ir`, run B | met |
| Idle standard-cell power at most 15% of full load | 16.59% (14.96% in run A) | `make idle-power`, run B | open |
| SLVT at most 35% of cells | 10.6% (5,406 of 51,099 cells without taps and fill) | `make final-counts`, run B | met |
| Utilization 54% on the planned outline | sized at 53.80%; 54.33% of the 259.2 x 259.2 um core at GDS, after 8.3% cell growth | `make final-counts`, run B | met |
| Scan shift through every chain | 16 of 16 chains | `make scan-shift` on run B's final database | pass |
| MBIST passes on every macro on the final netlist | 11 of 11 macros pass, started through the register port; a stuck-at cell planted in each macro in turn is reported on that macro alone, 11 of 11 | `+test=mbist` in signoff `gatesim`, run B; `make mbist-faults` on run B's final database with the models of commit bd34eca | pass |
| No control output unknown after reset | every control output known | `make fourstate` on the RTL of commit ff88726 | pass |
| DRC, LVS, routing, antennas | router 0 violations; drc, lvs and routing pass; ASAP7 has no antenna rules | signoff, run B | pass |
| Netlist equal to the RTL | rtl and equiv pass on the synthesized netlist of commit 6650713; run B's final netlist left 979 registers unmatched | signoff `--only rtl,equiv`, commit 6650713 (synthesis only); run B | open until a layout of that RTL is signed off |
| Hand-off views read back | 15 of 15 checks pass; Liberty port figures within 1.6 ps of the block | `make handoff-check` on run B's views | pass |
| Netlist equal to the RTL | equiv passes; rtl leaves 979 registers unmatched after Yosys's passes | signoff, run B | open |

Sign-off is `signoff run signoff/cunner_ilm.toml`. Where the command cannot serve the design, its row in `signoff/pending` starts with `tool:` and a project check stands in. This is the case for functional IR, because signoff charges each fakeram its Liberty power (5.52 mW for the register file) and its `macro_mw` can only add, so the specification's lower macro figures cannot be set there; `make func-ir` measures the drop at those figures, and with `FUNC_IR_MACROS=liberty` at the Liberty's, which lands within 10% of signoff's figure when both use the same feed points (Functional IR against signoff's ir). Flat timing across a hierarchy does not apply, because the block is one level.

Weaknesses that are known and not yet answered:

- Surviving mutants that no port-level test can show: an error in index data bit 20 (ECC_INJECT reaches only bits 0 and 1), the batch buffer's write enable in scan mode, a chip enable that only costs power, the reset value of a write-buffer slot that is always written before it is read, and in control logic an engine read-ahead position, an MBIST compare that needs a faulty macro and a pool-issue term.
- Survivor 101 of the control draw on the gated RTL (the allocator's `retire_inject_used` inverted) passes every run. The inverted flag keeps the allocator's gate open at idle, and it shifts an armed retire-list injection to a later record only while the allocator is busy when the injection is armed, and no port shows which record took it. The ECC_INJECT reads added to `+test=ecc` catch an inversion of the flag's uses alone, but not this mutant. The read enable of the batch buffer in scan mode (survivor 18) joins the write enable in the list above.
- Survivor 106 (the register reset synchronizer's `ready_kill` inverted) passes under the mutant runner, although the same change in a copy of the RTL fails seven bench runs. The cause has not been found.
- A second draw (`--seed 2`) fails the 85% bar on all modules (20 of 30 on an earlier RTL), and eight of its survivors have not been analysed.
- Since commits 9bc10df and f303d40 each SRAM macro is clocked only in a cycle that accesses it, and the register core and the allocator sit behind their branch gates. No layout has been built from this RTL, so idle power, signoff `ir` and the enable slack of the gates have not been measured on it.
- Idle power rose from 14.96% (run A) to 16.59% (run B) of full load, with zero-delay activity and no glitch power, and the rise has not been analysed.
- The standard cells of the band sit in its western two thirds, and the south-east of the core is empty, which lengthens the paths to the east ports.
- The scripted timing ECO (`make flow-eco`) has not been run to completion.
- The CAM's per-bank key copies, now kept by synthesis, add 132 flops. At 54% the flow sizes a 259.632 x 259.740 um core from that netlist, and the die (69,699 um2) would exceed the 69,450 um2 goal (record *Register matching against the RTL*).
- The pipeline Murphi model has one port; two ports ran past the time limit.
- The window-array rewrite of commit ff88726 has not been through a layout yet. Its synthesized netlist against run B's final database leaves 4 registers undecided in signoff `equiv` (`u_update_engine.write_pool_word[0..3][38]`), where run B's own netlist passes. signoff `rtl` of that RTL against run B's final database gives what run B gave (978 registers unmatched against 979, and the same 3 retire-list inputs undecided), and a Yosys proof (equiv_simple and equiv_induct, with the branch clock gate taken as transparent) finds the old and the new update engine equal at all 2,395 points.
- `constraints/shift.sdc` holds `scan_enable` at 1, and OpenSTA then passes no clock edge through a clock gate, so that SDC times only 443 of the 6,677 scan inputs of run B. The shift Liberty views are written with `scan_enable` at 0 and cover every chain.
- The Liberty views keep only the late clock-to-out, so a chip-level hold check at the block's outputs is optimistic (123 ps at `update_ready`, slow corner, run B).

## Running it

| Command | What it does | Time |
|---|---|---|
| `make ci` | The test command: lock, bench with coverage and mutants, synthesis to global placement with the flow's checks, `signoff run --early` on the placed database, the floorplan check and its failing cases | about 20 minutes |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` | 8 minutes |
| `make place` | synthesis, floorplan, power grid, placement and scan insertion into `build/cunner_ilm` | 12 minutes at 8 threads |
| `make flow-final` | the flow through the clock tree, shift-mode hold repair, routing and GDS | about 2 hours at 8 threads |
| `make signoff` | `make flow-final`, the project's own checks with their failing cases, the hand-off views, and the full `signoff run` | about 3 hours |
| `make own-checks` | scan shift, the MBIST fault sweep, four-state reset, idle power, shift and functional IR, SLVT share and utilization on the final database, each with its failing case | 30 minutes |
| `make mbist-faults` | MBIST on the final netlist with no fault, then with a stuck-at cell planted in each of the 11 macro models in turn (`+stuck_macro`, `+stuck_address`, `+stuck_bit`, `+stuck_value`) | 2 minutes at 2 threads |
| `make handoff` | GDS, abstract LEF, netlists, SPEF, SDC for each mode, Liberty for each mode and corner, and the scan chain order, into `build/handoff` | 5 minutes |
| `make signoff` | `make flow-final`, the project's own checks with their failing cases, the hand-off views read back with their failing cases, and the full `signoff run` | about 3 hours |
| `make own-checks` | scan shift, four-state reset, idle power, shift and functional IR, SLVT share and utilization on the final database, each with its failing case | 30 minutes |
| `make handoff` | GDS, abstract LEF, netlists, SPEF, SDC for each mode, Liberty for each mode and corner, and the scan chain order as a DEF and a table, into `build/handoff` | 6 minutes at 2 threads |
| `make handoff-check` | reads every hand-off view back and compares the Liberty port timing with the block's | 6 minutes at 2 threads |
| `make handoff-check-case` | the nine spoiled views of `tests/cases/handoff`, each of which must fail its own check | 25 minutes at 2 threads |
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
