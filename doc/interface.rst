Chard-CCU interface
===================

Chard-CCU takes the edges of one graph tile on a 256-bit stream, computes its connected components
and returns, for every vertex of the tile, the smallest vertex ID of its component on a 128-bit
stream. It is configured and observed through in-band packets on a 64-bit fabric port. There is no
register bus. This document gives what is seen at the ports of ``ccu_top`` and at the ports of the
partition ``ccu_lane``, with every rule that a testbench needs.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 800 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_fab``
     - in
     - 1
     -
     - fabric clock, 1.0 GHz, asynchronous to ``clk_core``
   * - ``rst_fab_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``edge_valid``
     - in
     - 1
     - ``clk_core``
     - edge beat valid
   * - ``edge_ready``
     - out
     - 1
     - ``clk_core``
     - edge beat accepted when both are high at a rising edge
   * - ``edge_data``
     - in
     - 256
     - ``clk_core``
     - four edges
   * - ``label_valid``
     - out
     - 1
     - ``clk_core``
     - label beat valid
   * - ``label_ready``
     - in
     - 1
     - ``clk_core``
     - label beat taken when both are high at a rising edge
   * - ``label_data``
     - out
     - 128
     - ``clk_core``
     - four labels
   * - ``fab_in_valid``, ``fab_in_ready``, ``fab_in_last``, ``fab_in_data[63:0]``
     - in, out, in, in
     -
     - ``clk_fab``
     - packets to the block
   * - ``fab_out_valid``, ``fab_out_ready``, ``fab_out_last``, ``fab_out_data[63:0]``
     - out, in, out, out
     -
     - ``clk_fab``
     - packets from the block
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - ``clk_core`` (chains 0 to 7), ``clk_fab`` (chain 8)
     - scan chains, stitched after placement; ``scan_out`` is 0 in the RTL

Every stream uses valid/ready. A transfer happens at a rising edge of the stream's clock where both
valid and ready are high. Valid must not depend on ready. Once valid is raised, the sender holds it and
the data until the transfer.

Graph tile and vertex mapping
-----------------------------

Vertex IDs are 32-bit global IDs. A tile covers the IDs ``VERTEX_BASE`` to
``VERTEX_BASE + VERTEX_COUNT - 1``. ``VERTEX_BASE`` is a multiple of 4,096 and ``VERTEX_COUNT`` lies
between 1 and 4,096. An ID is in the tile when its bits 31 to 12 equal those of ``VERTEX_BASE`` and
its bits 11 to 0 (the local index) are below ``VERTEX_COUNT``.

Vertex ``v`` is owned by partition ``v[1:0]``, bank ``v[3:2]`` and row ``v[11:4]``.

Edge stream
-----------

A beat holds four edges. Edge slot ``k`` is ``edge_data[64k+63:64k]``, and slot 0 comes first in list
order. Within an edge, bits 31 to 0 are the source ``u`` and bits 63 to 32 the destination ``v``.

The host sends a symmetric edge list, each undirected edge present in both directions, grouped by
source in ascending order. It is streamed twice. Pass 1 carries the first two entries of each vertex's
list as stored, and pass 2 carries the complete list. The START packet gives the number of beats of
each pass. A partly filled last beat is padded with edges whose source and destination are
``0xFFFFFFFF``, counted like any other edge.

The block takes exactly ``PASS1_BEATS`` beats while pass 1 is due and then exactly ``PASS2_BEATS``
beats while pass 2 is due. ``edge_ready`` is low at all other times. A pass of zero beats is legal.

Each edge has a run position within its pass. The position is 0 when the edge's source differs from
the source of the edge before it in the same pass, whether that edge was in the tile or not, and
otherwise it is one more than the position of the edge before it. The first edge of a pass has
position 0. The first two entries of a list are the edges at positions 0 and 1. Positions are counted
on the list as sent, before any edge is dropped for leaving the tile.

Every edge is counted exactly once, by the first rule that applies to it:

.. list-table::
   :header-rows: 1

   * - Pass
     - Rule
     - Outcome
   * - 1
     - an endpoint is outside the tile
     - dropped, ``OUT_OF_TILE`` + 1
   * - 1
     - position 2 or more
     - dropped, ``FILTERED`` + 1
   * - 1
     - otherwise
     - linked, ``LINKS`` + 1
   * - 2
     - an endpoint is outside the tile
     - dropped, ``OUT_OF_TILE`` + 1
   * - 2
     - position 0 or 1
     - dropped, ``FILTERED`` + 1 (already linked in pass 1)
   * - 2
     - the parent of the source, read once per source run, equals the dominant root
     - dropped, ``FILTERED`` + 1
   * - 2
     - otherwise
     - linked, ``LINKS`` + 1

Whether a pass-2 edge is dropped for the dominant root depends on whether its source's root was
hooked before the lookup, so ``LINKS`` and ``FILTERED`` each depend on timing. Their sum does not.

Label stream
------------

After the job, ``ceil(VERTEX_COUNT / 4)`` beats leave on ``label_data``. Slot ``k`` of beat ``i``
(``label_data[32k+31:32k]``) holds the label of local vertex ``4i + k``, or ``0xFFFFFFFF`` when
``4i + k`` is not below ``VERTEX_COUNT``. The label of a vertex is the smallest vertex ID in its
component, as a global ID. The stream has no last flag.

Fabric packets
--------------

A packet is a sequence of 64-bit beats on the fabric port. The last beat has the last flag set. The
first beat is the header, whose bits 63 to 56 hold the opcode. Other header bits are ignored on input
and are 0 on output.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Direction
     - Beats
     - Payload
   * - ``0x01``
     - START
     - in
     - 4
     - beat 1 ``{VERTEX_COUNT[31:0], VERTEX_BASE[31:0]}``, beat 2 ``{PASS2_BEATS[31:0], PASS1_BEATS[31:0]}``,
       beat 3 ``{21'h0, HIST_SAMPLES[10:0], HIST_SEED[31:0]}``
   * - ``0x02``
     - STATUS_REQ
     - in
     - 1
     - none
   * - ``0x81``
     - STATUS
     - out
     - 4
     - status layout, in reply to STATUS_REQ
   * - ``0x82``
     - DONE
     - out
     - 4
     - status layout, once at the end of each job, with phase 0 and the ended job's values; a job
       ends only once the previous job's DONE has entered the output FIFO (rules below)
   * - ``0xFF``
     - ABORT
     - out
     - 1
     - closes an output packet that a core reset cut short

Status layout, in both STATUS and DONE:

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits 63 to 32
     - Bits 31 to 0
   * - 0
     - opcode[63:56], phase[55:48], ``MALFORMED[47:32]``
     - ``CYCLES``
   * - 1
     - ``OUT_OF_TILE``
     - ``LINKS``
   * - 2
     - ``FILTERED``
     - ``DOMINANT``
   * - 3
     - ``COLLISIONS``
     - ``REJECTED``

A DONE carries phase 0 and the ``CYCLES``, ``OUT_OF_TILE``, ``LINKS``, ``FILTERED``, ``DOMINANT`` and
``COLLISIONS`` of its job as the job ended, however long it waits behind a reply or a full output
FIFO. Its ``MALFORMED`` and ``REJECTED`` are those at the time it is built, as in a STATUS.

Rules for packets into the block:

- A packet with an unknown opcode, or whose last flag is not on the beat where its length ends (early
  or late), is dropped and counted in ``MALFORMED``. Beats are then discarded through the first beat
  with the last flag, which may be the dropped packet's own.
- A job ends only once the DONE of the job before it has entered the output FIFO, which holds 8
  beats. Until then the job stays in phase 7 after its last label beat, with its counters held, and
  a START is rejected as while a job runs. DONEs therefore leave in job order, each with its own
  job's values, however long ``fab_out_ready`` stays low.
- A START is rejected and counted in ``REJECTED`` while a job runs (phase not 0), or when
  ``VERTEX_BASE[11:0]`` is not 0, or ``VERTEX_COUNT`` is 0 or above 4,096, or ``HIST_SAMPLES`` is above
  1,024. A rejected START has no other effect.
- An accepted START clears ``OUT_OF_TILE``, ``LINKS``, ``FILTERED``, ``COLLISIONS`` and ``CYCLES`` and
  starts the job. ``MALFORMED`` and ``REJECTED`` are cleared only by a core reset.
- ``HIST_SEED`` 0 is taken as 1, and ``HIST_SAMPLES`` 0 as 1,024. Bits 63 to 43 of beat 3 are
  ignored.
- A STATUS_REQ is answered at any time, during a job too, with the values at the time the reply is
  built. These reflect every packet decoded before the request.
- Packets out are whole and never interleaved. When a STATUS reply and a DONE are due together, the
  DONE goes first.
- A second STATUS_REQ holds the input (``fab_in_ready`` low) until the reply to the first has started,
  so no request is lost.
- ``MALFORMED`` saturates at ``0xFFFF``.

Status fields
-------------

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - phase
     - current phase code (table below)
   * - ``CYCLES``
     - ``clk_core`` cycles from the cycle after the START packet is decoded to the cycle in which the
       last label beat is taken; held from then until the next START
   * - ``OUT_OF_TILE``, ``LINKS``, ``FILTERED``
     - edge counts of the current or last job, by the rules of the edge stream
   * - ``DOMINANT``
     - dominant root found by the histogram, as a global ID. An accepted START leaves it, and Init
       clears it, so a STATUS shows the last job's value in the first cycles of Init and 0 from then
       until the Histogram counts its first sample
   * - ``COLLISIONS``
     - histogram samples dropped because their bin held another root
   * - ``MALFORMED``, ``REJECTED``
     - dropped and rejected packets since the last core reset

.. list-table::
   :header-rows: 1

   * - Code
     - Phase
   * - 0
     - idle
   * - 1
     - init
   * - 2
     - sample (pass 1)
   * - 3
     - compress
   * - 4
     - histogram
   * - 5
     - filter (pass 2)
   * - 6
     - final compress
   * - 7
     - output

Histogram
---------

The histogram picks ``HIST_SAMPLES`` vertices with a 32-bit Galois LFSR. The LFSR is loaded with ``HIST_SEED``
at the START and steps as ``next = (s >> 1) ^ (s[0] ? 32'h80200003 : 0)``. After each step, bits 11
to 0 of the new value are a candidate local index, which is taken when it is below ``VERTEX_COUNT``.
Candidates are drawn until ``HIST_SAMPLES`` are taken, and a vertex may be taken more than once.

For each sample the parent ``r`` is read, which after the first compress is the root. Its bin is
``r[7:0] ^ {4'b0, r[11:8]}``. Each of the 256 bins holds a root and a count, empty at the start of the
job. An empty bin takes ``r`` with count 1, a bin that holds ``r`` counts one more, and a bin that
holds another root leaves the sample dropped and ``COLLISIONS`` + 1. Samples are counted in the order
they were taken. The dominant root is the root whose count first exceeds the best count so far, so a
tie keeps the earlier root.

The length of the Histogram phase, and how ``CYCLES`` falls with ``HIST_SAMPLES``, are given in the
specification (Chard-CCU specification, Known limits of performance).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n``
     - 20 ns
     - aborts the job and clears the core logic, the partitions, both fabric FIFOs and the packet
       decoder and encoder; every status counter reads 0 after it
   * - ``rst_fab_n``
     - 20 ns
     - clears the fabric side and both fabric FIFOs, and aborts the core-side packet decoder and
       encoder; a running job goes on, and its DONE packet is still sent once the fabric side is back
   * - both
     - 20 ns
     - the block starts idle, with every counter 0

Both resets are synchronized into each clock domain on assertion and on release, so that every
register and every port output changes only on an edge of its own clock. The minimum length holds with
both clocks running and is derived in the specification (Chard-CCU specification, Resets).

No port takes a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1

   * - Port outputs
     - Closed by
     - Closes
   * - ``edge_ready``, ``label_valid``
     - ``rst_core_n``
     - at the second or third ``clk_core`` edge after the assertion
   * - ``fab_in_ready``, ``fab_out_valid``
     - ``rst_fab_n``, and ``rst_core_n`` synchronized into ``clk_fab``
     - at the second or third ``clk_fab`` edge after the assertion

The logic behind a port enters reset one cycle after the port closes. When the reset ends, the logic
leaves reset first and the port opens afterwards, about four cycles after the release for the core
ports and about seven ``clk_fab`` cycles for the fabric ports.

A packet taken after a reset asserts and before its port closes may be decoded or lost with the
FIFOs, and either may happen. The sender of the edge stream is reset with ``rst_core_n`` and withdraws
a beat on offer, because a beat held through a core reset would be taken as the first pass-1 beat of
the next job, and the block cannot tell.

After a core reset alone, the fabric side, which was not reset, keeps the packet framing. If an input
packet was open when the reset asserted, its remaining beats up to the last flag are discarded without
being counted in ``MALFORMED``, and the next packet is decoded normally. If no packet was open, the
first beat after the reset is a header. If an output packet was open, the fabric side closes it with
one ABORT beat.

After a fabric reset, the first beat taken on ``fab_in`` is a header, and no ABORT is sent, because
the fabric neighbour is reset by the same signal. A DONE packet that was in the output FIFO when the
fabric reset asserted is lost with the FIFO, and one that was due is sent after the reset.

Partition ports
---------------

``ccu_lane`` is placed four times. Every port is registered on both sides of the boundary, and all
are timed on ``clk_core``. A credit output pulses once for each freed receive slot, and the sender
starts with as many credits as the receiver has slots (8 on each port).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk_core``, ``rst_n``
     - in
     - 1 each
     - clock, and a synchronous active-low reset driven by a register in the top
   * - ``lane_id``
     - in
     - 2
     - lane number, tied off in the top
   * - ``job_valid``, ``job_u``, ``job_v``
     - in
     - 1, 12, 12
     - link job for edge (u, v), as local indices, u owned by this lane
   * - ``job_credit``
     - out
     - 1
     - a job slot was freed
   * - ``xreq_out_valid``, ``_op``, ``_dest``, ``_addr``, ``_data``, ``_tag``
     - out
     - 1, 2, 2, 10, 12, 4
     - request to lane ``_dest``: op 0 read, 1 compare-and-swap; ``_addr`` is ``{row, bank}``
       (``v[11:2]``); ``_data`` is the new parent of a compare-and-swap, 0 for a read; ``_tag`` is the
       requesting context; ``_dest`` is never the lane's own ``lane_id``
   * - ``xreq_out_credit``
     - in
     - 1
     - a crossbar slot for this lane's requests was freed
   * - ``xreq_in_valid``, ``_op``, ``_src``, ``_addr``, ``_data``, ``_tag``
     - in
     - 1, 2, 2, 10, 12, 4
     - request from lane ``_src`` to one of this lane's banks
   * - ``xreq_in_credit``
     - out
     - 1
     - a request slot was freed
   * - ``xrsp_out_valid``, ``_dest``, ``_tag``, ``_data``, ``_ok``
     - out
     - 1, 2, 4, 12, 1
     - response to the requesting lane and context: the parent read, or the parent found by a
       compare-and-swap; ``_ok`` is 1 when a read found a root or a compare-and-swap succeeded
   * - ``xrsp_out_credit``
     - in
     - 1
     - a crossbar slot for this lane's responses was freed
   * - ``xrsp_in_valid``, ``_tag``, ``_data``, ``_ok``
     - in
     - 1, 4, 12, 1
     - response to one of this lane's contexts, always taken
   * - ``xrsp_in_credit``
     - out
     - 1
     - a response slot was freed
   * - ``lkp_req_valid``, ``lkp_req_addr``
     - in
     - 1, 10
     - lookup of the parent at ``{row, bank}``, at most one a cycle, no flow control
   * - ``lkp_rsp_valid``, ``lkp_rsp_data``
     - out
     - 1, 32
     - the parent, exactly 3 cycles after the request at the pins
   * - ``ctl_cmd_valid``, ``ctl_cmd_phase``
     - in
     - 1, 3
     - one-cycle phase command: 1 init, 2 sample, 3 compress, 5 filter, 6 final compress
   * - ``ctl_base``, ``ctl_count``, ``ctl_dominant``
     - in
     - 32, 13, 12
     - ``VERTEX_BASE`` and ``VERTEX_COUNT``, steady during a job, and the dominant root's local index,
       loaded by the top at the edge that sends the Filter command and read by the lane in Filter only
   * - ``ctl_echo_phase``
     - out
     - 3
     - the last phase command finished: init, compress and final compress when their work and
       writes are done, sample and filter when they are taken, exactly 2 cycles after the command at
       the pins
   * - ``ctl_retired``
     - out
     - 16
     - cleared 2 cycles after each phase command at the pins (with the echo of Sample and Filter),
       then counting retired links
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - 8 scan chains, stitched after placement; ``scan_out`` is 0 in the RTL

Vertices cross the partition boundary as 12-bit local indices, because every vertex of a tile shares
``VERTEX_BASE[31:12]``. Lookups return the parent as a 32-bit global ID. Lookups take the SRAM port
ahead of every request. Init takes it ahead of lookups, and the top sends no lookup during Init.

A compare-and-swap that succeeds returns the parent that it found, which is the root itself, with
``_ok`` 1. One that fails returns the current parent, which is smaller than the root, with ``_ok`` 0.
Responses on ``xrsp_out`` keep no fixed order between requests, and the crossbar delivers them by
``_dest`` and ``_tag``. In a link phase the only parent write is a hook, so a parent that is not a
root keeps its value until the next compress phase, and a root is hooked at most once in the phase.
``ctl_retired`` counts links only, so it is 0 at the echo of Init, Compress and Final compress.

``rst_n`` is low for at least 16 cycles, the specification's 20 ns. The outputs take their reset
values at the first clock edge with ``rst_n`` low. Every valid and credit output is then low and
``ctl_echo_phase`` and ``ctl_retired`` are 0, and they stay so after the reset until the next command
or request arrives. No slot freed before the reset is credited after it, because the top and the
other lanes are reset together and start again with 8 credits on every port. The banks keep their
contents through the reset, so a lookup before the next Init returns a stale parent, in its usual
slot. A phase command or a lookup can arrive in the first cycle after ``rst_n`` rises.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two hooks on one root, any cycles apart
     - serialized at the bank; the first to reach the bank's compare succeeds, the second fails with
       the new parent and retries from it
   * - a lookup and a hook on one row
     - the lookup returns the parent before or after the hook; either is an ancestor of the vertex,
       so the order is free
   * - a compress write and a lookup
     - as above; the order is free
   * - a compress write and a hook on one row
     - serialized at the bank; a compress write only lowers a parent, and a hook only changes a root,
       so the final parent is the same in either order
   * - same-bin histogram samples
     - counted in the order they were taken, with the bypass of the table's read-modify-write
   * - a START while a job runs
     - rejected and counted in ``REJECTED``
   * - a STATUS_REQ during a job
     - answered with the current values
   * - a STATUS reply and a DONE due together
     - both are sent whole, the DONE first
