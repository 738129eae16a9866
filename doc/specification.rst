Chard-CCU specification
=======================

Chard-CCU is the connected-components unit of a graph analytics accelerator. It runs a sampled
union-find with min-label hooking on one graph tile of up to 4,096 vertices, taking the tile's edges
from a 256-bit stream and returning one 32-bit label per vertex, which is the smallest vertex ID of its
component. The block is built in ASAP7 with the yield-approved cell list and runs at 800 MHz. It has
two levels. The partition ``ccu_lane`` holds one hook-compress lane and the parent labels of 1,024
vertices, and is hardened once and placed four times. The top ``ccu_top`` holds the edge front end,
the root histogram, the crossbar, the label output and the fabric port.

Ports, packet formats, status fields and the reset behaviour seen at the pins are given in the
interface document (Chard-CCU interface). This document gives the function, the architecture and the
implementation targets.

Function
--------

A job runs these phases in order. The sequencer ends each phase on counts, never on busy flags.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - Ends when
   * - Init
     - every bank writes ``parent[v] = v`` in its 256 rows, four banks of each lane in parallel, and
       the histogram table is cleared
     - every lane has echoed the Init command and the table is clear
   * - Sample
     - pass 1: the sampler links the first two entries of each source
     - every pass-1 beat is taken, every taken edge is counted as dropped or dispatched, every lane has
       echoed the command, each lane's retired count equals its sent count, and the crossbar is empty
   * - Compress
     - each lane walks its own vertices and writes each vertex's root into its parent
     - every lane has echoed the command and the crossbar is empty
   * - Histogram
     - ``HIST_SAMPLES`` sampled vertices (1 to 1,024, given by the START) are looked up and their
       roots counted; the dominant root is sent to the lanes
     - ``HIST_SAMPLES`` samples are counted
   * - Filter
     - pass 2: every edge not yet linked, and not from a source whose parent is the dominant root, is
       linked
     - as Sample, for pass 2
   * - Final compress
     - as Compress, so that every parent is a root
     - as Compress
   * - Output
     - labels are read in vertex order and sent
     - the last label beat is taken and the previous job's DONE has entered the output FIFO; the
       job's DONE is then queued

The requirements' histogram counts the roots of 1,024 sampled parents. A START gives that with
``HIST_SAMPLES`` 0 or 1,024. A smaller count is the host's choice beyond the requirements, which
shortens the Histogram phase of a small tile.

A link of edge ``(u, v)`` runs in the lane that owns ``u``, in one find context. The context finds the
root ``ru`` of ``u`` and then the root ``rv`` of ``v``. If they are equal, the link retires. Otherwise
it sends a hook to the owner of ``hi = max(ru, rv)``, which is a compare-and-swap at that bank:
``parent[hi]`` becomes ``lo = min(ru, rv)`` only if ``parent[hi]`` still equals ``hi``. A successful
hook retires the link. A failed hook returns the current parent of ``hi``, and the context continues
that side's find from it and compares again.

Every parent pointer points to a smaller or equal ID, so every chain of ancestors falls strictly to its
root, which is the smallest ID of its tree. The final labels therefore do not depend on the order of
hooks.

A find follows parent pointers until it reads a vertex whose parent is itself. Each lane keeps a cache
of eight confirmed roots, cleared at every phase command, and a find that reads a cached root as a
parent ends there without reading that root's entry. A root that a read confirms enters the cache
before the confirming context starts its next find, and stays until the next phase command or until
eight newer roots have entered. In a link phase an entry can be stale, which is
safe: a hook on a stale root fails its compare-and-swap, and a parent set to a stale root still points
to a smaller ID in the same component. In the Filter phase alone the lanes also take the dominant root
as a known root. The dominant root can itself be hooked during Filter, so it is ignored in the final
compress, where a stale root would become a label (S6).

Finds do not halve paths. Every parent write other than a hook is a lower-only write (the bank writes
the new value only if it is smaller than the stored one), so a compress write that arrives late can
never raise a parent that another walker has already lowered (S1).

The filter drops an edge whose source's parent equals the dominant root. Membership of the dominant
component only grows, and the reverse edge is processed from the other side, so no connection is lost.
The first two entries of each list are counted on the list as sent, before out-of-tile edges are
dropped, by the host, the sampler and the filter alike (R4).

Architecture
------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``ccu_fabric_port``
     - top, ``clk_fab`` and ``clk_core``
     - input and output registers, two asynchronous FIFOs with Gray pointers, packet framing, decoder
       and encoder, status reply
   * - ``ccu_reset_ctrl``
     - top, both clocks
     - reset synchronizers, port closing and reset sequencing for both domains
   * - ``ccu_sequencer``
     - top
     - phase control, completion detection, job dispatch with credits, counters
   * - ``ccu_edge_stage``
     - top
     - the four 64x64 staging buffers, one for each edge slot of a beat
   * - ``ccu_sampler``
     - top
     - pass 1, first-two selection, link dispatch
   * - ``ccu_histogram``
     - top
     - LFSR sampling, lookups, the 256x64 hashed table, dominant root
   * - ``ccu_filter``
     - top
     - pass 2, one lookup for each source run, drop or dispatch
   * - ``ccu_xbar``
     - top
     - 4x4 request and response switches between the lanes, lookup fan-out and fan-in
   * - ``ccu_label_out``
     - top
     - output beats and the label stream
   * - ``ccu_lane``
     - partition
     - job queue, find contexts, root cache, hook logic, compress walker
   * - ``ccu_bank_ctrl``
     - partition, four in each
     - bank arbitration, compare-and-swap and lower-only write, pending write, init

The lanes and the crossbar use two networks. Requests (find reads and hooks) travel on one and
responses on the other. Every response goes to a context that reserved its slot when it sent the
request, so responses always drain, the banks always make progress and the request network cannot
deadlock. Each bank serves, in priority order, lookups from the top, then local and remote requests in
round robin. While a local request and the head of the remote queue both wait for a bank that has no
lookup, initialization write or pending write, the bank alternates between them, so each gets at
least every other access. The job, crossbar request and crossbar response ports use credit flow control with
receive buffers as deep as the credits the sender starts with, because a ready that crosses two
registers arrives after the sender has launched more (R5). Lookups have no flow control. A bank always
takes a lookup, and the top always takes its response.

Bank pipeline
~~~~~~~~~~~~~

A hook is a read, a compare and a write, so it spans cycles. The bank controller compares every new
request's row with each hook or lower-only write still in its read or compare stage and with the
pending write, and stalls on a match, or forwards the pending write once it is final. The pending
write stays visible until every read issued before it has compared. Without this interlock two hooks
on one root a cycle apart would both succeed and one would be lost (R1).

Phase completion
~~~~~~~~~~~~~~~~

The sequencer counts the jobs it sends to each lane. Each lane counts the jobs it retires and echoes
the last phase command it finished. A link phase ends only when every taken edge of the pass has been
counted as dropped or dispatched, with the staging buffers, the sampler or filter pipeline and the
lookups empty (S2), and then when every lane has echoed the command, each lane's retired count equals
its sent count and the crossbar is empty (R2). A busy flag seen across registered boundaries would read
idle while the last job is still in flight.

Latencies and buffers
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - lookup, lane input pins to lane output pins (fixed; lookups come first at the SRAM)
     - 3
   * - lookup round trip, requester's request register to the response at the crossbar
     - 5 (at most 8 allowed)
   * - local find hop (bank access, read stage, compare-and-steer)
     - 3
   * - remote find hop without contention (6 in the lanes, 3 in the crossbar each way)
     - 12
   * - credit round trip of a crossbar port
     - about 7

The job ports carry 8 credits and the crossbar request and response ports 8 each way, so that a
sender is not held while its credits are in flight. Every receive buffer is as deep as the credits
its sender starts with. Each bank has at most one compare-and-swap or lower-only write in flight.
Its pending write drains ahead of new requests and is forwarded to reads of its row. Init takes the
SRAM port ahead of lookups, which never arrive during Init.

Sizing parameter
~~~~~~~~~~~~~~~~

``OUTSTANDING_FINDS`` is the number of find contexts in each lane. Architects accept 4 to 12. The
default in ``ccu_lane`` is the value built, because the top instantiates the partition with no
override. It is 12.

The reference model (``model/ccu_model.py --cycles``) counts the phases on the workload graph for
each value. Its estimate, with a remote hop of 10 cycles:

.. list-table::
   :header-rows: 1

   * - ``OUTSTANDING_FINDS``
     - Sample
     - Compress
     - Final compress
     - Total
     - Margin to 30,000
   * - 4
     - 15,080
     - 2,333
     - 1,312
     - 34,112
     - -4,112
   * - 5
     - 12,303
     - 1,963
     - 1,180
     - 30,833
     - -833
   * - 6
     - 10,557
     - 1,714
     - 1,119
     - 28,777
     - 1,223
   * - 8
     - 8,378
     - 1,427
     - 1,104
     - 26,296
     - 3,704
   * - 12
     - 6,516
     - 1,201
     - 1,082
     - 24,186
     - 5,814

The other phases take the same time at every value: Init 266, Histogram 2,062 for the workload's 1,024
samples, Filter 12,020 (set by the stream at four edges a cycle) and Output 1,039. The smallest value
that meets the requirement is 6, with 4% margin. The margin rests on the remote hop: at 9 cycles the
smallest value would be 5 with 72 cycles to spare. The design is built at 12, which comes nearest the
planned partition size. The testbench's measured workload time is given in the project overview
(Chard-CCU, Targets and results).

Planned and measured size
~~~~~~~~~~~~~~~~~~~~~~~~~

The plan estimated 24,000 cells for ``ccu_lane`` and 14,000 for the top's own logic. Synthesis gives
8,869 cells for ``ccu_lane`` at 12 contexts (1,719 registers) and 20,136 for the top's own logic
(7,421 registers), about 55,600 in all before clock tree, scan and hold buffers. The lane is smaller
than planned because vertices inside the partition and across its boundary are 12-bit local indices
rather than 32-bit IDs, and because the bank controllers share one pending write. The top is larger
because its crossbar buffers hold 8 messages for each of four sources in both switches, the filter
keeps up to 8 lookups per lane and 4 waiting beats, the fabric FIFOs and packet registers are
64 bits wide, and every status counter is 32 bits wide. No logic was added or removed to approach
the estimates. The corrected planned sizes are 8,900 cells for the partition and 20,100 for the top's
own logic, both below the specification's bars of 48,000 and 28,000. These figures are from the
synthesis of the frozen RTL (commit 66f94b2, which narrowed the partition's ports), with the
partition as a black box at the top.

The top's count leaves out registers that the RTL holds beyond that commit, 21 for the histogram
sample count, 193 for the job values that a DONE keeps and the hold of a reply behind a refused
START, and 1 for a job that waits in Output for the previous job's DONE. It also counts the hold
multiplexers that the top's synthesis replaces by clock gates (see Scan and clock gating). The
synthesized counts of the current build are given in the project overview (Chard-CCU, Targets and
results).

Known limits of performance
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Finds do not halve paths, so a graph whose sampled forest holds long chains (an ascending path of
consecutive vertices, for example) takes time quadratic in the chain length. A path of 2,036
vertices took over a million cycles. The requirement's workload has power-law degrees and is not
affected.

The filter takes four edges a cycle while its lookups reach each lane at most once a cycle, because
each lane takes one lookup a cycle. The workload and random and power-law graphs keep to that. A
pass 2 whose lookups crowd into one lane is slower. A scratch run of the top testbench gave a job of
4,096 vertices whose lane-0 vertices form fully joined groups of four, so that every source has
degree 3 and lies in lane 0. Its 768 pass-2 beats took 1,263 cycles, 2.43 edges a cycle.

The histogram draws one candidate a cycle and counts at most one sample every two cycles. Where every
candidate is taken, as on a full tile of 4,096 vertices, the phase takes ``2 x HIST_SAMPLES + 14``
cycles, counted as in the estimate above with its lookup latency and phase change: 16 at one sample
and 2,062 at 1,024. A job's ``CYCLES`` therefore falls by exactly two for each sample fewer. The first
job after a core reset spends one cycle more in the phase. On a smaller tile the rejected candidates,
local indices at or above ``VERTEX_COUNT``, add at most one cycle each and one more in all. They add
about half a cycle each on a tile of 2,048 vertices or more and nearly one on a tile of a few hundred.
A tile of few vertices therefore takes about ``HIST_SAMPLES x 4096 / VERTEX_COUNT`` cycles in that
phase, which a host can shorten by asking for fewer samples.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Size (um)
     - Analysis power
   * - ``fakeram7_256x32``
     - 16, four in each partition
     - parent banks
     - 8.36 x 42.0
     - 1.2 mW
   * - ``fakeregfile_64x64``
     - 4, top
     - edge staging, one write and one read port
     - 8.36 x 28.0
     - 1.0 mW
   * - ``fakeram_256x64``
     - 1, top
     - histogram table
     - 16.72 x 42.0
     - 2.0 mW

The macros have typical Liberty only, so every figure that rests on them is an estimate, and timing
derates them by 10% in every reading. The partition's constraints derate its banks, and the top's its
own macros. A flat reading takes the banks' derate from a part of the top's constraints that only a
flat reading reads, which the top's hand-off SDCs carry, since the top's own flow holds each
partition as an abstract in which no bank exists. Their simulation models are the project's own (``sim/``), because the kit's
``fakeregfile_64x64`` model is single-port and does not match the macro's pins, and the kit's fakeram
models OR a write into the stored word. The macros have no layout and are black boxes in DRC and LVS.
Their pins lie on the left edge on M4 and need about 55 ps of hold at the fast corner, four to five
delay buffers an input, so each macro keeps a 5 um halo on its pin side (R14).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 1.25 ns (func), 10 ns (shift)
     - 37.5 ps (func), 300 ps (shift)
     - 10 ps
   * - ``clk_fab``
     - 1.0 ns (func), 10 ns (shift)
     - 30 ps (func), 300 ps (shift)
     - 10 ps

The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1). Setup is signed off at SS
(0.63 V, 100 C) and hold at SS and FF. ``clk_fab`` is asynchronous to ``clk_core``. Only the fabric
FIFOs' Gray pointers and the reset synchronizers cross between them.

Resets
------

``rst_core_n`` and ``rst_fab_n`` are active low and may be asserted at any time. Each is synchronized
into both clock domains by two-stage synchronizers, on assertion and on release alike, so that every
register and port output changes only on an edge of its own clock. Every register other than the
synchronizer stages uses a synchronous reset, because the kit's scan flop has no asynchronous reset.
A synchronous reset needs clock edges, so every clock gate opens while its domain's reset is asserted
(R8).

Each port closes on an edge of its own clock, from the resets of every domain behind it synchronized
into that clock on both assertion and release. The logic behind the port enters reset one cycle after
the port closes and leaves it before the port opens (S4). This replaces an asynchronous gating of the
ready and valid outputs (R10), which would change a handshake output at an arbitrary time against a
neighbour that keeps running. The fabric side keeps an input and an output packet-open bit, cleared
only by ``rst_fab_n``, which restore packet framing after a core reset alone (S5, R9).

The minimum length of each reset is 20 ns, 16 cycles of the slower clock. The need is about 8 ns.
Allowing three cycles of uncertainty for each synchronizer, a port closes within four cycles of its
own clock. The far side of each fabric FIFO sees that close within three more of its own cycles and a
register, so both sides have cleared their pointers within four cycles of each clock, 9 ns. The request
must still be present at that edge, which needs a length of four core cycles and three fabric cycles.
Neither side reopens before both have cleared.

Yield-approved cell list
------------------------

The list is built by a script from the kit's Liberty files, in every Vt. It removes every cell below
x1 drive (xp25, xp33, xp5, xp67) and every AOI or OAI cell with a three-input group (any group of
three or more inputs, such as AOI31, AOI33, AOI333, OAI32 and OAI333). The non-inverting AO and OA
cells with a three-input group go too, because the kit builds each as the inverting stage followed by
an inverter, so it carries the same three-high series stack that the qualification removes. Drives at
x1 and above stay, fractional ones included (for example x1p5 and x2p67). SLVT is held to 32% of the
instances at each level.

Floorplan
---------

The top is a 2:1 rectangle of 293.76 x 146.88 um (43,147 um2), within the 44,000 um2 allowed. The
four ``ccu_lane`` instances stand in a row against its north edge with 10.044 um channels between
them, under the 12 um that a channel may take, which carry only top routing. Rows shorter than 14 um
beside a macro get no tap, so every channel and any strip narrower than 14 um between a macro and
the die edge is covered by a hard placement blockage and holds no cell (R11). Signals cross the
channels unbuffered on M5 to M7. The south band under the row holds the four staging RAMs, the
crossbar under the partitions' ports and the rest of the top's ``clk_core`` logic. The edge stream
enters at the south-west, next to the staging RAMs, and the label stream leaves at the south-east.
The region west of the row holds the histogram table, above the staging RAMs and the sampler and
filter that feed it. The region east of the row holds the fabric port's ``clk_fab`` logic at its
foot, next to the band that the port's core side talks to, and the fabric pins stand on the north
edge above the region.

Outline
~~~~~~~

The outline is derived from the partition, the SRAMs and the top's synthesized cell area. Its height
is the partition's 105.84 um plus the south band, rounded up to the 2.16 um row step. The band is the
lowest that holds a staging RAM with its halo under the partitions' halo (28 + 2 + 2 um) and, across
the die's width, the staging RAMs with their halos and the top's logic outside the fabric port at 40%
density. The width is then twice the height. The table gives the areas from the synthesis that
sized the outline (3,959.5 um2 of cells at the floorplan, 315.4 um2 of it fabric logic).

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Area (um2)
   * - four partitions (1,414 um2 of cells each at the floorplan, 52.1%)
     - 48.384 x 105.84 each
     - 20,484
   * - three channels
     - 10.044 x 105.84 each
     - 3,189
   * - south band, rows below the partitions' halo
     - 293.76 x 39.04
     - 11,468
   * - four staging RAMs with halos (5 um pin side, 2 um elsewhere, cut at the die edge)
     - 15.36 x 30.0 each
     - 1,843
   * - west region, to the partitions' halo
     - 35.80 x 105.84
     - 3,789
   * - histogram table with halos
     - 21.72 x 46.0
     - 999
   * - east region, to the partitions' halo
     - 30.29 x 105.84
     - 3,206
   * - top's cells at the floorplan
     -
     - 3,960
   * - die
     - 293.76 x 146.88
     - 43,147

The band's 9,625 um2 of rows beside the staging RAMs take the 3,644 um2 of the top's ``clk_core``
logic at 37.9%. The east region adds 3,206 um2 of rows and the strip that faces the table's pins 648
um2. The rows above the table are closed, because logic placed there stands about 100 um from its
neighbours in the band, and the clock tree's clusters that reach it run around the table and give
the latest sinks (top-52). At half density (a band of 34.56 um and a die of 280.80 x 140.40 um) the
crossbar's routes overflowed 542 gcell edges at global route and hold repair left misses at FF
(top-50). The 2:1 shape leaves 70.09 um beside the row. The west region takes the table, its 5 um
pin-side halo, 14 um of full rows that face its pins and the partitions' 2 um halo, 37.80 um in
steps of 0.108 um, and the east region the remaining 32.29 um. The fabric logic takes a region of
the east region's width at its foot, deep enough for its cells at 40% and at least 14 um (28.08 um).
A fabric region against the north edge, under its pins, puts the FIFO words that ``clk_core`` writes
290 um from that clock's port, where they are the tree's farthest sinks. In top-53 that gave the
tree 30 ps of skew and the latest register 587.7 ps at SS.

The table sizes the band on the cell area at the floorplan. Repair and hold buffers add about 12%
by the end of the flow (3,960 to 4,459 um2 in top-48), which takes the band to about 43%.
The east region's rows above the fabric logic take the spill, and the placer puts there the
``clk_core`` logic that talks to the fabric port, within 100 um of the band.

The partition keeps its shape. Its two stacked banks of 42 um with their gap, halos and the 14 um
port band set its height at 105.84 um, so a shorter partition must put its four banks side by side.
That takes at least 61 um of banks and halos beside the logic, and the row of four then sets the top's
width above 340 um, larger than the die. Any taller partition raises the top's height with it.

Pin edges
~~~~~~~~~

Pins are placed on M3 on the south and north edges and on M4 on the west edge, and the partition's
ports are M3 pins on its south edge, so the 0.108 um grid of the partitions' places keeps them on the
top's M3 tracks. No pin lies under a macro or in the 1.0 um from 0.4 um before to 0.6 um after each
M5 strap pair (0.312 um wide), which drops a via stack onto the edge rails, so 1.0 um of each 5.4 um
strap pitch is lost along the south and north edges. The capacity counts one pin in two
M3 tracks (0.072 um) and one in two M4 tracks (0.096 um).

.. list-table::
   :header-rows: 1

   * - Edge span
     - Pins
     - Usable length (um)
     - Capacity
   * - south edge, west of the clocks (0 to 142.88 um, less the staging RAMs)
     - ``edge_*``, 258
     - 89.2
     - 1,238
   * - south edge, centre (144.88 to 148.88 um)
     - ``clk_core``, ``rst_core_n``
     - 3.3
     - 45
   * - south edge, east of the clocks (150.88 to 293.76 um)
     - ``label_*``, 130
     - 116.4
     - 1,616
   * - north edge over the east region (263.47 to 293.76 um)
     - ``fab_*``, ``clk_fab``, ``rst_fab_n``, 136
     - 24.7
     - 343
   * - west edge beside the south band (0 to 39.04 um)
     - ``scan_*``, 19
     - 39.0
     - 406
   * - each partition's south edge (48.384 um)
     - its ports
     - unchanged
     - unchanged

Clock spine
~~~~~~~~~~~

``clk_core`` enters at the middle of the south edge, 41 um below the partitions' clock pins at the
centres of their south edges. The spine runs at most 131 um to the outer partitions. The rows above
the table are closed and the fabric logic stands at the foot of the east region, so the farthest
``clk_core`` registers are those in the east region's rows above the fabric logic, about 225 um from
the port. The tree's part of the 595 ps limit is about 250 ps from the port to each partition's
clock pin, which leaves the partition its 300 ps and 45 ps of margin (see Clock tree), and a chain
of delay buffers at the port makes up what the trees leave under the insertion target. ``clk_fab``
enters on the north edge over the east region and reaches only the fabric logic at its foot, about
80 um away.

The partition
~~~~~~~~~~~~~

In ``ccu_lane`` two banks stand on the west side with their pins facing east, and two on the east side
facing west, each flush with the core edge on its back. Each bank has a 5 um halo on its pin side and
2 um elsewhere (R15). The ports are on the south edge, with ``clk_core`` at its centre. The
partition's utilization is its standard-cell area over its core less the macros and their halos, and
starts at 52%.

The partition's outline follows from its synthesized cell area. The core area is the cell area
(scan flops included) over 0.52, plus the macros and their halos. The height is held at its least
value where that is larger than a 3:2 outline would give: two banks of 42 um stacked with a gap and a
2 um halo, and a 14 um band of full-width rows along the south edge for the ports, rounded up to the
2.16 um step at which rows, M4 tracks and the banks' pins line up. The width then gives 52%, in steps
of 0.432 um, and is 48.384 um. The channels are 10.044 um, a multiple of the 0.108 um grid, so that
the partitions' pins stay on the top's tracks.

The partition routes signals on M1 to M5. The top routes on M1 to M7, over the partitions on M6 and
M7. M8 and M9 carry power only.

Repair keeps to the limits of the kit's Liberty and of the constraints. The layout tool's own
crosstalk cures are turned off at both levels. At a level with hardened blocks they sharpen the edges
of every net that runs into or over a block. At the top they added 3,632 buffers and 2,219 larger
cells at global route alone, though no limit and no sign-off check asks for them, and with them off
the same repair found no net over a slew, capacitance or length limit (top-27). Crosstalk is not
analysed at either level.

Repair buffers every wire longer than 100 um at both levels. The layout tool's timer reads the slew
of a long resistive net nearer its driver than sign-off, which takes the far end. On a 130 um net
over the partitions it read 0.12 ns where sign-off read 0.36 ns, over the 0.32 ns limit of the loads
(top-40-record).

Partition port budgets
----------------------

Every partition port is registered on both sides of the boundary, so a path across it starts at a
register on one side and ends at a register on the other. The top's side takes 40% of the period
(500 ps at 1.25 ns), which covers a register's clock-to-output and about 120 um of wire through a
channel. The partition's constraints give each of its inputs and outputs that 500 ps as external
delay, which leaves 750 ps less uncertainty inside the partition. In shift mode every port takes 40%
of the 10 ns period.

Clock tree
----------

The insertion delay from the ``clk_core`` port to every sink, partition registers and SRAM clock
pins included, is at most 595 ps at SS and FF, with skew within 100 ps. The budget is about 250 ps
in the top, from the port to each partition's clock pin over a balanced tree, and about 300 ps
inside the partition, which leaves 45 ps. That holds only with LVT clock buffers and with clock
wires estimated on M5 (R12). The gates that synthesis adds at the top (see Scan and clock gating)
put one more cell into the clock path of 927 registers, and the tree is balanced later. The top's
own registers and macros are balanced to the partition's total, and each SRAM clock pin hangs on the
register tree through a BUFx12f of its own, on the parent net of the leaf nearest to it. The pin
loads about 25 fF, which a BUFx8 would drive about 15 ps later than a leaf (top-51).

The tree builder aims at 37.5 ps of slew at the registers where the rows have room for the leaf
buffers, and at that aim it built 436 leaf buffers on the top (top-55). The top's leaves may
therefore reach 45 ps, which needs fewer of them. The builder sizes each cell for the loads that it
sees when it places it, and can leave a buffer of an upper level driving many leaves (a BUFx8 with
23 leaf buffers at 96 ps in top-63), so every buffer of the tree whose slew at SS exceeds 45 ps in
the placement estimate is sized up once the tree is built, up to the root's BUFx16f. Clock gates are
kept out of SLVT at the top, because the builder otherwise sizes them up to SLVT ICGx8DC (64 in
top-61), which switch on every edge that reaches them.

With leaves of 45 ps the latest ``clk_core`` sink stands about 65 ps above the mean, against about
35 ps for ``clk_fab``. Each clock therefore has its own target for the mean at SS, 515 ps for
``clk_core`` and 525 ps for ``clk_fab``. The delay chain adds about 25 ps a buffer at SS (top-70),
and its last buffer, which drives the root's 8 fF, is a BUFx8, since a BUFx4 there takes 36.5 ps and
gives the root a 34 ps edge, about 10 ps more than the BUFx8 with the root's own delay. The resulting
latencies of the latest sinks and of the port registers are given in the integration manual
(Chard-CCU integration, Clocks). Both clocks are checked against a lower and an upper bound at the
port registers (S3).

Synthesis maps the top's registers to RVT and the partition's to LVT. Registers take no part in the
insertion delay, and at the top their clock pins draw the largest share of the standard cells'
power. An RVT scan flop takes about 6% less energy a clock edge than an LVT one, and its clock pin
has 3% less capacitance. Its clock-to-output is about 20 ps longer at SS (79 ps against 59 ps at a
light load), which the top's setup absorbs, and it adds as much to the hold of every path that it
launches. Timing repair may still change the Vt of a register or a clock gate (LVT or RVT only, at
the top) where a path needs it, and 315 of the top's 7,421 registers end in LVT (top-44). The
partition keeps LVT registers, so that its views and the clock-to-output at its outputs stay as the
top was built against. Clock buffers and latches are LVT at both levels.

The trees are built for balance alone, with no skew spent on purpose. Setup has over 100 ps in hand at
SS at both levels, and every ps of skew between two registers costs the same in hold delay cells on the
paths that run the other way.

Repair margins
~~~~~~~~~~~~~~

Every step of the flow times with the sign-off constraints, the same 5% derates and 10% on the
typical-only SRAMs, and the partition's own view of each corner, each read in a session of its own.
What it lacks against sign-off is the parasitics. Before routing it has estimates, and after routing
it extracts with the same extractor and rules that sign-off uses. The table gives the spread of each
estimate against extraction at FF, as estimate minus extraction over every endpoint with less than
30 ps of extracted hold slack (run spread-1), and the hold margin that each stage repairs to.

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - ``ccu_lane`` (p99)
     - ``ccu_top`` (p99)
     - Hold margin ``ccu_lane``
     - Hold margin ``ccu_top``
   * - clock tree
     - placement estimate
     - 5.9 ps
     - 3.6 ps
     - no hold repair
     - no hold repair
   * - global route
     - global-route estimate
     - 4.2 ps
     - 6.7 ps
     - 5 ps
     - 7 ps
   * - detailed route, ECO
     - extraction
     - 0.6 ps (worst)
     - 0.1 ps (worst)
     - 8 ps
     - 5 ps

The medians are 0.2 to 0.5 ps, so the estimates carry no bias. Hold is repaired once on the global
routes, because the placement estimate prices every clock wire on M5 while the leaves are routed on
the lower layers, and a repair at the clock tree stage would be undone and redone there. The
endpoints that the global-route estimate reads too well, one in a hundred, are repaired on the
extracted wires. Each repair pads only the endpoints that miss its margin. After routing the margin
covers what flat timing reads worse than each level alone, at most 2.8 ps at the top and 1.8 ps in
the partition over the endpoints with less than 20 ps of hold at FF (run flat-spread-1). The
partition's inputs need more. Sign-off picks the reference register of the port budgets in a session
of each corner, the flow one register for both corners together, and on the partition's inputs
sign-off reads hold up to 2.5 ps worse at FF and 7 ps worse at SS than the flow (lane-23-record).
Its routed margin of 8 ps covers that.

Hold at SS does not bind once FF is met, but an endpoint that meets FF by its margin can keep under
20 ps at SS. SS therefore has a floor of its own, 25 ps at the top and 38 ps in the partition, whose
inputs lose 7 ps at sign-off as above. A scene of the repair holds it by a hold uncertainty raised
by the floor less the stage's margin. The setup margins are 115 ps at the top and 125 ps in the
partition. They stand in for the upsizing of the crosstalk cures, without which the top closed at
73 ps of setup at SS on the ``fab_out_ready`` input paths (top-28).

Two figures are set by paths that the setup margin at SS leaves alone, so each has a scene of its
own in the repair. The clock crossings are bounded to 1 ns without clock latency, and their longest
data path alone sets the shift mode's setup at SS, since the rest of that mode runs at 100 MHz. A
scene at SS bounds them to 320 ps plus the stage's margin, because without it the repair left the
fabric FIFO crossing to ``fab_out_last`` at 332.8 ps of data path (top-61). The input paths from
``fab_out_ready`` set the top's setup at FF, through twelve cells to registers that the clock
reaches among the earliest of ``clk_fab``. A scene at FF raises the setup uncertainty of ``clk_fab``
by a floor of 315 ps less the stage's margin.

Input ports take their minimum delay of 0 from the reference register at the mean arrival, and the
derates apply to the whole clock path of both sides. At the top, each input needs about 50 ps of
delay at FF and 75 ps at SS ahead of its capturing register, and FF sizes the cells, 1,516 of the
top's 2,156 hold buffers in top-44. In the partition the need is about 20 ps. These cells belong to
the port budgets. Flat, that mean takes in the partitions' registers, which the clock reaches
earlier, so the top's stream inputs read their hold up to 6 ps worse than at the top alone
(``label_ready``: +5.6 ps alone and -0.5 ps flat at FF with the project's constraints, top-44). The
top's ECO stage therefore times the ``edge_*`` and ``label_ready`` inputs at FF a second time, with
6 ps taken off their minimum delay, and repairs that reading to its margin.

Crosstalk is not analysed by sign-off, which times couplings as grounded capacitance at full value.
A neighbour that switches with a hold path makes it faster than that. The ECO stage therefore times
hold at FF a second time with the extracted couplings taken out, as when every neighbour switches
with the path, and repairs that reading to 0 ps or more. No bound is placed on what a neighbour that
switches against a path adds to its setup.

Power grid
----------

Each level has VDD and VSS only. The partition has M1 and M2 rails and M5 straps, which reach the
macros' M4 supply pins and are the partition's supply pins. The top adds M5 straps in the bands
(0.12 um wide, VDD and VSS 0.072 um apart, a pair every 5.4 um), M6 straps across the partitions' M5
pins and an M7, M8 and M9 mesh. The 3% static drop is shared between the levels, because
their drops add: 1% inside the partition and 2% in the top (R13).

The top is fed from bumps on M9. Each rail has a bump every 43.2 um in x and in y, and the VDD and
VSS bumps form a checkerboard whose nearest neighbours are about 30 um apart. The pads sit in the
bump layer above M9, and each is 16 um square and connects only to the M9 strap of its own net under
its centre. The VSS rows stand half a bump pitch over, on the VSS strap nearest that place (18.9 um
east of the VDD column). On the 293.76 x 146.88 um outline ``scripts/bump_sources.py`` places 28 VDD
and 21 VSS pads, one pad for every 880 um2 of die. The pad positions are given in the integration
manual (Chard-CCU integration, Supplies and bumps). M9 is thin (0.4 Ohm a square), so the drop
analysis feeds each pad at nine points, 2 um apart along the strap under it, and not at one point
(R13). The M8 and M9 straps are 1.7 um wide at a pitch of 5.4 um for each rail, which leaves the
1 um that the technology LEF asks between straps of 1 um or more along a run of 1.8 um, and they run
to the die edge so that bump rows cover the whole die, the south band and both side regions
included. Each partition draws about 15 mW through the vias where the top's M6 straps cross its M5
supply pins, so the partition's straps are 0.312 um wide and the top's M6 straps 0.576 um, for more
cuts at each crossing. ``scripts/bump_sources.py`` writes the feed points from the top's final
layout into its sign-off configuration. The staging and histogram RAMs get M5 straps at a 1.08 um
pitch over them, which puts vias onto their M4 supply stripes every 1.08 um in place of every
5.4 um.

Scan and clock gating
---------------------

Every register is scanned except the synchronizer stages. The kit's scan flop has only an inverted
output, so the chains invert. The partition has 8 chains. Top chains 0 to 7 each run through a segment
of the top's ``clk_core`` registers and then through chain k of each partition in turn, with a lockup
latch at each partition boundary. Chain 8 holds the ``clk_fab`` registers, so no chain crosses clocks.

Scan flops replace the plain flops right after the floorplan, with their scan inputs left open until
the chains are stitched. After global placement the registers of each clock are cut by location into
strips of equal count, one strip a chain, which fixes each chain's registers, its length and its ends.

The order within each chain is set once the clock trees stand. The registers are grouped by the clock
net at their clock pin, which is one leaf of the tree or one clock gate's output. The group nearest the
chain's end is taken last. The others are taken nearest first from the chain's input, where a group
whose mean clock arrival at FF is later than 5 ps before that of the group just left counts 2 um
further away for each ps, because such a hop needs hold delay. The registers of a group are taken
nearest first from where the last group ended. A hop within a group shares the clock path up to its
last wire, so it sees no skew and almost no derate. Where a hop between groups misses hold at FF by
more than 25 ps on the built tree, a lockup latch (``DLLx1``) on the leaf of the group left takes the
bit, so that it is captured half a period later. The partition's tree spans under 40 ps and takes no
latch, and its clock tree stage stops if one would be needed. The top keeps its lockup latch ahead of
each partition. The ordered chain list is written with the clock tree stage, and the scan shift check
reads it.

Clock gates are the kit's integrated clock gate behind ``ccu_clock_gate``, with the test enable on
``scan_en``.

At the top, synthesis adds gates of its own in the netlist. A register word whose RTL holds its
value under an enable, and whose clock no RTL gate takes, gets the kit's ``ICGx1`` with that enable
in place of its hold multiplexer. This gates 927 register bits behind 140 gates, mainly the control
words and counters of the sequencer, the fabric decoder and encoder and the label output, the
filter's queue sources, the fabric output word, the crossbar's credits, arbiters and source words,
and the pointers of the edge stage and the fabric FIFOs. Registers behind the RTL's own gates get
none, so no clock passes two gates. Where a register has a synchronous reset, the enable that
synthesis builds holds the reset term, so these gates open during reset too (R8). The four-state
reset check runs on the RTL, which has no such gates, so for them the cover of R8 is the equivalence
of the netlist with the RTL and the testbench on the netlist. Synthesis writes each gate with its
test enable tied low, and the scan swap joins every test enable that is not on ``scan_en`` to it, so
that shift clocks every register. The partition has no added gates. In the RTL every clock gate
stays behind ``ccu_clock_gate``, and the added gates exist only in the netlist.
