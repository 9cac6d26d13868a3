# Cunner-ILM

Cunner-ILM is one slice of a router ASIC's incoming label map. It maps 2048 labels of the chip's dynamic MPLS range to 32-bit entries and answers four lookup ports every cycle at a fixed latency of 8 cycles. Each port reads its own SEC-DED protected copy of the index and the entry pool. An update engine installs batches of commands from a 64-bit command stream make-before-break, so that a whole batch goes live in one cycle at its commit. MBIST covers all 11 memories concurrently, a register port runs on its own 100 MHz clock, and four staggered shift clocks drive 16 scan chains. The block is built flat as the level `cunner_ilm` in ASAP7 at 1.0 GHz, with about 48,000 cells and 11 SRAM macros, using OpenROAD-flow-scripts with the project's own Tcl hooks.

![Placed layout: eight table macros in four facing pairs along the north edge, the shared logic in the band below](doc/images/placed.png)

The picture is the placed design of commit 5f73fe6 (`make place picture`).

## Status

The design is placed and globally routed at 1 GHz and is not signed off. Detailed routing, GDS and the full `signoff run` have not been completed on this RTL, so setup and hold in both modes, IR drop, power, DRC and LVS are open.

| Target | Measured | Run, commit | State |
|---|---|---|---|
| Lookup latency at most 9 cycles | 8 cycles | bench `+test=workload`, 5f73fe6 | met on RTL |
| Engine throughput at most 16 cycles a command at full lookup load | 10.14 cycles | bench `+test=workload`, 5f73fe6 | met on RTL |
| About 48,000 cells | 48,228 mapped cells, 40,887 logic cells, CAM depth 128 | first synthesis, 4f7359f | depth set, see the CAM depth record in runs/ |
| Bench and mutants | 12 runs pass; mutants 27 of 30 and 16 of 20 caught | `make ci`, 5f73fe6 | pass |
| Coverage at least 90% of lines and branches | 99.0% of lines, 98.2% of branches | `signoff run --only coverage`, 4f7359f | met, not yet in CI |
| Protocol model check | no error, 7.7M and 8.3M states | `make model`, 2a5e83a | pass |
| Placed setup at SS within 5% of the period | WNS -1.4 ps, TNS -1.4 ps | flow to detailed placement, 5f73fe6 | met |
| Utilization 54% on a near-square core | 53.4% of 259.3 x 259.5 um | floorplan check, 5f73fe6 | met |
| 16 chains, four a group, within 4 flops | 417 to 418 flops each | floorplan check, 5f73fe6 | met after placement |
| Scan shift through every chain | 16 of 16 chains pass with their listed length and polarity | `make scan-shift` on the placed database | pass |
| No control output unknown after reset (Icarus, four-state) | every control output known at release | `make fourstate` | pass |
| Global routing without overflow | 0 overflow; the flow sees -30 ps of setup (CAM search) and hold met | clock tree and global route trial, 5f73fe6 | trial only |
| Setup and hold closed in both modes | not run | | open |
| Static IR within 3% at 1.25 times the heaviest power | not run | | open |
| Idle standard-cell power at most 15% of full load | not run | | open |
| SLVT at most 35% of cells | not measured | | open |
| MBIST passes on the final netlist | passes on RTL (bench `+test=mbist`) | | open on netlists |

Weaknesses that are known and not yet answered:

- Surviving mutants of the standard draw that no port-level test can show: an error in index data bit 20 (ECC_INJECT reaches only bits 0 and 1), the batch buffer's write enable in scan mode (its clock is already stopped there), a chip enable that only costs power, an MBIST compare that needs a faulty macro, and an engine read-ahead position and pool-issue term that change no value or order at the ports.
- Survivor 106 of the standard draw (the register reset synchronizer's `ready_kill` inverted) passes under the mutant runner, although the same change made in a copy of the RTL fails seven bench runs with no register acknowledge. The cause has not been found.
- A second draw (`--seed 2`) leaves 13 survivors and fails the 85% bar on all modules (20 of 30). Four of them were reasoned to be scan-only or to change only timing that the interface leaves free; eight have not been analysed.
- The worst path is the CAM search of lookup port 0: -1.4 ps after placement and -30 ps after global routing. The flow repairs func-mode timing only, so shift-mode hold on the stitch paths has not been repaired or measured.
- Icarus 13 refuses member selects on the engine's window array, so the four-state simulation runs on a rewritten copy of that one file.

## Running it

| Command | What it does | Time |
|---|---|---|
| `make ci` | The test command: lock, bench with mutants, synthesis to global placement with the flow's checks, `signoff run --early` on the placed database, the floorplan check and its failing cases | about 20 minutes |
| `make bench` | `signoff run --only lock,design,bench,mutants` | 4 minutes |
| `make place` | synthesis, floorplan, power grid, placement and scan insertion into `build/cunner_ilm` | 12 minutes at 8 threads |
| `make model` | both Murphi models (outside CI) | 7 minutes |
| `make picture` | the reduced layout picture for this page | 1 minute |
| `make fourstate fourstate-case` | the four-state reset simulation and its failing case (Icarus 13) | seconds |
| `make scan-shift scan-shift-case` | the scan shift simulation on the placed database and its failing case | 2 minutes each |

Tools the project needs: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog 13 for `make fourstate`, and for `make model` rumur (Debian package `rumur`) with gcc. `make picture` uses ImageMagick. `.ci/run` checks that each is present and calls `make ci`.

## Contents

| Path | Contents |
|---|---|
| `doc/` | The plan (the specification), the interface, the units, the protocol models, the design review table and the integration notes |
| `rtl/` | The RTL, one module per file, and `rtl/macro_models/` with the write-overwrite model of each macro |
| `tb/`, `model/` | The self-checking testbench and its reference model |
| `murphi/` | The protocol models |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/`, `scripts/` | ORFS settings and hooks, scan insertion, the floorplan check |
| `signoff/` | The sign-off configuration and the specification's locked limits |
| `runs/` | The run table and the records of runs that decided something |
| `tests/cases/` | Bad inputs that the floorplan check must fail on |
