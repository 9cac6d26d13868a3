Cunner-ILM design review
========================

The plan was reviewed before design work by working concrete cases through it step by step: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Every finding below came with a failing case, and the design now carries every fix. The last column names the bench run that covers the case, by its plusargs, or the check that does. Results of those runs are kept in the run records. The four-state reset simulation, the scan shift simulation, signoff's timing, power and IR checks, the shift-mode IR run and MBIST on the final netlist have since been run, and the run records give their results.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - 1
     - With 2048 labels valid and no free or fresh pointer left, a remove was refused for want of a pool entry, and so was every later command until reset.
     - high
     - A remove takes no entry. Valid labels are capped at 2048 minus the batch limit (1920), and an install of a new label past the cap is rejected with REJECT_TABLE_FULL, so a full batch of replacements always fits. Draining entries count as available.
     - ``+test=limits``: fill to the cap, a full batch of replacements, then removes and re-installs
   * - 2
     - After the init sweep every live pointer field is 0. The first install took fresh pointer 0 and then retired the old live pointer 0, freeing an entry that its own label uses.
     - high
     - The old live pointer is retired only when its valid bit is set.
     - ``+test=limits`` and ``+test=reset_core``: the first install after reset leaves ``DRAINING_COUNT`` at 0 and ``FREE_COUNT`` at 2047. ``+test=workload`` and ``+test=random``: churn that reuses every entry
   * - 3
     - A one-bit batch tag on retire records aliased. After a commit of 128 replacements and an empty commit within its drain, the open batch carried the old tag again, the records stalled, and a nearly full pool deadlocked.
     - high
     - Each commit records the retire list's write pointer as its mark, and the records up to the mark return after the drain. A commit waits for the previous drain. There is no tag.
     - ``+test=commit``: back-to-back and empty commits within a drain at full lookup load. Murphi messages model
   * - 4
     - ``update_ready`` is a register, so the beat after a commit was accepted and checked against the old batch. A legal repeat of L was rejected, or a new label went live with the wrong batch.
     - high
     - The command after a commit waits, unchecked, in the skid register until the CAM is cleared, and is then checked against the empty batch.
     - ``+test=commit``: install L, commit, install L on consecutive beats. Murphi messages model
   * - 5
     - At a depth of 64, a batch of 100 installs and a commit stalled at install 65, and the commit behind it never arrived.
     - high
     - Commands past the batch limit are rejected on arrival with REJECT_BATCH_FULL, and the stream stays ready.
     - ``+test=limits``: a batch of the limit plus one
   * - 6
     - A double error in one index copy gave an install a wrong old pointer, which was written to every copy. A live entry was later freed and another leaked.
     - high
     - An uncorrectable read is retried on the next copy. If all four fail, the command gets REJECT_ECC, its CAM slot is released, no pointer is taken and nothing is retired. A lost free-list or retire record is counted in ``LOST_COUNT`` and lowers ``FREE_COUNT``.
     - ``+test=ecc``: one copy, all copies, the free list and the retire list
   * - 7
     - MBIST with a batch open left every word 0, the allocator handed out pointer 0 again and again, and the batch never committed.
     - high
     - MBIST is refused unless the update side is idle. Lookups miss while it runs, and afterwards the table is reset and the init sweep runs.
     - ``+test=mbist``
   * - 8
     - ``rst_core_n`` fell mid-cycle while ``update_ready`` stayed high until the next edge, so the DMA counted a beat that the same edge discarded.
     - medium
     - Reset assertion is synchronized as well as release, and ``update_ready`` falls two edges before the registers clear. The register front end takes no request while it is in reset.
     - ``+test=reset_core``, ``+test=reset_reg``, ``+test=reset_both``: a reset in every cycle of a transfer
   * - 9
     - The platform's macro models OR a write into the old word and return X when not enabled. The init sweep stored X, and March C- failed its first read after a write.
     - high
     - One write-overwrite model for each macro size behind its wrapper, named as the macro's model in the sign-off configuration.
     - four-state reset simulation. ``+test=mbist`` on RTL and on the final netlist
   * - 10
     - One branch gate for the CAM under root 0 clocked all four banks from ``shift_clk0``. Group 0 was oversized and a stitch from bank 1 into port 1 missed hold by about 1.25 ns.
     - medium
     - Every unit has one branch gate for each group it has registers in.
     - the project's scan shift simulation. signoff timing in shift mode
   * - 11
     - Groups balanced only to 5% allowed 1,615 and 1,785 flops out of 6,800, and chains of 404 and 446.
     - medium
     - Registers of shared units are assigned one by one. Groups are within 16 flops and all chains within 4.
     - the floorplan check in CI
   * - 12
     - The register front end's tree is not balanced against group 0's core tree, and stitches between them carried 150 to 200 ps of skew in shift.
     - medium
     - Its flops form one contiguous segment of a group 0 chain with a lockup latch at each end.
     - the project's scan shift simulation. signoff timing in shift mode
   * - 13
     - The tree builder put the macros on their own tree up to 150 ps early, and the four roots were built apart, against a 50 ps window at the port registers.
     - medium
     - Every port is registered at the edge, the group trees are balanced to one latency, and each macro's clock pin hangs on its group's register tree.
     - signoff timing in func mode (clocks and port skew)
   * - 14
     - In the bump checkerboard each rail's bumps are 70.7 um apart and serve twice the area of the reference case, which scales to about 3.4% against 2.4%.
     - medium
     - The drop is fed at points on the M9 straps under each bump's pad, and the M8 and M9 straps are sized from the drop.
     - signoff ``ir`` in func mode. The project's shift-mode IR run
   * - 15
     - signoff takes macro power from the Liberty (about 2.8 mW a fakeram) and adds ``macro_mw``, so entering the required figures there counted them twice.
     - medium
     - ``macro_mw`` carries only the excess over the Liberty, 0.18 mW for each ``fakeram7_2048x39`` and none for the others. The shift run uses the required figures.
     - signoff ``power`` and ``ir`` in func mode. The project's shift-mode IR run
   * - 16
     - The index-word hazard comparator could never fire, because repeats are rejected within a batch and a commit waits for all its writes. It was dead logic for mutants and coverage.
     - medium
     - No comparator is built. The rule is stated in the plan and asserted in the engine.
     - the engine's index-read assertion. Murphi pipeline model

The same review found these sound: pin counts against the edges, macro area and the 259 um core, the row width, the SEC-DED widths, the capacities of the free and retire lists, the 8-stage lookup latency, 10 cycles a command against 16, the 2.4% drop limit, the inverting scan output of SDFH, and the idle power and SLVT targets.

Later review of the plan
------------------------

These cases were found by reading the plan against the requirements, after the fixes above.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - 1
     - With 1920 labels valid and an empty CAM, an install of L must be accepted if L is valid and rejected if it is new. Only the index macros hold the valid bit, so the arrival check could not tell. A rejected replacement or a 1921st label followed, and a later batch of replacements never committed.
     - high
     - Table full is decided late, in the engine after the index read and before a pointer is taken. The command gets REJECT_TABLE_FULL and its CAM slot is released, and the valid count is updated there in command order.
     - ``+test=limits``: at the cap, a new label rejected and a replacement accepted
   * - 2
     - At the cap, one lost free-list record left 127 entries for a batch of 128 replacements. The last install waited for an entry, and the commit that would release entries waited for it. An install rejected for ECC also lost the pointer it had already taken.
     - high
     - An install that finds no free entry and none draining gets REJECT_NO_ENTRY. The pointer is taken after the index read, so an ECC-rejected install takes none.
     - ``+test=limits``: 128 replacements at the cap after a double error in a free-list record, 127 DONE and one REJECT_NO_ENTRY
   * - 3
     - MBIST could start with a command still in the input register, which later vanished without a status, or with a lookup about to read March data. An all-zero word is a valid codeword, so that lookup could hit with a false entry.
     - high
     - The start request drops ``update_ready`` and waits for the front end and engine to go idle. It refuses if a batch opened meanwhile, then forces misses and waits one pipeline depth before March starts. The stream stays not ready until the init sweep ends.
     - ``+test=mbist``: MBIST requested while a command is in flight, lookups across the start
   * - 4
     - Reset assertion reached the synchronous flops and ``update_ready`` at an untimed moment. A DMA with a 500 ps output budget counted a beat that was lost, and result valid and hit could capture different values at one edge.
     - high
     - Assertion is synchronized too, and the internal reset is a registered signal timed to every flop. ``update_ready`` falls one cycle ahead of the internal reset.
     - ``+test=reset_core``, ``+test=reset_both``: a reset in every cycle of a transfer. signoff timing in func mode
   * - 5
     - A core reset alone, after the front end had captured a read acknowledge in its first synchronizer stage, cleared the held data, and software read a false value with a normal acknowledge. A short core reset could also let the core perform an acknowledged access again.
     - medium
     - The read holding register has no reset. The front end withdraws its request as soon as it captures the acknowledge, and the core reset's minimum length of 64 ns covers that withdrawal.
     - ``+test=reset_core``: a core reset alone in each cycle of a register read

Review of the clock gating
--------------------------

These cases were found by reading the plan's clocking part (memory and unit clock gates) against the requirements. Finding 6 changed the RTL (commit 94ca89a). Finding 3 is answered by a compare that the RTL already had, and finding 4 by a register that stays on the root, so neither changed the design. The others changed the plan's budgets, statements and bench checks. The items the review left undecided are decided in the plan under Memory clock gates, Unit clock gates, Wake-up and Cases for gating, and its list of missing bench cases is in ``+test=gating``. The runs named below pass in signoff's bench, coverage and mutants checks at commit 40ab7c0. Equivalence of this RTL with a netlist has not been checked, because signoff's ``equiv`` and ``rtl`` compare the final layout's netlist and no layout has been built from it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix in the design, or reason for none
     - Covered by
   * - 1
     - The branch-gate enable budget left out the setup uncertainty and the OCV on the long uncommon clock path. Recomputed, it is 446 ps, not 520 ps, which leaves about 12 ps for a CAM bank's ``index_write_done`` term and about 65 ps for the register core's event terms.
     - medium
     - The plan budgets branch gates with the same rows as the memory gates, places each branch gate at the unit it feeds, and requires the early STA to report the ``ENA`` slack of every gate. The registered superset for the CAM banks and registered event flags for the register core are the fallbacks if that slack is negative. No RTL change until the early STA reports these enables.
     - early STA of the next layout run (not yet run)
   * - 2
     - The throughput sentence claimed 13 cycles a command for batches of 4 or more. By the plan's own estimate a batch of 4 takes 16.25 and a batch of 1 takes 35.
     - medium
     - The plan gives the bound for each batch size, derived from the longest wait of each engine access, and the measured rates. No design change.
     - ``make throughput``: the bound from the longest wait of each engine access, 20.5, 16.33, 14.25, 14.6 and 13.5 cycles a command for batches of 1 to 5 and at most 14.6 for 3 to 128, reached by repeating legal patterns at 1, 2, 3 and 5 (batches of one and two commands listed misses, in ``signoff/pending``); ``+test=gating`` reports the rate at staggered free slots
   * - 3
     - A command with the label of the command accepted one beat earlier is checked before that command reaches the CAM, so it would pass the arrival check.
     - high if unanswered
     - None needed. The front end already compares the arriving offset with the accepted command's while ``accept_valid`` is high. The plan now states the compare. With the compare removed, the bench case fails with DONE where REJECT_REPEAT is expected.
     - ``+test=gating``: two commands on one label on consecutive beats into a closed front end, four rounds
   * - 4
     - ``MBIST_STATUS.REFUSED`` could be lost if the register core's gate were closed when table control refuses a start.
     - medium
     - None needed. REFUSED is held by table control on the root and read through the read multiplexer, so the register core stores nothing for it. The plan states this.
     - ``+test=gating``: a start refused 200 cycles after the write with the register core idle
   * - 5
     - The macro monitor compared the macro clock with ``clk_core`` at the pin, which on a netlist with about 724 ps of insertion delay pairs the wrong cycle.
     - medium
     - No reference clock is used. signoff does not let the bench reach inside the design, so the monitor became an assertion in each macro model that the clock rises only with the chip enable high, which needs only the macro's own pins and runs on every netlist. A missed access is caught at the ports. Every simulation of the block is zero-delay in any case.
     - every bench run, through the macro models. With the wrappers before the change every run stops at the first edge
   * - 6
     - ``rst_reg_n`` cleared the held address, data and write flag while the core's synchronized request was still high. A core leaving reset in that window performed an access on the cleared bus.
     - medium
     - The held registers have no reset and change only on a new access, so a cut access is performed once as itself or not at all. This changed the RTL.
     - ``+test=reset_reg``: the core's release swept over the front end's reset edge in 33 steps of 0.25 ns. It failed in 8 phases before the fix and passes in all after it
   * - 7
     - A port woken by an engine request and met by a 7-in-8 burst delays the engine's write by 8 cycles, not 1, and no run covered it.
     - low
     - The plan states the 8-cycle case and why throughput still holds. No design change.
     - ``+test=gating``: a command followed by a 7-in-8 burst 0 to 8 cycles later
   * - 8
     - The plan counted 11 memory gates, gave an insertion delay of about 300 ps against run B's 724 ps, and claimed an IR fall without saying how signoff gets the gated macro activity.
     - medium
     - The plan counts 12 gates, takes the insertion delay from run B, estimates the full-load macro power at about 25.3 mW, and leaves the signoff ``ir`` claim open until both IR analyses are run at one power.
     - signoff ``power`` and ``ir`` on the next layout run (not yet run)
   * - 9
     - "Paths from the inputs to the ``ENA`` pins must stay empty" conflicts with ``scan_mode`` reaching all 12 memory gates.
     - low
     - The plan names ``scan_mode`` as the only input allowed to reach a gate enable, held by case analysis in each mode.
     - early STA of the next layout run (not yet run)

Release 1.1 plan review
-----------------------

The plan for release 1.1 (spare cells and early timing arcs, with the RTL and function of release 1.0) was reviewed in the same way before work began. The rows continue the numbering of the plan review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - 17
     - The readiness trial routed its change with the ECO's whole-design detailed route, which moved setup by 25 to 51 ps on release 1.0, and its pass list held no slack check. A trial copy tens of picoseconds negative would have passed.
     - high
     - The metal ECO stage routes only the nets that the change touches and holds every other wire. The trial must pass ``slack`` and ``electrical`` in both modes, and a goal bounds ``nets_rerouted`` to the nets the change touched.
     - the readiness trial on run H's final database (record *Spare readiness trial*): 4 nets rerouted and every other wire held, ``frozen``, ``slack``, ``lvs``, ``routing`` and ``drc`` pass, ``electrical`` fails on a miss that the start database already had; on run I's final database (release 1.1) the same trial passes ``frozen``, ``slack``, ``electrical``, ``drc``, ``lvs``, ``routing`` and ``goals`` with 4 nets rerouted
   * - 18
     - Spare scan flops outside the chains broke the project's own checks. 200 spare ``SDFH`` flops added after global placement stop scan insertion, fail the chains item of the floorplan check in CI and the hand-off scan check, and push the sizing utilization past its bound.
     - high
     - Spares are placed after scan insertion, ahead of detailed placement. The scan, hand-off and utilization checks leave out ``spare_*`` and print their count. The cell ceiling and the sizing utilization do not count spares.
     - CI's floorplan check on run H's placement, with the cases ``unchained_flop`` and ``chained_spare``; ``make own-checks`` and ``make handoff-check`` on run H and on run I (release 1.1), which leave out 1,078 spares and 196 spare flops, and ``make spares`` with its seven cases on run I
   * - 19
     - Neither clock for the spare flops fitted the budgets and checks. On ungated leaves they add about 0.25 mW at idle, all the room left under 15%, and new leaves. With tied clocks the constraint check of ``make place`` fails on unclocked registers.
     - high
     - Each spare flop hangs on the branch gate of the unit whose area its cluster sits in, which is closed at idle and timed.
     - the constraint check of ``make place`` on run H and on run I in both modes; ``make idle-power`` on run H and on run I (12.68%)
   * - 20
     - The tools cannot write the early clock-to-output that the plan promised. Written as before, the early view carries the late arcs (791.6 ps against 668.4 ps at ``update_ready``, slow corner), and the model writer makes no view that holds both.
     - high
     - The project writes an early view for each mode at the slow and fast corners from the block's minimum arrivals and hold requirements, to be read with ``read_liberty -min``. Each view is written in a session of its own corner.
     - ``make handoff-check`` on run H and on run I (release 1.1), every timed port early and late within 0.5 ps, and the case ``ports_early_from_late``

Release 1.2 plan review
-----------------------

The plan for release 1.2 (reserved labels refused at install, as a metal-only change on release 1.1's final database) was reviewed in the same way before work began. The rows continue the numbering. The rows name what has run on a scratch copy of run I's database and on release 1.2's variant of the clean rebuild of release 1.1 (record *Reserved labels refused in metal*).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - 21
     - The timing budget looked at the wrong path. The zero detect taps ``label[10:4]``, the input register outputs that start the CAM search and the repeat compare into the batch buffer's write enable, the worst setup paths of runs B to G (-56 ps in run B, -6.3 ps in a late round). The metal stage reroutes each tapped net whole and cannot resize its driver, while the plan budgeted only the range result's gate delays.
     - high
     - Each bit is tapped on the net of least extent among the register's output and the buffers it drives, never on a net that runs to the CAM. The tapped nets' extent and the slack through every tapped register, the batch buffer's write enable and the new term are measured in both modes, shift hold included, on the start and on the variant.
     - ``make r12-timing`` on a scratch copy of run I's database (record *Reserved labels refused in metal*): the design's worst slack unchanged, the worst tapped offset bit at +32.1 ps, the same on the mended variant; signoff ``slack`` and ``electrical`` pass on that copy and on the variant (setup +22.8 ps, hold +7.36 ps)
   * - 22
     - Rejecting removes below 16 leaves a reserved label live that cannot be removed. At base 1, install label 2053 (offset 5) and commit, then write ``LABEL_BASE`` 0. Offset 5 now hits as label 5, and a remove of label 5 gets REJECT_RANGE.
     - high
     - Only installs are refused: the low opcode bit joins the zero detect. The interface states that a write of ``LABEL_BASE`` does not clear the table.
     - the bench's release 1.2 cases in ``+test=limits`` (install at base 1, base write to 0, lookup, remove of label 5 and lookup after the commit), which fail on release 1.1's RTL (``make r12-bench-1-1`` at d804422) and on run I's synthesized and final netlists (``make r12-gatesim-1-1`` at d804422), and pass on release 1.2's (signoff ``gatesim``, 24 of 24)
   * - 23
     - Spare, net and distance budgets were understated, so a goal set from them would fail. A 17-input zero detect and its merge need about 20 two-input gates, and a cluster has four (NAND2, NOR2, AOI21, OAI21), so at least five clusters. The change touches about 40 nets (tapped nets, new outputs, the result, one tie net a cluster), not twenty, and tapped nets are rerouted whole.
     - medium
     - The change takes 17 gates from five clusters and touches 40 nets. The ``nets_rerouted`` goal is set from the stage's own list of touched nets.
     - signoff ``frozen`` and the ``nets_rerouted`` goal (40 of at most 40) on the scratch copy and on the variant; the spare check with both releases' used spares (18, every one wired in whole) on the variant
   * - 24
     - A new bench run would break the run limit. The design lists 12 runs, and sign-off allows at most twelve, so a thirteenth run fails the bench check.
     - medium
     - The new cases join the run ``+test=limits``.
     - signoff ``bench`` on the patched copy (``make r12-bench``, and ``make r12-bench-ci`` in CI, at d804422), and on the RTL of record from 027af47

Release 2.0 plan review
-----------------------

The plan for release 2.0 (root clock gates and a shared clock trunk, as a respin of every layer) was reviewed in the same way before work began. The rows continue the numbering. Rows 25 to 29 give what it found and where each fix is checked. Row 30 was found later, by the gate-level idle power run of the merged design, in the fix of row 29. The state column gives what the runs of this release have shown so far (records *Root gates and the clock trunk* and *Idle power in both states on release 1.2*).

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 27 18 16

   * - #
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
     - State
   * - 25
     - One shared enable cannot reach four gates in a cycle. The gated registers set the 653 ps mean, and a root gate adds a stage to them, so the mean does not fall by itself. With the gate at 150 ps, the plan's own figures (30 uncertainty, 55 gate setup, 45 and 45 derate) leave about 322 ps, while port 3's result valid lies at least 360 um from gate 0 and needs about 356 ps. A check at placement with a planned 400 ps mean passes whatever the tree does.
     - high
     - Each gate has its own enable. A term that can change group j's registers at the next edge is a direct term of gate j, and a term that acts in group j two edges later or more reaches gate j through one more register. The enable paths are budgeted from release 1.2's measured latencies and the planned trunk, at placement and again after the trees.
     - enable path slack at placement and at sign-off in both modes (``make root-enable-timing``); the locked bench's ``+test=gating``; the three enable faults
     - done in the RTL (bea4cda); at dfaf7eb the enables pass in both modes, +140.3 ps at worst at placement and +74.5 ps after the trees on the global-routed database with wires estimated from placement (SS); bench passes and the three faults fail it. Open until sign-off
   * - 26
     - A lower mean arrival breaks the drop-in claim. The hand-off gives the chip 653.3 ps as the mean arrival that the port budgets count from. At 450 ps every port register clocks about 200 ps earlier against the chip's flops, so lookup inputs keep about 250 of their 450 ps and outputs reach the chip's receivers 200 ps sooner, against its hold.
     - high
     - The mean stays within 10 ps of release 1.2's. The delay saved below the gates goes on the shared trunk before the split, which also clocks the gates later and gives their enables room.
     - the mean arrival and port spread by the method of the port budgets, signoff ``clocks``, the hand-off read-back against release 1.2's views
     - trunk in the flow; 735.7 ps on the estimate at global route (dfaf7eb). On abb20c6's extracted wires the mean read 685.5 ps, so the ECO's clock session now trims the trunk (649.9 ps after the trim). The final database of that ECO reads 653.1 ps at SS and port registers within 29.6 ps at every corner. On the second attempt (f434aff) the ECO's clock session trims to 651.9 ps on the extracted wires with the port registers at -12.9 to +25.4 ps, and that ECO's final database (3705a11) reads 656.8 ps at SS with the port registers within 28.2 ps at every corner. Open until sign-off
   * - 27
     - The always-on registers would need delay chains that the idle estimate left out. The stage-0 and update input registers are port registers on the mux beside the gate, and must sit within 35 ps of a mean that lies below a root gate and a branch gate. Matching them needs about nine delay buffers a mux, and with the spines 40 to 60 chain buffers add 0.6 to 0.8 mW at idle, so idle lands at 6 to 7%.
     - medium
     - The always-on registers are clocked through copies of the root gate and of their branch gate with enables tied high, so that the tree builder matches them through the same cells, and their spines are counted in the estimate (about 4% in all). The CAM key copies stay below the gates, since the CAM is empty whenever a gate is closed, which an RTL assertion states.
     - ``make idle-power`` in both idle states; the RTL assertion in every bench run
     - done in the RTL; on the trunk's routed database (abb20c6) idle reads 7.95% in both states, and 7.17% after the ECO's clock session. Most of it is the always-on branch itself: its tree builder BUFx12 cells, the BUFx8 cells that centre its port registers and the delay buffers ahead of its gate copies. A what-if with those cells resized reads 5.44%, and the flow that sizes them after the trees (aef66e3) reads 5.08% at global route. Routed at f434aff it reads 5.06%, and 4.70% after the clock session of its ECO (3705a11), which also sizes the buffers between the root muxes and the gates and the centring buffers on the always-on branches; that ECO's final database reads 4.61% in both states. Open until sign-off
   * - 28
     - A wake term from the ready register holds the gates open at idle. ``update_ready``'s register is high whenever an enabled slice is idle and low with ``SLICE_ENABLE`` at 0, so whichever polarity counts, one idle state keeps all four gates open at about 12.7%.
     - medium
     - The update term is the input register's valid alone. The ready register stays always-on and feeds no enable.
     - ``make idle-power`` with the slice enabled and disabled
     - done in the RTL; the two idle states read alike on the stock-tree trial, on the trunk's routed database (1.4235 mW each) on the second attempt's routed base (0.8764 mW each) and on its ECO's final database (0.8045 and 0.8044 mW). Open until measured on the release's database
   * - 29
     - Scan balancing's gate copies would sit above the new root gates. Scan insertion finds a group's root by walking up through every gate to the mux output, which in release 2.0 is above the root gate. The engine's copy was release 1.0's worst setup endpoint and reached only +0.2 ps in run H. Launching its enable one gate delay later leaves it about 40 ps short, and the copies would clock at idle.
     - medium
     - The copies and the flops moved between groups hang on the receiving group's root gate output.
     - setup at sign-off on the copies' enables, ``make idle-power``, the floorplan and scan check
     - done in scan insertion (b8ad416), and wrong as planned: see row 30. Setup on the copies' enables not yet timed at sign-off. Open
   * - 30
     - Row 29's fix stops the moved flops whenever the receiving group idles. A moved flop keeps its own group's logic, but on the receiving group's root gate it clocks only while that group is busy. On the merged design (dfaf7eb) scan balancing moved 963 flops from groups 0 and 1 to groups 2 and 3, among them the hold-off counter and reset copy of root enable 0, which then hung below root gate 2. In the gate-level idle power run with the slice enabled, the register write that disables it was never acknowledged. The RTL bench cannot see it, since the moves are made in the flow.
     - high
     - A moved flop keeps every gate enable that synthesis gave it. Scan insertion copies the donor's root gate, with its enable and test enable, onto the receiving group's mux (``scan_balance_root_gate_D_R``, in the receiving root row), hangs the moved flops and their branch gate copies below it, and stops if a move changes a flop's gate enables. Always-on flops are not moved.
     - the floorplan and scan check's ``clock enables`` item, which compares every flop's gate enables with the floorplan database's, and its case ``moved_flop_gate``; ``make idle-power`` in both idle states; setup at sign-off on the copies' enables
     - done in scan insertion (0c0391e); the check fails dfaf7eb's placed database on its 963 moved flops. Open until the release's gate-level runs and sign-off

Changes after RTL freeze
------------------------

Each change below answers a report of a sign-off run, a check or a review, which is its reason for changing the frozen RTL. Each reran the bench, coverage and mutants before it landed, and equivalence and the ``rtl`` check ran on the next layout (run E).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - 1
     - Every SRAM clock gate was enabled by ``!scan_mode`` alone, so every macro was clocked every cycle, idle or not. signoff ``ir`` read 3.0% on VDD and 4.8% on VSS against 2.4% on run B, worst at the register file, which the Liberty charges on both clock pins every edge.
     - high
     - Each memory gate opens on its macro's chip enable (read, write or MBIST access) and is closed in scan mode. The register file has one gate for each clock pin. Commit 9bc10df.
     - ``+test=gating`` and every bench run through the macro models' clock assertion; signoff ``ir`` and ``power`` on run E
   * - 2
     - Idle standard-cell power was 16.59% of full load against 15% on run B. 574 registers were clocked while idle, 302 of them in the register core (its 17 event counters) and 70 in the allocator (record *Idle power by unit and class*).
     - high
     - The register core and the allocator keep only their request synchronizer, acknowledge and first stages on the root, and the rest moves behind their branch gates, with one enable term for each event. Commit f303d40.
     - ``+test=gating`` (latency 8, 10.14 cycles a command); ``make idle-power`` on run E
   * - 3
     - signoff ``rtl`` left 979 registers unmatched on run B. Synthesis merged the CAM's per-bank search-key copies into one register a port, and merged the engine's ``stage_has_pool``, ``write_has_pool`` and ``committed_generation`` into the registers whose values they always equalled (record *Register matching against the RTL*).
     - medium
     - The engine's duplicate registers are removed and read from the registers they copied, and the CAM key copies carry ``keep``, so each bank has its own copy in the netlist. Commit 6650713.
     - signoff ``rtl`` and ``equiv`` on run E
   * - 4
     - Icarus 13 refused the member selects on the engine's window array, so the four-state reset check ran on a rewritten copy of the engine's file, not on the design.
     - low
     - The window array is written and read as whole words. Commit ff88726.
     - ``make fourstate`` on the RTL as it is; signoff ``equiv`` on run E
   * - 5
     - Finding 6 of the clock gating review: ``rst_reg_n`` cleared the crossing's held bus while the core's synchronized request was still high.
     - medium
     - The held registers have no reset. Commit 94ca89a.
     - ``+test=reset_reg``, 33 release phases
