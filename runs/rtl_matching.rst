Register matching against the RTL
=================================

The ``rtl`` check of signoff pairs every register of the final netlist with a register of the RTL and proves that each pair has the same next state. In run B it left 979 of 6,913 registers unpaired or different and 3 retire-list macro inputs undecided, while ``equiv`` and gate-level simulation passed:

::

   979 of 6913 registers' next states differ from the RTL: g_port[0].u_lookup_port.index_pool_before[0], ...
   3 of 752 macro inputs are undecided, with differences elsewhere: u_retire_ram.u_macro/wd_in[22], ...
   144 registers of the RTL have no partner: u_update_engine.write_index_word[0][22], ...
   5 registers of the final netlist have no partner: scan_lockup_0, scan_lockup_1, u_update_engine.write_has_pool[0], ...

The lookup ports' ``index_pool_before`` and ``pool_count`` head the list only because it is sorted by name. Their next states read the engine's port request registers, and those were paired with the wrong netlist flops. The cause was a set of RTL registers that always hold the same value as another register, which Yosys merges and signoff can then not pair one to one.

Classes
-------

The registers were classed by comparing the flop bits of the RTL, flattened after the flow's canonicalize step, with the flops of run B's synthesized netlist by name, using a one-off script that is not part of the repository. The RTL has 7,184 flop bits and the netlist 6,677 flops. The 17 kit flops of the synchronizers are instantiated, so they appear in both. 507 RTL bits have no flop of their name.

.. list-table::
   :header-rows: 1

   * - Class
     - Bits
     - Registers
   * - Merged copies that the design needs
     - 132
     - ``u_label_cam.bank_search_offset``, three of the four bank copies of every key bit
   * - Merged duplicates
     - 9
     - ``u_update_engine.stage_has_pool`` (equal to ``stage_index`` bit 22, ``live_valid``), ``write_has_pool[3:0]`` (equal to bit 22 of ``write_index_word``), ``committed_generation[3:0]`` (equal to ``generation[3:0]``)
   * - Constant
     - 145
     - The index word's spare field (bits 31:25) and check bit 37, which covers only spare bits: ``stage_index`` (7), ``write_index_word`` (32), ``index_request_word`` (32) and the ports' ``index_queue`` (64). ``u_reg_core.core_read_data[31:27]`` and ``u_reg_frontend.reg_read_data[31:27]`` (10)
   * - Unread
     - 221
     - Engine ``window_word`` bits other than ``live_pointer`` and ``live_valid`` (80), the ports' ``stage3_data`` bits that feed only those (80) and ``stage2_data[31:24]`` (32), the top bit of ``response_head`` and ``response_tail`` (8), ``u_label_cam.entry_count`` (8), ``u_reg_frontend.core_write_data`` bits 10 and 31:20 (13)
   * - Renamed, retimed, state machine or memory mapping
     - 0
     -

Synthesis keeps the state machines as written (``-nofsm``), and the canonicalize hook has mapped the register arrays to flops since run B, so the last class is empty. Signoff pairs constant and unread registers by itself, and only the two merged classes (141 bits) left registers without a partner.

Fixes
-----

The RTL changes are in ``cunner_update_engine`` and ``cunner_label_cam`` only.

- ``stage_has_pool`` and ``write_has_pool`` are removed. The engine reads ``live_valid`` from the buffered index word instead, because only an install leaves a live pointer and only an install writes the pool.
- ``committed_generation`` is removed. The COMMITTED status takes ``generation[3:0]``, which holds the same value from the commit edge until the status is given, since a second commit waits for that status.
- ``stage_index`` holds only the 25 bits below the spare field, and the encoder receives it zero-extended.
- The process that loads the CAM key copies carries ``keep``, which ``opt_merge`` honours. Every bank now has its own copy (176 flops). Each copy reaches 33 cells through its inverter, where run B's single copy of each port reached up to 129. Both figures were counted in the netlists in the same way.

The constant codeword bits in ``write_index_word``, ``index_request_word`` and the ports' queues are left in place. The engine hands the ports a full 39-bit codeword, which each port writes to its index macro as it is, so removing these bits would change the port interface. The constant and unread register bits of the register interface and the unread bits of the read path are also left, because they belong to 32-bit and 39-bit buses between units. Synthesis removes all of them, and signoff pairs them.

Results
-------

Synthesis, ``rtl`` and ``equiv`` were run on commit 6650713. No layout has been built from it, so the database that signoff read as the final one is the synthesized ``1_synth.odb``. The next layout run must confirm the result on the routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run B (final netlist)
     - Commit 6650713 (synthesized netlist)
   * - ``rtl`` registers
     - 979 of 6,913 differ
     - 6,949 of 6,958 proved, 9 on 64 random runs of 20,000 cycles
   * - ``rtl`` macro inputs
     - 3 of 752 undecided
     - 752 of 752 proved
   * - RTL registers without a partner
     - 144
     - 0
   * - ``equiv``
     - pass
     - pass
   * - Flops in the synthesized netlist, of them CAM key copies
     - 6,677, 44
     - 6,809, 176
   * - Synthesized cells and area with macros
     - 48,073, 35,129.8 um2
     - 48,935, 35,241.9 um2
   * - Bench, coverage (lines, branches)
     - pass, 99.0%, 98.2%
     - pass, 99.0%, 98.2%

The 9 points on random runs are the overall parity bits of the ports' index and pool syndromes (``stage2_syndrome[6]`` and ``stage5_syndrome[6]``), which Yosys restructures. They were undecided in run B as well. The two ``rtl`` rows are removed from ``signoff/pending``.

Mutants pass both bars as in run B (27 of 30 over all modules, 16 of 20 in control logic), and the survivors are the ones already listed in the README. The four-state reset simulation (``make fourstate``) passes, and its failing case fails as expected.

Floorplan
---------

The extra key flops add 112 um2 of cells and 132 scan flops. The flow sizes the core from the synthesized netlist at 54% utilization, and run B's core was exactly 259.2 um, so this netlist no longer fits that core. The floorplan step on commit 6650713 gives:

::

   core_size: cells 6415.9 um2, scan 496.8 um2, taps 344.2 um2, macros 29132.3 um2, 6809 flops
   core_size: 259.632 by 259.740 um at 54% utilization

With the 2.16 um margin the die comes to 263.952 x 264.060 um, which is 69,699 um2 against the die area goal of 69,450 um2. The goal will fail on the next layout run unless the core is held at 259.2 um, which puts the sizing utilization at about 54.2%. This has not been decided, and the flow has not been changed.
