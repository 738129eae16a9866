Bench: mutant draws at both levels
==================================

Sign-off draws 30 mutants over all modules and 20 more in control logic, and the bench must catch
85% and 70% of them. The first draws, on the RTL with 12 find contexts and 8 credits, caught 21 of 30
at ``ccu_lane`` (control 18 of 20) and 25 of 30 at ``ccu_top`` (control 17 of 20). Coverage of lines
and branches was 100% at both levels, so the survivors sat in code that ran without its effect
reaching a port.

Three survivors changed a function that the specification fixes. Two let a second read-modify-write
into a bank behind the first, and one moved the pending write to the row of a lookup that arrived
just after a hook. Each loses a hook only when a lookup holds the pending write while another hook
on a different row of the same bank follows. The hooks runs now carry a Filter case in which the
roots of a quarter of the tile lie in one bank and are hooked, locally and from the next lane, while
the filter's lookups hit that bank, and the star hubs cover all sixteen lane and bank positions. All
three are caught, and a lost hook shows as a wrong label.

==================================  ===================  ===================
Draw                                before               after
==================================  ===================  ===================
``ccu_lane`` all modules            21 of 30 (70.0%)     23 of 30 (76.7%)
``ccu_lane`` control                18 of 20             18 of 20
``ccu_top`` all modules             25 of 30 (83.3%)     25 of 30 (83.3%)
``ccu_top`` control                 17 of 20             18 of 20
==================================  ===================  ===================

The remaining survivors of the full draws change no output that the specification fixes, so both
stay listed in ``signoff/pending``:

- which remote results enter the root cache, and the cache's replacement pointer (lane 1, 17, 92;
  top 7), which change only how soon a find ends;
- round-robin order between contexts or between local and remote requests (lane 9, 15, 23; top 11);
- a RAM enable held at 1, which adds idle reads that nothing uses (lane 24; top 29);
- the staging buffer's ready threshold at 60 beats instead of 62 (top 24), which lowers
  ``edge_ready`` two beats sooner;
- a compare-and-swap result term read after the result is already taken (lane 11), a context
  register whose reset the state machine repeats within two cycles (lane 102), and the reset of a
  job-queue word that is always written before it is read (top 18), which no input reaches.

One control survivor of the top does change function and is not caught: when lane 1's remote request
queue is full with its write pointer at entry 5, the mutant overwrites the head. The queue fills only
for a cycle or two a few times per run. A case that holds a lane's remote queue full across a stall
is still needed, and is listed as a weakness of the bench.

Second round
------------

A second bench, ``tb/ccu_lane_tb.sv``, drives ``ccu_lane`` alone at its partition ports and plays the
other three lanes, the crossbar and the sequencer. It is declared as an extra bench of the partition,
which counts for the coverage and mutant checks but not at a release. Its checks follow two
statements of the specification (Function, Architecture). No find reads a root's entry more than one
remote hop (12 cycles) after that root was confirmed, in a Compress phase with at most eight roots.
Under a steady flood of remote reads into one bank while local links walk a 12-deep chain in it, the
24 local links retire within twice the time that alternation allows (2,352 cycles, against 1,181
measured), and the remote side gets at least one answer every four cycles. Run alone against all 150
drawn lane mutants, the lane bench failed on 100 of them.

The top bench's ``hooks`` runs start with a case in which lanes 0, 2 and 3 send finds to hubs in
bank 0 of lane 1 while Filter lookups hold that bank busy, so that lane 1's remote request queue sits
full with its head waiting about a dozen times a job. Control survivor 93 now hangs both ``hooks``
runs.

==================================  ===================  ===================
Draw                                first round          second round
==================================  ===================  ===================
``ccu_lane`` all modules            23 of 30 (76.7%)     27 of 30 (90.0%)
``ccu_lane`` control                18 of 20             19 of 20
``ccu_top`` all modules             25 of 30 (83.3%)     25 of 30 (83.3%)
``ccu_top`` control                 18 of 20             19 of 20
==================================  ===================  ===================

Without the extra bench, which a release does not count, the partition stays at 23 of 30. The
survivors that remain:

- lane 9, round-robin order among the contexts of one bank, which the specification leaves free;
- lane 11, a term of ``found`` that matters only for a compare-and-swap response, which ``hooked``
  has already taken when it succeeds and which carries no root when it fails;
- lane 24 and top 29, a RAM enable held at 1, whose extra reads nothing uses;
- lane 102 and top 18, resets of a register that is always written before it is read;
- top 7, the reset value of the root cache's replacement pointer, which only rotates which entry
  fills first, since a search covers every entry;
- top 11, the crossbar's round-robin mask, and top 24, the staging buffer's ready threshold, which
  change only timing at the ports, where the specification fixes neither;
- top 90 (control), a pop of the fabric output FIFO during an abort, which cannot fire because both
  sides of that FIFO are cleared before the abort loads and nothing can queue a packet before the
  fabric input opens.

The 12 runs of the top bench simulate 935 us in all (915 us before), about 30 s of simulator time on
a lightly loaded machine. Under a load average of about 11 a mutant run measured 40 s, at the
bench's limit.

Third look at the top's survivors
---------------------------------

A mutant-only run of the top (``signoff run signoff/ccu_top.toml --only mutants``, on the frozen RTL
and the bench of the second round) drew the same 30 and 20 mutants and gave the same verdicts: 25 of
30 caught, 19 of 20 in control. Each of the five survivors was then run through all 12 bench runs
with the sign-off's mutated build, and every line the bench prints (per job: beats, vertices, cycles
and the status counters) was compared with the run without a mutant:

==========  ==========================================================  =======================
Survivor    change                                                      runs whose print differs
==========  ==========================================================  =======================
7           replacement pointer of lane 2's root cache loads 4, not 0,  none of 12
            on a phase command
11          mask bit of source 1 at the request crossbar's arbiter of   12 of 12 (timing only)
            lane 2 set after a cycle without requests
18          job-queue entry 6 of lane 3 not cleared in reset            none of 12
24          staging ready threshold 60 beats, not 62                    2 of 12 (timing only)
29          histogram table enable held at 1                            none of 12
==========  ==========================================================  =======================

Survivors 7, 18 and 29 change nothing that the bench prints in any run. Survivor 11 changes only job
times: the workload takes 25,326 cycles instead of 25,441, so it is faster, and every label and
counter is the same. Survivor 24 changes only the timing of ``edge_ready`` where the staging buffers
fill, since the mutated bound matters only with 60 or more beats stored: one random tile takes
14,368 cycles instead of 14,300, and the core reset run, whose resets land at a different point of
the job, draws different tiles after it. The specification bounds the workload at 30,000 cycles and
asks the filter for four edges a cycle; with either mutant the workload's pass 2 still takes one
beat a cycle. It fixes no cycle count that these differences break. No test written from the
specification was found that catches them, so the top's draw stays open at 25 of 30.

In the same mutant-only run the 12 runs without a mutant took 27.8 s of simulator wall time
together, with nothing else running on the machine.

Monitors at the partition ports
-------------------------------

A release counts the top bench alone, which catches 23 of the partition's 30 drawn mutants. The
partition bench's checks were therefore written as a monitor that a ``bind`` attaches to every
``ccu_lane`` inside the top bench, reading only the partition's ports. In Compress and Final compress
of a tile with at most eight roots, a context must never read a root again after its own read
confirmed it, and no context reads a root more than 24 cycles after it was confirmed (one remote hop
and a turn of all 12 contexts at the send arbiter) while crossbar request credits remain. A second
monitor, bound to every SRAM macro, held each macro disabled at its clock edges while the block is
idle. The ``hooks`` runs gained a tile of eight hubs, in which one vertex in sixteen hangs off a hub
in another lane, so that every lane's walks come back to each remote root long after its first read.

With the monitors, the bench check passed and every run printed that the four monitors ran, for
example in ``hooks`` seed 1:

.. code-block:: text

   monitors: 4 partitions, 5956 remote reads checked in compress; 21 SRAMs, 680 idle cycles checked

The design check of the same run (``bench-bind-1``, ``signoff run signoff/ccu_lane.toml --only
design,bench``) refuses a bench that binds into the design:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 4 s
           fail bench/inside: 4 places where the bench reaches inside the design:
           tb/ccu_lane_monitor.sv:103 bind ccu_lane, tb/ccu_ram_monitor.sv:22 bind fakeram7_256x32, ...

Sign-off counts a bind as reaching inside the design, so the monitors were not committed. No other
route lets the top bench see a partition's ports without reaching inside ``dut``.

Before they were taken out, the monitors were run against the sign-off's own mutated builds of the
last whole runs, rebuilt with the monitors, in all 12 runs of the top bench. They caught lane
mutants 1, 17 and 92 with the root cache rules and lane 24 with the idle rule, which would have
brought the partition to 26 of 30 and 19 of 20 with the top bench alone. Lane 9, 15 and 23 were not
caught. Top 29, the histogram table's enable held at 1, was not caught either, because that table's
clock is gated off while the block is idle, so the held enable never meets a clock edge.

Counts with the bench as committed
----------------------------------

Neither level changed. ``signoff run --release`` refuses ``--only`` (``SIGNOFF ERROR: a release runs
every check: drop --only``), so the runs ``bench-rel-1`` (``ccu_lane``) and ``bench-rel-2``
(``ccu_top``) ran ``--only design,bench,coverage,mutants`` without it, and the counts of the top bench
alone are read from the run column of ``mutants.csv``. Sign-off prints the same figure for the
partition (``all: 76.7% by the design's own bench alone, which is what binds at a release``).
Coverage stayed at 100% of lines and branches, and every run passed with no mutant.

==================================  ===================  ===================
Draw, top bench alone               before               ``bench-rel-1``, ``bench-rel-2``
==================================  ===================  ===================
``ccu_lane`` all modules            23 of 30             23 of 30
``ccu_lane`` control                18 of 20             18 of 20
``ccu_top`` all modules             25 of 30             25 of 30
``ccu_top`` control                 19 of 20             19 of 20
==================================  ===================  ===================

Both levels stay below their bar of 26 of 30 over all modules, and both meet 14 of 20 in control.
With the partition bench counted, ``bench-rel-1`` caught 27 of 30 and 19 of 20. The survivors of
the top bench alone, with their reasons:

- lane 1, 17 and 92 (control), which keep some confirmed roots out of the root cache, and top 7,
  which starts the cache's replacement pointer at entry 4 after a phase command, change only how
  soon a find ends. The first three are caught at the partition's ports by the partition bench.
  Top 7 changes nothing that any port shows, since a cleared cache fills in the same order from
  any entry;
- lane 9, 15 and 23, the order between contexts and between local and remote requests at a bank,
  and top 11, the crossbar's round-robin mask, change only timing, which the top's ports do not fix;
- lane 24 and top 29, an SRAM enable held at 1, add reads that nothing uses;
- top 24, the staging buffer's ready threshold at 60 beats against 62, lowers ``edge_ready`` two
  beats early only while the sampler or filter is held, which no port shows the state of;
- lane 11 reads a term of ``found`` only on a compare-and-swap response, which ``hooked`` has
  already taken, so no input reaches it;
- lane 102 and top 18 drop the reset of a register that is always written before it is read;
- top 90 (control) pops the fabric output FIFO during an abort, which cannot happen, because both
  sides of that FIFO are cleared before the abort loads.

Bench time
----------

The 12 runs of the top bench took 24.1 s of simulator wall time together in ``bench-rel-1`` and
24.6 s in ``bench-rel-2`` (load average about 3), and 27.1 s in ``bench-bind-1`` with the monitors and
the eight-hub tile. A profile of the ``hooks``
run (``perf record`` on the bench binary) puts 43% of the time in the simulator's scheduler: 18.8%
in the active region, 14.0% in evaluating its triggers and 10.2% in the nonblocking region. The
bench wakes at two unrelated clocks and again 0.1 ns after each of their edges to drive inputs, so
every core cycle holds several time steps that each evaluate the whole design. Nothing was changed
for time, so the margin to the 40 s limit under load is unchanged and stays open.

Port traces of the survivors
----------------------------

A third attempt looked for any effect of the survivors at the top's ports. The top bench was built
with the sign-off's mutated models of the release runs, and a trace added for this study printed
every output port of ``ccu_top`` at each rising edge of its clock, in every cycle, valid or not, in
all 12 runs. Each survivor's trace was compared with the trace of the same build without a mutant.

==============  ===========================================================  ====================
Survivor        change                                                       runs whose ports
                                                                             differ
==============  ===========================================================  ====================
lane 11         a term of ``found`` held at 1 in context 2                   none of 12
lane 24         bank 3's SRAM enable held at 1                               none of 12
lane 102        a context register's reset dropped                           none of 12
top 7           root-cache replacement pointer loads 4 after a phase command none of 12
top 18          a job-queue word's reset dropped                             none of 12
top 29          the histogram table's enable held at 1                       none of 12
lane 1, 17, 92  remote confirmations kept out of the root cache              12 of 12 (timing)
top 11          the crossbar arbiter's mask bit of source 1 held at 1        12 of 12 (timing)
top 24          staging ready threshold at 60 beats, not 62                  12 of 12 (timing)
==============  ===========================================================  ====================

Six survivors change no port in any cycle, idle data included, so no test at the ports can catch
them in these runs. In the others the first port to differ is ``edge_ready``, a cycle or more
earlier or later, and every label and counter stays the same. Lane survivors 1, 9, 15, 17, 23 and
92, run through all 12 runs, change the workload's 25,441 cycles by -0.73% to +0.38%. Single jobs
change by up to 4% either way before the shifted timing changes the bench's later random draws. The
specification bounds the workload at 30,000 cycles and fixes no cycle count closer than that, so no
check written from it tells these mutants apart from the design, and none was added.

Two other routes were examined and not taken. Assertions in the RTL do not reach the mutant runs,
because sign-off simulates each drawn level from its own rewritten model, which has no assertions
(``mutants/mutated.v``). The partition bench's checks also need the tile's number of roots, which
only the bench knows. A bench that binds monitors to the partitions is refused by the design check
(see "Monitors at the partition ports" above).

After three attempts the partition stays at 23 of 30 and the top at 25 of 30 with the top bench
alone. Both levels meet the control bar. The top's miss stays in ``signoff/pending``, and the
partition's is listed in the README, since a run without the release bars counts the partition
bench and passes.

Bench time and a survivor of the faster bench
---------------------------------------------

Every time step of the simulation evaluates the whole design, mostly in the region that computes
the gated clocks, so the steps themselves cost the time. The bench had four kinds: both edges of
both clocks, and a step 0.1 ns after each rising edge in which it drove inputs. It now drives inputs
at falling edges, and ``clk_fab`` falls on a ``clk_core`` edge where one lies within a quarter period
of mid-cycle. Periods are unchanged, and the fabric logic uses rising edges alone.

================================================  ============  ============
12 runs of the top bench, simulator wall time      before        after
================================================  ============  ============
least of three rounds, nothing else running       27.9 s        21.7 s
sign-off's bench figure (``rtl_simulation_s``)    24.1 s        19.8 s
================================================  ============  ============

The sign-off figures are those of ``bench-rel-1`` (load average about 3) and ``bench-fast-3``,
which ran beside ``bench-fast-4`` (load average about 4).

The new drive times moved the bench's random draws, and one mutant of the top that had been caught
only by chance, in ``reset_both`` seed 2, survived (``bench-fast-2``, 24 of 30). It inverts bit 1 of
the value that bank 2 of lane 0 compares with entry 7 of the root cache, so a parent two IDs above
a cached root counts as that root. The ``hooks`` runs gained a job in which, in final compress,
children in every lane and bank read parents one bit from a cached root, while lone roots move
that root through the cache's slots. A probe of the job (not committed) counted 985 of the 1,280
combinations of lane, bank, bit and slot that the job aims at in ``hooks`` seed 1. The mutant now
fails both ``hooks`` runs with a wrong label, and the counts are those of the release again:

==================================  ==================  ==================  ==================
Draw, top bench alone               ``bench-rel-1/2``   ``bench-fast-1/2``  ``bench-fast-3/4``
==================================  ==================  ==================  ==================
``ccu_lane`` all modules            23 of 30            23 of 30            23 of 30
``ccu_lane`` control                18 of 20            18 of 20            18 of 20
``ccu_top`` all modules             25 of 30            24 of 30            25 of 30
``ccu_top`` control                 19 of 20            19 of 20            19 of 20
==================================  ==================  ==================  ==================

With the partition bench counted, the partition catches 27 of 30 and 19 of 20 in each run.

Partition bench
---------------

The top bench alone catches 23 of the partition's 30 drawn mutants (``lane-13``, and again in
``lane-14``), because it sees a ``ccu_lane`` only through the top's ports. ``tb/ccu_lane_tb.sv`` is
now the partition's own bench, named in ``designs/ccu_lane.json``, and the extra bench entry is gone
from ``signoff/ccu_lane.toml``. The top bench stays the bench of ``ccu_top``, whose draw covers the
partition's RTL where it stands.

The bench drives ``ccu_lane`` alone at its ports and plays the top (phase commands, filter and
histogram lookups, label read-out), the crossbar (credits in both directions, responses in any
order) and the other three lanes. Those lanes run the same graph with twelve find contexts each, so
their finds read this lane's banks and their hooks land there, and their own banks answer this
lane's remote requests. The checks follow the specification and the partition port tables of the
interface document, and each failure message names the section that it checks. Lookups are held
to exactly 3 cycles and to the parent that the bench knows at that point, with the old value still
accepted from a request that entered before the change was seen. Remote responses are held to the
same rule, a root may be hooked only once in a link phase at any timing, and credits may not exceed
what was granted on any port. The echo and the retired count are checked after every command.
After each link phase every chain must fall to the smallest vertex of its component, and after Init
and each compress phase every parent must be its root. The root cache and alternation checks of the
earlier partition bench are kept in the ``rules`` run. Three ``reset`` runs reset the partition
alone for 16 cycles in mid-traffic, with an Init or a lookup in the first cycle after the reset
ends. The interface document gained what these checks needed and the port tables left open: what
a hook response returns, the order of responses, parents during a link phase, the retired count
outside link phases, and the outputs and credits through and after the partition's reset.

The draw is unchanged. Counts with one bench alone:

==================================  ============================  ============================
Draw                                before, top bench alone       after, partition bench alone
                                    (``lane-14``)                 (``lane-tb-5``)
==================================  ============================  ============================
``ccu_lane`` all modules            23 of 30 (76.7%)              27 of 30 (90.0%)
``ccu_lane`` control                18 of 20                      19 of 20
lines and branches covered          100%, 100%                    100% (365), 100% (127)
bench figure (``rtl_simulation_s``)  27.4 s (12 runs)              4.25 s (10 runs)
==================================  ============================  ============================

Every mutant that the top bench caught or hung is caught by the partition bench. It also catches
lane 1, 15, 17 and 23 and control 92, which the top bench missed. ``lane-tb-8`` passes every run on
the synthesized and the final netlist from three random starts and from all ones, and the ten runs
took 5.0 s with a load average of about 16 (``lane-tb-9``).

Survivors, four of those that the top bench leaves:

- lane 9, the round-robin order among the local requesters of one bank, which the specification
  leaves free and which changes only timing;
- lane 11, a term of ``found`` read only on a compare-and-swap response, which ``hooked`` has already
  taken when it succeeds and which carries no root when it fails;
- lane 24, an SRAM enable held at 1, whose extra reads nothing uses;
- control 102, the reset of a context's ``op`` register, which is always written before it is read.

Lane 0 and lane 20, the bank that lets a second read-modify-write past its pending write, were
missed by hooks from all four lanes onto roots of one bank. The Filter case in which a quarter of
the tile's roots lie in one bank and are hooked beside the filter's lookups catches them, and a
lost hook fails the forest check after Filter. Lane 2, the response credit counter stuck high,
needs the crossbar to hold its credits back, which the second job of each ``random`` run does for
24 cycles.

Each check was seen to fail at least once, through a mutant or through a scratch copy of the bench
that corrupts one sampled output (an extra or lost credit pulse, a late or extra lookup response, a
wrong echo, retired count, destination, tag, data or ``_ok``, an echo five cycles late, a wrong
expected label or dominant root). The checks for unknown outputs can fail only in a four-state
simulator, and one did there with a job credit forced to X.

The ``workload`` run replays lane 0's share of the workload graph and takes 33,642 cycles against
25,441 for the whole block, because the bench dispatches edges at its own pace. The partition's
power on it is 16.26 mW (``lane-15``) against 15.57 mW under the top's workload (``lane-14``), 4.4%
more. The bench's other lanes use neither a root cache nor the dominant root, so the remote traffic
into the partition is somewhat heavier than in the top's workload.

Not checked: the order in which a bank's remote queue is served and the round-robin order among
local contexts. The bench allowed a Sample or Filter echo up to four cycles after the command, a
bound that the interface document did not state. Release 1.5 states the echo at exactly two cycles
after the command at the pins, the latency that every echo of the ten runs shows, and the bench
fails an echo one cycle early or late. Where the order is free, the lookup
check accepts the old value for any request that entered before the bench saw the change, and the
bench sees local hooks late, so a late change is judged leniently.

Writing this bench exposed a weakness of the top bench. A call among the arguments of ``new()`` in
a declaration (``tile_job graph = new(name, random_base(), ...)``) got 0 from the simulator in a
small test case, so the top bench's random tiles started at one base, and the lookups' tile
bits went untested there. The top bench now draws its bases and seeds first as well
(``runs/bench_time.rst``). A test of the simulator that sign-off uses showed the same for an
assignment (``graph = new(..., random_word())``), which the partition bench still used for the
tile's histogram seed, so every random tile of the partition bench had seed 0. The partition bench
now draws base and seed before ``new()``, and ``lane-tb-10`` gives the same verdict for every mutant
as ``lane-tb-5``, with gatesim passing.

Release 1.5: proofs and port traces
-----------------------------------

The ECO's configuration ``ccu_top_eco`` draws its 30 mutants over the patched RTL with the patched
testbench. The draw is the one of release 1.4, since no drawn mutant lies in the changed decoder,
sequencer or histogram code, and so are the verdicts: 25 of 30 caught, 19 of 20 in control logic, and
the survivors 7, 11, 18, 24 and 29 (control 90). The new testbench jobs catch every fault of the new
function put in by hand: the sample count ignored, one sample too many, an oversize START accepted or
not counted, 1,024 rejected, the field read one bit higher and the end left at 1,024.

Sign-off tries to prove a survivor harmless before it counts it, but at the top none of these proofs
decides. Each proof log of the survivors (``mutants/proofs/proof7.log`` and the others) is empty,
because the proof stops at its 20 s CPU limit, and the spread analysis at 30 s. The configuration's
``patience`` does not raise those limits. The survivors therefore count as not proved.

The claim that survivors 7, 18 and 29 change nothing at the ports rests on the project's own port
traces, ``make check-mutant-traces``. It builds the top testbench of the patched copy with sign-off's
mutated models, binds a trace of every output port of ``ccu_top`` at each rising edge of either clock,
valid or not, and compares each listed survivor's 12 runs with those of the unmutated model. The list
is ``eco/mutant_traces.txt``, and ``make test-mutant-traces`` shows the check failing on the first
caught mutant listed as changing no port.

======  =========================================  ==================  ==============================
Mutant  change                                     runs whose ports    first difference
                                                   differ
======  =========================================  ==================  ==============================
7       root-cache replacement pointer's reset     none of 12          none
18      a job-queue gate's reset term              none of 12          none
29      histogram table enable held at 1           none of 12          none
11      crossbar arbiter mask bit held at 1        12 of 12            ``edge_ready``, workload
24      staging threshold 60 against 62            11 of 12            ``edge_ready``
======  =========================================  ==================  ==============================

Survivors 11 and 24 were run by hand and are not in the list: they change only when ``edge_ready``
is raised, which the specification leaves free. The traces come from the project's simulator, which
starts from unknown values and draws its random jobs differently from sign-off's, so they cover the
same 12 runs but not the same cycles, and its workload run takes 28,135 cycles against sign-off's
25,441. The traces are a test of these runs, not a proof.

The spread analysis of survivor 29
----------------------------------

Survivor 29 holds the histogram table's RAM enable at 1. Sign-off's spread analysis of it
(``mutants/proofs/spread29.log``, ``pdr`` under ``prlimit --cpu=30``) needs about its whole 30 s CPU
limit on this machine, so its verdict varies with the machine's speed. In the CI run of commit
973633f (function-eco) it proved the property in 22.4 s, set 29 aside by its rule for RAM idle pins
and redrew it. The new mutant was caught, the draw read 26 of 30 (86.7%, bar 85%), and the pending
row ``ccu_top_eco:mutants:all`` then failed as unused, which failed that CI step. In the release
runs of d959e66, 0c59130 and 61ebe86, in the ``--record`` run and in four CI runs of release 1.5
(of d959e66, 0c59130 and twice of 1ce8806) the analysis was cut off first and 29 survived. A
run of ``--only mutants`` with ``patience = 4`` in a scratch copy of the configuration still ran the
analysis under ``prlimit --cpu=30`` and the proofs under ``--cpu=20``, and was cut off at 23.2 s of
logged progress. The row stays, since most runs read 25 of 30, and a run in which the analysis
finishes fails on it until the limit is raised or 29 is caught by the bench.

Release 1.6
-----------

Release 1.6 builds the top from RTL that holds the sample count and the status mends, and the
draw comes from the same expressions: 25 of 30 over all modules and 19 of 20 in control in
``top-81`` and ``top-84``, with survivors 7, 11, 18, 25 and 29 and control survivor 90. The
staging-threshold mutant is numbered 25 where it was 24. Mutant 23, bit 27 of the encoder's
``done_links`` stuck at 1, lies in the new code, and the top bench catches it in ``packets`` seed 1.

Survivor 11 changes more than the timing of ``edge_ready``: the workload takes 25,326 cycles
instead of 25,441 under it, with every label and other counter the same, so the job times that
``CYCLES`` reports in STATUS and DONE change. The crossbar's arbitration order and the job time are
both left free by the specification, and the bench checks ``CYCLES`` against the cycles that it
counts itself, not against a fixed figure. ``make check-mutant-traces`` passes on the draw of
``top-81`` with the list moved to ``tests/mutant_traces.txt``.
