Reset cases in the bench
========================

The testbench (``tb/cunner_ilm_tb.sv``) drives ``rst_core_n`` and ``rst_reg_n`` as the *Cunner-ILM interface* allows: alone, together or overlapping, at any phase of either clock. The bench's own monitors judge every cycle around a reset. Lookups sampled at the first two ``clk_core`` edges after release must get no result, a lookup at the third may get one, and every later lookup must be answered. ``update_ready`` must stay low from the second edge of a core reset until the bench enables the slice again, and ``reg_acknowledge`` must stay low once a register reset has acted.

Each case that the specification requires is listed below with the run that contains it. A case is named in the run's log by its progress line, or by the task that holds it. Every run listed here is also run by signoff's ``gatesim`` on the synthesized and the final netlist.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Case
     - Run
     - Task or progress line
   * - Core reset alone in mid-traffic
     - ``+test=reset_core``
     - "core reset during traffic", twice, each across a register read
   * - Register reset alone in mid-traffic
     - ``+test=reset_reg``
     - "register reset during traffic", three times, each across a held read
   * - Access in the first cycle after a core reset
     - ``+test=reset_core``
     - ``reset_case_core_first_access``: lookups on all four ports in every cycle, an update command on offer and a register read raised in the first ``clk_reg`` cycle after release
   * - Access in the first cycle after a register reset
     - ``+test=reset_reg``
     - ``reset_case_reg_first_access``: a ``LABEL_BASE`` write, then a read, each raised in the first ``clk_reg`` cycle after release, with lookups running
   * - Access in the first cycle after both resets
     - ``+test=reset_both``
     - "both resets, register reset offset N ns": ``STATUS`` and ``LABEL_BASE`` read right after release
   * - Each reset alone and both together at minimum length, from a random state
     - ``+test=random +seed=1``, ``+test=random +seed=2``
     - ``reset_case_minimum_lengths``: 64 ns core, 50 ns register and both at once, each after seeded random traffic and at a random phase
   * - Core reset in each cycle of a register transfer
     - ``+test=reset_core``
     - "core reset swept over a N-cycle register transfer", reads and writes
   * - Register reset in each cycle of a register transfer
     - ``+test=reset_reg``
     - "register reset swept over a N-cycle transfer", reads and writes, request held or dropped
   * - Register request raised under a register reset and dropped before the front end may take it
     - ``+test=reset_reg``
     - "register writes raised under a register reset and dropped before the fourth edge", dropped 0 to 3 ``clk_reg`` edges after the release
   * - Both resets in each cycle of a register read
     - ``+test=reset_both``
     - "both resets swept over a register read"

Notes
-----

The random state of ``reset_case_minimum_lengths`` is the state that the seeded random run has reached, with the table, the free list and the counters in use. The run then asserts each reset for exactly its minimum length, starting between 0.1 and 0.4 of a ``clk_core`` period after a falling edge so that no edge of either clock coincides with assertion or release. Power-up is covered separately. ``+test=reset_both`` releases ``rst_reg_n`` at 50 ns and ``rst_core_n`` at 64 ns from time 0, and ``gatesim`` runs it from three random flop states and from all ones.

Note that ``reset_case_core_first_access`` lowers the lookup rate to 6 in 8 before it installs. At 8 in 8 the engine gets no free index-port cycle, so an install would never complete.
