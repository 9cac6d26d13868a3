# Cunner-ILM

Cunner-ILM is one slice of a router ASIC's incoming label map. It maps 2048 labels of the chip's dynamic MPLS range to 32-bit entries and answers four lookup ports every cycle at a fixed latency of 8 cycles. Each port reads its own SEC-DED protected copy of the index and the entry pool. An update engine installs batches of commands from a 64-bit command stream make-before-break, so that a whole batch goes live in one cycle at its commit. MBIST covers all 11 memories concurrently, a register port runs on its own 100 MHz clock, and four staggered shift clocks drive 16 scan chains. The block is built flat as the level `cunner_ilm` in ASAP7 at 1.0 GHz, with about 48,000 cells and 11 SRAM macros, using OpenROAD-flow-scripts with the project's own Tcl hooks.

![Final layout of release 1.1 (run I) without its wires: eight table macros in four facing pairs along the north edge, the shared logic in the band below, and the 98 spare clusters outlined in white](doc/images/final.png)

The picture is release 1.1's final database (run I, variant `release`) drawn by `make picture-final`, with the wires hidden and each spare cluster outlined. The clusters follow the registers, in the band's western two thirds and the four port channels. Release 1.0's routed picture, from the flow's final report of run F, is `doc/images/routed.png`.

## Releases

| Release | Built at | RTL | MD5 of `6_final.odb` / `6_final.v` | Verdict | Setup / hold (ps) | Cells | Utilization | Idle power | SLVT | IR (signoff, VDD / VSS) | Run | Rebuild |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1.2 | d804422 | dfeda49 with `eco/release_1_2/rtl.patch`, in metal on release 1.1's variant `release` | `9b7a76f78751ce161f2c73ca757e2ba6` / `e6544b137caed484e103236d03185c05` (variant `release_1_2`) | SIGNOFF PASS, 31 checks in the release run at d804422; the clean `make signoff` at d804422 printed `SIGNOFF PASS cunner_ilm-1.2: 31 passed; not applicable: antenna, levels, faults` | +22.8 (func SS) / +7.36 (FF) | 48,722 synthesized (the patched copy); 18 spares used, 17 of them by release 1.2 | 54.63% | 12.68% | 11.7% | 1.32% / 1.35% | J | `git checkout d804422`, `make signoff` with an empty `build/` (18,858 s at 8 threads); the release run is `signoff run signoff/cunner_ilm_1_2.toml --release` with `-D` naming that build's variant, patched copy, synthesis and release 1.1 database |
| 1.1 | 4715782 | dfeda49 | `d33d7f39aa351b8f1dd33a1d066e4b4e` / `25c44e05a1edbe95d4c58df9f743d1fe` (variant `release`) | SIGNOFF PASS, 30 checks in the release run at b1ef61e | +22.8 (func SS) / +7.36 (FF) | 48,637 synthesized, 1,078 spares | 54.63% | 12.68% | 11.7% | 1.32% / 1.35% | I | as run I: `git checkout 4715782`, `make signoff` with an empty `build/` to build the variant `release` (18,411 s at 8 threads), `signoff run signoff/cunner_ilm.toml --record -D results=build/cunner_ilm/results/asap7/cunner_ilm/release`, then at b1ef61e the same with `--release` in place of `--record` |
| 1.0 | bf18d31 | dfeda49 | `3e3d29203532c591ee107dcf3020934b` / `5b6a34a4771113cc7eb83ce53a4aed5c` | SIGNOFF PASS, 30 checks in the release run at 578a6fc | +0.42 (func SS) / +2.04 (FF) | 48,637 synthesized | 54.87% | 13.79% | 11.8% | 1.63% / 1.51% | G | `git checkout bf18d31`, then `make signoff` with an empty `build/` (about 5.5 hours at 8 threads) |

The bench and the reference model of record are release 1.2's from commit 027af47, which applied `eco/release_1_2/rtl.patch`, `model.patch` and `bench.patch` to `rtl/`, `model/` and `tb/`, and they are locked for release 2.0. `signoff lock` at each released commit (d804422, 4715782, b1ef61e, bf18d31 and 578a6fc) now prints `LOCK FAIL`, because `model/cunner_model.sv` and `tb/cunner_ilm_tb.sv` there are older than the locked copies. The release run of release 1.2 was made again at d804422 on its rebuilt variant (run J's database, `signoff run signoff/cunner_ilm_1_2.toml --release -j 4` in a clone beside the project, 2026-12-26) and printed `SIGNOFF FAIL cunner_ilm-1.2 (not signed off): 30 passed; failed: lock; not applicable: antenna, levels, faults`, so every item but `lock` is as recorded. The release runs of 1.1 and 1.0 were not made again; their commits carry the same older bench and model, so `lock` fails there in the same way. The table's verdicts are those of the runs it names. The patched-copy configuration of release 1.2 (`signoff/cunner_ilm_1_2.toml`, `scripts/release_1_2.mk`) is retired on main, because the change is now in the files of record; release 1.2 rebuilds from d804422 as its row says.

Open items of release 1.0: thin timing margins, spare cells not carried, Liberty views with the late clock-to-output alone. Release 1.1 closes all three.

Open items of release 1.1: one of the 98 spare buffers is spent by the flow's own metal stage on a slew that the ECO's buffer placement leaves; the read-back judges the Liberty tables at 5 fF only; the typical corner has no early view (see *Known weaknesses* below).

Open items of release 1.2: `make fourstate` runs on the RTL of record, not on the patched copy; the plan's case of an install held in the skid register behind a commit cannot be made; the metal ECO stage's mend handles line ends alone (see *Known weaknesses* below).

Release 1.2 (installs of the reserved labels 0 to 15 refused, as a metal-only change on release 1.1's final database) is declared at d804422: one `make signoff` from a clean checkout with an empty build folder printed `SIGNOFF PASS cunner_ilm-1.2` (run J), and the release run passed on the same database (see *Status of release 1.2* below). Releases 1.1 and 1.0 rebuild from their commits as the table says.

Release 2.0 (root clock gates and a shared clock trunk) is in progress on main and has no release row yet (see *Status of release 2.0*). The figures in this README are release 1.1's (run I) unless a row or section names another run; the section *Status of release 1.2* gives release 1.2's figures, from its variant of the clean rebuild of release 1.1 and from run J, which built the same database, and *Status of release 1.0* keeps release 1.0's own figures (run G).

## Status of release 2.0

Release 2.0 is **in progress and not signed off**. It puts a clock gate below each of the four group root muxes, so that an idle slice stops its whole clock tree, and carries `clk_core` from its pin to the four muxes on one trunk that holds the delay the shorter group trees no longer take. The outline, pins, port budgets, mean clock arrival and every behaviour at the ports stay release 1.2's. The plan is in the plan's sections *Root gates and the clock trunk*, *Root gate enables* and *Release 2.0 budgets*, the review in `doc/design_review.rst` (rows 25 to 30), and the runs in the records *Root gates and the clock trunk* and *Idle power in both states on release 1.2*.

| Item | State | Run |
|---|---|---|
| Bench and model | release 1.2's, locked; `signoff lock` passes on main | CI at 3705a11 (1,434 s on 7 cores) |
| Root gate RTL | each gate woken directly by the stage-0, update input and request synchronizer registers, every busy term through a register beside the gate, a reset copy and a 16-cycle hold-off; assertions of an empty CAM, no lookup in flight and nothing moving below a closed gate | bench 20 of 20 and coverage 3 of 3 at bea4cda and in CI; mutants 27 of 30 and 18 of 20 at 744cedb; `make fourstate` passes and its case fails at 744cedb |
| Enable faults | port 1's lookup wake, the reset copy and the register request, each removed, fail the locked bench | signoff `faults`, 3 of 3, at f3cc455 |
| Scan balancing | a flop moved between groups hangs on a copy of its own root gate on the receiving mux (`scan_balance_root_gate_D_R`), never an always-on flop; the moves relay through the neighbouring group (0 to 1: 13 flops, 1 to 2: 324, 1 to 3: 639); the floorplan and scan check's `clock enables` item finds no flop whose gate enables differ from synthesis, and fails dfaf7eb's placement on its 963 moved flops and the case `moved_flop_gate` | abb20c6 to GDS at 8 threads; CI at fd47d32 |
| Enable timing | at placement +45.5 ps at worst (`scan_balance_root_gate_0_1`, SS func) and +58.9 ps into `g_root[0]`, against release 1.2's latencies (now committed in `flow/enable_reference`) and gates at 380 ps; hold +183.0 ps or more at FF; shift mode met. After the trees of the second attempt, on the built trees: +76.2 ps at worst (`g_root[0]`, SS func), hold +194.9 ps or more at FF, shift mode met | `make enable-timing-place` at abb20c6 and f434aff; `make enable-timing-cts` at f434aff |
| Trunk and trees | 9 trunk buffers and 709 below the muxes against release 1.1's 790; muxes reached within 0.5 ps; at global route on estimated wires mean 736.3 ps and port registers from -10.6 to +36.6 ps at SS (the latest `g_port[3].u_lookup_port.result_entry[29]`); no overflow; worst clock slew at TT 51.6 ps. The ECO's clock session measured 685.5 ps on the extracted wires and trimmed the trunk to 649.9 ps, with the port registers from -11.9 to +33.9 ps. Second attempt (f434aff's flow, 8 threads), routed base on extracted wires: 9 trunk buffers and 708 below the muxes, mean 680.0 ps, port registers -5.8 to +34.9 ps at SS, -13.8 to +21.9 ps at TT and -20.4 to +19.0 ps at FF, worst clock slew at TT 51.3 ps; detailed route 48 minutes, no violation. The ECO's clock session at 3705a11 leaves the port registers at -12.9 to +25.4 ps and the mean at 651.9 ps on the extracted wires. Its final database (variant `eco`, MD5 `451e7b921b79eae8139ff491090648c2`): 8 trunk buffers and 724 below the muxes, mean 656.8 ps at SS, port registers within 28.2 ps at SS, 26.6 at TT and 25.0 at FF, setup +25.2 ps at SS, hold +7.3 ps at FF; worst clock slew at TT 64.3 ps, over the 60 ps limit, at root enable 0's always-on registers. Third attempt (6a647d9 built again, the ECO at 2e7fd09): 8 trunk buffers and 722 below the muxes, mean 654.7 ps at SS, port registers within 29.9 ps at SS, 24.7 at TT and 27.6 at FF, setup +20.8 ps at SS, hold +7.3 ps at FF, worst clock slew at TT 51.2 ps | `make clock-report` on abb20c6's global route; the ECO at 267d1e4; `make clock-report` on f434aff's routed base and on its ECO's final database; the ECO at 3705a11; `make clock-report` on the third attempt's final database |
| Cells at synthesis | by sign-off's count 48,553 for the root gate RTL of 744cedb, against 48,722 for release 1.2's RTL and 48,370 for the gates' structure alone (b44f2c8) in the same flow, so the enables add about 183 cells against the plan's 60; the flow's report at dfaf7eb reads 48,671, with 18 ICGx1, 24 flops and 4 reset copies added | `make flow-synth` at each commit |
| Pins and outline | release 1.2's pins placed as they are (`flow/pins_frozen.tcl`), `[frozen]` pins and outline in the configuration | checked on release 1.2's own database only |
| Idle power | both idle windows simulate on the gate-level netlist; 7.95% of full load in both states on the routed base (1.4235 of 17.915 mW), 7.17% after the ECO's clock session (1.2529 of 17.468 mW); a what-if with the always-on branch's cells resized, without timing, reads 5.44%; the second attempt, which sizes the always-on branch for power after the trees (aef66e3), reads 5.08% at global route on estimated wires (0.8877 of 17.458 mW). Routed at f434aff it reads 5.06% on the routed base (0.8764 of 17.326 mW); the ECO's clock session at 3705a11, which also sizes the buffers between the root muxes and the gates and the centring buffers on the always-on branches, brings it to 4.70% (0.8112 of 17.274 mW) with the base's parasitics, and its final database reads **4.61%** in both states (0.8045 of 17.436 mW), within the 5% limit | `make idle-power` on abb20c6's routed base, the clock session's database and aef66e3's global route; f434aff's routed base, its ECO's clock session database and final database |
| Engine throughput | at full lookup load, batches of one and two commands and their commits take up to 41 and 49 cycles, **20.5 and 16.33 cycles a command**, 28.1% and 2.1% over the 16 of the specification, by the bound that `make throughput` computes from the longest wait of each engine access, and repeating legal patterns with every lookup on an installed label reach both. By the bound, every batch of 3 to 128 commands meets it (14.6 at most, at 4). The workload reads 10.14 (plan, *Update engine throughput*). Both misses are listed in `signoff/pending` | `make throughput` at c0fc972 |
| Hand-off views against release 1.2's | `make handoff-compare` lists every port whose delay or constraint moved by more than 10 ps against a committed table of release 1.2's arcs; its case passes; not yet run on a release 2.0 database | release 1.2's views against the table: no port moved |

Traced: the gate-level miss of the merged design (`make idle-power` on dfaf7eb routed without the ECO, no acknowledge for the `CONTROL` write that disables the slice) came from scan balancing, which hung 963 flops moved between groups on the receiving groups' root gates, as design review row 29 had it. Among them were the hold-off counter, `remote_seen` and reset copy of root enable 0 and the five core reset copies, all always-on, below root gate 2. A moved flop now hangs on a copy of its own group's root gate on the receiving mux, always-on flops are never moved, and the floorplan and scan check compares every flop's gate enables with the floorplan database's (item `clock enables`, case `moved_flop_gate`; it fails dfaf7eb's placement on the 963 flops). Design review row 30 and the record *Root gates and the clock trunk* give the details. The first release 2.0 database through the ECO (abb20c6's routed base, ECO at 267d1e4, variant `eco`, MD5 `b21000f497a0f3d7e8f4c3ed0a1ab2a6`) reads, by `make clock-report` on its extracted wires: mean 653.1 ps at SS, port registers within 29.6 ps at SS, 17.5 at TT and 15.8 at FF, 7 trunk buffers and 734 below the muxes, setup +18.9 ps at SS and hold +1.9 ps at FF; and 7.13% idle in both states with 17.514 mW at full load (`make idle-power`). It has not been signed off. The second attempt's database through the ECO at 3705a11 (variant `eco`, MD5 `451e7b921b79eae8139ff491090648c2`) meets the mean (656.8 ps), the port registers (within 28.2 ps), setup (+25.2 ps at SS) and hold (+7.3 ps at FF) by `make clock-report`, reads 4.61% idle in both states with 17.436 mW at full load (`make idle-power`), gives `SIGNOFF FAIL cunner_ilm: 28 passed; failed: clocks, electrical, record` (`frozen`, `slack`, `lvs`, `drc`, `gatesim`, `goals`, `faults`, `power` and `bench` among those passed, `record` failing as for any new database), and fails two sign-off limits that its routed base met (signoff `clocks` and `electrical`): clock slew at TT, 64.3 ps against 60 at root enable 0's always-on registers, and the max slew of the clock gates' test enable net, 431 ps against 320 after round 2's route (record *Root gates and the clock trunk*). The third attempt, a fresh build of 6a647d9 with the ECO at 2e7fd09 (the slew fixes of 1f5dbeb; variant `eco`, MD5 `91c048f62203c830bd0007986e34ed74`), passes signoff's `electrical` and `clocks`, and `slack`, `lvs`, `routing`, `bench` and `coverage` among others. By `make clock-report` it reads a mean of 654.7 ps, port registers within 29.9 ps at SS, 24.7 at TT and 27.6 at FF, setup +20.8 ps at SS, hold +7.3 ps at FF and clock slew 51.2 ps at TT. Its `parasitics` check fails and eight checks and `make idle-power` cannot run, because 53 nets made by the ECO's slew split carry the names of their buffers. A probe copy with those nets renamed reads 4.62% idle in both states with 17.405 mW at full load (`make idle-power`, on the SPEF of the original wires). Its sign-off run passes every check but `routing`, whose markers come from the copy's own write of the wires, so it signs off nothing. The split names them apart from ddf9adb (record *Root gates and the clock trunk*, section *The third attempt through the ECO*). Open: a release 2.0 database that passes every sign-off check, and idle power on it; setup at SS, +20.8 ps on the third attempt against the +20 ps target; 101 spare clusters placed by release 1.1's method, against the 98 of release 1.1 (the plan asks for about 100); the hand-off views, the own checks and the metal ECO readiness trial on a release 2.0 database; the clean `make signoff` and the release.

## Status of release 1.2

The make targets and configuration named in this section are those of commit d804422.

Release 1.2 makes an install whose `label[19:4]` is 0 get `REJECT_RANGE`. A remove is checked against `LABEL_BASE` alone, so that an entry relabelled by a later base write can still be removed, and a base write does not clear the table (`doc/interface.rst`, status codes and rules for requests that meet). The RTL of record is unchanged. The change is carried in `eco/release_1_2`: patches that make applies to a copy (`build/release_1_2/copy`) for the update front end, the reference model and the bench, and `layout.tcl`, which wires 17 spare gates from five clusters into the range compare in the metal layers of release 1.1's final database. The plan's section *Release 1.2: reserved labels refused in metal* describes it, and the record *Reserved labels refused in metal* gives the figures.

![Release 1.2's change on release 1.1's final database: the 40 rerouted nets by layer (M2 blue, M3 green, M4 red, M5 purple, M6 teal, vias black) and the 17 spare gates that it uses (orange), on the outlines of the cells around them](doc/images/release_1_2_change.png)

The picture is drawn by `make picture-change` from release 1.2's variant of the clean rebuild of release 1.1 (37 by 40 um, 20 pixels a micron). The gates sit in clusters 1 and 0 (left), 6 and 24 (right) and 4 (bottom); the wires that rise from them reach the tapped registers of the update front end, and cluster 4's AOI21 drives the compare's root gate, which lies in the left group.

| Item | State |
|---|---|
| Function | The new cases in `+test=limits` pass on the patched copy and on release 1.2's synthesized and final netlists from every start (signoff `gatesim`, 24 of 24), and fail on release 1.1's RTL (`make r12-bench-1-1`, in CI) and on run I's synthesized and final netlists (`make r12-gatesim-1-1`), every other run passing |
| Bench on the patched copy | bench, coverage (99.2% of lines, 98.7% of branches) and mutants (28 of 30, 18 of 20) pass (`make r12-bench`, and in sign-off) |
| Layout change | 40 nets rerouted (goal at most 40), 17 spare gates from five clusters, no spare flop; `equiv` and `rtl` pass against the patched copy, and `frozen` (base layers, pins, outline) against release 1.1's database |
| Routing and the deck | pass. The first route leaves seven corner spacing markers between touched and held wires (3 to 8 nm against 20 nm, at the router's end patches and via landings); the metal ECO stage's line-end mend clears them in its first round by carrying the touched ends 3 or 5 nm past the held corners |
| Timing | setup +22.8 ps (func SS) and hold +7.36 ps (FF), release 1.1's figures; the tapped offset bits lose up to 24.8 ps, the worst keeping +32.1 ps (`make r12-timing`) |
| Own checks and hand-off views | pass on the variant, each failing case failing, after the spare check's `floating_input` case was moved to a free spare (5e0aa11); the spare check passes with both releases' 18 used spares |
| Release 1.1's database as the base | `make r12-base` checks the DEF and netlist against release 1.1's MD5 sums before the change; a rebuild from an empty build folder at f76d37e (8 threads) gave release 1.1's `6_final.odb`, DEF and netlist to the byte |
| Variant `release_1_2` | `6_final.odb` `9b7a76f78751ce161f2c73ca757e2ba6`, `6_final.v` `e6544b137caed484e103236d03185c05`, `6_final.def` `0a0735ce31780020bf267931ba29842e`, the same from the scratch copy of run I and from the rebuild |
| Sign-off | `make signoff -o flow-metal` at b2a8970 on the rebuild: 27 checks passed; `routing` and `drc` failed only on their pending rows, which had nothing left to hold (removed at bc0b7ff), and `record` because the configuration had no recorded figures yet. `signoff run signoff/cunner_ilm_1_2.toml --record` at 5e0aa11 on the same variant: `SIGNOFF PASS cunner_ilm-1.2: 30 passed; not applicable: antenna, levels, faults, record`, with `lock` passing (29 minutes at 8 jobs). `signoff run signoff/cunner_ilm_1_2.toml --release` at d804422 on the same variant: `SIGNOFF PASS cunner_ilm-1.2: 31 passed; not applicable: antenna, levels, faults`, with `lock` and `record` passing (36 minutes at 6 jobs) |
| Clean `make signoff` (run J) | at d804422 in a fresh clone with an empty build folder, 8 threads, started 04:52: release 1.1 rebuilt to `6_final.odb` `d33d7f39aa351b8f1dd33a1d066e4b4e` (release 1.1's; DEF and netlist MD5 checked by `make r12-base`) at 08:30, the variant `release_1_2` at 08:35 with the same three MD5 sums as above, and the sign-off step printed `SIGNOFF PASS cunner_ilm-1.2: 31 passed; not applicable: antenna, levels, faults` at 09:14, with `lock` and `record` passing. Its own checks and hand-off views passed, each failing case failing (`signoff: sign-off run status 0, own checks status 0`); `make signoff` exited 0 after 18,858 s |

`signoff/pending` is empty at d804422. The throughput misses of batches of one and two commands (*Known weaknesses*) hold for release 1.2 too: the scripts and bench of c0fc972 give the same figures, line for line, on release 1.2's RTL (027af47), release 1.1's (dfeda49) and main's. The record *Reserved labels refused in metal* gives every figure.

## Status of release 1.1

Release 1.1 is **signed off**. It places 98 clusters of eleven spare cells (1,078 cells, 196 of them flops) through the band and the port channels, so that a late fix can be made in metal alone, adds a metal-only ECO stage, and hands off timing models with early as well as late arcs. The RTL, bench, model and constraints are those of release 1.0's release run (commit 578a6fc), and the RTL is that of commit dfeda49. The spare plan is in the plan's sections *Spare cells* and *Metal-only changes in the build*, the review of the release's plan in `doc/design_review.rst` (rows 17 to 20), and the closure in the record *Spare cells and the new closure (run H)*.

Run I is one `make signoff SIGNOFF_FLAGS="--release --record"` from a fresh clone of main at commit 4715782, with an empty build folder at 8 threads: synthesis, placement with the spares, the clock trees, routing, the three ECO rounds, the threshold voltage session (no swap was needed), and the metal ECO stage with `eco/root_mux_slew.tcl` into the variant `release`. The flow to GDS took about 80 minutes, the ECO rounds, the threshold voltage session and their report sessions 2 hours 28 minutes, and the metal stage 4 minutes, about 3 hours 50 minutes in all. Its own checks and hand-off views ran beside the sign-off step (`build/own_checks.log`) and ended with status 0: every own check and every hand-off view passed, and each of their failing cases failed. `make signoff` took 18,411 s (5 hours 7 minutes) and exited with status 2, for the reason below. The sign-off step itself stopped at once, because signoff refuses `--release` with `--record` ("CI and releases compare figures with the record; write it in a run of your own"). The sign-off was therefore made in two runs of its own on the same database: `signoff run signoff/cunner_ilm.toml --record -D results=build/cunner_ilm/results/asap7/cunner_ilm/release` at 4715782 (`build/signoff_record`, 27 minutes at 8 jobs) gave `SIGNOFF PASS cunner_ilm: 29 passed; not applicable: frozen, antenna, levels, faults, record` and wrote `runs/signoff.csv`, committed as b1ef61e, and `signoff run signoff/cunner_ilm.toml --release` at b1ef61e (`build/signoff_release`) gave `SIGNOFF PASS cunner_ilm: 30 passed; not applicable: frozen, antenna, levels, faults`, with `lock` and `record` passing (27 minutes at 8 jobs). Commit b1ef61e differs from 4715782 only in the records, the README, the plan and a comment in the Makefile.

The ECO rounds repeat run H exactly: every log of the ECO's eleven sessions agrees with run H's line for line apart from paths, times and memory figures, and the variant `release` has the same `6_final.def` and `6_final.v` as run H's metal-fixed variant `eco_fix` (MD5 `eb5b21fa...` and `25c44e05...`).

| Item | Release 1.0 (run G) | Release 1.1 (run I) |
|---|---|---|
| Worst setup, func SS (signoff) | +0.42 ps | +22.8 ps |
| Worst hold, FF (signoff) | +2.04 ps | +7.36 ps (func and shift) |
| Worst slew at SS (limit 320 ps) | within the limit | 290 ps |
| Threshold voltage swaps after the ECO | 12 | 0 |
| Idle power | 13.79% | 12.68% |
| Shift-mode IR, VDD / VSS | 0.529% / 0.505% | 0.536% / 0.496% |
| Functional IR, VDD / VSS | 1.857% / 1.702% | 1.691% / 1.561% |
| signoff `ir`, VDD / VSS | 1.63% / 1.51% | 1.32% / 1.35% |
| SLVT share, utilization after the ECO | 11.8%, 54.87% | 11.7%, 54.63% (spares left out) |
| Spare cells | none | 1,078 in 98 clusters, one buffer used by the flow's metal stage |
| Liberty views | late only | late and early, read back at every timed port |

| Target | Measured in run I | Check | State |
|---|---|---|---|
| Lookup latency at most 9 cycles | 8 cycles | signoff `goals` | met |
| Engine throughput at most 16 cycles a command, commits counted | 10.14 cycles in batches of 48 to 96 (`+test=workload`); at full lookup load, by the bound from the longest wait of each engine access, **20.5** and **16.33** for batches of one and two commands, 14.25, 14.6 and 13.5 for 3 to 5, and at most 14.6 for 3 to 128, reached by repeating legal patterns at 1, 2, 3 and 5 (`make throughput` of c0fc972 on this RTL) | signoff `goals`; `make throughput` | met for batches of three or more; **missed by 28.1% for batches of one command and by 2.1% for two** |
| About 48,000 cells, die within 69,450 um2 | 48,637 synthesized cells, and 1,078 spares that are not synthesized; die 69,443 um2 | signoff `size` and `goals` | met |
| Bench, gate-level simulation, mutants | 12 runs pass on RTL; 24 gate-level runs pass on the synthesized and final netlists; mutants 29 of 30 and 18 of 20 | signoff `bench`, `gatesim`, `mutants` | pass |
| Coverage at least 90% of lines and branches | 99.2% of lines, 98.7% of branches | signoff `coverage` | pass |
| Netlist equal to the RTL of dfeda49 | `rtl`: 195 of 195 outputs, 6,953 of 6,962 register next states proved, 9 compare points on 64 random runs of 20,000 cycles; `equiv` pass | signoff `rtl`, `equiv` | pass |
| Setup and hold in both modes at SS, TT and FF | worst setup +22.8 ps (func SS), worst hold +7.36 ps (func and shift FF); shift setup +231 ps at SS | signoff `slack` | pass |
| Port registers within 50 ps of the clock's mean; clock slew at most 60 ps at TT | `clk_core` port registers within 48.7 ps at SS, 34.8 ps at TT, 29.8 ps at FF; clock slew 45.6 ps at TT | signoff `clocks` | pass |
| Slew, capacitance, port buffers | pass at every corner in both modes; worst slew 290 ps against 320 ps at SS | signoff `electrical` | pass |
| Static IR within 3% at 1.25 times the heaviest power (2.4% at that power) | signoff `ir` 1.32% VDD, 1.35% VSS at the workload; `make func-ir` 1.691% VDD, 1.561% VSS at 1.25 times 44.7 mW with the specification's macro figures | signoff `ir`; `make func-ir` | met |
| Shift-mode IR | 0.536% VDD, 0.496% VSS at 1.25 times 10.3 mW | `make shift-ir` | met |
| Idle standard-cell power at most 15% of full load | 12.68% (2.24 mW against 17.66 mW) | `make idle-power` | met |
| SLVT at most 35% of cells | 11.7% (6,274 of 53,806 cells without taps, fill, decap and spares) | `make final-counts` | met |
| Utilization 54% on the frozen outline | 53.97% at sizing as the check derives it; 54.63% of the 259.2 x 259.2 um core after the ECO (cells grew by 9.3%), spares left out | `make final-counts` | met |
| Scan shift through every chain | 16 of 16 chains, the 196 spare flops left out | `make scan-shift` | pass |
| MBIST passes on every macro on the final netlist | 11 of 11 macros pass; a stuck-at cell planted in each macro in turn is reported on that macro alone (12 runs) | `+test=mbist` in signoff `gatesim`; `make mbist-faults` | pass |
| No control output unknown after reset | every control output known | `make fourstate` | pass |
| DRC, LVS, routing, antennas | router 0 violations; drc, lvs and routing pass; ASAP7 has no antenna rules | signoff | pass |
| Spare cells | 1,078 of 1,078 in place in 98 clusters; 1,077 free with every input on its cluster's tie net and every output open; `spare_95_buf`, used by the metal stage, wired in whole; none in a chain; every flop behind a branch gate; farthest register 14.59 um from a cluster | `make spares spares-case`, seven failing cases | pass |
| Hand-off views read back, early and late | every view passes; the early and late views agree with the block within 0.5 ps at every timed port (350 in `func`, 222 in `shift`); 161.5 ps between late and early clock-to-out at `update_ready` (slow); each of the 14 spoiled views fails its own check | `make handoff handoff-check handoff-check-case` | pass |
| Metal-only ECO readiness | the trial (one spare flop and one spare gate into lookup port 2's syndrome path) on run I's final database: 4 nets rerouted and every other wire held; `frozen`, `slack` and `electrical` in both modes, `drc`, `lvs`, `routing`, `goals` (`nets_rerouted` 4 of at most 4), `placement` and `bench` pass; func setup at SS +20.0 ps on the same endpoint (record *Spare readiness trial*) | `make metal-eco`, `signoff/cunner_ilm_trial.toml` | pass |

Sign-off is `signoff run signoff/cunner_ilm.toml`. `make func-ir` runs with the specification's macro figures and stands as the project's own measure at 1.25 times the heaviest power. Flat timing across a hierarchy does not apply, because the block is one level. The pending list, `signoff/pending`, is empty.

Release 1.1's one slew fix is made with a spare: the ECO's second round puts the buffer of a slow root clock mux input beside the mux, at the end of about 330 um of `scan_mode` wire, which read 338 ps against 320 ps in run H. The metal stage feeds that wire through `spare_95_buf`, 30 um from its middle, rerouting three nets and holding every other wire, so one of the 98 spare buffers is spent before the release.

## Status of release 1.0

Release 1.0 is **signed off**. Run G is one `make signoff` from a clean clone of main at commit bf18d31, with an empty build folder at 8 threads: synthesis, placement, the clock trees, routing, the three ECO rounds, the threshold voltage session, and the full sign-off run with the own checks and hand-off views beside it. Its sign-off run gives `SIGNOFF PASS cunner_ilm: 29 passed; not applicable: lock, frozen, antenna, levels, faults` (`build/signoff` of the clone; `lock` has nothing to compare against in a clone outside the project's workspace, and passes in the release run below), and every own check and hand-off view passes with each failing case failing (`build/own_checks.log`). `make signoff` took 5 hours 25 minutes (19,516 s) from the empty build folder, of which the flow to GDS took about 95 minutes, the three ECO rounds and the threshold voltage session about 2 hours 55 minutes, and the sign-off run beside the own checks about an hour. `signoff/pending` is empty. Setup and hold pass in both modes at SS, TT and FF, with the worst setup at +0.42 ps (func, SS) and the worst hold at +2.04 ps (func and shift, FF).

Run G's final database is identical to run F's final database, whose last session had been run by hand: `6_final.odb` and the final netlist carry the same MD5 sums, and so does every database up to detailed routing and the list of threshold voltage swaps. `runs/signoff.csv` was recorded by `signoff run --record` on run F's final database (`build/signoff_f_final`), so it is the record of this database too.

**Release 1.0** is declared on run G's database, built at commit bf18d31 from the RTL of commit dfeda49. `signoff run signoff/cunner_ilm.toml --release` at commit 578a6fc, which differs from bf18d31 only in the testbench, the interface text and the records, gives `SIGNOFF PASS cunner_ilm: 30 passed; not applicable: frozen, antenna, levels, faults` on it (`build/signoff_g_release`), with `record` passing against `runs/signoff.csv`. The record *Closure of run B's misses* in runs/ follows each class of violation from run B through runs C to G, failed attempts included.

RTL freeze was declared at commit 1572ac2. Five changes followed, each for a report of a run, a check or a review, and `doc/design_review.rst` lists them: access-driven SRAM clock gates and unit gates in the register core and allocator (signoff `ir` and idle power), the register matching fixes (signoff `rtl`), the engine's window array written as whole words (four-state check), and the register crossing's held bus (clock gating review). The die outline is frozen at 263.52 x 263.52 um with a 259.2 x 259.2 um core. The kept CAM key copies raised the synthesized area, and sizing at 54% now asks for 259.454 um, so the flow holds the frozen core and reports 54.11% at sizing (`flow/core_size.tcl`).

| Target | Measured | Run | State |
|---|---|---|---|
| Lookup latency at most 9 cycles | 8 cycles | signoff `goals`, run G | met |
| Engine throughput at most 16 cycles a command, commits counted | 10.14 cycles in batches of 48 to 96 (`+test=workload`); at full lookup load, by the bound from the longest wait of each engine access, **20.5** and **16.33** for batches of one and two commands, 14.25, 14.6 and 13.5 for 3 to 5, and at most 14.6 for 3 to 128, reached by repeating legal patterns at 1, 2, 3 and 5 (`make throughput` of c0fc972 on this RTL) | signoff `goals`, run G; `make throughput` | met for batches of three or more; **missed by 28.1% for batches of one command and by 2.1% for two** |
| About 48,000 cells, die within 69,450 um2 | 48,637 synthesized cells; die 69,443 um2 | signoff `size` and `goals`, run G | met |
| Bench, gate-level simulation, mutants | 12 runs pass on RTL; 24 gate-level runs pass on the synthesized and final netlists; mutants 29 of 30 and 18 of 20 (16 of 20 on the bench of bf18d31 in run G's own run) | `signoff run --release` at 578a6fc on run G | pass |
| Coverage at least 90% of lines and branches | 99.2% of lines, 98.7% of branches (99.0% and 98.5% in run G's own run) | signoff `coverage`, release run on run G; in CI | pass |
| Netlist equal to the RTL | `rtl` 21,520 of 21,529 compare points proved, 9 on 20,000 random cycles; `equiv` pass | signoff, run G | pass |
| Setup and hold in both modes at SS, TT and FF | pass in both modes at every corner; worst setup +0.42 ps (func SS), worst hold +2.04 ps (func and shift FF). Before the threshold voltage session (signed off on run F, whose third-round database run G repeats): setup -6.3 ps (func SS, 33 endpoints), hold -6.8 ps (one scan stitch path) | signoff `slack`, run G | pass |
| Port registers within 50 ps of the clock's mean; clock slew at most 60 ps at TT | pass at every corner; the ECO's clock session put the port registers at -12.4 to +37.4 ps about the mean of 619.2 ps (SS, session estimate) | signoff `clocks`, run G | pass |
| Slew, capacitance, port buffers | pass at every corner in both modes | signoff `electrical`, run G | pass |
| Static IR within 3% at 1.25 times the heaviest power (2.4% at that power) | signoff `ir` 1.63% VDD, 1.51% VSS at the workload; `make func-ir` 1.857% VDD, 1.702% VSS at 1.25 times 44.5 mW with the specification's macro figures | signoff `ir`, run G; `make func-ir`, run G | met |
| Shift-mode IR | 0.529% VDD, 0.505% VSS at 1.25 times 10.4 mW | `make shift-ir`, run G | met |
| Idle standard-cell power at most 15% of full load | 13.79% (2.41 mW against 17.50 mW) | `make idle-power`, run G | met |
| SLVT at most 35% of cells | 11.8% (6,611 of 55,951 cells without taps, fill and decap) | `make final-counts`, run G | met |
| Utilization 54% on the frozen outline | 53.97% at sizing as the check derives it (the flow's estimate is 54.11%); 54.87% of the 259.2 x 259.2 um core after the ECO, after 11.6% cell growth | `make final-counts`, run G | met |
| Scan shift through every chain | 16 of 16 chains | `make scan-shift`, run G | pass |
| MBIST passes on every macro on the final netlist | 11 of 11 macros pass, started through the register port; a stuck-at cell planted in each macro in turn is reported on that macro alone (12 runs) | `+test=mbist` in signoff `gatesim`, run G; `make mbist-faults`, run G | pass |
| No control output unknown after reset | every control output known | `make fourstate` on the RTL as it is | pass |
| DRC, LVS, routing, antennas | router 0 violations; drc, lvs and routing pass; ASAP7 has no antenna rules | signoff, run G | pass |
| Hand-off views read back | every view passes its check, including the SDCs against the sign-off SDC at every corner | `make handoff handoff-check handoff-check-case` in run G's `make signoff` | pass |

Sign-off is `signoff run signoff/cunner_ilm.toml`. `make func-ir` runs with the specification's macro figures and stands as the project's own measure at 1.25 times the heaviest power. Flat timing across a hierarchy does not apply, because the block is one level.

## Known weaknesses

- The locked bench does not depend on every root gate term. Removing one term at a time on a probe copy of the root gate RTL (744cedb, before the busy terms moved behind the register) showed that the bench passes without the MBIST busy term, because it runs MBIST only with lookups on every port, and without the commit term at gates 1 and 3, which a directed run of an empty commit behind a long drain needs. It never exercises the ECC events of ports 1 and 3 or the drain and list terms at gate 0, and nothing in it depends on the hold-off lasting more than one edge, so mutant 13 (a bit of gate 2's hold-off counter) survives. The RTL assertions and the three planted faults stand in for those cases. The bench is locked, so the misses stay listed.
- Streams of batches of one and of two commands miss the specification's 16 cycles a command at full lookup load: by the bound that `make throughput` computes (c0fc972), a batch of one install and its commit takes up to 41 cycles (20.5 a command, 28.1% over) and a batch of two up to 49 (16.33, 2.1% over), and repeating legal patterns with every lookup on an installed label reach both. Each commit waits for its batch's statuses and the next command for the commit, so a batch pays its read's, pool write's and index write's waits for a free macro cycle in full, each up to 7 cycles. Batches of 3 to 128 commands meet it by the bound (14.6 at most). The RTL is unchanged, and the RTL of releases 1.1 and 1.2 gives the same figures, so both misses are listed in `signoff/pending`. The bound takes every wait at its longest on its own. In batches of up to 4 commands each port's queue order is fixed; in a batch of 5 the one other order, counted from the bound run's times and not run, ends sooner; in larger batches the bound is that of the order that the bound run takes. It holds while every port looks up at least once in any 9 cycles; a port whose clock gate has closed can add a cycle a wait (22.0 and 17.67 for one and two commands with 8 cycles a wait, `make throughput-bound THROUGHPUT_BOUND_WAIT=8`). At 4 commands no pattern found reaches the bound (69 cycles a batch against 73).
- The per-run count of closed gates (every run closes every gate, the gating run over 30,000 edges a gate) was made with a probe on 744cedb and has not been repeated on the registered-term enables of bea4cda.
- Release 1.1's margins are +22.8 ps of setup at SS and +7.36 ps of hold at FF, with no threshold voltage swap; release 1.0's were thin: the threshold voltage session left +0.42 ps of setup at SS and +2.04 ps of hold at FF on the extracted wires. A chip that times the block flat with its netlist may read hold inside it a few picoseconds worse than the block alone. Each route of the ECO moved setup by 25 to 51 ps from its repair, the third round's route along the kept guides by 31 ps, so the rounds do not close timing alone and the swap session closes the last picoseconds.
- The ECO takes three detailed routes of the whole design (about 45 minutes each at 8 threads). An incremental route of the changed nets alone broke thousands of untouched nets on run E and reached 767,845 violations on its third round. `make metal-eco` routes only the changed nets with every other net held, but it takes no new or moved cells, so it serves metal-only changes and not the timing ECO.
- In release 1.0 the clock gate copy `scan_balance_gate_2`, which scan insertion put on group 3's root for the update engine, is clocked near the top of its tree while its enable is launched under the engine's gate, and it was the worst setup endpoint in each round. Scan insertion now places each copy at its enable's driver, and in run H the endpoint closed at the tree's repair (+0.2 ps against -110.3 ps).
- The port registers on the gated trees have no delay buffer above them, so the clock session can only move the free ones; in release 1.0 the latest port registers left after it were the update engine's status registers, 37.4 ps after the mean at SS on the session's wires. In run I signoff reads the latest, `u_label_cam.bank_search_offset[10]`, 48.7 ps after the mean at SS, 1.3 ps inside the 50 ps bound.
- Idle power is within the bar mainly because the clock session removes about 200 delay buffers; the remaining root trees are still the largest idle consumer (the check's breakdown report gives the split by unit and class).
- Surviving mutants that no port-level test shows: on the bench of commit 1fde69f the standard draw catches 29 of 30 and 18 of 20 in control logic, and the second draw (`--seed 2`) 27 of 30 and 18 of 20, so both pass. The `mbist` run now plants a stuck cell in port 1's pool copy, and the tests added there and in the `ecc`, `reset_reg` and `collisions` runs catch the allocator's `retire_inject_used`, the MBIST compare, the register front end's reset of `request_input`, the engine's write stage after a sweep and the free-list injection flag. Each survivor left acts only in scan mode, moves only timing or power, or is argued to be equivalent. The record *Mutant draws and their survivors* lists every survivor with its reason.
- The pipeline Murphi model has one port; two ports ran past the time limit.
- `constraints/shift.sdc` holds `scan_enable` at 1, and OpenSTA with the platform's libraries then passes no clock through a clock gate. The flow and signoff read libraries without the gates' `when` conditions; a chip-level tool reading the hand-off views must do the same, which `doc/integration.rst` states.
- Release 1.0's Liberty views keep only the late clock-to-out, so a chip-level hold check at the block's outputs is optimistic (123 ps at `update_ready`, slow corner, run B; 161.5 ps in run I). Release 1.1 writes an early view for each mode at the slow and fast corners and the late clock-to-out tables from the block's own timing. The read-back judges the tables at 5 fF only, and the typical corner has no early view.
- The ECO's second round puts the buffer of a slow root clock mux input beside the mux, so a long input wire stays ahead of it. Release 1.1 clears the slew that this leaves (338 ps against 320 ps in run H) with the flow's metal stage through `spare_95_buf`, which spends one of the 98 spare buffers before the release. Placing the ECO's buffer at the middle of its wire would leave every spare free.
- The metal ECO stage holds every other net as special wires, and the detailed router takes no corner spacing against them when it ends a wire or adds an end patch. Release 1.2's route left seven such markers, which the stage's line-end mend clears by carrying the touched end 3 or 5 nm past the held corner. The mend knows only line ends on their track; a marker of another shape falls back to routing the marked nets again, which did not converge for release 1.2 (record *Reserved labels refused in metal*).
- The bench cannot hold a command in the skid register behind a commit: `update_ready` falls at the commit's own transfer edge, so the command offered on the next beat waits outside the block. The plan's sentence that such a command waits in the skid register does not match the RTL; release 1.2's bench checks the reserved install sent on the beat after a commit as it is.
- `make fourstate` runs on the RTL of record, not on release 1.2's patched copy; the patch adds a combinational term only.
- The power bounds of release 2.0 are compared as written. Full-load standard-cell power must be at most 17.66 mW, where releases 1.1 and 1.2 measure 17.6617 and 17.6622 mW, and signoff's `power_mw` at most 38.19 mW, where they read 38.1932 and 38.194 mW. A build at release 1.2's power therefore fails both `make idle-power` and signoff `goals`, so release 2.0 must lower both figures, not only hold them.
- On release 1.2 both idle states are above 5% anyway, so each idle case fails there for the same reason as the check itself. The cases tell the two states apart only on a database that passes.
- The `[frozen]` start holds no standard cell and no wire, so the check's figures `cells_added` and `nets_rerouted` count the whole design and mean nothing for a respin. Only `pins` and `outline` are judged.

## Running it

| Command | What it does | Time |
|---|---|---|
| `make ci` | The test command: lock, the benches (`make benches`), the throughput check's failing case, synthesis to global placement with the flow's checks, `signoff run --early` on the placed database, the floorplan check and its failing cases | about 22 minutes (1,301 s at 66dfe72 on an idle machine; 1,406 s at d804422 beside a flow run) |
| `make benches` | `make bench` |  8 minutes |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` | 8 minutes |
| `make place` | synthesis, floorplan, power grid, placement and scan insertion into `build/cunner_ilm` | 15 minutes at 8 threads |
| `make flow-final` | the flow through the clock trees, shift-mode hold repair, routing and GDS | about 90 minutes at 8 threads |
| `make flow-eco` | the ECO stage on the routed database in three rounds, into the variants `eco1`, `eco2` and `eco`; the variant `eco` is the release, with no metal-only change and every spare free | about 3 hours at 8 threads |
| `make metal-eco METAL_ECO_CHANGE=FILE` | a metal-only change (pins of placed cells rewired, spares above all) on the final database of `METAL_ECO_INPUT` (default the variant `eco`): only the nets it touches are routed again, every other wire is held, the result is checked for design rule markers on the touched nets, a marked line end is mended at the touched wire, and marked nets are routed again (up to three rounds), then the variant `METAL_ECO_VARIANT` (default `metal`) is written and compared wire by wire with its start | 3 minutes at 4 threads for a clean first round; release 1.2's change with its mend about 8 minutes at 8 threads |
| `make metal-eco-timing`, `make metal-eco-case` | slack at the touched nets' pins in both modes before and after the change, and the three spoiled cases of `tests/cases/metal_eco`, each of which must fail | 5 minutes, 1 minute |
| `make signoff` | `make flow-eco`, then the full `signoff run` of `signoff/cunner_ilm.toml` on the variant `eco` with the project's own checks and the hand-off views, each with its failing cases, beside it (their log is `build/own_checks.log`); `SIGNOFF_FLAGS` passes flags such as `--record` to the sign-off run (signoff refuses `--release` with `--record`). Each release's own sign-off is `make signoff` at the commit that the release table names | about 5 hours at 8 threads (run I: 18,411 s) |
| `make own-checks` | scan shift, the MBIST fault sweep, four-state reset, idle power, shift and functional IR, SLVT share and utilization, and the spare cells on the final database, each with its failing case | 30 minutes |
| `make idle-power`, `make idle-power-case` | idle power of `POWER_DATABASE` with `POWER_SPEF` at TT: the slice enabled and the slice disabled (`SLICE_ENABLE` written 0 after bring-up), each with the clock running and no traffic, must each stay at most 5% of full-load standard-cell power, and full load at most 17.66 mW. `build/power/idle/idle_breakdown.rpt` splits every window by unit and class and sets full load against release 1.1's table, `scripts/power/release_1_1.breakdown`. The cases of `tests/cases/power` keep traffic running in one idle state each, and each must fail for that state | 9 minutes when the simulator is built, 4 minutes after that, and 4 minutes a case |
| `make idle-power-reference` | release 1.1's full-load table, written by the idle power check from release 1.1's final database (`POWER_REFERENCE_DATABASE`, MD5 checked) into `scripts/power/release_1_1.breakdown` | 9 minutes |
| `make outline-def`, `make frozen-case` | release 1.2's die, rows, macros and pins from its final database (`FROZEN_DATABASE`, MD5 checked) into `signoff/release_1_2_outline.def`, the start of `[frozen]`; then `tests/cases/frozen/moved_pin.tcl` moves `lookup_valid[1]` by one track on a copy, and `signoff run --only frozen` must fail `pins` on that port | seconds, 1 minute |
| `make spares spares-case` | the spare cells of the final database against the placed one (`SPARES_DATABASE`, `SPARES_REFERENCE`): counts by cell and cluster, the farthest register, tied inputs, free outputs, placement, chains and gated clocks, then the seven spoiled copies of `tests/cases/spares`; `SPARES_USED` names the list of spares that metal-only changes used, each of which must be wired in whole | 1 minute |
| `make throughput`, `make throughput-bound`, `make throughput-case` | the update rate at full lookup load against 16 cycles a command: the bound, with every engine access waiting the 7 cycles that a legal pattern allows at most (`THROUGHPUT_BOUND_WAIT`), at every batch size from 1 to 128; then batches of 1 to 5 commands and their commits with 600 labels installed first and every lookup on one of them, on 11,002 random legal patterns for each size (`THROUGHPUT_SEEDS`, default 1000), the bound with random waits, and the repeating gap lists of `tests/cases/throughput/repeating_patterns.txt` at every phase. It fails a run with a batch longer than the bound, and fails on batches of one and two commands, the listed misses. `make throughput-bound` runs the bound alone. The cases of `tests/cases/throughput` overload one port, and shorten the bound by a cycle a wait, and each must fail at every size it names | 8 minutes 52 seconds at 12 threads (`THROUGHPUT_THREADS`, default 4); the bound alone 37 seconds at one thread; the cases 19 seconds at 12 threads |
| `make mbist-faults` | MBIST on the final netlist with no fault, then with a stuck-at cell planted in each of the 11 macro models in turn (`+stuck_macro`, `+stuck_address`, `+stuck_bit`, `+stuck_value`) | 2 minutes at 2 threads |
| `make handoff` | GDS, abstract LEF, netlists, SPEF, SDC for each mode, a late Liberty view for each mode and corner and an early one for each mode at the slow and fast corners, and the scan chain order as a DEF and a table, into `build/handoff` | 20 minutes at 2 threads |
| `make handoff-check` | reads every hand-off view back and compares the early and late Liberty timing of every timed port with the block's, within 3 ps or 1% | 12 minutes at 2 threads |
| `make handoff-check-case` | the fourteen spoiled views of `tests/cases/handoff`, each of which must fail its own check | 35 minutes at 2 threads |
| `make handoff-compare`, `make handoff-compare-case` | the views' delay and constraint tables of every port against release 1.2's (`signoff/release_1_2_ports.txt.gz`, written by `make handoff-reference-table` from release 1.2's views), listing each port that moved by more than 10 ps in some view into `build/handoff_compare/moved.txt`; then the views against a table of their own (no port may move) and a copy with `lookup_valid[0]`'s slow setup 20 ps later (that port alone must be listed) | seconds |
| `make enable-reference` | unpacks release 1.2's register clock latencies, in each mode at SS and FF, from `flow/enable_reference` into the build | seconds |
| `make flow-enable-reference` | writes `flow/enable_reference` again from release 1.2's final database and parasitics (`ENABLE_REFERENCE`), with the database's MD5 in each table's header | 5 minutes |
| `make enable-timing-place`, `make enable-timing-cts`, `make enable-timing-case` | each root gate's enable timed into its ENA pin in both modes at SS and FF: at placement against release 1.2's latencies with the gates at 380 ps, after the trees (`ENABLE_CTS_STAGE`, default `4_cts`) on the built trees, and the cases of `tests/cases/enable`, each of which must fail | 4 minutes each |
| `make clock-report` | the clock of a stage (`CLOCK_STAGE`, or `CLOCK_DATABASE` with `CLOCK_SPEF`) at SS, TT and FF: trunk and lower clock buffers, roots against their flops' centroids, mean arrival and port spread by the port budgets' method, arrivals at the muxes and gates, worst clock slew | 5 minutes |
| `make flow-frozen-pins` | writes `flow/pins_frozen.tcl` again from release 1.2's final database (`FROZEN_PINS_DATABASE`) | 1 minute |
| `make flow-bump-sources` | writes the bump feed points again from a built floorplan | 1 minute |
| `make model` | both Murphi models (outside CI) | 7 minutes |
| `make picture` | the reduced placed picture (ImageMagick) | 1 minute |
| `make picture-clock` | the routed `clk_core` network of the final database: the trunk in black, each group's tree in its own colour, root muxes and gates as large boxes and branch gates as small ones, as `doc/images/clock_tree.png` (ImageMagick) | 1 minute |
| `make picture-final` | the final layout without wires and with each spare cluster outlined, as `doc/images/final.png` (ImageMagick) | 1 minute |

Tools the project needs: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog 13 for `make fourstate`, and for `make model` rumur (Debian package `rumur`) with gcc. `make picture`, `make picture-final` and `make picture-clock` use ImageMagick. `.ci/run` checks that each is present and calls `make ci`.

## Contents

| Path | Contents |
|---|---|
| `doc/` | The plan (the specification), the interface, the units, the protocol models, the design review table, the bench's reset cases and the integration notes |
| `rtl/` | The RTL, one module per file, and `rtl/macro_models/` with the write-overwrite model of each macro, which can hold one planted stuck-at cell |
| `tb/`, `model/` | The self-checking testbench and its reference model |
| `murphi/` | The protocol models |
| `constraints/` | `func.sdc` and `shift.sdc` for sign-off, and `flow.sdc`, which the flow reads |
| `flow/`, `scripts/` | ORFS settings and hooks, scan insertion, the floorplan check, the project's own checks and the hand-off views |
| `eco/` | Metal-only changes on a final database: the spare trial. Release 1.1's root mux slew change is in `eco/` at 4715782, and release 1.2's patches and layout script in `eco/release_1_2` at d804422 |
| `signoff/` | The sign-off configurations (the block and the spare trial) with the settings common to both, the specification's locked limits, the bump feed points, release 1.2's outline and pins as a DEF, and the pending list |
| `runs/` | The run table and the records of runs that decided something |
| `tests/cases/` | Bad inputs that the project's own checks must fail on |
