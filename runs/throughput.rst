Update throughput with lookups that hit
=======================================

The figures of this record are the worst of its own patterns. The record *Update throughput bound* gives the worst case that holds for every legal pattern.

The update rate at full lookup load was first measured with every lookup at a random offset. With 60 labels installed among 2,048, at most 3% of those lookups hit, and a lookup that misses reads no pool entry. A router at full load looks up labels that are installed, so the rate is now measured with lookups that hit.

``make throughput`` at c790eb9 installs and commits 600 labels in batches of 100, with the lookups off. All four ports then look up at full load, each lookup on one of the 600 labels, and the bench fails any result that does not hit. The stream is 60 batches of n installs and a commit, each install replacing one of the 600 labels, and the first 4 batches are left out of the window. Each size runs 11,002 legal patterns. The new pattern ``random_runN`` looks up in a cycle at N% but never after 7 lookups in a row, at 90, 95, 97 and 99%. The other patterns are those of the first measurement, now with 1,000 seeds each.

Results
-------

Worst cycles a command, commits counted, on main's RTL (``make throughput THROUGHPUT_THREADS=12`` at c790eb9, 7 minutes 17 seconds, 426 s of them in the runs). The miss column is the same 11,002 patterns with ``--lookups miss``, which leaves out the preload and looks up at random offsets.

===== =================== ================================ ============================
Batch Worst with hits     Pattern of the worst (seed)      Worst with random offsets
===== =================== ================================ ============================
1     **16.866**          random_run95 (116)               16.089
2     14.024              random_run97 (950)               13.375
3     12.518              random_run95 (533)               12.045
4     12.800              fixed_same                       12.800
5     12.036              random2 (542)                    12.009
===== =================== ================================ ============================

With hits, 8,988 of the 11,002 single-command patterns exceed 16, against 382 with random offsets. The fixed and random-phase patterns give exactly 16.000 for one command either way. Over the 1,000 seeds of ``random_run97``, single-command batches average 16.35.

Lines of the run::

    throughput: batch 1 worst 16.866 cycles a command (random_run95 seed 116), 8988 runs over the limit
    throughput: batch 2 worst 14.024 cycles a command (random_run97 seed 950), within the limit
    throughput: build 6 s, 55010 runs in 426 s
    throughput: FAIL 8988 of 55010 runs over 16.0 cycles a command

Release 1.1's RTL (dfeda49), with the bench and scripts of c790eb9 in a checkout of its own, gives a ``figures.txt`` equal line for line to main's.

One free slot at a random place in each aligned 8-cycle frame, which breaks the 7-in-8 rule, gives 19.884 for one command and 16.429 for two with hits (200 seeds, a comparison only).

Cause
-----

A port's pool write issues only in a cycle in which the stage-3 pool read is idle (``pool_issue`` in ``cunner_lookup_port``), and a port holds each index write behind every pool write queued before it (``index_head_ready``). A lookup that hits reads the pool three stages after its index read, so at full load with hits the pool is free only three cycles after each free index slot. While the free slot keeps its phase, the pool write takes that cycle. When the slot moves, a pool write can arrive after it, waits for the next gap, and holds the following index write for one more gap. A single-command batch pays that once for its install and again through the commit, which waits for the install's status.

Checks
------

- The hit check was seen to fail once: with every lookup aimed one offset above a preloaded label (a copy of the bench in a scratch folder), the run stopped with ``throughput_tb: ERROR result valid 1111 hit 0111 error 0000 at edge 4394, every lookup must hit``.
- ``make throughput-case`` still fails the overloaded-port case at sizes 1, 3 and 5 with the preload and hits (15 of 15 runs over 16).

Not done
--------

- No RTL change. The miss stays listed in ``signoff/pending``.
- No search for the worst legal pattern. 16.866 is the worst of the patterns run, and the worst grew from 16.821 to 16.866 going from 100 to 1,000 seeds a pattern, so a worse legal pattern may exist.
- The preload fixes the table at 600 labels. Other table sizes were not run.
