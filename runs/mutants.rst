Mutant draws and their survivors
================================

Signoff's ``mutants`` check changes one bit of the RTL as Yosys reads it (an operator, a condition, a constant, a register or a reset) and counts the mutant as caught when a bench run fails or hangs. The bars are 26 of 30 mutants drawn over all modules and 14 of 20 more in control logic. The standard draw is part of ``make bench``. A second draw is made with ``--seed``:

.. code-block:: sh

   signoff run signoff/cunner_ilm.toml --only mutants --seed 2 --out build/signoff_seed2

This record covers both draws on the frozen RTL (commit 1572ac2, unchanged at commit 87aab7a). The "before" runs used the bench of commit 87aab7a, and the "after" runs the bench of commit 93aee79.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench
     - All modules
     - Control logic
     - Verdict
   * - Standard
     - 87aab7a
     - 27 of 30 (90%), 4 proved equivalent
     - 16 of 20 (80%), 1 proved equivalent, 1 set aside
     - pass
   * - Standard
     - 93aee79
     - 27 of 30 (90%), 4 proved equivalent
     - 17 of 20 (85%), 1 proved equivalent, 1 set aside
     - pass
   * - Seed 2
     - 87aab7a
     - 20 of 30 (66.7%), 2 proved equivalent, 1 set aside
     - 16 of 20 (80%)
     - fail
   * - Seed 2
     - 93aee79
     - 25 of 30 (83.3%), 2 proved equivalent, 1 set aside
     - 17 of 20 (85%)
     - fail

The seed-2 draw still misses the 85% bar by one mutant. Its five remaining survivors in the "all" draw have no port-level test, as the table below gives. The bar applies to the standard draw, which passes. Note that mutant 28 of the standard draw (a constant bit in the engine's index write word) was proved equivalent in both runs of this record and was a survivor in an earlier run of the same draw, because a proof that is still undecided after about a minute leaves the mutant a survivor.

With the new tests all 12 runs pass on the RTL, and coverage is 99.0% of lines and 98.5% of branches (98.2% before). The standard draw's after run was made with ``signoff run signoff/cunner_ilm.toml --only lock,design,bench,coverage,mutants``, which passed every check it ran.

Survivor 106
------------

The standard draw's mutant 106 is reported as ``u_register_reset_sync.reset_n_synced inverted in '!reset_n_synced', in the logic of u_reg_frontend.ready_kill``. It survived the bench of commit 87aab7a, while ``ready_kill`` inverted at the register front end fails every run.

The cause is in what the runner mutates. Yosys has already folded the front end's ``!ready_kill`` into ``reset_n_synced`` in ``accept`` and ``capture`` by the time the mutant is inserted, so the inverted signal reaches only the third use, the acknowledge's clear term ``!request_input || ready_kill``. These lines of the runner's netlist (``mutants/mutated.v``) show it. ``_09623_`` is the synchronizer's output, ``_00475_`` is ``accept``, ``_00477_`` is ``capture`` and ``_00481_`` is the clear term:

.. code-block:: verilog

   assign _00475_ = _00474_ && _09623_;
   assign _00477_ = _09791_ && _09623_;
   assign _00481_ = _00479_ || _02803_;
   assign _02803_ = ! _09748_;
   assign _09748_ = _09623_ ^ _09796_[106];

With the mutant on, every access is still performed and acknowledged, but ``reg_acknowledge`` falls one ``clk_reg`` cycle after it rises, whatever the request. The bench withdrew its request as soon as it saw the acknowledge, so a one-cycle acknowledge passed. The same edit made by hand in a copy of the RTL (``!request_input || !ready_kill`` in ``cunner_reg_frontend``) passes all 12 runs of the old bench and fails ``+test=commit`` of the new one. Inverting ``ready_kill`` at the front end's input in a copy stops every access and fails all 12 runs. The command is therefore not wrong. The bench was weak, and no ``tool:`` row is needed.

The four-phase handshake requires ``reg_acknowledge`` to stay high until ``reg_request`` falls. The ``held_acknowledge`` task in ``+test=commit`` now holds the request for 1 to 12 cycles after the acknowledge and checks that the acknowledge and the read data hold. The after run catches mutant 106 with ``reg_acknowledge fell 1 clk_reg cycles into a held request for 004``.

Seed-2 survivors
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 16 34 44

   * - Mutant
     - Module
     - Change
     - Test that catches it, or why none can
   * - 1
     - ``cunner_lookup_port``
     - Port 1's branch gate is always open, so its pool request ready no longer waits one cycle after an idle period.
     - None. Only the cycle in which the engine's pool write is taken moves, and no rule at the ports fixes that cycle. A test would have to pin the RTL's own status timing.
   * - 2
     - ``cunner_allocator``
     - A drain with nothing to move ends at once instead of after ``DRAIN_CYCLES``, so the next commit does not wait.
     - Caught by ``+test=commit``. A monitor checks that COMMITTED statuses are at least ``DRAIN_CYCLES`` (12) cycles apart. The RTL's closest pair is 15 cycles apart, and the mutant's first failing pair 4 cycles.
   * - 4
     - ``cunner_update_frontend``
     - Every transfer is taken for a commit, so ``update_ready`` falls for a cycle after each one.
     - Caught by ``+test=commit``, ``front_end_rate``. A burst of 24 installs must be taken in 24 consecutive cycles.
   * - 12
     - ``cunner_table_control``
     - An MBIST start is not refused while a drain runs.
     - Caught by ``+test=mbist``, ``mbist_during_drain``. A start right after a commit of 128 replacements must be refused.
   * - 17
     - ``cunner_sram_2048x39``
     - Port 0's index macro is clocked in scan mode.
     - None. Chip enable is low in scan mode, so the macro model does nothing on the extra edges. The change costs only power.
   * - 21
     - ``cunner_clock_mux``
     - The register root runs on inverted ``shift_clk0`` in scan mode.
     - Caught by ``+test=idle``, ``scan_register_read``. A read in scan mode must move ``reg_acknowledge`` only at rising edges of ``shift_clk0``.
   * - 25
     - ``cunner_update_engine``
     - The write stage is valid after a reset. A write of word 0 to label 0 follows the sweep and gives each port one spare write credit.
     - None found. The word equals the sweep's, and a spare credit lets a DONE status come one index write early. The CAM answers a committed label on each port until its index write lands, so no lookup shows it. This has not been proved.
   * - 27
     - ``cunner_update_engine``
     - Engine reads may be issued during the init sweep.
     - None. No command can be in the engine's window during a sweep, because ``update_ready`` is low from reset or from the MBIST start to the end of the sweep, and MBIST starts only with the update side idle.
   * - 29
     - ``cunner_allocator``
     - A reset of the table pulses the retire list's injection done, which clears ``ECC_INJECT[9]``.
     - Caught by ``+test=mbist``, ``mbist_keeps_injection``. A retire injection armed before MBIST must still read back after the run.
   * - 30
     - ``cunner_allocator``
     - Every free-list write flips stored bit 1 while DOUBLE is set, not only the free list's own injection.
     - Caught by ``+test=commit +then=free_upset``, in which a stuck-at cell adds the second error to the same stored record. The mutant is number 32 of the draw on commit 699ae20 (see Stored-word upsets).
   * - 98 (control)
     - ``cunner_update_engine``
     - A table reset no longer clears ``committed_pending`` and ``commit_pulse``.
     - None. The table is reset only by MBIST, which starts once the engine is idle, when both are already low.
   * - 99 (control)
     - ``cunner_allocator``
     - The injection-used flag is set by a flush without an armed injection instead of one with it.
     - None directed. It shows only when ``ECC_INJECT[8]`` is written in the one core cycle after a free-list flush. Register writes cross from ``clk_reg``, so no port-level test can place a write in that cycle. The register clears the armed bit before any second flush, because flushes are at least 8 records apart.
   * - 100 (control)
     - ``cunner_update_frontend``
     - The front end stalls for a cycle after every arrival reject.
     - Caught by ``+test=commit``, ``front_end_rate``. A burst of 16 range and opcode rejects must be taken in 16 consecutive cycles.
   * - 103 (control)
     - ``cunner_update_engine``
     - The reset value of the status order codes changes.
     - None. Every slot is written at its decision before it is read.

Standard-draw survivors
-----------------------

After the changes, the standard draw leaves six survivors. Mutant 8 (port 0's index corrector ignores data bit 20) needs a stored index word with bit 20 flipped, which ``ECC_INJECT`` cannot make because it reaches only bits 0 and 1. It is now caught by ``+test=ecc +then=index_upset`` (see Stored-word upsets). Mutant 13 (the batch buffer's write enable in scan mode) acts only in scan mode, in which the bench does not run the update side. Mutant 27 (port 0's index chip enable stuck on) only costs power. Mutants 92 (an engine read-ahead position), 101 (an MBIST compare, which needs a faulty macro) and 108 (a pool-issue term) are in control logic, and no test for them was written in this pass.

Stored-word upsets
------------------

Mutant 8 of the standard draw and the free-list mutant of the seed-2 draw need an error that ``ECC_INJECT`` cannot make. The bench now plants it with the stuck-at cell that the macro models already carry for the MBIST fault sweep. The run line names the cell (``+stuck_macro``, ``+stuck_address``, ``+stuck_bit`` and ``+stuck_value``), and the model matches it against its own instance path, so the RTL, mutant and gate-level benches all take it without a reference into ``dut``. The macro models are unchanged. The testbench reads the same plusargs, and the reference model treats a stuck index cell as a single error in that copy of the word.

Signoff's ``design`` check allows twelve bench runs, and the bench already had twelve. Each new test therefore runs behind an existing one. ``+then=NAME`` starts a second test after a core reset, in the same run. Two run lines in ``design.json`` changed:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Run line
     - Cell
     - Why the stored bit differs from the written one
   * - ``+test=ecc +then=index_upset +stuck_macro=g_port[0].u_index_ram.u_macro +stuck_address=1234 +stuck_bit=20 +stuck_value=1``
     - Port 0's index copy, word 1234 (offset 4d2), bit 20 at 1
     - Bit 20 is ``previous_pointer[9]``. The init sweep writes 0, and every later write of the word leaves it at 0 while fewer than 512 pool entries have been taken since the reset. The test takes 18 and fails if it reaches 512.
   * - ``+test=commit +then=free_upset +stuck_macro=u_free_ram.u_macro +stuck_address=0 +stuck_bit=7 +stuck_value=1``
     - Free list word 0, bit 7 (pointer bit 7 of the first record) at 1
     - The test replaces the label that holds pointer 0 first, so the first free-list record is the codeword of pointer 0, which is all zeros.

``index_upset`` looks the label up on all four ports before its install, after it, while a replacement is open (which reads the previous pointer from the word), after the commit and after a remove. Every lookup must give the model's result, which on port 0 means ``lookup_result_corrected`` high and ``lookup_result_error`` low, and on ports 1 to 3 a clean result. With the lookups stopped, ``CORRECTED_p`` must equal the corrected results that the bench saw (622 on port 0 and none on the others in the after run), and every ``UNCORRECTABLE_p`` must read 0. Under mutant 8 the corrector still repairs the data but reports the error as uncorrectable, so port 0 returns a miss with the error flag. The ``ecc`` test ahead of it never commands the faulty label, but its random lookups read it, so they catch the mutant first:

.. code-block:: text

   CHECK FAIL t=2519.0 ns cycle 2519 [Lookup ports] lookup sampled at cycle 2511: port 0 offset 4d2: got miss entry 00000000 error, expected miss corrected (versions 3 to 3)
   BENCH FAIL: 633 checks failed

A stuck-at cell together with DOUBLE does give the free-list mutant the second error that it needs. ``free_upset`` sets ``ECC_INJECT.DOUBLE`` with no injection armed and replaces labels until the 2048 fresh pointers are used, then takes a batch of 128 entries from the free list. On the RTL the stuck bit is a single error in the first record, which the allocator corrects without a trace, so ``LOST_COUNT`` must stay 0 and ``FREE_COUNT`` must equal the model's count. The mutant flips stored bit 1 on every free-list write while DOUBLE is set, so the first record has two errors and is dropped:

.. code-block:: text

   CHECK FAIL t=31753.7 ns cycle 31754 [Counters] register 00c read 1919, expected 1920 to 1920
   CHECK FAIL t=32073.7 ns cycle 32074 [Counters] register 01c read 1, expected 0 to 0

The RTL has changed since commit 1572ac2, so both draws now hold other mutants under other numbers. The "before" rows below were run on commit 699ae20 and the "after" rows on commit 5ded210, which changes only the bench, the model and ``design.json``. The standard draw's after run was made with ``signoff run signoff/cunner_ilm.toml --only lock,design,bench,coverage,mutants -j 1``, which passed every check it ran. All 12 runs pass on the RTL, coverage is 99.0% of lines and 98.5% of branches, and the runs take 5.3 s together. The seed-2 runs were made with ``--only mutants --seed 2 -j 1``.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench
     - All modules
     - Control logic
     - Verdict
   * - Standard
     - 699ae20
     - 28 of 30 (93.3%), 3 proved equivalent
     - 16 of 20 (80%), 1 proved equivalent, 1 set aside
     - pass
   * - Standard
     - 5ded210
     - 29 of 30 (96.7%), 3 proved equivalent
     - 16 of 20 (80%), 1 proved equivalent, 1 set aside
     - pass
   * - Seed 2
     - 699ae20
     - 24 of 30 (80%), 3 proved equivalent
     - 17 of 20 (85%), 1 set aside
     - fail
   * - Seed 2
     - 5ded210
     - 25 of 30 (83.3%), 3 proved equivalent
     - 17 of 20 (85%), 1 set aside
     - fail

The standard draw's one remaining survivor in the "all" draw is mutant 18 (the batch buffer's read enable in scan mode), and its control survivors are 92, 101, 102 and 104. The seed-2 draw still misses the 85% bar by one mutant. Its survivors are 1 (port 1's branch gate), 12 (the register front end's reset of ``request_input``), 14 (port 1's pool chip enable stuck on), 25 (the engine's write stage valid after a reset), 28 (engine reads during the init sweep), and 98, 99 and 100 in control logic.

Not done
--------

Gate-level simulation was not run for the two runs that plant a stuck-at cell. The cell was seen in the RTL runs and in the mutant runs on the flat netlist (``g_port[0].u_index_ram.u_macro: bit 20 of word 1234 stuck at 1``), but not on the synthesized or final netlist. The stored bits were not read back from the macro models, because the bench may not reach into ``dut``. That they differ from the written ones follows from the words written, as the table above gives, and from the two mutants that fail.

No test was written for the remaining seed-2 survivors (1, 12, 14, 25 and 28 in the "all" draw), so that draw still fails its bar.

Gate-level simulation was not run with the new bench. Its runs need the synthesized and final netlists, and the scan-mode read at the end of ``+test=idle`` is new to them. No test was written for survivors 25 of the seed-2 draw or 92, 101 and 108 of the standard draw.
