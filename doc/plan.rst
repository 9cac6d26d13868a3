Cunner-ILM plan
===============

Cunner-ILM is one slice of a router ASIC's incoming label map. It owns 2048 labels of the chip's dynamic MPLS range and maps each to a 32-bit entry (action, out label, adjacency), which the block stores and returns without interpreting it. Four lookup ports are answered every cycle at a fixed latency of 8 cycles, and new entries are installed from a control-plane command stream in batches that go live at once. The block is implemented flat as the level ``cunner_ilm`` in ASAP7 at 1.0 GHz (``clk_core`` at SS, 0.63 V, 100 C), with about 48,000 cells and 11 SRAM macros.

The ports, registers and the outcome of requests that meet are specified in *Cunner-ILM interface*. Modules and the signals between them are given in *Cunner-ILM units*. Figures marked as estimates rest on the typical-only SRAM Liberty or on cell counts before synthesis, and are replaced by measured figures in the run records.

Table update protocol
---------------------

Lookups
~~~~~~~

A lookup of offset L on port p reads index word L from the port's own index copy, then the pool entry at the selected pointer from the port's own pool copy. The pointer is the live pointer, unless L is pending on port p, in which case the previous pointer and previous valid bit are used. L is pending on port p when the label CAM holds L with the installed flag of p set. The engine's write of an index copy and the setting of that copy's flag take effect at the same edge, and a lookup's CAM search uses the CAM state of the edge at which its index word is read. The word and the flag therefore always belong to the same moment, and a lookup returns the committed state of L while a command on L is open.

Commands and batches
~~~~~~~~~~~~~~~~~~~~

The update front end checks one command a cycle, in order, for opcode, range, repeat and batch full. A repeat is found by the CAM's arrival search against the open batch, and by an 11-bit compare with the command accepted in the cycle before, which enters the CAM only at the end of the check cycle. A command that passes enters the CAM and the batch buffer at slot ``batch_count``. After an arrival reject the stream stays ready.

The update engine walks the batch buffer in order. For each install or remove of L it proceeds as follows:

1. Index word L is read from one port, rotating the copy from command to command. An uncorrectable read is retried on the next copy.
2. The command is decided in command order (table full, absent, no entry, ECC).
3. An install then takes a pool pointer P, writes the entry at P into all four pool copies, and writes the index word {live P, previous old live} to all four index copies. A remove takes no pointer and writes {live invalid, previous old live}.
4. The old live pointer is put on the retire list, but only when its valid bit is set.
5. DONE is given when every copy is written.

Reads may run up to two commands ahead of the decisions, so that reads and writes share the ports' free cycles. Each index write carries a mark that sets the writing port's installed flag in the command's CAM slot.

Commit
~~~~~~

A commit waits until every command of its batch has its status and the previous commit's drain is over. In one cycle it then clears the CAM, steps the generation and records the retire list's write pointer as the batch's mark. Clearing the CAM makes every pending label read its live pointer on every port at once, so the whole batch goes live together. After ``DRAIN_CYCLES`` (12, against a lookup pipeline of 8) the retire records up to the mark return to the free list, one a cycle, so a drain lasts about 12 cycles plus one for each retired entry. The command after a commit is held, unchecked, in the front end's skid register until the CAM is cleared.

A second write of one index word can only follow a commit, because the CAM rejects repeats within a batch and a commit waits for every write of its batch. No index write of L is therefore pending when L is read. The engine's RTL asserts this on every index read and the pipeline model checks it, so no comparator is built.

After a reset, and after MBIST, the engine runs the init sweep. It writes an all-zero index word to every address of all four copies in 2048 cycles plus a few, while lookups miss and the update stream is not ready. The free list starts empty and a fresh-pointer counter hands out pointers 0 to 2047 first.

Limits and errors
~~~~~~~~~~~~~~~~~

The pool has as many entries as there are labels, and make-before-break needs a spare entry for every install of the open batch. Valid labels are therefore capped at 2048 minus the batch limit, which is 2048 - 128 = 1920, so a full batch of replacements always finds its entries. Entries of a committed batch that are still draining count as available, because the drain ends without a further commit. It lasts about 12 cycles plus one for each retired entry, and one more for each retire record that the open batch writes meanwhile, since those writes take the retire list first. An install that finds only draining entries waits for one drain.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Label outside ``LABEL_BASE[19:11]``, opcode 3, repeat in the open batch, batch already at its limit
     - REJECT_RANGE, REJECT_OPCODE, REJECT_REPEAT or REJECT_BATCH_FULL on arrival. The stream stays ready.
   * - Install of a label that is not valid, with 1920 labels valid or to become valid
     - REJECT_TABLE_FULL, decided in the engine after the index read and before a pointer is taken. Only the index copies hold the valid bit, so the check cannot be made on arrival.
   * - Remove of a label that is not valid
     - REJECT_ABSENT, decided after the index read.
   * - Index word uncorrectable in all four copies
     - REJECT_ECC. The CAM slot is released, no pointer is taken and nothing is retired.
   * - Install with no free entry and none draining
     - REJECT_NO_ENTRY. This happens only after records were lost, and waiting would hang the stream, because only the commit behind the install could release entries.
   * - Uncorrectable free-list or retire record
     - The record is dropped, ``LOST_COUNT`` counts it and ``FREE_COUNT`` stays lower until the next reset or MBIST run.

A late-rejected command changes no table state, releases its CAM slot and still counts towards the batch limit.

MBIST start
~~~~~~~~~~~

MBIST tests macros that hold the table, so it must never start with table work in flight. A write of ``CONTROL.MBIST_START`` drops ``update_ready`` and waits until the front end and the engine are idle. If a batch is then open, a command is in flight, a commit is waiting or a drain is running, the run is refused (``MBIST_STATUS.REFUSED``) and the stream is ready again. Otherwise lookups are forced to miss, and the start waits one pipeline depth so that no lookup still reads a macro. March C- then runs on all 11 macros at once for 10 x 2048 = 20,480 cycles. At the end the fail bits are loaded, the table is reset (generation kept) and the init sweep runs. The stream stays not ready until the sweep ends.

Lookup pipeline
---------------

A lookup sampled at edge t leaves the output register at edge t + 8, one cycle inside the 9 allowed. The available time of a stage is derived under Timing budgets (about 850 ps). The needs below are estimates, using 240 ps for a macro read (218 ps typical with the 10% derate), 55 ps of macro setup, about 30 ps a gate at SS and about 60 ps for every 100 um of buffered M4 and M5 wire.

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 32

   * - Edge
     - Work before the edge
     - Need (ps, est.)
     - Placement
   * - t
     - Input register, from the north pins
     - see port budgets
     - by the pins above channel p
   * - t + 1
     - Index address to the macro. CAM search: offset down to the CAM (up to 290 um for ports 0 and 3), fan-out to 128 entries, compare, OR over four banks, registered in the CAM
     - 560
     - CAM in the band under channels 1 and 2
   * - t + 2
     - Index read, SEC-DED syndrome. Pending flag back up to the channel
     - 440
     - south end of channel p
   * - t + 3
     - Correction, pointer and valid select by the pending flag
     - 250
     - channel p
   * - t + 4
     - Pointer up about 120 um to the pool address pins, queue select, macro setup
     - 260
     - north end of channel p
   * - t + 5
     - Pool read, syndrome
     - 440
     - south end of channel p
   * - t + 6
     - Correction, entry zeroed on a miss
     - 250
     - channel p
   * - t + 7, t + 8
     - About 170 um of wire to the north edge, split over two stages, into the output register
     - 150 each
     - channel p, then by the pins

The CAM search is the tightest stage. If it does not close, the search moves to the stage after the index read, and every change of CAM state then reaches the lookup searches one cycle late, so the pairing of word and flag holds and the latency does not change.

Update engine throughput
~~~~~~~~~~~~~~~~~~~~~~~~

Engine accesses use only cycles in which a port's macro is free, and each port leaves at least one in 8 (7 lookups in any 8 cycles). A command needs one free index cycle on every port for its index write and one more on one port for its read, and one free pool cycle on every port for its pool write. A lookup that hits reads the pool three stages after its index read. A port's queue issues an access at the earliest in the cycle after it arrives, a pool write only in a cycle without a lookup's pool read (``pool_issue`` in ``cunner_lookup_port``), and an index write only after every pool write queued before it (``index_head_ready``). A long batch needs 5 index cycles a command against 4 x 1/8 = 0.5 free index cycles a cycle, so one command every 10 cycles at full lookup load. The specification asks for one every 16. The rate counts every command that the update port accepts, commits included, and every figure below is in that count. A commit waits for every status of its batch and the next command waits for the commit, so each batch runs alone, and a short batch pays the waits of its commands in full.

For a batch of one install and its commit the waits can be counted directly. With no wait, counted from the cycle in which the install is transferred, its read reaches port 0's index queue in cycle 6 and issues in cycle 7. The pool write reaches every port's pool queue 7 cycles after the read issues and issues one cycle later. The index write reaches the index queue 2 cycles after the pool write and issues one cycle later. DONE leaves 2 cycles after the last index write, and the next install is transferred 2 cycles after DONE, 21 cycles after the first. Under the limit of 7 lookups in any 8 cycles the first free cycle at or after any cycle comes at most 7 cycles later, on the index macro and, because only a lookup's hit reads the pool, on the pool macro too. The read therefore waits at most 7 cycles, and the pool write at most 7. The index write waits at most 7 cycles from the later of the cycle after its arrival and the cycle after its pool write, so a pool write's wait delays the index write only by its part beyond one cycle. A batch of one command takes at most 21 + 7 + 6 + 7 = 41 cycles, **20.5 cycles a command**. With the free slot 8, 8, 8, 8 and 4 cycles apart on every port, for example, the read waits 5 cycles, the pool write reaches its queue in a free pool cycle, which it cannot take, and waits 7 cycles for the next, and the index write, which may not issue before that pool write, waits 4 cycles more, so a batch takes 36 cycles.

Longer batches overlap their waits, and their accesses queue behind one another on each port, so ``make throughput`` computes the bound on the RTL itself with the bench's ``bound`` pattern. It forces every port's macros busy except in the cycle that ends each access's wait, 7 cycles after the first cycle in which the access could issue, an index write counting from the cycle after its pool write. Each step of the engine and the ports waits for earlier events to happen: a read's data, a place in a queue, the pool write ahead of an index write, an index write on every port for a status, the statuses for the commit, a pointer from the allocator. None waits for an event not to happen. While the order of each port's queue stays the same, a longer wait therefore never makes a later event earlier, and with every wait at 7 the batch is the longest that any waits of at most 7 cycles can give. That covers every legal pattern, with any mix of hits and misses, whether or not one pattern can give every access its longest wait at once. The only choice of order is a port's request register, which takes a waiting read before an index write. In batches of up to 4 commands, each port's read enters its queue before the batch's first index write can, so the order is fixed. In a batch of 5 the fifth command's read enters port 0's queue just before or just after the first index write there. The bound run takes it after. Worked out from the bound run's times, the other order would end 5 cycles sooner; that order was not run. In larger batches more reads meet index writes, and the bound is that of the order that the bound run takes. The allocator's pointer was ready before every decision in every bound run.

The bound holds while each port's clock gate stays open, which it does while the port looks up at least once in any 9 consecutive cycles, as at full lookup load. After 9 idle cycles the gate closes, and the next engine access there can wait one cycle more (*Wake-up*). With 8 cycles for each wait, ``make throughput-bound THROUGHPUT_BOUND_WAIT=8`` gives 44, 53, 62, 80 and 89 cycles for batches of 1 to 5 commands (22.0, 17.67, 15.5, 16.0 and 14.83 cycles a command) and at most 16.0 for every size from 3 to 128.

===== ========= ========= ========= ================= ===============================
n     Commands  No wait   Bound     Bound a command   Worst found a command (batch)
===== ========= ========= ========= ================= ===============================
1     2         21        41        **20.5**          20.5 (41)
2     3         24        49        **16.33**         16.33 (49)
3     4         27        57        14.25             14.25 (57)
4     5         30        73        14.6              13.6 (69)
5     6         33        81        13.5              13.5 (81)
8     9         43        113       12.56
48    49        168       513       10.47
128   129       411       1313      10.18
===== ========= ========= ========= ================= ===============================

The columns give, from ``make throughput`` at c0fc972, cycles a batch with no wait (the bound pattern run alone with waits of 0), the bound, the bound over the batch's commands, and the worst that the measured patterns give a command, with the longest batch that any of them gives. **Batches of one command miss 16 by up to 28.1% and batches of two by up to 2.1%**, and every size from 3 to 128, the batch buffer's depth, meets it by the bound (14.6 at most, at 4). ``make throughput`` runs the bound at every size from 1 to 128 and measures batches of 1 to 5 at full lookup load, each followed by its commit, with every command offered as soon as the one before it is accepted. It first installs and commits 600 labels, every lookup then reads one of them and must hit, and each install of the stream replaces one of them. For each size it runs 11,002 random legal patterns: the free slot at one phase on every port, at staggered phases, at a random phase on each port, with each port's free slot moved earlier at random in 1, 2, 3, 5, 10 or 25% of its gaps, and with each port looking up in a cycle at random at 90, 95, 97 or 99% but never after 7 lookups in a row (1,000 seeds for each random pattern). It also runs the bound with each wait drawn from 0 to 7 (1,000 seeds), and 11 repeating gap lists (``tests/cases/throughput/repeating_patterns.txt``) at every phase of the stream against them. No run has a batch longer than the bound. The repeating lists reach the bound at 1, 2, 3 and 5 commands, so there the bound is the worst legal case. At 4 the longest batch found is 69 cycles against the bound's 73. Single batches of the random patterns reach the bound's length, but their averages stay lower (16.87 at worst for one command). At a fixed phase a single-command batch takes exactly 32 cycles, 16.0 a command.

The bench measures the rate as ``FIGURE cycles_per_command`` in ``+test=workload`` with batches of 48 to 96 commands (10.14). ``+test=gating`` checks it with the ports at 0 and 1 lookup in 8 and reports it for batches of 1 to 5 at full load with staggered free slots over a window of 2000 cycles (16.13, 13.33, 12.05, 12.74 and 12.05 at d2cf1ba).

Memories
--------

All eleven are ASAP7 platform macros with pins on one vertical edge on M4. Read data leaves at the south end of the pin edge, write data in the middle and address and control at the north end. The platform's Verilog models OR new data into old and return X when not enabled, so each size has a write-overwrite model in ``rtl/macro_models/``, named as the macro's model in the sign-off configuration. Every simulation uses these models.

.. list-table::
   :header-rows: 1
   :widths: 22 8 30 40

   * - Macro
     - Count
     - Use
     - Word
   * - ``fakeram7_2048x39``
     - 4
     - Index copy, one a port, addressed by label offset
     - [10:0] live pointer, [21:11] previous pointer, [22] live valid, [23] previous valid, [24] bit 0 of the generation that the word goes live in, [31:25] spare, [38:32] SEC-DED
   * - ``fakeram7_2048x39``
     - 4
     - Pool copy, one a port, addressed by pointer
     - [31:0] entry, [38:32] SEC-DED
   * - ``fakeram_256x128``
     - 1
     - Free list, 8 records a word
     - 8 x {[10:0] pointer, [15:11] SEC-DED}
   * - ``fakeram7_256x32``
     - 1
     - Retire list, one record a word
     - [10:0] pointer, [21:11] label offset, [27:22] SEC-DED, [31:28] spare
   * - ``fakeregfile_128x64``
     - 1
     - Batch buffer, 1R1W
     - The command word as received

A codeword is {overall parity, Hamming bits, data}, with the data at the bottom. The Hamming code over k data bits needs the smallest r with 2^r >= k + r + 1, and the overall parity adds one bit for double-error detection.

========== ==================== ============== ===================
Data bits  Hamming bits r       Check bits     Codeword
========== ==================== ============== ===================
32         6 (64 >= 39)         7              39, fills the word
22         5 (32 >= 28)         6              28, 4 spare of 32
11         4 (16 >= 16)         5              16, 8 fill 128
========== ==================== ============== ===================

The batch buffer holds a command only until its batch commits and has no check bits, because the 64-bit command fills the word.

The free list holds 256 x 8 = 2048 records, one for every pool entry. The retire list must hold the records of one draining batch and of the open batch, at most 2 x 128 = 256, which is its depth. A commit waits for the previous drain, so a third batch never adds records.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 12 40

   * - Clock
     - Source
     - Period
     - Registers
   * - ``clk_core``
     - pin
     - 1.0 ns
     - all but the register front end, in four groups
   * - ``clk_reg``
     - pin, asynchronous to ``clk_core``
     - 10 ns
     - register front end
   * - ``shift_clk0`` to ``shift_clk3``
     - pins, from the chip's test controller, each 1.25 ns behind the last
     - 5 ns
     - group k in shift mode, and the register front end on ``shift_clk0``

There are two modes. In ``func`` (``scan_mode`` 0, ``scan_enable`` 0), MBIST included, the four group roots select ``clk_core`` and the register root selects ``clk_reg``. In ``shift`` (both 1) the roots select the shift clocks, every clock gate is held open through its test enable, and every macro's chip enable and clock gate are held off.

Each root is a ``cunner_clock_mux`` with a root gate below it, placed with the gate at the group's registers in the band below the group's port channel (see *Root gates and the clock trunk*). Every unit has one branch gate (``cunner_clock_gate``) for each group it has registers in, and registers that must see every cycle, such as input registers, stay on the root. Every branch gate is open while the internal reset is asserted, so one edge under reset clears every unit.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Group
     - Units
   * - 0
     - lookup port 0, CAM bank 0, MBIST slices of index 0 and pool 0, update front end, batch buffer slice, register core, table control
   * - 1
     - lookup port 1, CAM bank 1, MBIST slices of index 1 and pool 1, update engine
   * - 2
     - lookup port 2, CAM bank 2, MBIST slices of index 2 and pool 2, allocator, free-list and retire-list slices
   * - 3
     - lookup port 3, CAM bank 3, MBIST slices of index 3 and pool 3, MBIST controller
   * - 0, own root
     - register front end

In ``func`` the four group trees are balanced to one latency, because functional paths cross groups and the registers on the north and west port paths must clock within 50 ps (5% of the period) of their mean. Each macro's clock gate (one for each clock pin of the register file, 12 in all) is an ICGx4 placed at the macro, and the tree builder takes its CLK pin as a sink of its group's register tree and balances that pin with the flops. The macro therefore clocks one gate delay after the flops around it. Hanging the gates on the tree after it was built clocked the macros 140 to 210 ps late, because the ungated branches lie far from the north edge (run record *First pass to GDS and the full sign-off*). Run B's trees have an insertion delay of about 724 ps from the ``clk_core`` pin to the latest sinks, and the skews between gates and registers scale with it.

Clock tree design
~~~~~~~~~~~~~~~~~

The trees are built by the flow's tree builder from the root muxes down and then adjusted by script. The targets are the specification's: a clock slew of at most 60 ps at TT on every clock pin, and the port registers of ``clk_core`` within 50 ps of the clock's mean arrival at every corner. That mean is taken over every register of the clock (clock gates and macros left out), midway between the early and the late arrival, and it is the point that the port budgets count from (``at_mean_arrival`` in the SDC).

.. list-table::
   :header-rows: 1

   * - Item
     - Setting
     - Reason
   * - Buffers
     - BUFx12, BUFx8 and BUFx4 (LVT)
     - LVT is named first, so the tree is LVT
   * - Leaf clusters
     - at most 24 sinks within 20 um
     - keeps each leaf buffer beside its sinks, with fewer buffers than clusters of 16 at the same worst slew
   * - Clock wires
     - estimated on M5, routed on M4 to M7
     - the estimate then matches the routed wire (M5 has 19 ohm/um against the platform's 51)
   * - Root muxes and gates
     - each mux one AO22x2, each root gate and its tied-high copies ICGx4, all fixed before the build
     - each mux and gate drive a whole group tree, and the trunk is laid to them after the build
   * - Memory gates
     - ICGx4, placed 3 um outside the macro beside its clock pin
     - the gated net is then a few microns long, and an ICGx1 there gave 0.76 ns of slew. The Liberty has no gate above ICGx5, and the ICGx4 gates met the clock slew limit at sign-off on run E
   * - Leaf slew
     - any clock pin above 55 ps at SS after the build has its tree buffer moved to the centre of its sinks when all of them are slow, or else its far sinks split onto a BUFx8 at their centre, up to three passes, and the ECO upsizes the buffer that drives any clock pin still above it
     - a slew set by a long leaf wire is about the same at every corner, so the SS figure bounds the TT one
   * - Group balance
     - the mean arrival at the port registers of each group root is measured at SS after the build, and a BUFx8 is added at each early root until it is within 10 ps of the latest
     - the builder balances one root at a time, and run B's groups differed by 84 ps at SS
   * - Port registers
     - after the group balance, the builder's delay buffers above port registers more than 12.5 ps after the mean of every register are taken out and port registers more than 12.5 ps early get a BUFx8 ahead of their leaf, as in the ECO's first session
     - the spread inside a group (free registers against gated ones, split leaves) reached 100 ps on run E's tree, and below the root gates the builder left port registers up to 58.4 ps after the mean
   * - Port registers on extracted wires
     - the ECO's first session measures every register's latency at SS on the extracted wires as sign-off does, removes the builder's delay buffers and the two balance steps' buffers above port registers more than 12.5 ps after the clock's mean (the buffer nearest them first, one a branch each pass, none that moves the mean by 1 ps or more, and none that leaves a register below it 75 ps early), then delays port registers more than 12.5 ps early by a BUFx8 ahead of their leaf
     - the two steps above balance the port registers against their own mean on estimated wires, and on run E's routed trees that left them 0 to 208 ps after the clock's mean; the port registers on the gated trees have no delay buffer above them, so the mean is held where it is
   * - Shift balance
     - the register root is matched to group 0's root in shift, in the shift session after the tree
     - both take ``shift_clk0`` in shift, and run B clocked the register tree 150 ps early, which failed hold by 97 ps on 329 paths into the register core

The builder balances the registers on a group root against its gates (the unit gates and the memory gates), which sit one gate and a subtree deeper, so the ungated registers get a chain of delay buffers. This sets the insertion delay at about 700 ps at SS (estimate after the tree, run C). Every picosecond of it that two registers do not share costs 5% OCV, so the group balance adds buffers only at the roots, where every register of the group shares them. The scripts are ``flow/root_place.tcl``, ``flow/cts_before.tcl``, ``flow/clock_trunk.tcl``, ``flow/clock_slew.tcl``, ``flow/clock_balance.tcl``, ``flow/cts_after.tcl`` and ``flow/shift_hold.tcl``, and they find the roots, gates and port registers by query.

The ``clk_reg`` and ``clk_core`` crossing is a four-phase request and acknowledge with two-flop synchronizers (``cunner_sync``) and held address, data and read data. It is bounded by ``set_max_delay`` of 1.0 ns with no hold check.

Root gates and the clock trunk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each group root is one cell row: the mux ``g_root[j].u_root_mux``, the root gate ``g_root[j].u_root_gate``, its tied-high copies ``g_root[j].u_always_gate`` and ``g_root[j].u_always_branch_gate``, the registers of ``g_root[j].u_root_enable`` and the cell that drives the gate's enable. The row is placed at the centroid of the group's flops, held to the width of port channel j and to the band below the table row's halo. Its mux and gates are fixed (FIRM) before the trees are built, and the select inverter and the enable's cells are left to legalization, since repair may resize them. Synthesis maps the four muxes onto one AND that groups 1 to 3 have in common and a different cell for group 0, so ``flow/root_place.tcl`` rebuilds each mux as one AO22x2 with a select inverter of its own, and every root then has the same cell on its ``clk_core`` arc. The script runs twice. Before the first global placement it places each row in the middle of its channel mouth, so that the placer puts the enable logic around it. After scan insertion it moves each row to the group's centroid, held as above. The root and tied-high gates are ICGx4. Every pin stays where release 1.2 has it, the ``clk_core`` and shift clock pins on the south edge at about 152 um, because the floorplan places the pins from ``flow/pins_frozen.tcl`` (written by ``make flow-frozen-pins`` from release 1.2's final database) and the pin placer is not run.

Scan balancing moves flops of the shared units between groups and keeps every gate enable that synthesis gave them. A moved flop works for its own group, so it must clock exactly when its own root gate is open, and shift with the receiving group's shift clock. ``flow/scan_insert.tcl`` therefore copies the donor's root gate, with the same enable and test enable, onto the receiving group's mux as ``scan_balance_root_gate_D_R`` (donor D, receiver R), and hangs below it the moved flops and the copies of their branch gates. Only flops below their group's root gate, through at most one branch gate, are moved, so the always-on registers stay on their own tied-high copies, and the script stops if a move changes a flop's gate enables. ``flow/root_place.tcl`` puts each root gate copy in the receiving root row, fixed beside the receiving root gate, so that both clock at the same point of the trunk and the copy's enable crosses from the donor's enable logic. The enable checks time the copies' enables with the root gates'. A copy's enable comes from the donor's row, so the moves are planned to keep it short: the group with the largest surplus (group 1, the update engine) gives to the short groups, nearest first, and any other group over its target gives its surplus to its neighbour on the way, which passes as many of its own flops on. Group 0's 13 flops therefore go to group 1, and group 1 gives 324 to group 2 and 639 to group 3. Through the first global placement the enable cells stay fixed in the root row with the gates, so that the placer builds each enable's logic cone around them; they are freed once the row has moved to its flops' centroid. On the receiving root gate, as first planned, a moved flop stopped whenever the receiving group idled while its own group worked (design review row 30). The tree builder takes each branch copy as a sink at a leaf of the tree below its root gate copy, and an ICGx1 there clocked its registers 136 ps after the mean, so ``flow/cts_before.tcl`` makes the branch copies ICGx4. The floorplan and scan check compares every flop's gate enables in the placed database with those of the floorplan database, before scan insertion. The branches below the tied-high root gate copies clock at idle, so after the trees their buffers are downsized, leaves first, to the smallest kind that keeps the clock slew limit, the delay buffers ahead of the copies are made BUFx2, and the port register centring adds BUFx4 cells; the balancing and centring that follow restore the latencies.

The tree builder builds the trees from the mux outputs. Its own buffers between the ``clk_core`` pin and the muxes are then taken out by ``flow/clock_trunk.tcl``, and one trunk is laid in their place, every buffer fixed where it is put:

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Buffer
     - Place
     - Drives
   * - ``clock_trunk_pin``
     - at the ``clk_core`` pin
     - the delay chain, then the feed
   * - ``clock_trunk_delay_N``
     - stacked in the rows above the pin buffer
     - the next delay buffer, the last one the feed
   * - ``clock_trunk_feed_N``
     - on the run up from the pin and across to the split, at most 60 um apart (BUFx12)
     - the next feed buffer or the split
   * - ``clock_trunk_split``
     - midway between the two arm buffers
     - the west and east arms
   * - ``clock_trunk_west``, ``clock_trunk_east``
     - midway between the muxes of groups 0 and 1, and of groups 2 and 3
     - two muxes each

Each split and arm buffer stands midway between the two loads that it drives, so the arms are equal wires and the four muxes see ``clk_core`` within a picosecond or two of each other. The groups are then matched below the muxes by the group balance, the port registers are centred on the mean, and the delay chain is set last. Its length, the kind of its last buffer and the kind of the pin buffer are chosen to bring the mean arrival of every register at SS nearest the target, so the delay that the trees below the muxes do not take is carried by every register alike.

The target is release 1.2's mean, 653.3 ps at SS, measured on its final database and parasitics by the method of the port budgets. The flow's wires are estimates, and on release 1.1's routed database they read the clock's mean 720.2 ps against 639.4 ps on its extracted wires, a ratio of 1.1264. The chain is therefore set to 653.3 x 1.1264 = 735.9 ps on the estimate. The ratio is one database's, so you must trim the chain again once the trunk is routed and extracted.

The root gates clock at about 380 ps in the plan, which is what gives their enables room. Before the trees, ``make enable-timing-place`` times every enable into a root gate's ENA pin with ideal clocks: each register at the early and late latency that release 1.2 gave it, and each gate 273.3 ps (653.3 - 380) ahead of the register mean, taken as 5% early and late. At the fast corner that gap is scaled by release 1.2's means, and in shift mode each gate keeps the same gap below its shift clock's mean. After the trees ``make enable-timing-cts`` times the same pins on the built trees (``ENABLE_CTS_STAGE=5_1_grt`` after the global route). Both print every gate's worst setup and hold into ENA, fail with status 1 on a negative slack and with status 2 when a gate or its paths are missing. Release 1.2's latencies are committed in ``flow/enable_reference``, one table a mode and corner, which ``make flow-enable-reference`` writes from ``ENABLE_REFERENCE`` (release 1.2's ``6_final.odb``, with its ``6_final.spef`` beside it) and heads with that database's MD5; ``make enable-reference`` unpacks them into the build. ``make enable-timing-case`` must see each case in ``tests/cases/enable`` fail.

``make clock-report`` gives the figures of a stage (``CLOCK_STAGE``, or ``CLOCK_DATABASE`` with ``CLOCK_SPEF`` for a routed one) at SS, TT and FF, one corner a session: the clock buffers in the trunk and below the muxes, each root against its flops' centroid, the worst slack, the mean and the port register spread, the arrivals at the muxes and gates, and the worst clock pin slew. The global route stage prints the mean, the spread and the root arrivals on its own wires.

Root gate enables
~~~~~~~~~~~~~~~~~

Each root gate's enable comes from ``g_root[j].u_root_enable`` (``cunner_root_enable``), which sits in the gate's cell row and is clocked on the group's always-on branch. The enable is the OR of the gate's direct terms, one register that holds the OR of its other terms from the previous cycle, a copy of the internal core reset, and a hold-off counter that keeps the gate open for 16 cycles after its last term falls, so that a 7-in-8 issue pattern does not toggle it. Every term is a ``clk_core`` register or is built only from such registers, and none comes from a port, for the reasons given under Wake-up. In the table, t is the edge at which a term rises, and a gate opens for the edge after the cycle in which its enable is high.

.. list-table::
   :header-rows: 1
   :widths: 20 28 9 11 32

   * - Term
     - Registers
     - Direct to gate
     - Through the register to gate
     - First edge at which a group acts on it (the term rises at t)
   * - Lookup arrives at port k
     - stage-0 ``input_valid`` (always-on)
     - k
     - none
     - t+1 in group k (stage 1, index read, CAM ``pending``)
   * - Engine request arrives at port k
     - stage-0 ``request_seen`` (always-on)
     - k
     - none
     - t+1 in group k (queue push)
   * - Engine access held in port k
     - engine stages 1 to 3, queue counts
     - none
     - k
     - t+1 in group k
   * - Lookup in flight in port k
     - stages 1 to 8, the result register included
     - none
     - k
     - t+1 in group k
   * - ECC event ahead in port k (k = 1 to 3)
     - stage-7 corrected and error flags
     - none
     - 0
     - t+2 in group 0 (the register core's ECC counters)
   * - Update beat arrives
     - the front end's ``input_valid`` (always-on)
     - 0
     - 1, 2, 3
     - t+1 in group 0; t+2 in group 1 (a reject's status, ``batch_known``), and in groups 2 and 3 at the earliest (CAM insert)
   * - Register access
     - the request synchronizer's output (always-on)
     - 0
     - none
     - t+1 in group 0 (control registers, acknowledge), table control at t+2
   * - Reset
     - a copy of the internal core reset beside each gate
     - every gate
     - none
     - t+1 in every group
   * - Injection armed
     - ``inject_arm`` not 0
     - none
     - 0
     - group 0 only (the register core's branch gate stays open while armed)
   * - Open batch
     - ``batch_count`` not 0
     - none
     - 0, 1, 2, 3
     - t+1 in group 0 and, through the update beat term, t+2 in groups 1 to 3
   * - Commit
     - the front end's ``commit_request``
     - none
     - 0, 1, 2, 3
     - one edge after ``commit_pulse`` in every group (CAM clear, drain start)
   * - Command in the engine
     - the engine's fetch, window, stage, write, order, retire, release and request state
     - none
     - 0, 1, 2
     - t+1 in group 1, t+10 or later in group 2 (pop, retire), t+11 or later in group 0 (status)
   * - Init sweep
     - ``sweep_active``
     - none
     - 0, 1
     - t+1 in group 1, and one edge after it falls in group 0 (table control, ``init_done``)
   * - Drain
     - ``drain_busy``
     - none
     - 0, 2
     - t+1 in group 2, t+15 or later in group 0 (lost counter)
   * - Free-list and retire-list work
     - the allocator's hold, read, record, pick, inject and loss state
     - none
     - 0, 2
     - t+1 in group 2, t+2 in group 0 (lost counter)
   * - MBIST busy
     - table control's ``mbist_busy``
     - none
     - 0, 1, 2, 3
     - t+1 in group 0, t+16 in group 3 (controller), t+17 in every group (slices)
   * - Hold-off
     - a 5-bit counter beside each gate
     - every gate
     - none
     - keeps the gate open for 16 edges after the last term falls

Only the always-on registers that first see an event are direct terms: stage 0 of the group's port (a lookup or an engine request), and for group 0 the update front end's input register and the register core's request synchronizer. The update term is the input register's valid alone. The ready register stays on the always-on branch because it must fall on the edge that takes a commit, and it feeds no enable, since it is high whenever an enabled slice is idle and low whenever the slice is disabled, so either polarity would hold the gates open in one of the two idle states.

Every other term is the state of work already under way, and it reaches the gate through the register beside it. That state was set at an edge at which the gate was open, because a register of the group changed there, and the term that opened the gate for that edge reloaded the hold-off, so the gate stays open for the one edge that the register costs. A term from another group reaches a gate only where that group first acts on it two edges or more after it rises, as the table shows. A first version had the busy terms of a gate's own group as direct terms. Timed at placement with release 1.2's latencies, the wide ORs of the engine's command state, the allocator's list work and the injection arm left gates 1, 2 and 0 short by 144.8, 94.9 and 0.5 ps at SS (record *Root gates and the clock trunk*). With only the stage-0, input and synchronizer registers direct, the worst enable is +140.3 ps at placement and +74.5 ps after the trees with wires estimated from placement, at SS (gate 0, from the request synchronizer).

Three terms go beyond the obvious ones. The register core counts the ECC flags of every port's result register, so ports 1 to 3 reach gate 0 (ECC event ahead). The engine takes a reject two edges after the beat, and the front end drops the reject in that cycle, so the update beat term reaches gate 1 as well. The register core's branch gate stays open while an injection is armed, so the arm keeps gate 0 open too.

A few registers must see every edge: stage 0 of each port (``input_valid``, ``input_force``, ``input_offset`` and ``request_seen``), the update front end's input and ready registers, the core reset synchronizer, the register core's request synchronizer, and each gate's enable logic. They are clocked through ``g_root[j].u_always_gate``, a copy of the root gate, and then a copy of their own branch gate (``u_always_gate`` in the unit, or ``g_root[j].u_always_branch_gate`` at the top), both with their enables tied high. The tree builder therefore reaches them through the same two gate cells as the gated registers and needs no delay chain to match them.

Every other register that sat on a root up to release 1.2 is now below its root gate: table control, the register core's acknowledge, the CAM's ``pending`` flags, its entry count and its search key copies. Each changes only under a term of its gate, except the key copies, which load ``lookup_offset`` at the edge at which the lookup arrives, before the arrival term has opened the gate. A key loaded while gate k is closed is stale. That is safe because the CAM holds entries only while a batch is open, the open batch term keeps every gate open, and a stale key matches nothing in an empty CAM.

The RTL checks each gate at every always-on edge at which it is closed, outside shift, with immediate assertions in ``cunner_ilm.sv`` that run in every bench run:

* the CAM is empty and no insert is due;
* no lookup is in stages 1 to 8 of the group's port;
* every branch gate and memory gate enable of the group is low;
* each register below the root gate without a branch gate of its own keeps its value (``pending``, ``core_acknowledge``, the entry count and table control).

Three faults in ``tests/faults`` each remove one direct term (port 1's lookup arrival, the reset copy, the register request), and signoff ``faults`` requires the locked bench to fail on each.

Release 2.0 budgets
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - Item
     - Release 1.1 (run I)
     - Release 2.0
   * - Idle standard-cell power, slice enabled or disabled
     - 12.68% of full load
     - at most 5%
   * - Full-load standard-cell power (``make idle-power``, TT)
     - 17.66 mW
     - at most 17.66 mW
   * - signoff ``power_mw`` (workload)
     - 38.19 mW
     - at most 38.19 mW
   * - Mean ``clk_core`` arrival at SS
     - 653.3 ps
     - within 10 ps of release 1.2's
   * - Port registers from the mean at SS
     - 48.7 ps
     - at most 35 ps at every corner
   * - Worst setup (``func``, SS) and hold (FF, both modes)
     - +22.8 and +7.36 ps
     - at least +20 and +5 ps
   * - Spares free at release
     - 1,077 of 1,078
     - every spare

The idle estimate is the always-on branch (about 150 registers and about 30 spine buffers from the band to the port channels and the west edge, about 0.45 mW), the trunk with four muxes and four gates (about 0.1 mW) and 0.12 mW of leakage, about 0.7 mW or 4% of full load. The gates, copies, ORs and counters were estimated at about 60 cells. Synthesis counts about 183 more than release 1.2's RTL, of which the enable logic maps to about 26 cells a gate, most of them the hold-off counter and its flops.

Memory clock gates
~~~~~~~~~~~~~~~~~~

A macro is clocked only in a cycle in which it is accessed. The wrapper's gate takes as its enable the net that drives the macro's chip enable, ``chip_enable && !scan_mode``, where ``chip_enable`` is the output of the macro's MBIST slice. A functional read or write and every March operation therefore open the gate, and nothing else does. The gate's test enable stays tied low, so in shift mode the gate is closed by ``scan_mode`` and the macro clock stays low. The chip enable pin stays connected, so the macro's own setup check and its model do not change.

The register file gets one gate for each clock pin. The ``rclk`` gate is enabled by ``read_enable && !scan_mode`` and the ``wclk`` gate by ``write_enable && !scan_mode``. The Liberty charges every rising edge at each pin, and the engine's reads and the front end's writes fall in different cycles, so a shared gate would charge both pins for every access. Both gates are ICGx4 cells placed together at the macro as sinks of the group 0 tree. A skew of a few ps between the two pins cannot change a result, because the engine reads a slot at least one edge after the edge that writes it (its copy of ``batch_count`` is one edge late) and March performs one operation a cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Macro clock
     - Functional enable
     - Launched by
   * - Index copy p
     - ``input_read || index_issue``
     - Port p: stage 0 ``input_valid`` and ``input_force`` (root), index queue count, read pointer and pool-before counts (branch gate)
   * - Pool copy p
     - ``stage3_pool_read || pool_issue``
     - Port p: ``stage3_pool_read`` and ``pool_count`` (branch gate)
   * - Free list
     - ``free_flush || free_read``
     - Allocator: ``drain_record_valid``, ``drain_record_lost``, ``gather_fill``, both free-list pointers, ``free_read_pending``, ``read_left``
   * - Retire list
     - ``hold_valid || drain_read``
     - Allocator: ``hold_valid``, ``drain_busy``, ``drain_wait``, ``retire_read_pointer``, ``retire_mark``
   * - Register file ``wclk``
     - ``buffer_write``
     - Update front end: ``accept_valid``
   * - Register file ``rclk``
     - ``buffer_read`` (the engine's fetch)
     - Update engine: ``sweep_active``, ``commit_pulse``, ``fetch_pending``, ``fetch_slot``, ``batch_known``, ``window_count``

While MBIST holds a macro, its enable is the slice's ``operation_valid`` register (with the operation's write flag for the two register file pins). Every enable is a register term behind one or two gate levels, the slice's multiplexer and the AND with ``scan_mode``. ``scan_mode`` is the only input of the block that reaches a gate enable. It is static in each mode and set by case analysis, so a timing report of paths from the inputs to the ``ENA`` pins, with ``scan_mode`` held, must stay empty. Each access already falls in a cycle in which the owning unit's gate is open, because the same registers are terms of that gate's enable.

The enable is now checked at the gate's latch instead of at the chip enable pin. The gate's CLK pin is balanced with the flops, and the table keeps one ICGx4 delay (40 ps) as a margin for a gate that the tree builder leaves ahead of the registers that launch the enable, until the early STA reports the ``ENA`` slack of every gate. The setup and delay below are the platform Liberty's for ICGx4 at SS.

============================================================= =========
Memory gate enable at 1.0 GHz                                 ps
============================================================= =========
Period                                                        1000
Setup uncertainty                                             -30
ICGx4 enable setup at SS                                      -55
5% late derate on the data path                               -45
5% on the uncommon clock path and residual skew (estimate)    -45
Gate clocked ahead of the launching registers                 -40
Left for clock-to-output, logic and wire                      785
============================================================= =========

This is 80 ps less than the chip enable has today. The macro pin sees its edge one gate delay after the gate's CLK, and the table allows for one more gate delay between the gate and the launching registers. The longest enable is a pool copy's, which travels about 120 um up the channel with the pointer (260 ps, the need of lookup stage 4). The index copy's enable starts at stage 0 beside the macro's control pins. Hold at the gate is no harder than the hold at the chip enable pin today.

The macro model acts only on a rising clock edge. While the gate is closed the array and ``rd_out`` keep their values, so read data stays that of the macro's last read until its next read, as in a cycle with the chip enable low today. Every consumer samples read data only under the flag of its own read: lookup stages 2 and 5, the engine's read response, the allocator's pick and drain registers, and the slice's compare one cycle after its read. The platform's Verilog model, which returns X at an edge with the chip enable low, no longer gets such an edge in ``func``.

Unit clock gates
~~~~~~~~~~~~~~~~

Every unit except table control already has a branch gate whose enable is built from registers. A unit therefore stops one cycle after its last work, and idle power is set by what stays on the roots. In run B's synthesized netlist (RTL of commit 1572ac2), 572 of the 6,677 flops sit on a root. More than half of them are in the register core, whose 17 counters are clocked at 1 GHz. The change moves the register core and the allocator behind their gates, which leaves 204 flops (3.1%) on the roots.

.. list-table::
   :header-rows: 1
   :widths: 16 32 10 26 16

   * - Unit
     - On the root today
     - Gated today
     - Idle when
     - Root flops planned
   * - Lookup port p (x4)
     - 14: ``input_valid``, ``input_force``, ``input_offset``, ``request_seen``
     - 436
     - No lookup in stages 0 to 8, no engine request seen, both queues empty
     - 14
   * - CAM bank k (x4)
     - none
     - 512
     - No insert, release, flag set or clear in the bank
     - none
   * - CAM search registers, each root
     - 12: the port's key copy and ``pending``
     - none
     - Never, they belong to stages 0 and 1
     - 12
   * - Update front end
     - 66: ``ready_register``, ``input_valid``, ``input_command``
     - 167
     - Input, skid and check registers empty, no commit waiting, no reject held
     - 66
   * - Update engine
     - none
     - 1,610
     - No command to fetch, window, write buffer and order list empty, no reject, commit or status waiting, sweep over
     - none
   * - Allocator
     - 70: pick and output registers (30), the four counts and the lost flags (40)
     - 234
     - Pick and output registers full or no record left, no retire, drain or free-list read, no lost record
     - none
   * - Table control
     - 13: state, timer and its six outputs
     - none
     - State ``IDLE``
     - 13
   * - MBIST controller
     - none
     - 20
     - Outside a test
     - none
   * - MBIST slices (11)
     - none
     - 14 to 18 each
     - Outside a test with no compare due
     - none
   * - Register front end (``clk_reg``)
     - 5: acknowledge synchronizer, ``request_input``, ``core_request``, ``reg_acknowledge``
     - 57
     - No access being accepted or captured
     - 5
   * - Register core
     - 301: request synchronizer (2), ``core_acknowledge``, ``mbist_start``, ECC arm (11), 17 counters (272), sweep tracking (2), MBIST status (12)
     - 37
     - No access, counted event, armed injection, or MBIST or sweep status change
     - 3
   * - Reset synchronizers
     - 10 core, 3 register
     - none
     - Never
     - 13

Table control keeps its 13 flops on the root, because a gate and its enable would cost about as many cells as they stop.

The register core keeps only the request synchronizer and ``core_acknowledge`` on the root. Its gate's enable becomes the OR of the terms below, each a ``clk_core`` register or a term built only from such registers.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Enable term
     - Registers it serves
   * - ``rst``
     - Every register, one edge under reset
   * - ``perform``
     - Control, label base, ECC arm, counter clears and the read holding register, as today
   * - ``mbist_start``
     - Clearing the start pulse and the MBIST status
   * - ``inject_arm != 0``
     - Clearing an armed injection when a port or the allocator reports it done
   * - ``lost_event``, ``corrected_event``, ``uncorrectable_event``, ``status_valid``
     - Counter increments. Every status opens the gate, and the code is decoded only on the D side
   * - ``mbist_done``, ``table_reset``, ``sweep_busy``, ``sweep_seen && !init_done``
     - MBIST result, ``INIT_DONE`` and its tracking

The 17 counters count exactly these events: lost records (``lost_event``), corrected and uncorrectable lookups of each port (``corrected_event`` and ``uncorrectable_event``, four each) and the statuses of codes 2 to 9 (``status_valid`` with the code). ``MBIST_STATUS.REFUSED`` needs no term. It is held by table control, which stays on the root, and the read multiplexer takes it from there on every read, so a refusal raised while the register core's gate is closed is never lost.

The ports' event flags come from their output registers at the north edge, about 400 um from the register core in the west band, so they are the longest new enable terms (about 380 ps, estimate). They enter the enable directly. If the early STA shows negative ``ENA`` slack on this gate, the register core registers the ten flags and the status code once on the root first, which adds 14 root flops, and a count then lands one cycle later, which the interface allows.

The allocator's pick, output and count registers move behind its gate, with five terms added to its enable:

* ``lost_event`` and ``lost_pending != 0``, to clear the lost-record flags.
* ``pick_valid && !out_valid``, for the move from the pick to the output register.
* ``decide_ready``, a new engine output that is high while the window head has its read. It is built from engine registers and is true whenever ``pop`` can be. The engine's ``pop`` itself must not be used. It is a decision over the valid count, the head's word and ``pop_valid``, which is too deep for a gate enable.
* ``pick_new``, a new register that is set for one cycle after the pick register loads. An uncorrectable record is dropped in exactly that cycle. It replaces a flag holding the record's uncorrectable bit, which would need a second decoder at the pick register's input.

``commit`` is already a term, so ``retire_mark`` and the counts load at the commit edge. The register core and the allocator together leave 3 flops on the roots, and the planned total stays at 204. Synthesis of the gated RTL (``make synth`` at commit 45a6f44) puts 204 of its 6,678 flops on the roots, behind 37 ICG cells.

Wake-up
~~~~~~~

The first stage that samples a port stays on the root, and the unit's gate opens on that stage's registered state. A lookup sampled at edge t sets ``input_valid``, which opens the port's gate and, through ``input_read``, the index copy's gate before edge t + 1. The index read, the CAM's ``pending`` register and every later stage then run at their usual edges, and the result leaves at t + 8. A command transferred at edge t sets the front end's ``input_valid``, which opens its gate for the check at edge t + 1. ``accept_valid`` then opens the CAM bank's gate and the register file's ``wclk`` gate for edge t + 2, and the new ``batch_count`` opens the engine's gate for edge t + 2, which is when an engine on a free clock would take it. Neither path loses a cycle.

The lookup port's ``request_seen`` is the only wake-up that costs a cycle. An engine request to a port whose gate is closed sees ``index_request_ready`` low for one cycle, because ready is formed from the gate's own enable and a push into a closed gate would be lost. An engine read or write that has left a port's queue keeps the gate open through the stage flags of the engine access (stages 1 to 3).

The cost can reach 8 cycles when a lookup burst follows the wake-up. Port p is idle with its gate closed, an engine request arrives at edge e, and lookups are sampled at edges e + 1 to e + 7, which is legal at 7 in 8. The push then lands at e + 1 and the write takes macro edge e + 9, where a free-running port would have taken edge e + 1. The throughput bound counts this case with 8 cycles for every wait (*Update engine throughput*). At 1 lookup in 8 a lookup is always in stages 0 to 8, so the port gates never close and ``+test=workload`` does not meet this case. ``+test=gating`` drives it with the burst starting 0 to 8 cycles after the command.

In run B a branch gate sits high in its group's tree, so its enable has much less time than a register. Run B's clock tree report gives the skew from a late register to a port's gate:

::

    723.87 source latency u_core_reset_sync.g_copy[3].u_reset/CLK ^
   -344.69 target latency g_port[3].u_lookup_port.u_clock_gate.u_icg/CLK ^
    378.86 setup skew

The branch-gate enable is budgeted with the same rows as the memory gates, the skew taking the place of the gate's lead.

============================================================= =========
Branch gate enable at 1.0 GHz                                 ps
============================================================= =========
Period                                                        1000
Skew from the latest launching register to the gate (run B)   -379
Setup uncertainty                                             -30
ICGx4 enable setup at SS                                      -55
5% late derate on the data path                               -45
5% on the uncommon clock path (long at this skew)             -45
Left for clock-to-output, logic and wire                      446
============================================================= =========

The 379 ps is one pin pair, and every gate sees its own skew. Branch gates must therefore be placed at the unit they feed, deeper in the tree than in run B, which shortens both the skew and the enable wires. The flow does not set this placement yet. The early STA must report the ``ENA`` slack of every gate.

A ``lookup_valid`` reaches its pin 450 ps after the mean clock at the port registers, which are among the latest sinks. With about 100 ps of input buffer and wire and 60 ps of OR in front of the gate, it would arrive about 160 ps late, and ``update_valid`` (550 ps) about 260 ps late. No port input may therefore enter a gate enable, and no unit is woken by one. This already holds for every gate in the RTL. ``scan_mode`` is the one exception, as under Memory clock gates.

The longest enable terms are the CAM banks' and the register core's:

* A port's ``index_write_done`` with its mark depends on the port's stage 0 and queue head and travels up to 290 um to the CAM. It needs about 434 ps (estimate: clock-to-output 50, stage-0 and queue-head logic 90, wire 174, two ORs 120), which leaves about 12 ps with the bank's gate at the CAM. Run B's reports have not been read for these enables. If the early STA shows negative slack, a bank's enable takes a registered superset instead, a marked write at the head of any port's index queue, which is never high at idle.
* The register core's event terms from the north output registers need about 380 ps (estimate: 50 clock-to-output, 240 for 400 um, 90 for the wide OR), which leaves about 65 ps. The fallback is given under Unit clock gates.

Cases for gating
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Behaviour
   * - Lookup or command in the cycle after a long idle period
     - As under Wake-up. The stage-0 and input registers are on the root, and every gate opens on their registered state.
   * - Gate enable from a late port input
     - Not allowed, as derived under Wake-up.
   * - MBIST with lookups running
     - Forced-miss lookups pass through the ports with their gates open and return at latency 8. Each memory gate follows its slice's ``operation_valid``, so every March operation clocks its macro. The three smaller macros are not clocked for addresses past their depth. The slice compares one cycle after its read, and the stopped clock holds the data for it.
   * - Shift
     - ``scan_enable`` opens every branch gate through ``test_enable``. The memory gates keep ``test_enable`` low, ``scan_mode`` closes them and holds the chip enables off. The shift constraints hold ``scan_mode`` at 1, so no clock passes a memory gate in shift, as today. The flops that move behind gates change the group sizes, which scan insertion balances again to within 16 flops.
   * - ``rst_core_n`` alone
     - ``rst`` is a term of every unit gate, so one edge under reset clears every unit. ``table_reset`` must be a term of every unit that clears on it (front end, engine, allocator and the register core). The memory gates need no reset term. The init sweep starts because ``sweep_active`` resets to 1, on ``rst`` and on ``table_reset``, and the engine's gate is open under both. The read holding register keeps its value, because it loads only on a read performed outside reset, and ``core_acknowledge`` stays on the root, so the crossing behaves as under Resets.
   * - ``rst_reg_n`` alone
     - Only the register front end is reset, and its gate opens on the internal reset of the ``clk_reg`` domain. ``core_acknowledge`` falls on the root when the synchronized request falls, and the register core's gate takes no part.
   * - Register crossing
     - The held address, data and write flag from ``clk_reg`` may only reach D pins. A gate enable uses the crossing only through ``perform``, which comes from the synchronizer's output. The crossing's ``set_max_delay`` ignores clock latency, so it does not bound a path to a gate that is clocked 380 ps ahead of the registers.
   * - Capture (``scan_mode`` 1, ``scan_enable`` 0)
     - Not a mode of the block. The roots select the shift clocks, the branch gates follow their functional enables and the memory gates stay closed. No constraint covers it, and the test controller must not pulse a shift clock in this state, because only ``func`` and ``shift`` are timed.
   * - Register file pins after a commit
     - ``commit_pulse`` and ``sweep_active`` appear in the ``rclk`` row only because they block the fetch. The engine reads slot s only once its copy of ``batch_count``, taken one edge after the front end's, covers s, so a read always falls at least one edge after the write of its slot, also in the batch after a commit.

Bench checks for gating
~~~~~~~~~~~~~~~~~~~~~~~

Each macro model asserts that its clock rises only with its chip enable high (for the register file, each clock pin with its own enable). The model sees only its own pins, so the assertion holds in every bench run on the RTL and on the netlists, and it stops a run at the first edge without an access. The reverse case, an access whose edge is missing, cannot be seen at the macro pins without a reference clock. A bench monitor bound to the models could take one, but signoff does not let the bench reach inside the design, so a missed access is caught at the ports: lookups read labels whose entries differ, commands are checked by their status and later lookups, and March C- sets a fail bit. Whether a macro is clocked in an idle window is not visible at the ports either, and is measured by ``make idle-power`` as macro power.

The run ``+test=gating`` takes a gate as closed after 100 cycles without work, which the bench cannot observe, and covers the following:

* Lookups on every port after idle gaps of 0 to 20 cycles and of 1,000 cycles, on labels whose entries differ, so that a skipped read shows as the previous entry. Every result is checked at latency 8 (``FIGURE lookup_latency``).
* Single commands after the same gaps, each with its status, and a commit whose drain moves records through the retire and free lists.
* MBIST with lookups on all four ports, with no fail bit, so that no March operation was lost at a closed gate.
* A core reset alone while the units are stopped and during MBIST, and a register reset alone during a register read.
* The idle window of ``+test=idle``, with no output change for 16,000 cycles.
* Resets at their minimum length (core, register, both) from a used state with every gate closed, each followed by a lookup, a register access and a command in the first cycle that accepts them.
* An MBIST start refused while the register core is idle, with ``MBIST_STATUS.REFUSED`` read afterwards.
* Two commands with one label on consecutive beats into a closed front end, the second rejected as a repeat.
* A closed port meeting an engine request and a 7-in-8 burst that starts 0 to 8 cycles after the command.
* The update rate with the ports at 0 and at 1 lookup in 8 cycles, which must stay within 16 cycles a command, and the rate for batches of 1 to 5 commands at full load, which is reported.

The run replaces ``+test=idle`` in the bench's list and runs its steps first, because the bench takes at most twelve runs. The scan shift simulation on the final netlist must see no macro clock edge.

Expected power
~~~~~~~~~~~~~~

The figures below are run B's. The expected changes are estimates until ``make idle-power``, ``make func-ir`` and signoff run on a build with the gates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Run B
     - Expected
   * - Idle macro power, platform Liberty (``make idle-power``)
     - 33.70 mW
     - About 1.4 mW, the leakage of 11 macros at 0.13 mW
   * - Full-load macro power, platform Liberty
     - 33.74 mW
     - About 25.3 mW: index copies 4 x 2.82, pool copies 4 x 2.75 (7/8 + 0.1 accesses a cycle), free list 0.2, retire list 0.67, register file 0.67 (0.1 writes and 0.1 reads a cycle), plus the 1.44 mW of ``macro_mw``
   * - Idle standard-cell share
     - 16.59% (3.06 of 18.45 mW)
     - Lower, from the 368 flops that leave the roots and the 12 ICGx4 outputs, which switch every cycle today. At the same full-load power, 15% needs idle cell power at 2.77 mW
   * - signoff ``ir``, Liberty macro power
     - 3.0% VDD, 4.8% VSS
     - About 3.9% on VSS if the drop scales with the total power (53.6 to 43.7 mW), still above 3%, unless the worst VSS node sits at the register file. Unchanged if signoff charges every macro its Liberty power at the full clock rate
   * - ``make func-ir`` and ``make shift-ir``
     - 1.857% and 0.538%
     - Unchanged, because both use the required macro figures

signoff's power and IR checks take their activity from the bench run named ``workload``, whose macro clocks are now gated. Whether signoff scales a macro's Liberty power with the toggle rate of its clock pin in that activity has not been checked, and neither has the location of signoff's worst VSS node. The two IR analyses also differ by 2.6 times (4.8% against 1.857%) while their total powers differ by 1.18 times (53.6 against 45.6 mW), and that gap is not explained by the macro figures alone. The grid is not claimed to close under signoff ``ir`` until both analyses have been run at one power and compared.

The shift-mode load holds the branch gates open through their test enables. The memory gates are closed by ``scan_mode`` in shift, so each macro is charged its required shift figure of 0.05 mW, which is leakage-level power with no clock edge.

Scan
~~~~

The flops are split into the four groups by their root. Registers of the shared units are assigned one by one at scan insertion so that the groups differ by at most 16 flops. Scan is inserted after global placement by ``flow/scan_insert.tcl`` on the database, because ``scan_replace`` crashes on ASAP7. It swaps each flop for ``SDFHx1``, whose inverting QN output inverts the shift data at every flop, and stitches 16 chains ordered by placement. Chain 4k + j belongs to group k and runs from ``scan_in[4k+j]`` to ``scan_out[4k+j]``.

The following rules hold for the chains:

* No chain crosses a group, so each stitch is timed on one shift clock.
* All 16 chains are within 4 flops of each other.
* No chain ends on a synchronizer's first stage (instance names ending in ``stage1``).
* The register front end's flops form one contiguous segment of a group 0 chain, with a ``DLLx1`` lockup latch at each end. Its tree is not balanced against group 0's core tree, and stitches between them would carry 150 to 200 ps of skew.

At an estimated 6,800 flops, a group holds 1,700 and a chain 425, and one load takes 425 x 5 ns = 2.1 us. The four shift clocks are staggered by a quarter period, so the groups' shift currents peak at different times.

Resets
------

Both resets are synchronized on assertion and on release in their own domain (``cunner_reset_sync``: a two-flop ``cunner_sync``, then one more flop). The synchronized reset (``ready_kill``) drops ``update_ready`` two edges before the registers clear, so no transfer is accepted by logic that is being reset. The internal reset leaves the last flop as a registered signal and is timed to every register as an ordinary ``clk_core`` path. Every register resets synchronously except the synchronizer flops, the register read holding register, ``core_acknowledge`` and the register front end's held address, data and write flag. No ASAP7 scan flop has an asynchronous reset.

* A core reset alone discards lookups in flight, accepted commands without a status, the table and every core register. The read holding register keeps its value, and the front end withdraws its request as soon as it has captured an acknowledge. An access that the front end has seen acknowledged is therefore completed with the data read before the reset and is not performed again.
* A register reset alone clears only the front end. An access in progress when ``rst_reg_n`` falls may still be acknowledged at the first two ``clk_reg`` edges after the fall (three if the synchronizer resolves late), and is not acknowledged after that. The front end takes a new request once the core's acknowledge has fallen, so an access that the core was still performing completes first.
* A register reset drops ``core_request`` at the fourth ``clk_reg`` edge after ``rst_reg_n`` falls (the fifth if its synchronizer resolves late), unless an acknowledge is captured at the first two. The core's synchronized copy stays high for two more ``clk_core`` edges. If the core leaves its own reset in that window, it performs the access. The held address, data and write flag therefore have no reset and change only when the front end accepts a new access, so the cut access is performed once as itself or not at all.
* While the core is in reset, register requests wait.

Minimum lengths
~~~~~~~~~~~~~~~

*Cunner-ILM interface* sets 64 ns for ``rst_core_n`` and 50 ns for ``rst_reg_n``, with both clocks running. The register reset must be held until it has acted whatever the phase of ``clk_reg``, so that release never overtakes assertion in the synchronizer.

============================================================== ========
Register reset, from the fall of ``rst_reg_n``                 ns
============================================================== ========
First synchronizer stage, one edge lost to metastability       20
Second stage (``ready_kill``)                                  10
Reset flop                                                     10
First edge at which the registers take the reset               10
Required low time, as specified                                50
============================================================== ========

The core reset must last until a request whose acknowledge was already seen by the front end has been withdrawn and has reached the core, or the core would perform that access again after release. The worst case is an acknowledge raised at the last edge before the internal reset.

============================================================== ========
Core reset, from the fall of ``rst_core_n``                    ns
============================================================== ========
Internal reset acts (4 ``clk_core`` edges, one more for
metastability), acknowledge raised up to this point            5
Acknowledge through the front end's synchronizer (next
``clk_reg`` edge, one more for metastability, second stage)    30
Front end captures the data and withdraws ``core_request``     10
Withdrawn request through the core's synchronizer              3
Total after the fall                                           48
Less the earliest release after the rise (3 ``clk_core``
cycles)                                                        -3
Required low time                                              45
============================================================== ========

The specified 64 ns leaves 19 ns. The four ``clk_reg`` periods in the sum may then stretch to (64 - 5 - 3 + 3) / 4 = 14.75 ns, so the rule holds for ``clk_reg`` down to 68 MHz.

Floorplan
---------

Outline
~~~~~~~

The core is sized for 54% utilization, counting standard cells, taps and macros over the core.

========================== ===== ============= ===============
Macro                      Count Size (um)     Area (um2)
========================== ===== ============= ===============
``fakeram7_2048x39``       8     20.33 x 166.6 27,095.8
``fakeram_256x128``        1     16.72 x 84.0  1,404.5
``fakeram7_256x32``        1     8.36 x 42.0   351.1
``fakeregfile_128x64``     1     8.36 x 33.6   280.9
Total                                          29,132.3
========================== ===== ============= ===============

With about 6,500 um2 of cells after repair (estimate, about 48,000 cells), a square core at 54% would have a side of sqrt((29,132 + 6,500) / 0.54) = 256.9 um. The macros set a larger floor in both directions:

* Width: the row of eight table macros, 8 x 20.33 + 4 x 20 (channels) + 3 x 4 (gaps) = 254.6 um, plus a 2 um halo at each end, gives 258.6 um.
* Height: the row (166.6 um) and the free-list macro below it (84 um), each with 2 um halos on both sides, gives 258.6 um.

The core is therefore 259.2 x 259.2 um (960 rows of 0.27 um, 4,800 sites of 0.054 um), or 67,185 um2. At the estimate that is 53.0% utilization, and 54% is reached at 7,147 um2 of cells. The cell area grows with scan, the clock tree and repair, so the outline is kept unless the measured area passes 7,147 um2, in which case the side becomes sqrt((29,132 + A) / 0.54). The outline joins the limits at RTL freeze.

Macro row and channels
~~~~~~~~~~~~~~~~~~~~~~

The eight table macros stand in one row along the north edge in four pairs. Pair k has port k's index copy mirrored (MY, pins east) and its pool copy unmirrored (R0, pins west), facing each other across a 20 um channel that holds port k's pipeline. Pairs stand back to back with a 4 um gap for straps. The channel area is 20 x 166.6 = 3,332 um2, against about 340 um2 of cells for a port (2,500 cells, estimate), so it is lightly filled and leaves room for the two macros' read and write buses. Port k's input and output registers sit at the north end of channel k, by the index address pins.

Band
~~~~

The band below the row, about 88 um tall, holds the shared logic from west to east: the register block and update front end by the west pins, the batch buffer, free list and retire list macros, the engine, the CAM in the middle under channels 1 and 2, and the MBIST controller. The root clock muxes stand on the south edge. The channel mouths carry each port's engine writes and CAM results, and are the first place to watch for congestion.

Pins
~~~~

========= ====== =========================================================================
Edge      Pins   Signals
========= ====== =========================================================================
North     192    ``lookup_*`` of port k above pair k (48 a port)
West      164    ``update_*`` (83), ``reg_*`` (79), ``clk_reg``, ``rst_reg_n``, by the band
South     40     ``scan_*`` (34), ``shift_clk0`` to ``shift_clk3``, ``clk_core``, ``rst_core_n``
========= ====== =========================================================================

Every data port is registered at the edge, on the input side and on the output side, so no macro or logic cone lies on a port path. Signals route on M1 to M7.

Spare cells
-----------

Release 1.1 places spare cells through the standard-cell area, so that a late fix can be made in the metal layers alone. The spares must absorb a fix of a few tens of gates and a few registers in any unit, with wires as short as the unit's own local nets.

A cluster holds eleven cells in one row strip, 6.10 um wide (1.65 um2):

========== ============== ===== ==========================================
Role       Cell           Count Use
========== ============== ===== ==========================================
``tie``    ``TIELOx1``    1     holds every input of the cluster low
``nand``   ``NAND2x1``    1     two-input NAND
``nor``    ``NOR2x1``     1     two-input NOR
``inv0``   ``INVx2``      2     inverters (also ``inv1``)
``aoi``    ``AOI21x1``    1     AND-OR-invert
``oai``    ``OAI21x1``    1     OR-AND-invert
``xor``    ``XOR2x1``     1     exclusive OR, for a parity or compare fix
``buf``    ``BUFx8``      1     drives a long or heavily loaded net
``flop0``  ``SDFHx1``     2     registers (also ``flop1``)
========== ============== ===== ==========================================

Every cell is RVT, the flavour of 37,400 of the 55,951 logic cells in release 1.0's final netlist (run G), because a threshold voltage is set by a base layer and cannot change in a metal-only fix. Each instance is named ``spare_<cluster>_<role>``.

The clusters sit on an 18 um grid over every area that holds registers, the band and the four port channels: each grid tile that holds a register gets one cluster at the centre of its registers, and a cluster is added at the farthest register until every register lies within 20 um of a cluster. On run G's placement that gives 98 clusters, and no register is more than 17.6 um from one. A fix in any unit therefore finds at least 8 gates and 2 flops within 20 um, and about four clusters (32 gates and 8 flops) within two grid pitches. In all the spares are 1,078 cells (2.2% of the 48,637 synthesized cells), 784 gates and 196 flops, with about 161 um2 of area, or 0.24 points of utilization on the 259.2 um core. They are not synthesized, so the cell ceiling and the sizing utilization do not count them.

The spares are placed by ``flow/spare_insert.tcl`` in the flow's hook ahead of detailed placement. Scan insertion has by then stitched and checked the chains, and repair has sized the design, so the grid follows where the logic went and neither step sees a spare. Each strip is put on the free row span nearest its point, clear of taps and macro keep-outs, and placed FIRM, so that detailed placement legalizes the logic around it. The gates, the tie cells and their tie nets are dont_touch, so that repair neither sizes, buffers nor removes them. The flops are left free, because a dont_touch flop stops the tree builder (ODB-0370).

One ``TIELOx1`` drives every input of its cluster, the flops' ``D``, ``SI`` and ``SE`` included, through the net ``spare_<cluster>_low``, and every output is left open. A fix cuts a pin from the tie net and connects it to its new net, in metal only. The tie net must not carry its tie cell's name: a net and an instance of one name share an entry of the SPEF name map, so the parasitics reader takes the net's nodes for the cell's pins, and Yosys refuses the netlist.

A spare flop's clock pin hangs on the branch gate of the nearest gated register, which is the branch of the unit whose area the cluster sits in, in that unit's shift group. That branch is closed when the slice is idle, so the spare flops draw no idle clock power, and it is timed, so the constraint check of ``make place`` needs no exception for them. The register front end's gate, on ``clk_reg``, is never chosen.

Spares join no scan chain. They are added after the chains are stitched, so the chain lengths and order do not depend on them, and a fix that takes a spare flop must not have to cut a chain. The project's scan, hand-off and utilization checks leave out the ``spare_*`` instances and print their count on a line of their own. Their leakage is about 2 uW (estimate).

Metal-only changes in the build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix that can be made in metal alone is made by the metal ECO stage (``make metal-eco``), which rewires pins of placed cells, routes only the nets that the change touches and holds every other wire. ``make signoff`` runs the changes that the release carries as that stage's last step on the repaired database (``flow-metal``, variant ``release``), and signs off that variant. Release 1.1 carries one: ``eco/root_mux_slew.tcl`` splits each root clock mux input wire of more than 200 um, which the ECO's second round leaves ahead of the buffer that it puts at the mux, at the free spare ``BUFx8`` nearest the wire's middle. The route holds every other net as special wires, so that the router cannot move them, and the detailed router does not check corner spacing against special wires. The stage therefore checks its result as sign-off does, with every wire regular, in the box around the touched wires. Where a marker names a touched net, the stage first mends the touched line end at the marker (``flow/metal_eco_mend.tcl``). The markers seen so far all lie between a touched wire's end, or the end patch that the router adds to it, and a held wire's end on the next track, 3 to 8 nm apart along the track, where corners want 20 nm. The usual repair is at the touched end alone: an end patch is shortened until the corners are far enough apart, or the end is carried 3, 5, 10 or 20 nm past the held corner, so that the two wires run side by side at the track spacing. Each marker's edits are tried in that order, all markers at once, one try a session, and a marker that is still there moves to its next edit; the check is the same box and the same rules as the stage's check, which runs again on the mended database. A marker with no edit left, or a new marker away from every mended place, ends the mend, and up to two more rounds route again only the marked nets, kept clear of every place marked so far. The mended wires go into a DEF of their own (``routed_1_mend.def``), which the wire comparison reads after the round's route, so that the variant's touched nets must carry exactly the mended wires. The stage lists the spares whose pins a change rewired in ``spares_used.txt`` beside the database. The spare check takes that list: a listed spare must be wired in whole (every input on a driven net, every output on a net with a load) and still in place, and every other spare must still be free.

Release 1.2: reserved labels refused in metal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Labels 0 to 15 are reserved in MPLS, so release 1.2 rejects an install of one with ``REJECT_RANGE`` (see the interface's status codes). A slice at base 0 accepted them up to release 1.1. The change is made in the metal layers alone on release 1.1's final database, because release 1.1's base layers, pins and outline are kept: spare gates are rewired, every other cell stays as it is, and only the nets that the change touches are routed again.

For release 1.2 the RTL of record in ``rtl/`` stayed as released. ``eco/release_1_2`` (at commit d804422) held the change as patches that make applied to a copy in ``build/release_1_2/copy``: ``rtl.patch`` for the update front end's range check, and the reference model's and the bench's patches. The patched copy was synthesized (``make r12-synth``) only to give sign-off the netlist that ``equiv`` and ``rtl`` compare with. A second copy took the model and bench patches on release 1.1's RTL, on which the new cases must fail (``make r12-bench-1-1``), as they must on release 1.1's synthesized and final netlists (``make r12-gatesim-1-1``).

The new term is a zero detect of 17 register outputs, ``label[19:4]`` and the low opcode bit, which is 0 for an install and 1 for a remove once commits and opcode 3 are set aside. A remove is therefore checked as before, so that an entry relabelled by a later ``LABEL_BASE`` write can still be removed. The input register has inverted outputs (``SDFHx1`` has ``QN`` only), so each tapped net is high when its bit is 0. Sixteen taps meet in a tree of eight NAND2, four NOR2, two NAND2 and one NOR2 gates, which is high when all sixteen bits are 0. An AOI21 takes that tree, the seventeenth tap and the inverted compare subtree, and drives the subtree's input of the compare's root AND gate:

============================== ==============================================================
Net                            Function
============================== ==============================================================
``reserved_label_4_0``         sixteen of the seventeen bits are 0
``reserved_label_compare_n``   the compare subtree is false (a spare inverter)
``reserved_label_range_ok``    subtree true and not all seventeen bits 0, into the root AND
============================== ==============================================================

``eco/release_1_2/layout.tcl`` finds its nets by their function, not by generated names. It takes the register bits from the input register's names, follows each of ``label[19:11]`` to the XNOR2 gate that compares it with a ``LABEL_BASE`` register, and walks the AND gates that join the nine XNOR2 outputs up to the first net that holds all nine. It stops if any gate of that tree is not an AND gate fed from the tree. The compare's result keeps its driver and its loads, because the term is merged at the root's input that a subtree drives.

The offset bits ``label[10:4]`` start the CAM search and the repeat compare into the batch buffer's write enable, the worst setup paths of the earlier runs, and a metal change reroutes a tapped net whole and cannot resize its driver. Each bit is therefore tapped on the net of least extent among the register's own output and the outputs of the buffers that it drives, most of them hold buffers beside the register that feed its scan stitch. Offset bits 5 and 7 have no such buffer and are tapped on the register's output. The long nets that run to the CAM are never tapped. A gate is the free spare of its kind nearest its inputs, and AOI21 with ``B`` low and OAI21 with ``A2`` low serve as NAND2, so the 17 gates come from five clusters near the update front end. No spare flop is used, so the chains and the reject's latency do not change.

``make signoff`` builds release 1.1's final database as before, checks that its DEF and netlist have release 1.1's MD5 sums, and runs the change through the metal ECO stage into the variant ``release_1_2``. The first route leaves seven corner spacing markers between touched and held wires, and the stage's mend clears them in its first round (run record *Reserved labels refused in metal*); the stage stops if any marker that names a touched net remains. ``make r12-timing`` then times the tapped registers, the batch buffer's write enable and the new term in both modes on the start and on the variant, and ``make r12-reference`` lists the port budgets' reference registers on both. The variant is signed off with ``signoff/cunner_ilm_1_2.toml``, which includes the same limits and shared settings as the release 1.1 configuration, takes the patched copy as its design, keeps ``base_layers``, ``pins`` and ``outline`` frozen against release 1.1's final database, and bounds ``nets_rerouted`` to the 40 nets that the stage lists. The own checks and the hand-off views are made from the variant, and the spare check reads release 1.1's used spares with release 1.2's.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps, and M8 and M9 straps under a bump array at 50 um pitch over the block, with VDD and VSS in a checkerboard. Each macro's M4 supply pins are strapped from M5. In a checkerboard each rail's bumps are 50 x sqrt(2) = 70.7 um apart, so each bump serves 5,000 um2 and the core has about 13 bumps a rail. The drop is fed at points on the M9 straps under each bump's pad, not at one point a bump, and the M8 and M9 straps are sized from the drop.

IR budget
~~~~~~~~~

The specification allows 3% of the supply on each rail at 1.25 times each mode's heaviest power. Static drop scales with current, so at the heaviest power itself the limit is 3% / 1.25 = 2.4%, which is 16.8 mV a rail at the typical 0.7 V that the IR analysis uses. The block is one level fed straight from the bumps, so it takes the whole figure.

=========================================== ========================= =========================
Load                                        ``func``                  ``shift``
=========================================== ========================= =========================
Activity                                    ``+test=workload``, all   all chains shifting
                                            ports at full issue with  half-toggled data, clock
                                            bulk install              gates open
Table macros (8 x ``fakeram7_2048x39``)     3.0 mW each               0.05 mW each
``fakeram_256x128``                         1.5 mW                    0.05 mW
``fakeram7_256x32``, ``fakeregfile_128x64`` 0.8 mW each               0.05 mW each
Measured by                                 ``make func-ir``          ``make shift-ir``
=========================================== ========================= =========================

signoff takes macro power from the platform Liberty and adds ``macro_mw`` on top. The Liberty charges 1.345 pJ on each clock edge, which is 2.69 mW at 1 GHz, and 0.13 mW of leakage, 2.82 mW for a single-clock fakeram. The register file has two clock pins and gets 5.51 mW. ``macro_mw`` therefore carries only the excess of the required figure, 0.18 mW for each ``fakeram7_2048x39`` and nothing for the other three, whose Liberty figure is already higher. signoff's ``func`` analysis then charges 35.2 mW of macro power against the required 27.1 mW, most of the excess at the register file, and ``macro_mw`` cannot be negative, so signoff's ``ir`` is not a measure of the specification's load. ``make func-ir`` therefore measures the functional drop with each macro at its required figure and the activity of the project's full-load run, and ``make shift-ir`` does the same for shift. Both read the macro power from these figures alone and refuse to run with the macro Liberty loaded, because the grid analysis would add the Liberty's power on top. To compare with signoff, ``make func-ir FUNC_IR_MACROS=liberty`` charges each macro its Liberty power at the simulated activity instead, and sets no figure.

At 1.6 W/mm2, with each rail's bumps 50 um apart and feed points under a 16 um pad, an ASAP7 grid to M9 drops about 1.3% (sign-off tool notes, *closing*, section asap7 at 20,000 cells and more). Here each bump serves twice that area, which gives about 2.6% at 1.6 W/mm2. The block stays within 2.4% up to about 1.5 W/mm2, or 100 mW over its 0.067 mm2 (estimate).

Timing budgets
--------------

All budgets are at SS, 0.63 V, 100 C with 5% OCV on cells and nets and 10% on the typical-only macros.

============================================================= =========
Stage at 1.0 GHz                                              ps
============================================================= =========
Period                                                        1000
Setup uncertainty                                             -30
Flop setup at SS (estimate)                                   -30
5% late derate on the data path                               -45
5% on the uncommon clock path and residual skew (estimate)    -45
Left for clock-to-output, logic and wire                      850
============================================================= =========

Port budgets count from the mean clock arrival at the port registers. The outside part is the specification's, and the inside part is the period less the outside part and the 30 ps setup uncertainty.

============= ============ ============ ============ ============ ============
Interface     Clock        Outside in   Outside out  Inside in    Inside out
============= ============ ============ ============ ============ ============
``lookup_``   ``clk_core`` 450          400          520          570
``update_``   ``clk_core`` 550          500          420          470
``reg_``      ``clk_reg``  4,000        4,000        5,970        5,970
``scan_``     shift k      2,000        2,000        2,970        2,970
============= ============ ============ ============ ============ ============

The update stream has the larger outside budget because the DMA sits mid-die. Inside, a port path is an input buffer or an output driver and at most 30 um of wire to the register at the pin, about 100 ps (estimate). The minimum outside delay is 0, so a register that clocks up to 50 ps after the mean needs that much hold padding on its input. The scan ports count from their own group's shift clock.

Power and threshold targets
---------------------------

Standard-cell power with the clock running and no traffic must be at most 5% of full load in each of two idle states, and full-load standard-cell power must stay at most 17.66 mW, release 1.1's figure (run I). Up to release 1.2 the bar was 15%, with the slice enabled alone. The two states are the following:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - State
     - Set up by
   * - Enabled
     - Bring-up as in *Cunner-ILM integration notes*, ``CONTROL.SLICE_ENABLE`` written 1 and one batch of 48 installs committed, then no traffic
   * - Disabled
     - The same, then ``SLICE_ENABLE`` written 0, which is how you take a slice out of service, then no traffic

A slice that was never enabled differs from the disabled state only in the table and the allocator's counts, which do not toggle at idle. Branch gates stop each port, CAM bank, the engine, the allocator, MBIST and the register core, so an idle slice clocks only the roots, the trunks down to the gates and the registers kept on the roots (listed under Unit clock gates). The rest of idle power is leakage and the trunks. The figure is measured on the final netlist by ``make idle-power``, with the activity of the project's own idle and full-load runs of that netlist (no traffic, against all four ports at 7 lookups in 8 cycles with bulk install and commits), at TT with the extracted parasitics. Unassigned slices idle for the life of the line card, so this bar is met by gates high in the trees, not by leaf gating alone. Note that the bound on full load is compared as written, and releases 1.1 and 1.2 measure 17.6617 and 17.6622 mW, so a release at their power fails it.

SLVT cells must be at most 35% of all cells, for the line card's leakage budget. Synthesis may use LVT, RVT and SLVT with LVT named first, so flops and clock buffers are LVT. A comparable ASAP7 netlist mapped this way had 16% SLVT (sign-off tool notes, *closing*, section asap7 at 20,000 cells and more), which leaves room for repair. If the share is exceeded, cells with positive slack are swapped back to LVT. The share is counted on the final netlist.

Checks
------

The locked limits are kept in ``signoff/cunner_ilm.limits.toml`` and the configuration in ``signoff/cunner_ilm.toml``, with the modes ``func`` and ``shift`` and one SDC each. ``signoff`` checks the bench, equivalence, crossings, timing in both modes at the slow and fast corners, layout, power, ``func`` IR, DRC and LVS. The bench's ``FIGURE cycles_per_command`` (at most 16) and ``FIGURE lookup_latency`` (at most 9) are held as goals, and so is signoff's ``power_mw`` on the workload (at most 38.19 mW). The ``[frozen]`` table keeps release 1.2's pins and outline, so that a respin drops into the chip in its place. Its start is ``signoff/release_1_2_outline.def``, which ``make outline-def`` writes from release 1.2's final database, because the database itself is not committed. The project's own checks cover the rest.

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - Check
     - What it holds
     - Runs in
   * - Messages model (``murphi/messages.m``)
     - Ownership, data, order and deadlock of commands, lookups, commit, retire and drain at two labels, three pool entries, a batch of two and two ports
     - ``make model``
   * - Pipeline model (``murphi/pipeline.m``)
     - The lookup pipeline and the engine's read-modify-write cycle by cycle with CAM flags and write queues, and no write pending on a read label
     - ``make model``
   * - Index-read assertion in the engine
     - No index write of L is pending when L is read
     - every bench run
   * - Clock assertion in each macro model
     - No macro clock edge without an access
     - every bench run
   * - Floorplan and scan check (``scripts/check_floorplan.tcl``)
     - Utilization, keep-outs, pin sides, macro orientation and order, chains and routing layers on the placed design
     - CI
   * - Scan shift simulation
     - A pattern shifted through every chain on the final netlist, inversions included
     - ``make signoff``
   * - Four-state reset simulation (Icarus)
     - No control output unknown after reset
     - ``make signoff``
   * - Functional IR
     - Static drop at 1.25 times the full-load power, with the required macro figures
     - ``make signoff``
   * - Shift-mode IR
     - Static drop at 1.25 times the heaviest shift power, with the required macro figures
     - ``make signoff``
   * - Idle power
     - Idle standard-cell power with the slice enabled and disabled, each at most 5% of full load, and full-load standard-cell power at most 17.66 mW
     - ``make signoff``
   * - SLVT share
     - At most 35% of cells
     - ``make signoff``
   * - Utilization and outline
     - 54% and the outline derived above
     - ``make signoff``
   * - Spare cells (``scripts/spare_check.tcl``)
     - Every spare of the placed design still in place with its master, out of the chains and clocked behind a branch gate; a free spare with its inputs on its own tie net and its outputs open, a spare that a metal-only change used wired in whole. It prints the counts, the used spares and the farthest register
     - ``make signoff``

Each of these checks must be seen to fail once on a bad input. A check that cannot run counts as failed.
