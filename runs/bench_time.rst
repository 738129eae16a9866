Top bench: run time under load
==============================

Sign-off adds up the wall time of the 12 runs of the top bench as ``rtl_simulation_s`` and holds
them to 40 s together, because the gate-level and mutant checks repeat them. The runs took 20.9 to
21.7 s on an idle machine, and a whole sign-off, with its own jobs beside the bench, slowed them by
a factor of about 2.7 to 3.1. At a factor of 3 the runs must take at most 13.3 s on an idle machine,
and the aim was 12 s.

Cause
-----

The bench as sign-off built it was profiled with ``perf record`` at 2 kHz on the ``hooks`` seed 1
run (8,220 samples):

=====================================================  =======
Part                                                   Share
=====================================================  =======
design evaluation, RTL and cell models                 73.5%
trigger evaluation and the simulator's event loop      15.7%
asking whether the design's assertions are on          2.3%
bench processes, graph building included               3.2%
scheduling of the bench's forked processes             4.7%
kernel                                                 0.4%
=====================================================  =======

A second build with per-function profiling put 25.7% of the time in the model of the kit's clock
gate cell, whose latch is evaluated at both edges of every gated clock, and most of the event loop's
time goes to the triggers of those gated clocks. About 92% of the time is therefore spent on the
design at each time step and 8% on the bench. A core cycle holds about 3.5 time steps: both core
edges, a fabric rise, and a fabric fall of its own in one fabric cycle of five. The run time follows
simulated time, at about 45 us a second, and the bench's own code could save less than a tenth of
it.

Fix
---

The nine forked loops of the watchdog, the port monitors, the fabric host and both streams are now
four always blocks, one for each edge of each clock, which call the same checks in the same order.
The workload run, whose inputs did not change, takes 6.5% fewer instructions (4.33e9 against 4.63e9,
counted by callgrind). Where both clocks have an edge in one time step, the back-pressure draws now
come in another order, so the other runs see other random draws. A START offered during a fabric
reset waits for the release, instead of polling every 0.1 ns, which added up to 200 time steps to
each such reset.

A job that follows a reset only has to start in the first open cycle and give the right results.
Such jobs are now light: a tile of 1,536 to 2,047 vertices in which one vertex in eight is linked,
in a random tree with one out-of-tile arc. A light job takes about 5,200 cycles, against 8,500 to
13,000 for the small random jobs that they replace, because Histogram, Compress and Output then take
most of its time. Every job that starts right after a reset in the three reset runs is now light,
and so are the jobs cut by core resets in Init, Final compress and Output, the job that a fabric
reset meets in Output, and the packets run's job, which runs twice. A core reset in Filter still
cuts a small job, since a light job's Filter is too short for the reset to land in it. The light job
draws its count, base and seed before it calls ``new()``, because random draws made by calls among
the arguments of ``new()`` came out as 0, which at first gave every light tile the base 0x1000.

The ten hook jobs are built the same way for every seed, so each ``hooks`` seed now runs five of
them. Seed 1 runs the star, both chain jobs, the last job to an idle lane and the dominant root
hooked in Filter. Seed 2 runs the lookups that hold the bank of remote finds, the parents one bit
from a cached root, the same-bin histogram roots and both jobs of hooks in Filter beside lookups,
which are the jobs that caught the remote queue, root compare and read-modify-write mutants in that
seed.

==================  =============  =============  ============  ============
Run                 simulated,     simulated,     wall,         wall,
                    before         after          before        after
==================  =============  =============  ============  ============
workload            35 us          35 us          0.76 s        0.74 s
random seed 1       65 us          65 us          1.34 s        1.20 s
random seed 2       46 us          46 us          0.95 s        0.86 s
random seed 3       55 us          55 us          1.18 s        0.98 s
hooks seed 1        142 us         75 us          3.03 s        1.62 s
hooks seed 2        143 us         68 us          2.98 s        1.30 s
packets seed 1      34 us          21 us          0.74 s        0.44 s
reset_core seed 1   78 us          47 us          1.72 s        0.99 s
reset_core seed 2   85 us          57 us          1.77 s        1.13 s
reset_fab seed 1    67 us          44 us          1.32 s        0.91 s
reset_both seed 1   105 us         56 us          2.32 s        1.16 s
reset_both seed 2   99 us          54 us          1.97 s        1.06 s
all 12              954 us         623 us         20.1 s        12.4 s
==================  =============  =============  ============  ============

Simulated times are those of the last whole sign-off of the build tree (before) and of
``bench-time-5`` (after). Wall times come from the 12 commands that each sign-off left beside its
logs, run one after another in round ``rerun-idle-4`` at a load average under 1. Three such rounds
(``rerun-idle-2`` to ``-4``) gave 20.1 to 27.3 s before and 12.4 to 16.3 s after, and the workload
run alone took 0.74 to 1.14 s after with the same inputs, so the machine's own speed varied by half
between rounds.

Results
-------

============================================  ==========  ==========  ==================
Figure                                        before      after       after, from run
============================================  ==========  ==========  ==================
12 runs rerun, least of three rounds          20.1 s      12.4 s      ``rerun-idle-4``
12 runs rerun beside 15 CPU-bound processes   29.8 s      18.7 s      ``rerun-loaded-2``
sign-off's ``rtl_simulation_s``               29.5 s      17.0 s      ``bench-time-5``
``ccu_top`` mutants, all modules              25 of 30    25 of 30    ``bench-time-5``
``ccu_top`` mutants, control                  19 of 20    19 of 20    ``bench-time-5``
``ccu_lane`` mutants by this bench, all       23 of 30    23 of 30    ``bench-time-6``
``ccu_lane`` mutants by this bench, control   18 of 20    18 of 20    ``bench-time-6``
lines and branches covered                    100%, 100%  100%, 100%  ``bench-time-5``
============================================  ==========  ==========  ==================

The reruns before and after were made in the same round. Every other figure before comes from the
last whole sign-off of the build tree, whose other checks ran beside the bench. ``bench-time-5`` ran
``signoff run signoff/ccu_top.toml --only design,bench,coverage,mutants -j 4`` on the bench as
committed. Its figure stands above the rerun's, and the cause was not looked into. The same mutants
of the top's draw survived as before (7, 11, 18, 24 and 29, and 90 in control), and every mutant
caught before was caught, some by other runs. Top 103, caught before by ``reset_both`` seed 1, now
fails ``hooks`` seed 2, and top 12 fails ``random`` seed 3. Coverage reached all 1,148 lines and 427
branches. The earlier commits gave the same mutant verdicts and coverage in ``bench-time-1`` (16.3
s) and ``bench-time-2`` (16.8 s, 626 us simulated).

The partition's draw was run through the same bench as ``bench-time-6`` (``signoff run
signoff/ccu_lane.toml --only mutants -j 2``). The top bench's runs caught the same 23 of 30 and 18
of 20 mutants as before, and the partition bench caught 1, 15, 17, 23 and 92 of the rest. Mutants 9,
11, 24 and 102 survived both benches, as they did in ``bench-time-3`` on the commit before the light
job's fix. The gate-level check (``bench-time-7``, ``signoff run signoff/ccu_top.toml --only gatesim
-j 2``) passed all 24 items, so every run passed on the synthesized and the final netlist from each
start state, as in ``bench-time-4`` on the same earlier commit.

The walltime lines of the ``hooks`` seed 1 run in round ``rerun-idle-4``, before and after:

.. code-block:: text

   - Verilator: $finish at 142us; walltime 3.030 s; speed 47.017 us/s
   - Verilator: $finish at 75us; walltime 1.623 s; speed 46.073 us/s

Not measured
------------

No machine was fully idle during these runs, so the 12 s aim was measured only at a load average
under 1, where the least of three rounds gave 12.4 s, above the aim. The 15 CPU-bound processes of
round ``rerun-loaded-2`` slowed the runs by about half (29.8 against 20.1 s before, 18.7 against
12.4 s after), far less than a whole sign-off does, so they do not reproduce its load, and the 40 s
limit at a load factor of 3 was not measured. The whole sign-off on the other machine was not
repeated, and no whole sign-off was run with this bench. At the partition only the mutant check was
run, so its bench and coverage checks with this bench were not. The other jobs of the bench still
draw their bases among the arguments of ``new()``, so their tiles all lie at base 0x1000.

Tile bases of the other jobs
----------------------------

The other random jobs still called ``random_base()`` and ``random_word()`` among the arguments of
``new()``, so in the simulator that sign-off uses every one of their tiles had base 0x1000 and
histogram seed 0. A small test case showed the same with ``new()`` in an assignment, and with the
draws made first the values arrive. Every job now draws its base and seed before ``new()``. The
Filter hook jobs keep histogram seed 0 on purpose, because the bench checks that their 64-vertex
core is the dominant root, and with other seeds the histogram can sample a smaller component as
often (``hooks`` seed 2 failed that check in a trial). With tiles at random bases every run passed,
and ``bench-time-8`` gave the same verdicts for the top's draw as ``bench-time-5`` (25 of 30, 19 of
20, the same survivors; mutant 6 now hangs where it failed), coverage of 100% and gate-level runs
passing, with the 12 runs at 18.0 s beside the mutant and gate-level checks of the same run.
