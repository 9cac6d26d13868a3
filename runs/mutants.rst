Mutant draws and their survivors
================================

Signoff's ``mutants`` check changes one bit of the RTL as Yosys reads it (an operator, a condition, a constant, a register or a reset) and counts the mutant as caught when a bench run fails or hangs. The bars are 26 of 30 mutants drawn over all modules and 14 of 20 more in control logic. The standard draw is part of ``make bench``, and you make the second draw with ``--seed``:

.. code-block:: sh

   signoff run signoff/cunner_ilm.toml --only lock,design,bench,coverage,mutants --out build/signoff_bench -j 4
   signoff run signoff/cunner_ilm.toml --only mutants --seed 2 --out build/signoff_seed2 -j 4

The draw follows the text of the RTL, so a mutant keeps its number while the RTL stays the same. The RTL has not changed since commit dfeda49. Under the ``--out`` folder, ``mutants/mutants.csv`` lists every mutant with its verdict, and ``mutants/runs/NUMBER.log`` holds the run that decided it.

Results
-------

The "before" runs used the bench of commit bf18d31 and the "after" runs the bench of commit 1fde69f, which changes only ``tb/cunner_ilm_tb.sv`` and the ``mbist`` run line in ``design.json``. Both pairs were made with the two commands above.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench
     - All modules
     - Control logic
     - Verdict
   * - Standard
     - bf18d31
     - 29 of 30 (96.7%), 3 proved equivalent
     - 16 of 20 (80%), 1 proved equivalent, 1 set aside
     - pass
   * - Standard
     - 1fde69f
     - 29 of 30 (96.7%), 3 proved equivalent
     - 18 of 20 (90%), 1 proved equivalent, 1 set aside
     - pass
   * - Seed 2
     - bf18d31
     - 25 of 30 (83.3%), 3 proved equivalent
     - 17 of 20 (85%), 1 set aside
     - fail
   * - Seed 2
     - 1fde69f
     - 27 of 30 (90%), 3 proved equivalent
     - 18 of 20 (90%), 1 set aside
     - pass

Both draws now pass their bars. The new tests catch mutants 101 and 102 of the standard draw and 12, 25 and 100 of the seed-2 draw. All 12 runs pass on the RTL in the standard after run, which passed every check it ran. Coverage is 99.2% of lines and 98.7% of branches (99.0% and 98.5% before), and the MBIST slice's fail branch, which no run reached before, is now covered. The 12 runs took 7.4 s together in that run (signoff's ``rtl_simulation_s``), against 7.5 s in the before run.

Survivors
---------

The table holds every survivor of both draws on the bench of commit bf18d31, under the numbers of today's draws. A survivor of the control-logic draw is marked "control".

.. list-table::
   :header-rows: 1
   :widths: 8 7 17 32 36

   * - Draw
     - Mutant
     - Module
     - Change
     - Test that catches it, or why none can
   * - Standard
     - 18
     - ``cunner_regfile_128x64`` (batch buffer)
     - The read clock gate and the read enable ignore ``scan_mode``, so the batch buffer can be read in scan mode.
     - None. It acts only in scan mode while the update engine holds its read enable, and the data goes only to the engine. The specification defines nothing at the ports in scan mode beyond holding the macros idle, and an idle macro differs from a read one only at its pins. The macro model cannot tell, because it does not see ``scan_mode``.
   * - Standard
     - 92 (control)
     - ``cunner_update_engine``
     - One read-ahead position of the engine's window is never chosen for its index read, so that command is read once it moves up.
     - None. Only the cycle of the read moves, and with it the DONE. The specification fixes no time for a DONE.
   * - Standard
     - 101 (control)
     - ``cunner_allocator``
     - ``retire_inject_used`` inverted. It toggles while the allocator's gate is open and ``ECC_INJECT[9]`` is set, so an armed retire injection can miss the first retire write.
     - ``+test=ecc``, "retire injection behind new installs".
   * - Standard
     - 102 (control)
     - ``cunner_mbist_slice`` (pool copy 1)
     - The slice never compares a read, so MBIST cannot fail port 1's pool copy.
     - ``+test=mbist``, which now plants a stuck cell in that macro.
   * - Standard
     - 104 (control)
     - ``cunner_update_engine``
     - ``pool_free[3]`` stuck at 1, so the engine could issue a pool write on port 3 over one that the port has not taken.
     - None. The term is redundant. ``pool_request_valid[3]`` is high only while ``pool_sent[3]`` is set, and ``pool_issue[3]`` needs ``pool_sent[3]`` low, so ``pool_free[3]`` is 1 whenever the other terms hold. This was not proved with a tool.
   * - Seed 2
     - 1
     - ``cunner_lookup_port`` (port 1)
     - The branch gate is always open, so the engine's requests are taken one cycle sooner after an idle period.
     - None. Only the cycle in which an engine access is taken moves, and no rule at the ports fixes it.
   * - Seed 2
     - 12
     - ``cunner_reg_frontend``
     - ``request_input`` loses its reset, so after a register reset the front end samples ``reg_request`` at the third ``clk_reg`` edge instead of the fourth.
     - ``+test=reset_reg``, "register writes raised under a register reset and dropped before the fourth edge".
   * - Seed 2
     - 14
     - ``cunner_sram_2048x39`` (pool copy 1)
     - The chip enable is stuck on, so the macro reads in every idle cycle.
     - None. Stage 5 loads the pool data at the edge after its own read, before an extra read changes it, and MBIST compares the same way. Only power changes.
   * - Seed 2
     - 25
     - ``cunner_update_engine``
     - The write stage is valid after a reset, so every sweep is followed by a write of word 0 to offset 0 on all four copies.
     - ``+test=mbist``, "port N at full rate" after the MBIST run.
   * - Seed 2
     - 28
     - ``cunner_update_engine``
     - Engine reads may be issued during the init sweep.
     - None. Reads come only from the command window. A reset or table reset empties it at the edge that starts the sweep, and no command is fetched while the sweep runs, so the window is empty in every sweep cycle. This was not proved with a tool.
   * - Seed 2
     - 98 (control)
     - ``cunner_sram_256x128`` (free list)
     - The macro's clock gate ignores ``scan_mode``.
     - None, for the reason given for standard mutant 18.
   * - Seed 2
     - 99 (control)
     - ``cunner_update_engine``
     - A table reset no longer clears ``committed_pending`` and ``commit_pulse``.
     - None. The table is reset only at the end of an MBIST run. The run starts only with the engine idle, and no command is accepted during it, so both are already low. This was not proved with a tool.
   * - Seed 2
     - 100 (control)
     - ``cunner_allocator``
     - ``free_inject_used`` is set by a flush without an armed free-list injection instead of one with it. An injection armed at the edge of such a flush is then never applied.
     - ``+test=collisions``, "free-list injection armed across a flush".

Tests added
-----------

Each new test runs inside an existing run, so the bench keeps its twelve runs. The macro models are unchanged.

MBIST with a stuck cell
~~~~~~~~~~~~~~~~~~~~~~~

The ``mbist`` run line now plants bit 12 of word 2047 of port 1's pool copy stuck at 1:

.. code-block:: text

   +test=mbist +stuck_macro=g_port[1].u_pool_ram.u_macro +stuck_address=2047 +stuck_bit=12 +stuck_value=1

March C- reads 0 from that cell, so both MBIST runs of the test must end with ``MBIST_STATUS`` at DONE and exactly one FAIL bit, bit 21 for pool copy 1. The bench takes the expected FAIL field from the run line, so the ``gating`` run, which plants no cell, still expects none. The run never hands out pointer 2047, so no lookup reads the faulty word, and the bench checks this before each MBIST run. Under mutant 102 of the standard draw:

.. code-block:: text

   CHECK FAIL t=32973.7 ns cycle 32974 [MBIST] MBIST_STATUS read 00000001 after the run, expected 00200001

Retire injection behind new installs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``+test=ecc`` arms ``ECC_INJECT[9]`` six times. Each time a batch of 0 to 5 new labels and one replacement follows. Only the replacement writes the retire list, so it must take the injection, and ``ECC_INJECT`` must read 0 after the commit. The new labels hold the allocator's gate open for a different number of cycles in each round. Mutant 101 of the standard draw needs that, because its flag toggles only while the gate is open, so the injection lands in some rounds and not in others:

.. code-block:: text

   CHECK FAIL t=22753.7 ns cycle 22754 [Register map] register 060 read 00000200, expected 00000000

Register write dropped under a register reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``+test=reset_reg`` raises a write of ``LABEL_BASE`` while ``rst_reg_n`` is low and drops it 0 to 3 rising ``clk_reg`` edges after the release. The front end may accept a request once ``rst_reg_n`` has been high for 3 edges, so the bench takes the fourth edge as the first that can take one. A request dropped before it must not be acknowledged, and ``LABEL_BASE`` must keep its value. Mutant 12 of the seed-2 draw samples the request at the third edge, and performs and acknowledges the write dropped after it:

.. code-block:: text

   CHECK FAIL t=30273.7 ns cycle 30274 [Register port] reg_acknowledge rose with no request
   CHECK FAIL t=30423.7 ns cycle 30424 [Clocks and resets] a write dropped 3 clk_reg edges after the register reset was acknowledged

Ports at full rate after the MBIST sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A port that looks up in every cycle leaves the engine no slot, so no install can reach that port's copy, and a DONE says that every copy is written. After its MBIST run, ``+test=mbist`` runs ports 1, 2 and 3 at full rate in turn, each for 400 cycles with two installs behind it, and no DONE may come until the port slows down. The full-rate step of ``+test=collisions`` on port 1 now makes the same check.

Mutant 25 of the seed-2 draw writes word 0 to offset 0 on every copy after each sweep. That is the sweep's own word, but the write earns a write credit on each port whose engine gate is still open when it lands. After the power-up sweep the engine is idle and the gate has closed, so nothing changes. After the MBIST sweep the install that waited through the run holds the gate open, and the spare credit lets a DONE out before the stalled copy is written:

.. code-block:: text

   CHECK FAIL t=35453.0 ns cycle 35453 [Update stream] DONE for tag 190 while a port looked up in every cycle

Free-list injection across a flush
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``+test=collisions`` commits eight replacements 30 times, with the commit one core cycle later in each round against a write of ``ECC_INJECT[8]`` at a fixed ``clk_reg`` edge. The eight retired records fill one free-list word. Its flush must take the injection if the register write came first, and the next flush must take it if not. ``ECC_INJECT[8]`` must therefore read 0 after the drain, or after one more batch of eight. The bench requires both outcomes within the sweep, which shows that the sweep crossed the flush (14 and 16 of the 30 rounds on the RTL). Mutant 100 of the seed-2 draw loses the injection when the register write lands at the flush's own edge:

.. code-block:: text

   CHECK FAIL t=24493.7 ns cycle 24494 [Register map] ECC_INJECT[8] still set after two flushes, armed at phase 15

Earlier runs
------------

The earlier rounds of this record ran on older RTL, so their mutant numbers differ from today's.

Commits 87aab7a and 93aee79
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both draws ran on the RTL of commit 1572ac2, the "before" runs with the bench of commit 87aab7a and the "after" runs with that of commit 93aee79.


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

Mutant 28 of that standard draw (a constant bit in the engine's index write word) was proved equivalent in both runs and was a survivor in an earlier run of the same draw, because a proof that is still undecided after about a minute leaves the mutant a survivor.

Survivor 106
~~~~~~~~~~~~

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

Stored-word upsets
~~~~~~~~~~~~~~~~~~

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


Not done
--------

Gate-level simulation with the new bench ran on the synthesized and final netlists of run F's final database (``signoff run --only gatesim -j 4``): 24 of 24 runs pass in 832 s. The final netlist's ``mbist`` run reports ``u_g_port[1].u_pool_ram.u_macro: bit 12 of word 2047 stuck at 1`` and passes, so the planted cell reaches the flat netlist's macro model.

No test was written for survivors 18, 92 and 104 of the standard draw or 1, 14, 28, 98 and 99 of the seed-2 draw, for the reasons in the table. Mutants 104, 28 and 99 are argued to be equivalent from the RTL, but no proof was run.

The check at 3 edges in "register write dropped under a register reset" follows *Cunner-ILM interface* (Clocks and resets), which now names the edges: a request sampled at the first three ``clk_reg`` edges after ``rst_reg_n`` rises is never taken, and one at the fourth may be. It said before only that a request is accepted once ``rst_reg_n`` has been high for 3 edges, which left the third edge open.

The retire and free-list tests step their timing one core cycle at a time over a range chosen against the RTL. The free-list sweep checks that it crossed the flush. The retire rounds have no such check, so a change of the allocator's timing could leave them all on one side of the flag's toggle.

The MBIST fault sweep (``scripts/mbist_faults.sh``) was not run with the new bench, since it has its own testbench.
