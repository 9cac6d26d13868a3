Update throughput bound
=======================

The worst update rate at full lookup load was first taken from the worst of 11,002 random legal patterns a batch size (*Update throughput with lookups that hit*). Simple repeating legal patterns gave slower streams than any of them, so the rate is now bounded from the waits of the engine's accesses, and repeating patterns show how close the bound comes.

The bound
---------

``make throughput`` runs the bench's ``bound`` pattern at every batch size from 1 to 128. It forces every port's index and pool macros busy except in the cycle that ends each engine access's wait, 7 cycles after the first cycle in which the access could issue, an index write counting from the cycle after its pool write. Under the limit of 7 lookups in any 8 cycles no access can wait longer while its port's clock gate is open. The plan (*Update engine throughput*) counts the waits of a batch of one command (21 cycles with no wait, plus 7 for the read, 6 for the pool write and 7 for the index write, 41 in all) and the argument that the bound covers every legal pattern.

Runs
----

``make throughput THROUGHPUT_THREADS=12`` at c0fc972, 8 minutes 52 seconds, 62,893 runs in 514 s. For batches of 1 to 5 commands it ran the 11,002 random legal patterns of the earlier measurement, 1,000 bound runs with each wait drawn from 0 to 7 (``bound_random``), and the 11 repeating gap lists of ``tests/cases/throughput/repeating_patterns.txt`` at every phase of the update stream (478 phases a size). Every lookup is on one of 600 installed labels and must hit.

In cycles a batch, and in cycles a command with the commit counted:

===== ======== ====== ================= ================================== ========================== ==============
Batch No wait  Bound  Bound a command   Worst found a command (pattern)    Longest batch (pattern)    Random waits
===== ======== ====== ================= ================================== ========================== ==============
1     21       41     **20.500**        20.500 (mixed_888683, search1)     41 (random5, seed 264)     41
2     24       49     **16.333**        16.333 (search2_49_25)             49 (random2, seed 779)     49
3     27       57     14.250            14.250 (staggered_883)             57 (random1, seed 131)     57
4     30       73     14.600            13.600 (search4_68_90)             69 (random3, seed 759)     70
5     33       81     13.500            13.500 (search5_81_694)            81 (random10, seed 740)    79
===== ======== ====== ================= ================================== ========================== ==============

"No wait" is the bound pattern with waits of 0, run alone with ``+bound_wait=0`` on c0fc972's bench. "Random waits" is the longest batch of the 1,000 ``bound_random`` runs. No run had a batch longer than the bound of its size, every bound run repeated the same batch after the warm-up, and no bound run's head command waited for a pool pointer. Among the random patterns single batches reach the bound's length, but their averages stay lower: 16.866 at worst for one command (random_run95, seed 116) and 8,988 of 11,002 over 16, as before.

The repeating patterns that reach the bound repeat with the bound's batch length as their period (41, 49, 57 and 81 cycles), so the stream meets the same alignment in every batch. The lists 8, 8, 8, 8 and 4 on every port, 8, 8, 8, 8 and 6 staggered by 2, and 8, 8, 8, 6, 8 and 3 at different places give 18.0, 19.0 and 20.5 for one command at worst over their phases. ``scripts/throughput_search.py`` found the lists named ``search``: 2,000 or 3,000 random candidates of each period, and 6,000 of period 73 at size 4, whose best reached 69 cycles, 4 short of the bound.

The bound at larger sizes, from the same run:

===== ====== =================
Batch Bound  Bound a command
===== ====== =================
6     89     12.714
7     105    13.125
8     113    12.556
16    193    11.353
32    353    10.697
48    513    10.469
64    673    10.354
128   1313   10.178
===== ====== =================

Every size from 3 to 128 is within 16, the largest 14.600 at 4. ``make throughput-bound THROUGHPUT_BOUND_WAIT=8`` at c0fc972, which counts a wake-up of a port's clock gate as one more cycle of every wait, gives 44, 53, 62, 80 and 89 cycles for batches of 1 to 5 (22.000, 17.667, 15.500, 16.000 and 14.833 a command), 11.434 at 128, and at most 16.000 from 3 to 128.

Lines of the run::

    throughput: batch 1 worst 20.500 cycles a command (repeat_mixed_888683 seed 3), 9520 runs over the limit; longest batch 41 cycles (random5 seed 264)
    throughput: batch 1 bound 41 cycles a batch, 20.500 cycles a command, over the limit
    throughput: batch 2 worst 16.333 cycles a command (repeat_search2_49_25 seed 0), 49 runs over the limit; longest batch 49 cycles (random2 seed 779)
    throughput: batch 2 bound 49 cycles a batch, 16.333 cycles a command, over the limit
    throughput: batch 4 bound 73 cycles a batch, 14.600 cycles a command, within the limit
    throughput: build 7 s, 62893 runs in 514 s
    throughput: FAIL 9571 failures in 62893 runs: over 16.0 cycles a command or longer than the bound

The 9,571 failures are 9,520 runs of one command and 49 of two over 16 and the bounds of those two sizes. None is a batch longer than the bound.

The scripts and bench of c0fc972, in checkouts of release 1.1's RTL (dfeda49) and release 1.2's (027af47), at 7 threads each side by side (10 minutes 37 and 10 minutes 38 seconds), give a ``figures.txt`` equal to main's line for line in size, pattern, seed, both figures and the longest batch.

Checks
------

- ``make throughput-case`` runs ``tests/cases/throughput/short_bound.case``, the bound with 6 cycles a wait, with the limit out of reach. The repeating patterns' batches are longer than that bound at sizes 1 and 2, and the case must fail at both.
- The reading of each run's log takes the longest batch from one line of ten words. A version that expected eleven refused every run as an unparsed line, and that run gave no figure.

Not done
--------

- At 4 commands no pattern was found that reaches the bound (69 cycles against 73). The bound gives every access its longest wait on its own, which one pattern may not be able to do for all of them at once.
- For batches of 6 or more, reads meet index writes on more ports, and the order of a port's queue can differ from the bound run's. The bound there is that of the bound run's order. ``scripts/throughput.sh --threads 4 --sizes "6 7 8 9 10 11 12 13 14 15 16 32 64 128" --patterns bound_random --seeds 200 --batches 8`` at 3e93b98 (2,814 runs, 48 seconds) passed: with each wait drawn from 0 to 7 the longest batches were 81, 89, 94, 105, 113, 118, 125, 135, 141, 148, 162, 272, 497 and 963 cycles against bounds of 89, 105, 113, 121, 129, 145, 153, 161, 169, 185, 193, 353, 673 and 1313. That is no proof for other orders.
- The wake-up figures count one more cycle for every wait. No pattern with idle ports was searched.
- Lookups that miss were not measured with the repeating patterns. The bound covers them, since a miss only frees the pool.
