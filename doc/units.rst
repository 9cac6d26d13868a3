Cunner-ILM units
================

This page gives the units of ``cunner_ilm``, their modules and the signals between them. Constants come from ``cunner_pkg``. Every register resets synchronously on ``rst`` (active high), except those that *Cunner-ILM plan*, *Resets*, lists. One module is kept in each file under ``rtl/``, named as the module.

Clocks
------

The top instantiates five root muxes (``cunner_clock_mux``). Root ``k`` (``clk_group[k]``) selects ``clk_core``, or ``shift_clk[k]`` when ``scan_mode`` is 1. The register front end's root selects ``clk_reg``, or ``shift_clk0``. Each unit receives the root of its group and its own branch gate (``cunner_clock_gate``) inside the unit, with ``test_enable`` (the top's ``scan_enable``) holding the gate open in shift mode. Registers that must see every cycle, such as input registers, stay on the root.

.. list-table::
   :header-rows: 1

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
   * - 0 (register root)
     - register front end

Group sizes are balanced at scan insertion by moving registers of shared units between the groups' branch gates.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Notes
   * - ``cunner_clock_mux``
     - ``clock_a``, ``clock_b``, ``select``, ``clock_out``
     - ``clock_out`` is ``clock_b`` when ``select`` is 1
   * - ``cunner_clock_gate``
     - ``clock``, ``enable``, ``test_enable``, ``gated_clock``
     - ``ICGx1_ASAP7_75t_R``. ``enable`` is sampled while ``clock`` is low
   * - ``cunner_sync``
     - ``clock``, ``data_in``, ``data_out``
     - Two flops, no reset. Instance names of the flops end in ``stage1`` and ``stage2``
   * - ``cunner_reset_sync``
     - ``clock``, ``reset_n``, ``ready_kill``, ``reset``
     - ``reset_n`` through a ``cunner_sync``, then one more flop. ``ready_kill`` is the synchronized reset, ``reset`` the flop after it
   * - ``cunner_sram_2048x39``
     - ``clock``, ``scan_mode``, ``chip_enable``, ``write_enable``, ``address[10:0]``, ``write_data[38:0]``, ``read_data[38:0]``
     - ``fakeram7_2048x39``. The clock gate's enable is ``chip_enable && !scan_mode``, which also drives the macro's chip enable
   * - ``cunner_sram_256x128``
     - as above, ``address[7:0]``, data 128
     - ``fakeram_256x128``
   * - ``cunner_sram_256x32``
     - as above, ``address[7:0]``, data 32
     - ``fakeram7_256x32``
   * - ``cunner_regfile_128x64``
     - ``clock``, ``scan_mode``, ``read_enable``, ``read_address[6:0]``, ``read_data[63:0]``, ``write_enable``, ``write_address[6:0]``, ``write_data[63:0]``
     - ``fakeregfile_128x64``, full write mask. ``rclk`` has its own gate enabled by ``read_enable && !scan_mode``, and ``wclk`` one enabled by ``write_enable && !scan_mode``

Each wrapper clocks its macro only in a cycle that accesses it, through a ``cunner_clock_gate`` whose test enable is tied low, so ``scan_mode`` keeps the macro clock stopped in shift mode. A macro reads at the rising edge at which its chip enable is high and write enable low, and drives ``read_data`` after that edge until its next read. A write replaces the word. The project's own model of each macro (``rtl/macro_models/``, named as the macro) behaves exactly so, and is the model that every simulation uses. The wrappers hold no other logic.

SEC-DED
-------

``cunner_secded_encoder``, ``cunner_secded_syndrome`` and ``cunner_secded_corrector`` take ``DATA_W`` (32 for index and pool words, 22 for retire records, 11 for free-list records). A codeword is ``{parity, hamming, data}``, so the data bits sit at the bottom and an injected error in bit 0 or 1 hits data. The decode is split over two pipeline stages: syndrome, then correction.

Lookup port
-----------

``cunner_lookup_port``, one instance a port, in group ``p``.

Stages: 0 input register (on the root clock), 1 index read and CAM search, 2 syndrome, 3 correction and pointer select, 4 pool read, 5 syndrome, 6 correction, 7 wire to the north edge, 8 output register. A lookup whose stage-0 register sees ``force_miss`` reads no macro and returns a miss. The index macro is free in a cycle in which stage 0 holds no lookup that reads it, and the pool macro in a cycle in which stage 3 holds no lookup that reads the pool. Engine accesses use only free cycles, in order from two queues (index, pool), each at least two deep.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``clock``, ``test_enable``, ``rst``, ``force_miss``
     - in
     -
   * - ``lookup_valid``, ``lookup_offset[10:0]``
     - in
     - From the top-level port
   * - ``result_valid``, ``result_entry[31:0]``, ``result_hit``, ``result_corrected``, ``result_error``
     - out
     - Output register, to the top-level port
   * - ``search_valid``
     - out
     - Stage-0 register, to the CAM
   * - ``search_pending``
     - in
     - From the CAM, registered at the index read edge. Selects the previous pointer and previous valid bit
   * - ``index_request_valid``, ``index_request_write``, ``index_request_mark``, ``index_request_address[10:0]``, ``index_request_word[38:0]``, ``index_request_slot[SLOT_W-1:0]``
     - in
     - Engine index read or write. ``mark`` sets the CAM flag of ``slot`` for this port when the write is performed
   * - ``index_request_ready``
     - out
     - The index queue takes the request in this cycle
   * - ``index_read_valid``, ``index_read_data[31:0]``, ``index_read_uncorrectable``
     - out
     - Corrected result of an engine read, one cycle
   * - ``index_write_done``, ``index_write_mark``, ``index_write_slot[SLOT_W-1:0]``
     - out
     - High in the cycle in which an engine write drives the macro. The CAM sets the flag at the same edge
   * - ``pool_request_valid``, ``pool_request_address[10:0]``, ``pool_request_word[38:0]``
     - in
     - Engine pool write
   * - ``pool_request_ready``
     - out
     -
   * - ``inject_index``, ``inject_pool``, ``inject_double``
     - in
     - Armed injections for this port's copies
   * - ``inject_index_done``, ``inject_pool_done``
     - out
     - One cycle, when the armed injection was applied
   * - ``corrected_event``, ``uncorrectable_event``
     - out
     - One cycle with each result that has the flag
   * - ``busy``
     - out
     - A lookup or an engine access is in the pipeline or queues
   * - ``index_chip_enable``, ``index_write_enable``, ``index_address[10:0]``, ``index_write_data[38:0]``, ``index_read_data[38:0]``
     - out, in
     - Index macro
   * - ``pool_chip_enable``, ``pool_write_enable``, ``pool_address[10:0]``, ``pool_write_data[38:0]``, ``pool_read_data[38:0]``
     - out, in
     - Pool macro

Label CAM
---------

``cunner_label_cam`` holds ``CAM_DEPTH`` entries in four ``cunner_cam_bank`` instances. Bank ``k`` holds the slots whose low two bits are ``k`` and is clocked from root ``k`` through its own branch gate. An entry is an offset, a valid bit and one installed flag a port.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``clock[3:0]``, ``test_enable``, ``rst``
     - in
     - Root clock of each bank
   * - ``arrival_offset[10:0]``, ``arrival_match``
     - in, out
     - Arrival search, combinational. Match when a valid entry holds the offset
   * - ``insert_valid``, ``insert_slot``, ``insert_offset[10:0]``
     - in
     - Fill a slot, flags clear
   * - ``release_valid``, ``release_slot``
     - in
     - Invalidate a slot after a late reject
   * - ``installed_valid[3:0]``, ``installed_slot[3:0]``
     - in
     - Set the flag of port ``p`` in a slot, from the port's ``index_write_done`` with ``mark``
   * - ``clear``
     - in
     - Commit. Every entry becomes invalid at this edge
   * - ``lookup_valid[3:0]``, ``lookup_offset[3:0]``
     - in
     - From the top-level lookup ports. The CAM loads a copy of port ``p``'s search key on ``p``'s root clock when ``lookup_valid[p]`` is high, the same edge and enable as the port's stage-0 register, so that the key fans out to the entries from beside them. Each bank has its own copy, 16 registers of 11 bits in all, and the copies carry ``keep`` so that synthesis cannot merge the equal copies of a port into one register (no reset: the key is read only under ``search_valid``)
   * - ``search_valid[3:0]``, ``search_pending[3:0]``
     - in, out
     - Lookup searches. ``search_pending[p]`` is registered: a valid entry holds the key with flag ``p`` set, in the CAM state before the edge
   * - ``entry_count[COUNT_W-1:0]``
     - out
     - Valid entries

Update front end
----------------

``cunner_update_frontend``, group 0. It holds the input register and a skid register, checks one command a cycle (opcode, range, repeat, batch full), fills the CAM and the batch buffer at slot ``batch_count``, and holds a commit until the engine performs it. ``update_ready`` is a register. It is high only with ``accept_enable`` high, ``ready_kill`` low, the skid register empty and no commit waiting.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``clock``, ``test_enable``, ``rst``, ``ready_kill``, ``accept_enable``
     - in
     -
   * - ``update_valid``, ``update_data[63:0]``, ``update_ready``
     - in, out
     - Top-level port
   * - ``label_base[8:0]``
     - in
     - ``LABEL_BASE[19:11]``
   * - ``arrival_offset``, ``arrival_match``
     - out, in
     - CAM arrival search
   * - ``insert_valid``, ``insert_slot``, ``insert_offset``
     - out
     - CAM fill
   * - ``buffer_write``, ``buffer_address``, ``buffer_data[63:0]``
     - out
     - Batch buffer write port
   * - ``batch_count[COUNT_W-1:0]``
     - out
     - Commands accepted into the open batch, the next slot
   * - ``commit_request``, ``commit_tag[7:0]``, ``commit_done``
     - out, out, in
     - A commit waits here until ``commit_done``, which also clears ``batch_count``
   * - ``reject_valid``, ``reject_code[3:0]``, ``reject_tag[7:0]``, ``reject_taken``
     - out, out, out, in
     - Arrival reject, held until taken by the status output
   * - ``busy``
     - out
     - A command is in the input, skid or check register, or a commit waits
   * - ``table_reset``
     - in
     - Empty the batch as after reset

Update engine
-------------

``cunner_update_engine``, group 1. It walks the batch buffer from slot 0 to ``batch_count``, reads each label's index word on one port (rotating, and the next copy after an uncorrectable read), decides in command order, takes a pool pointer for an install, writes the pool entry and then the new index word to all four ports, retires the old live pointer when its valid bit is set, and gives each status in order. Reads may run up to two commands ahead of the decisions, so that reads and writes share the ports' free cycles. It runs the init sweep after reset and ``table_reset`` (an all-zero index word at every address of every copy, without marks), performs the commit and drives the status output.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``clock``, ``test_enable``, ``rst``, ``table_reset``
     - in
     -
   * - ``buffer_read``, ``buffer_read_address``, ``buffer_read_data[63:0]``
     - out, out, in
     - Batch buffer read port, data one cycle after the read
   * - ``batch_count``, ``commit_request``, ``commit_tag``, ``commit_done``
     - in, in, in, out
     - ``commit_done`` is the commit edge: CAM clear, generation step, allocator mark
   * - ``cam_clear``, ``release_valid``, ``release_slot``
     - out
     - To the CAM
   * - index and pool request signals, array of four
     - out
     - To the ports, with their ready, read and done signals
   * - ``pop``, ``pop_valid``, ``pop_pointer``, ``draining``
     - out, in, in, in
     - Allocator. ``pop_valid`` is high when a pointer can be taken in this cycle. With none and ``draining`` low, an install is rejected with no entry
   * - ``decide_ready``
     - out
     - The window head has its index read. High in every cycle in which ``pop`` can be, and a term of the allocator's gate enable
   * - ``retire_valid``, ``retire_pointer``, ``retire_offset``, ``retire_ready``
     - out, out, out, in
     - Allocator retire list
   * - ``allocator_commit``, ``drain_busy``
     - out, in
     - A commit waits while the previous drain runs
   * - ``reject_valid``, ``reject_code``, ``reject_tag``, ``reject_taken``
     - in, in, in, out
     - Arrival rejects from the front end
   * - ``update_status_valid``, ``update_status[15:0]``
     - out
     - Status register, to the top-level port. Arrival rejects and the engine's statuses alternate when both wait
   * - ``generation[7:0]``, ``valid_count[11:0]``, ``sweep_busy``, ``busy``
     - out
     - ``busy``: a command or commit is in progress

Allocator
---------

``cunner_allocator``, group 2. A fresh-pointer counter hands out 0 to 2047 first. The free list is a FIFO of records in the 256x128 macro, eight to a word, with a write gathering register and a read register. The retire list is a FIFO of records in the 256x32 macro. On ``commit`` the retire list's write pointer becomes the mark, and after ``DRAIN_CYCLES`` the records up to the mark move to the free list, one a cycle. An uncorrectable record is dropped and ``lost_event`` pulses.

Every register of the allocator is behind its branch gate. Besides the work of the lists, the enable holds the gate open for ``decide_ready``, for a pick waiting to move to the empty output register, for the cycle after the pick register loads (``pick_new``), in which an uncorrectable record is dropped, and while a lost record is being reported.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``clock``, ``test_enable``, ``rst``, ``table_reset``
     - in
     -
   * - ``pop``, ``pop_valid``, ``pop_pointer[10:0]``, ``draining``
     - in, out, out, out
     -
   * - ``decide_ready``
     - in
     - From the engine, keeps the gate open for a pop
   * - ``retire_valid``, ``retire_pointer``, ``retire_offset``, ``retire_ready``
     - in, in, in, out
     -
   * - ``commit``, ``drain_busy``
     - in, out
     -
   * - ``free_count[11:0]``, ``reserved_count[7:0]``, ``draining_count[8:0]``, ``lost_event``
     - out
     -
   * - ``inject_free``, ``inject_retire``, ``inject_double``, ``inject_free_done``, ``inject_retire_done``
     - in, out
     -
   * - free-list and retire-list macro pins
     - out, in
     -

Table control
-------------

``cunner_table_control``, group 0. It sequences MBIST against the update side and drives the lookup ports' ``force_miss``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``clock``, ``rst``
     - in
     -
   * - ``slice_enable``, ``mbist_start``
     - in
     - From the register core, ``mbist_start`` one cycle
   * - ``frontend_busy``, ``engine_busy``, ``batch_open``, ``drain_busy``, ``sweep_busy``
     - in
     -
   * - ``accept_enable``, ``force_miss``
     - out
     -
   * - ``mbist_run``, ``mbist_done``
     - out, in
     -
   * - ``table_reset``
     - out
     - One cycle after MBIST ends
   * - ``mbist_busy``, ``mbist_refused``
     - out
     -

MBIST
-----

``cunner_mbist_controller`` (group 3) runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0) over addresses 0 to 2047 and broadcasts each operation. ``cunner_mbist_slice`` (one a macro, in the macro's group) sits between the unit and the wrapper, takes the macro while the test runs, acts only on addresses below its macro's depth, and compares each read with the expected background. The batch buffer's slice drives the write port for writes and the read port for reads.

Register block
--------------

``cunner_reg_frontend`` runs on the register root and holds the outside handshake. ``cunner_reg_core`` runs in group 0 and holds the registers and counters. The crossing is a four-phase handshake: the front end raises ``core_request`` with address, write flag and data held, the core synchronizes it, performs the access, loads the read holding register (never reset) and raises ``core_acknowledge``, which the front end synchronizes. The front end captures the read data, withdraws ``core_request`` at once, and acknowledges the outside. It takes no new request until the synchronized acknowledge is low. The held address, write flag and data have no reset, so a register reset that drops ``core_request`` never changes the bus under a request that the core still sees.

Only the request synchronizer and ``core_acknowledge`` of the register core run on the root. Every other register is behind the branch gate, whose enable is the OR of ``rst``, ``perform``, ``mbist_start``, an armed injection, the counted events (``lost_event``, ``corrected_event``, ``uncorrectable_event``, ``status_valid``), ``mbist_done``, ``table_reset``, ``sweep_busy`` and ``sweep_seen && !init_done``. ``MBIST_STATUS.REFUSED`` is read from table control and stored nowhere in the core.
