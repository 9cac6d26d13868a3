Cunner-ILM interface
====================

Cunner-ILM maps 2048 labels of the router's dynamic MPLS range (one slice) to 32-bit entries. This page specifies what you see at the ports and in the registers. Every rule that a testbench needs is stated here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 1.0 GHz. Lookup and update ports are sampled and driven on its rising edge.
   * - ``rst_core_n``
     - in
     - Core reset, active low, asynchronous to ``clk_core``.
   * - ``clk_reg``
     - in
     - Register port clock, 100 MHz, asynchronous to ``clk_core``.
   * - ``rst_reg_n``
     - in
     - Register port reset, active low, asynchronous to ``clk_reg``.
   * - ``shift_clk0`` to ``shift_clk3``
     - in
     - Scan shift clocks, 200 MHz, each 1.25 ns behind the previous one. Unused in functional mode.

Both resets are synchronized inside the block on assertion and on release, so you can drive them from any clock or none. Hold ``rst_core_n`` low for at least 64 ns and ``rst_reg_n`` low for at least 50 ns, with both clocks running. The two resets may be asserted alone, together, or overlapping in any order.

The core reset takes effect at the fourth ``clk_core`` edge after ``rst_core_n`` falls (the fifth if its synchronizer resolves late). ``update_ready`` falls at the second (third), so that no update transfer is accepted by logic that is being reset. A core reset discards every lookup in flight (no result is returned for it), every accepted update command without a status, the table contents, and every core register, including ``LABEL_BASE`` and ``CONTROL``. The core's register read holding register is not reset, and an acknowledge that the register front end has already captured is completed with the data read before the reset.

The core leaves reset at the fourth ``clk_core`` edge after ``rst_core_n`` rises (the fifth if its synchronizer resolves late). Lookups sampled at the first three edges after the rise are ignored, one sampled at the fourth may be ignored, and every later lookup is answered. After reset the block runs the init sweep (2048 cycles plus a few), during which lookups return a miss and ``update_ready`` is low. ``STATUS.INIT_DONE`` rises when the sweep ends.

The register reset clears only the register front end. An access in progress when ``rst_reg_n`` falls may still be acknowledged at the first two ``clk_reg`` edges after the fall (three if the synchronizer resolves late), and is not acknowledged after that. It may or may not have taken effect in the core. A request sampled at the first three ``clk_reg`` edges after ``rst_reg_n`` rises is never taken, and one sampled at the fourth may be taken. From the fifth edge on, the front end takes a request once the core has finished any access that it was performing. A request held high through the reset is then performed once.

While the core is in reset, register requests wait. They are performed and acknowledged after the core leaves reset. A register access is never performed twice: the minimum core reset length covers the time that the front end needs to see the acknowledge of an access and withdraw its request.

Lookup ports
------------

There are four independent lookup ports, ``p`` = 0 to 3. Bus fields for port ``p`` are the slice ``[W*p +: W]`` of each bus.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``lookup_valid``
     - 4
     - in
     - A lookup on port ``p`` in this cycle
   * - ``lookup_offset``
     - 44
     - in
     - Label offset within the slice, 11 bits a port
   * - ``lookup_result_valid``
     - 4
     - out
     - Result of the lookup sampled 8 cycles earlier
   * - ``lookup_result_entry``
     - 128
     - out
     - The entry, 32 bits a port. Zero unless hit is set
   * - ``lookup_result_hit``
     - 4
     - out
     - The label is valid and the entry was read without an uncorrectable error
   * - ``lookup_result_corrected``
     - 4
     - out
     - A single-bit error was corrected in the index word or the entry. A miss reads no entry, so the flag comes from the index word alone
   * - ``lookup_result_error``
     - 4
     - out
     - The index word or the entry had an uncorrectable error. Hit is then 0. A miss reads no entry, so the flag comes from the index word alone

A lookup sampled at rising edge ``t`` is answered at edge ``t + 8``: ``lookup_result_valid`` and the other result bits are driven from a register loaded at that edge, and you sample them at edge ``t + 9``. The latency is fixed at 8 cycles in every state, including the init sweep, MBIST and a disabled slice, in which the result is a miss with corrected and error low. Results are never back-pressured.

Each port may issue at most 7 lookups in any 8 consecutive cycles. The free cycle is used for table writes. A port that issues in every cycle is still answered, but the update engine then has no slot on it and update commands stall.

A lookup returns the entry of the last committed batch that installed its label, or a miss if the label was never installed or was removed. Entries installed by the open batch are not visible until its commit.

Update stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``update_valid``
     - 1
     - in
     - A command is offered
   * - ``update_data``
     - 64
     - in
     - The command
   * - ``update_ready``
     - 1
     - out
     - The block accepts a command in this cycle
   * - ``update_status_valid``
     - 1
     - out
     - A status is presented for one cycle
   * - ``update_status``
     - 16
     - out
     - The status

A command is transferred at a rising edge at which both ``update_valid`` and ``update_ready`` are high. ``update_ready`` comes from a register, and does not depend on ``update_valid`` in the same cycle.

.. list-table:: Command word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:62
     - opcode
     - 0 install, 1 remove, 2 commit, 3 reserved
   * - 61:54
     - tag
     - Returned with the command's status
   * - 53:52
     - reserved
     - Ignored
   * - 51:32
     - label
     - 20-bit MPLS label. Ignored for a commit
   * - 31:0
     - entry
     - Entry to install. Ignored for a remove or a commit

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:12
     - code
     - See the table of codes
   * - 11:8
     - generation
     - For a commit, bits 3:0 of ``STATUS.GENERATION`` after the commit. Zero otherwise
   * - 7:0
     - tag
     - The command's tag

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - When
   * - 0
     - DONE
     - The install or remove is written to every copy of the table. It goes live at the next commit
   * - 1
     - COMMITTED
     - The commit has taken effect
   * - 2
     - REJECT_RANGE
     - On arrival. ``label[19:11]`` differs from ``LABEL_BASE[19:11]``. From release 1.2, an install of a reserved label (0 to 15, so ``label[19:4]`` is 0) as well, whatever the base. A remove is checked against the base alone
   * - 3
     - REJECT_REPEAT
     - On arrival. A command of the open batch already has the same label offset (``label[10:0]``)
   * - 4
     - REJECT_BATCH_FULL
     - On arrival. The open batch already holds as many commands as the batch limit
   * - 5
     - REJECT_TABLE_FULL
     - Late. An install of a label that is not valid would take the valid labels past the table cap
   * - 6
     - REJECT_ECC
     - Late. The label's index word is uncorrectable in all four copies
   * - 7
     - REJECT_NO_ENTRY
     - Late. An install finds no free pool entry and none draining (entries were lost to uncorrectable free-list or retire records)
   * - 8
     - REJECT_OPCODE
     - On arrival. Opcode 3
   * - 9
     - REJECT_ABSENT
     - Late. A remove of a label that is not valid

Every command, rejected or not, gets exactly one status. An arrival reject is given at most 4 cycles after the command is checked, with nothing else changed. A command is checked 1 cycle after its transfer, or, if it was held in the skid register behind a commit, 1 cycle after the commit takes effect. Install and remove commands that pass arrival enter the open batch, and their statuses (DONE or a late reject) are given later, in command order. A late-rejected command changes no table state, and its label may be sent again in the same batch, but it still counts towards the batch limit. A commit's status follows the statuses of every command of its batch. Statuses of different classes may interleave, so match them by tag.

The batch limit equals the CAM depth, which is set at 128. The table cap is 2048 minus the batch limit (1920 labels). An install counts towards the cap only when its label was not valid.

Commit
~~~~~~

When a commit is transferred, ``update_ready`` falls and stays low until the commit has taken effect. A command offered in the cycle after the commit may be captured in the input skid register, but it is checked only after the commit, against the empty batch. The commit waits until every command of its batch has its status and the previous commit's drain is over. It then takes effect in one cycle: the whole batch goes live at once, the generation count increments, and the COMMITTED status follows. An empty commit is legal and behaves the same way.

A lookup sampled before the commit was transferred returns the old state of every label. A lookup sampled after the COMMITTED status was presented returns the new state. A lookup sampled between the two may return either, but a single lookup never mixes them, and once a port has returned the new state for one label, its later lookups return the new state for every label.

Entries replaced or removed by a committed batch are reused only after every lookup that could still read them has been answered.

Rules for requests that meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Lookup of L while an install or remove of L is open
     - The lookup returns the committed state of L
   * - Lookup of L in the cycles around a commit of L
     - As stated under Commit. Either state, never a mix
   * - Two commands on L in one batch
     - The second is rejected with REJECT_REPEAT, unless the first was late-rejected
   * - Command right after a commit
     - Checked against the new, empty batch
   * - Commit right after a commit
     - The second waits for the first one's drain, then takes effect
   * - MBIST start with a batch open or a command in flight
     - MBIST is refused (``MBIST_STATUS.REFUSED``), and the batch is unaffected
   * - Lookups during MBIST
     - Miss, at the normal latency
   * - Update commands during MBIST
     - Not accepted (``update_ready`` low) from the start request until the init sweep after MBIST ends
   * - Register write of ``LABEL_BASE`` while commands arrive
     - Commands transferred after the write is acknowledged are checked against the new base. For earlier ones the order is free
   * - Register write of ``LABEL_BASE`` with labels valid
     - The table is not cleared. Each entry keeps its offset and answers under the new base, so you should remove every label before the base is changed. An entry whose new label is reserved can still be removed, and it answers lookups until it is
   * - Register write of ``SLICE_ENABLE`` to 0 with a batch open
     - ``update_ready`` falls. Accepted commands complete and get their statuses. Lookups sampled after the write is acknowledged miss
   * - ECC injection armed while writes are in flight
     - The injection applies to the first write of its kind that the macro performs after the register write. Which one that is among writes already queued is free
   * - Counter read while it counts
     - The value before or after the count
   * - Core reset and register access
     - See Clocks and resets

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``reg_request``
     - 1
     - in
     - Access request, held high until acknowledged
   * - ``reg_write``
     - 1
     - in
     - 1 for a write, 0 for a read
   * - ``reg_address``
     - 12
     - in
     - Byte address. Bits 1:0 are ignored
   * - ``reg_write_data``
     - 32
     - in
     - Write data
   * - ``reg_acknowledge``
     - 1
     - out
     - The access is complete
   * - ``reg_read_data``
     - 32
     - out
     - Read data, valid on the acknowledge of a read

The port uses a four-phase handshake on ``clk_reg``. You raise ``reg_request`` with the other inputs stable, and hold them until ``reg_acknowledge`` rises. You then lower ``reg_request``, and ``reg_acknowledge`` falls within 2 ``clk_reg`` cycles. Raise the next request only after ``reg_acknowledge`` has fallen. An access takes about 4 ``clk_reg`` cycles plus 4 ``clk_core`` cycles.

Register map
~~~~~~~~~~~~

Unlisted addresses read 0 and ignore writes. Unlisted bits read 0. Counters are 16 bits, saturate at 65535, and are cleared by any write to them.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - CONTROL
     - RW
     - [0] SLICE_ENABLE (reset 0). [1] MBIST_START, write 1 to request a run, reads 0
   * - 0x004
     - LABEL_BASE
     - RW
     - [19:11] base of the slice's label range (reset 0)
   * - 0x008
     - STATUS
     - RO
     - [0] INIT_DONE. [1] BATCH_OPEN, a command of the open batch has been accepted. [2] DRAINING, a drain is running. Every commit starts one. [3] MBIST_BUSY. [15:8] GENERATION, the number of commits since reset, modulo 256
   * - 0x00C
     - FREE_COUNT
     - RO
     - [11:0] pool entries free to allocate
   * - 0x010
     - RESERVED_COUNT
     - RO
     - [7:0] pool entries taken by the open batch
   * - 0x014
     - VALID_COUNT
     - RO
     - [11:0] labels that will be valid once the open batch commits
   * - 0x018
     - DRAINING_COUNT
     - RO
     - [8:0] retired entries not yet free
   * - 0x01C
     - LOST_COUNT
     - counter
     - Free-list and retire records dropped as uncorrectable
   * - 0x020 + 4p
     - CORRECTED_p
     - counter
     - Lookups on port p with a corrected error
   * - 0x030 + 4p
     - UNCORRECTABLE_p
     - counter
     - Lookups on port p with an uncorrectable error
   * - 0x040 + 4(c-2)
     - REJECT_c
     - counter
     - Commands rejected with code c, for c = 2 to 9 (0x040 range to 0x05C absent)
   * - 0x060
     - ECC_INJECT
     - RW
     - [3:0] index copy mask. [7:4] pool copy mask. [8] free list. [9] retire list. [16] DOUBLE. Each set bit in 9:0 corrupts the next write of that macro and then clears
   * - 0x070
     - MBIST_STATUS
     - RO
     - [0] DONE. [1] BUSY. [2] REFUSED. [26:16] FAIL, one bit a macro

An armed injection flips stored bit 0 of the written word, or bits 0 and 1 when DOUBLE is set. DOUBLE is read when the write happens. A free-list word holds eight records, and bit 0 and 1 lie in its first record. The free list is written only when entries return from the retire list, eight at a time. March writes take no injection, and the writes of the init sweep after MBIST do. For example, with every bit armed and DOUBLE set, MBIST reports no fail, the sweep corrupts word 0 of each armed index copy, and commands on offset 0 get REJECT_ECC until the next reset or MBIST.

MBIST fail bits, in order from bit 16: index copies 0 to 3, pool copies 0 to 3, free list, retire list, batch buffer.

Counters
~~~~~~~~

FREE_COUNT starts at 2048 after reset. An install that passes its checks takes one entry. When a batch commits, the entries that it replaced or removed move to DRAINING_COUNT and return to FREE_COUNT after the drain. RESERVED_COUNT is the number of entries taken since the last commit. A lost record lowers FREE_COUNT for good, until the next reset or MBIST run.

MBIST
-----

Writing 1 to ``CONTROL.MBIST_START`` requests a March C- run over all eleven macros at once. Write ``MBIST_START`` only while ``MBIST_STATUS.BUSY`` is 0. ``MBIST_STATUS.BUSY`` and ``STATUS.MBIST_BUSY`` are set from the start request until the sweep ends, or until the start is refused. ``update_ready`` falls. If a batch is open, a command is in flight, a commit is waiting or a drain is running once the update stream has settled, the request is refused: ``MBIST_STATUS.REFUSED`` is set and ``update_ready`` returns. Otherwise lookups start to miss, the pipelines empty, and March runs for about 10 x 2048 cycles. At the end the fail bits are loaded and DONE is set. The table is then reset as after a core reset (empty table, FREE_COUNT 2048, generation unchanged) and the init sweep runs, with ``STATUS.INIT_DONE`` at 0. ``update_ready`` returns when the sweep ends. A start request clears DONE, FAIL and REFUSED, whether it runs or is refused, and they keep their values until the next start request.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_mode``
     - 1
     - in
     - 0 in functional mode. 1 selects the shift clocks onto the register trees and holds the macros idle
   * - ``scan_enable``
     - 1
     - in
     - 1 shifts the chains and opens every clock gate
   * - ``scan_in``
     - 16
     - in
     - Chain inputs. Chain ``4k + j`` belongs to shift group ``k``
   * - ``scan_out``
     - 16
     - out
     - Chain outputs

In functional mode hold ``scan_mode`` and ``scan_enable`` at 0. In shift mode hold both at 1. ``scan_out`` is 0 until the chains are stitched in the layout.
