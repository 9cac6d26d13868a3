Cunner-ILM protocol models
==========================

The ordering protocol of the table update (batch, commit, retire, drain and lookups) is checked with two Murphi models under ``murphi/``. They are explicit-state models for rumur, and they are small on purpose: two labels, three pool entries and a batch limit of two, which is the smallest size at which commands, lookups and entry reuse collide. The table cap is scaled with the pool (pool entries minus batch limit, so one label in the models and 1920 in the block). In the block the pool holds as many entries as there are labels, so both forms of the rule agree.

Running the models
------------------

You run both models from the top of the repository with ``make -C murphi model``. Each model is translated to C with rumur, compiled with ``gcc -O2 -mcx16`` and run with 4 threads. The target fails unless the checker exits cleanly, prints ``No error found`` and prints its state count. Build products and logs are placed in ``build/murphi`` (the ``BUILD`` variable). Each model takes less than five minutes. A run is stopped after 600 seconds (``TIME_LIMIT``) to allow for a loaded machine, and a stopped run fails.

``make -C murphi mutants`` builds copies of the models with one protocol rule broken and requires rumur to refuse each of them. You should run it after every change to a model, because a model that cannot fail proves nothing.

Idle fields (empty batch slots, free queue entries, the label of a commit, the pool data of a free entry) are held undefined with ``undefine``. This keeps the state space small, and any read of such a field is reported as an error.

Message model
-------------

``messages.m`` treats every transfer between units as one atomic step that can interleave with every other step. It contains:

* the update front end with its input and skid registers, the arrival check (reserved opcode, repeat, batch full) and the commit hold,
* the label CAM with one installed flag a port,
* the engine: index reads on any port, running ahead of the decisions, decisions in command order, pointer allocation, pool and index writes to every port, retire records and statuses in command order,
* the allocator: free list in fresh-pointer order, retire list, the mark set at commit and the release after the drain,
* two lookup ports, each with one lookup that reads the index word and the CAM flags in one step and reads the pool in a later step,
* a testbench view that receives every status and holds the committed state of each label.

The drain is not timed in this model. It ends only when every lookup that was in flight at the commit has read the pool, which is what ``DRAIN_CYCLES`` must guarantee. The pipeline model checks that it does.

Range rejects, ECC, MBIST, resets and register writes are left out. A range reject behaves as the reserved opcode does (a status and no other change).

Pipeline model
--------------

``pipeline.m`` advances the block one ``clk_core`` edge at a time. At every edge the environment chooses a lookup (none or a label) and a command (none, install, remove or commit). It contains:

* stages 0 to 3 of the lookup port, with the index read and CAM search at the edge into stage 1 and the pool read at the edge out of stage 3,
* the engine read, which travels through stages 1 to 3 and is delivered corrected at stage 3,
* the index and pool queues, two deep, served only in free macro cycles (a lookup always wins),
* the engine, which issues one index read a cycle up to one command ahead of the decision, decides a command once the one before has its status, issues the pool write to a port before the index write to that port, and gives the status after the index write is performed on every port,
* the commit edge (CAM clear, mark and drain start), the 12-cycle drain and the return of the marked entries.

Stages 4 to 8 are left out, because they read no macro. The model has one port, because two ports multiplied the state count beyond the time limit. Arrival checks are reduced to the environment offering only commands that pass them, and a command is checked in the cycle of its transfer.

Properties
----------

Both models check the same properties.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - No pool entry is in the free list while it is a live pointer, a previous pointer that a lookup can select (its port's CAM flag is set), the committed entry of a label, the pointer of a lookup in flight or the target of a queued pool write. The free list never holds an entry twice.
   * - Data
     - At the index read, the valid bit and pointer that a lookup selects equal the committed state of its label at that moment. At the pool read, the entry is not free, its data has been written and it belongs to the lookup's label.
   * - Order
     - Install and remove statuses are given in command order, and a commit's status follows every status of its batch (``messages.m``). No install is ever rejected with no entry, since no record is lost.
   * - Pending write
     - The engine never reads the index word of a label while an index write of that label is still to be performed on any port.
   * - Progress
     - Commands (and, in ``pipeline.m``, lookups) may stop at any time and resume only once the block is quiet. rumur's deadlock check is on in both models. ``messages.m`` also has a liveness property that a quiet state (nothing in flight, every status given, no drain) is reachable from every state.

In ``messages.m`` a lookup can always be issued, so the deadlock check alone cannot see a stuck engine there, and the liveness property is the progress check that matters. In ``pipeline.m`` a stopped block with work left that keeps its state is a deadlock.

A transfer that the receiving unit does not expect (a read result or write completion for a slot that is not waiting for it, a second commit while one waits, a pointer list overflow) is an explicit error.

Results
-------

The figures below are for 4 threads. The longer time of ``messages.m`` was measured with other jobs running on the machine.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - ``messages.m``
     - 7,727,232
     - 53,111,286
     - 235 s to 260 s
     - No error
   * - ``pipeline.m``
     - 8,255,250
     - 47,700,405
     - 151 s
     - No error

Most of the ``messages.m`` run time is the liveness pass. A liveness property was also tried in ``pipeline.m``, but it had not finished after 280 seconds, so the pipeline model relies on the deadlock check.

Each mutant below is refused.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Model
     - Rumur reports
   * - Release retired entries without waiting for the lookups in flight
     - messages
     - ownership
   * - Commit while the previous drain runs
     - messages
     - ownership
   * - Index write performed before the pool write on the same port
     - messages
     - lookup read an entry before its data
   * - Retire the old pointer even when its valid bit is clear
     - messages
     - read of an undefined value
   * - A status waits until the retire list is empty
     - messages
     - liveness, quiet state not reachable
   * - Lookups ignore the CAM flag
     - pipeline
     - lookup selected the wrong valid bit
   * - ``DRAIN_CYCLES`` of 2
     - pipeline
     - ownership
   * - Repeat check removed
     - pipeline
     - index read of a label with a write pending
   * - Commit while the previous drain runs, without restarting the drain time
     - pipeline
     - ownership
   * - A status waits until the retire list is empty
     - pipeline
     - deadlock

Two further runs of ``pipeline.m`` bound the timing. With ``DRAIN_CYCLES`` of 3 the model passes (778,086 states) and with 2 it fails, so the drain of 12 cycles leaves 9 cycles of margin over the pool read of the last lookup. With the index write request allowed ahead of the pool write request on the same port, the model still passes (8,135,586 states), because the pool write is performed at most three cycles after the index write and a lookup that follows the commit reads the pool later than that. The order is kept in the engine all the same, since the message model shows that nothing else protects it.

Decisions
---------

The following rules are not written out in the interface and unit pages. They were chosen as the smallest rules that pass the models.

* The engine's ``draining`` input means that a drain is running (entries are marked and not yet free). An install with no free pointer waits only for that. Entries retired by the open batch are never counted, because they are released only after the commit that the waiting install holds back.
* On each port the index write request of a command is issued only after its pool write request has been taken. The status is given when the index write is performed on every port, so a pool write can still be queued at the commit. The pipeline model shows that it is performed before any lookup can select the new pointer, and this holds only while the timing of the lookup pipeline is kept.
* Previous pointers are meaningful only while the port's CAM flag is set. After the commit the index words still hold them, and the models treat them as undefined.
* A drain covers the lookups in flight at its commit. A commit never starts while a drain runs, so the mark is never moved while the drain time runs.
* A retire record is taken before the command's status, so that the next commit's mark always covers it.
* Entries that a drain returns must be available to the next install at the end of the drain, including entries still held in the free-list gathering register. The models do not contain the gathering register.

Testbench cases
---------------

The counterexamples of the mutants and the decisions above give the following cases, which the testbench must test.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected outcome
   * - Remove a label, then install it in the next batch, with lookups of the label on every port in every allowed cycle across both commits
     - Each lookup returns the old entry before the first commit, a miss between the commits and the new entry after the second commit. No lookup returns data of another label.
   * - Commit, then commit again at once (skid register), with lookups in flight across both commits and an install that reuses a retired entry
     - The second commit waits for the first drain. ``DRAINING_COUNT`` returns to 0 only after the second drain, and no lookup returns data of the reused entry under the old label.
   * - Install while the port's pool macro is busy with hit lookups (7 in 8 cycles), then commit and look up the label in the first cycles after the commit
     - Every lookup after the COMMITTED status returns the new entry data.
   * - Install a label that was never installed, and install a label right after its remove has been committed
     - No entry is retired. ``FREE_COUNT`` drops by exactly one for each install and returns to its value after the drain.
   * - Fill the pool up to the table cap, commit a batch that replaces every entry, then install at once while the drain runs
     - The install waits for the drain and gets DONE. REJECT_NO_ENTRY is never given.
   * - Replace a valid label, commit, and then send no further command
     - The DONE and COMMITTED statuses are given and the drain ends without another command. ``STATUS.DRAINING`` falls and ``FREE_COUNT`` is restored.
   * - Late-reject an install (REJECT_TABLE_FULL), then send the same label again in the same batch
     - The second command is accepted, gets its own status in command order, and the batch commits.
   * - Look up a label on every port in each cycle around the index write of that label and around the commit edge
     - Each lookup returns exactly the committed state at its index read, and once a port returns the new state it never returns the old one.

Limits
------

* The models cover one slice at two labels, three entries and a batch of two. Larger batches and tables are argued from these, not checked.
* ``pipeline.m`` has one port. The dependence of the status on every port's index write is checked only in ``messages.m``.
* ECC errors, lost records, MBIST, resets, ``SLICE_ENABLE``, ``LABEL_BASE`` writes and the status register arbitration are not modeled.
