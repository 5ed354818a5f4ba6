===========================
Comber-PPE specification
===========================

Comber-PPE sits between the CXL transaction layer of a memory expander and its four DDR5
memory controllers. DRAM holds every 4 KiB page compressed line by line, and lines that the
host marks as hot are promoted into a sparse raw frame. A 64-bit valid vector per page says,
for each 64 B line, whether the raw copy is the current one. The engine looks the vector up
for every host access, issues the DRAM commands, decompresses compressed lines and returns
the data.

The engine is built in ASAP7 at 1.06 GHz (period 0.943 ns) and has two levels. The slice
``ppe_slice`` is a hardened partition placed four times, one per channel. The top
``comber_ppe`` holds the spine (host port, router, read merges, registers, sensor
interface), the ``tv_sensor`` macro and the four slices. The ports and registers are
specified in *Comber-PPE interface specification*, and what the neighbouring blocks must do
in *Comber-PPE integration notes*.

.. contents::
   :local:
   :depth: 1

Function
========

The host issues three operations on one 64 B line. What a slice does depends on the
line's bit in the page's vector.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Operation
     - Line raw (bit 1)
     - Line compressed (bit 0)
   * - READ
     - Reads the raw line and returns it.
     - Reads the line's record from the compressed image, decompresses it and returns it.
   * - READ_PROMOTE
     - As READ.
     - As READ, and keeps a copy of the decompressed line in the line buffer. The copy
       commits later: it is written to the raw frame and the bit is set, unless the bit
       was set in the meantime or the page has left the cache.
   * - WRITE
     - Writes the host's line to the raw frame.
     - Writes the host's line to the raw frame and sets the bit.

The vectors are cached per slice in a direct-mapped vector cache of 256 pages. A miss writes
back the victim's vector if it is dirty, reads the page's metadata line and replays the
lookup. The compressed image is never rewritten by the engine, so a line's record stays valid
for as long as its bit is 0.

Each slice accepts one request per cycle in bursts and sustains one 64 B line every two
cycles in total, reads and writes together (33.9 GB/s). The host port moves one line every
two cycles in each direction, and that rate is carried by the four slices together. A whole
page belongs to one slice, requests stay in order within a slice, and read data returns in
order within a slice and in any order between slices, tagged with the request's tag.

Addresses
=========

Slice and index
---------------

The host's line address is ``host_req_data[43:0]``. Its upper 38 bits are the page number
``p`` and its lower 6 bits the line. The router sends the request to slice
``p[1:0] ^ p[3:2] ^ p[5:4] ^ p[7:6]`` and passes the slice-local page ``p[37:2]`` (36 bits).
The two dropped bits follow from the slice and the other bits, so no two pages of one slice
share a local page.

Inside the slice the index is local page bits [7:0] and the tag bits [35:8] (28 bits). Two
pages collide in the cache when they go to the same slice and have the same index, which
means equal ``p[9:0]``. For example, pages ``0x000`` and ``0x400`` are both slice 0, index
0, with tags 0 and 1.

Regions
-------

Each slice has three region bases, 62-bit line addresses in its channel's DRAM, loaded over
APB. The sums in the table are taken modulo 2^62. With ``q`` the local page, ``l`` the line
and ``s`` the page's slot size in bytes:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Region
     - Channel line address
     - Command
   * - raw frame
     - ``RAW_BASE + 64 q + l``
     - CH_READ1 or CH_WRITE, one line
   * - metadata
     - ``META_BASE + q``
     - CH_READ1 (fill) or CH_WRITE (write-back)
   * - compressed image
     - ``COMP_BASE + floor(o / 64)`` with ``o = 4608 q + s l``
     - CH_READ1, or CH_READ2 when ``(o mod 64) + s > 64``

Every page reserves 4,608 bytes (64 records of the largest slot, 72 B) of compressed image,
so a record's address does not depend on the slot sizes of other pages. The record starts at
byte ``o mod 64`` of its first line, which is always a multiple of 8 (sector offset
``(o mod 64) / 8``). Two examples with ``q = 5`` and a 24 B slot: line 9 gives ``o = 23,256``,
line ``COMP_BASE + 363`` at byte 24, one line. Line 2 gives ``o = 23,088``, line
``COMP_BASE + 360`` at byte 48, and 48 + 24 > 64, so CH_READ2 reads lines 360 and 361.

The metadata line holds the vector in bits [63:0] of beat 0 and the slot code in bits
[67:64]. All other bits are written as zero and ignored on a fill.

Compressed records
==================

A page's records all use one slot size, chosen per page and kept in the tag entry as a 4-bit
slot code. Code ``c`` from 0 to 8 gives a slot of ``8 (c + 1)`` bytes (8 to 72 B), and codes
9 to 15 are taken as 72 B. The image's writer picks a slot at least as large as the page's
largest record.

A record is an encoding byte followed by its payload, little endian.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - Byte 0
     - Name
     - Record size
     - Line content
   * - 0x00
     - zero
     - 1 B
     - all 64 bytes zero
   * - 0x01
     - B8D1
     - 17 B
     - eight 8-byte values, value i = base (bytes 1 to 8) + sign-extended delta i (byte 9 + i)
   * - 0x02
     - B8D2
     - 25 B
     - as B8D1 with 2-byte deltas at bytes 9 + 2i
   * - 0x03
     - B4D1
     - 21 B
     - sixteen 4-byte values, base at bytes 1 to 4, 1-byte deltas at bytes 5 + i
   * - 0x04
     - B4D2
     - 37 B
     - as B4D1 with 2-byte deltas at bytes 5 + 2i
   * - 0x05
     - B2D1
     - 35 B
     - thirty-two 2-byte values, base at bytes 1 and 2, 1-byte deltas at bytes 3 + i
   * - 0x0F
     - escape
     - 65 B
     - bytes 1 to 64 are the line
   * - other
     - escape
     - 65 B
     - decoded as 0x0F

Additions wrap at the value's width. For example, a B4D1 record with base ``0x0000_1000``
and deltas ``0x00, 0x01, 0xFF`` gives words ``0x0000_1000, 0x0000_1001, 0x0000_0FFF``. An
escape needs a 72 B slot and therefore always spans two lines. A one-line record that carries
an escape or unknown encoding, which no valid image contains, returns its bytes 1 to 36
followed by 28 zero bytes. For such a record at byte 32 to 56 of its line, the bytes that
would lie past the end of the line read as zero.

The decompressor has ``LANES`` lanes of 32 bits (8 by default). Each lane makes one 32-bit
word a cycle, capped at 256 bits a cycle, so a line takes ``ceil(16 / LANES)`` chunks. With
``RD_GRANT_LATENCY`` = 4 the RTL serves LANES 8 to 16 at the spine's grant spacing of two
cycles. LANES 6 and 7 take three chunks and need grants three cycles apart. For LANES 4 and 5
the last chunk would have to start before the window is read, so they do not elaborate unless
the latency is raised to 5. Section Size gives the choice of 8.

Request pipeline and hit latency
================================

The bound is 8 cycles on a vector-cache hit. We count from the clock edge at which the host
port register samples ``host_req_valid`` (edge 0) to the edge that launches
``chN_cmd_valid`` for the request's first command.

.. list-table::
   :header-rows: 1
   :widths: 8 28 64

   * - Edge
     - Register
     - Work in the cycle that ends at the edge
   * - 0
     - host port pin register
     - the neighbour's launch and the wire
   * - 1
     - router register
     - decode, slice select, slice credit check, request queue bypass
   * - 2
     - spine pair stage, beside the pair
     - wire up the spine to the pair
   * - 3
     - slice input register
     - wire into the slice; the register is the newest entry of the request queue
   * - 4
     - SRAM outputs, R register
     - issue (stage A): candidate chosen, reservations checked, SRAM address driven, index
       matched against the table
   * - 5
     - C register
     - read and check (stage R): tag compare, vector from the SRAM, the matching entry or
       the update being written, line bit select, slot arithmetic, compressed page address
   * - 6
     - D register
     - decide (stage C): hit or miss, update written into the table, command and its address
       (a 42-bit and a 7-bit add from registers, whose carries select the upper bits),
       reservations returned, request retired
   * - 7
     - ``ch_cmd`` output pair
     - push (stage D): the command enters the empty command queue and goes straight into a
       free register of the output pair, and its descriptor goes to the data path

That is 7 cycles, with one to spare, and the upper and lower pairs use the same stages
because each pair has its own pair stage. The bound holds when the host port's request queue
is empty, the slice has a request credit at the router, no older request and no commit is
waiting in the slice, no miss or flush is in progress, the lookup's reservations are free,
the command queue is empty and ``ch_cmd_ready`` is high. The request's queue entry is freed at
edge 6 and its credit leaves the slice at edge 7. The testbench measures the figure
``bench_hit_latency_cycles`` on the host port and the channel ports.

Read data takes the reverse path. When the final merge grants a slice's line at edge G, the
slice samples the grant at G + 2, launches beat 0 at G + 6 (``RD_GRANT_LATENCY`` = 4),
the pair merge registers it at G + 7 and ``host_rd_data`` carries it from G + 8. Every slice
has the same path length, so granted lines never meet in a merge.

Pending-update table
====================

A vector update is the setting of a line's bit by a WRITE, or by a promotion commit that finds
the line still compressed. Every WRITE makes an update, also when its line is already raw, and
its page therefore becomes dirty. An update is decided in stage C and waits in the
pending-update table until the tag and vector SRAMs have a cycle to spare. The table has 16
entries, one per page with an update in flight. An entry holds the page, its slot code and the
full vector to be written.

These are the rules as built. They differ from *Comber-PPE architecture*, section
Pending-update table, in the points marked with the model that found them.

1. **Match.** A lookup matches its index against all entries, as they will be after the
   coming edge, while it is issued. In stage R it takes the vector of the matching entry in
   place of the SRAM's. If the lookup one stage ahead writes an update to the same index at
   that edge, it takes the OR of that update and the entry, if any. Back-to-back requests to
   one page therefore see each other's updates.
2. **Merge.** A second update to a page that has an entry replaces the entry's vector. The
   update is the vector that its lookup took in stage R plus its own bit, so it is always a
   superset of the entry (an assertion checks this on every merge).
3. **Drain.** In a cycle in which no lookup is issued and the index controller does not use
   the SRAMs, the lowest pending entry writes its tag word with dirty = 1 and valid = 1, and
   its vector, at its index.
4. **Free.** An entry is freed only when every lookup that read the SRAMs before its drain
   write has also written its own update, and only in a cycle with no merge into it. A merge
   after the drained vector was taken, in the drain cycle or later, makes the entry pending
   again, so it drains once more (found by the pipeline model, case S4 below).
5. **Intake stop.** A WRITE or commit is issued only if the occupancy count is below 16. The
   count is registered and covers the valid entries, an allocation at the edge, and the
   writers (WRITE, commit) in stages R and C after the edge. Every update then finds an entry.
   READs do not allocate and are not held by the table.
6. **Miss.** A miss in stage C squashes the younger lookup in flight and rewinds the request
   queue to the missing request and the commit queue to its oldest unresolved commit. The
   index controller then drains the whole table until no entry is pending, so every older
   update has reached the SRAMs, reads the index again, and decides the write-back from that
   read (found by the pipeline model, case S2).
7. **Reservations.** A lookup is issued only when every resource that it may use is
   reserved: a command slot for every lookup, a read descriptor and two window sectors for a
   READ or READ_PROMOTE, a promotion slot for a READ_PROMOTE, and table room and room for
   four write descriptors for a WRITE or commit. Nothing stalls after issue, and a commit may
   be issued while a request waits for its reservations (found by the pipeline model, case
   S3).
8. **Flush.** Described under Flush below (found by both models, case S5).

Rule 4 is built with three entry states: free, pending and held. A drain in cycle T writes the
SRAMs at edge T + 1 and moves the entry from pending to held, unless a merge arrives at that
edge, which keeps it pending. A held entry is freed at the next edge (T + 2) unless a merge
arrives then, which makes it pending again. That is exactly rule 4: no lookup is issued in
cycle T, so the lookups that read the SRAMs before the drain read at edge T or earlier and write
their updates at edge T + 2 at the latest, and a lookup that reads at T + 2 or later finds the
drained vector in the SRAM.

Matches compare the index only. This is exact because only one page per index is cached and an
entry, or an update in flight, always belongs to the page cached at its index. A lookup that
hits therefore only matches its own page, and a lookup that misses discards the vector it was
given. The pipeline model checks that property in every state, and the RTL asserts on every
merge that the entry holds the same page.

Three choices are registered a cycle ahead from the state after the edge, so that an
allocation, a drain or a promotion only selects between precomputed outcomes: the next free
entry (the lowest one), the drain choice (the lowest pending entry) and the next promotion slot
(the lowest free one). A slot freed at an edge can be taken again one cycle later at the
earliest. The occupancy count keeps an entry freed at an edge for one more cycle, so its
population count starts from registers. That costs at most one cycle of intake on a full table.

What the models found
---------------------

Each case was first shown as a counterexample with the architecture's rule and then
checked with the rule above. The models and their runs are described under Models. Pages A
and B share an index, A is cached clean, and the cycles count model clock steps, a lookup
being in the ingress register (I), holding its SRAM read (R), holding its compare (C), and
writing its update in the cycle after C.

**S2, a miss whose victim has an update pending.** WRITE A line 0 and READ B issue back to
back. In cycle 3 the WRITE decides and READ B reads the SRAMs (A clean, vector 0). In cycle 4
the WRITE's update enters the table and READ B misses, taking A clean as its victim. In cycle
5 the SRAMs are free, so A's entry drains. The architecture's rule (wait while the victim has
an entry) is then satisfied, and the miss fills B over A without a write-back, so bit 0 of A
exists nowhere. The same happens when the entry is already pending when READ B reads the
SRAMs and drains while B compares. Rule 6 fixes it by waiting for the whole table and reading
the index again.

**S3, promotions and the pipeline deadlock.** With the architecture's rule, a lookup takes its
promotion slot when it issues its command and stalls the pipeline while none is free. With one
slot, READ_PROMOTE A line 0 takes the slot in cycle 4, a second READ_PROMOTE of a compressed
line reaches the command stage and waits, and the first copy's commit, which needs the
pipeline, waits behind it forever. With 32 slots the 33rd outstanding promotion does the same.
Rule 7 fixes it.

**S4, an entry freed in the cycle of a merge.** WRITE A line 0, an idle cycle, then WRITE A
line 1. A's entry {0} is written in cycle 4. In cycle 5 no lookup is issued, so the entry
drains, while WRITE line 1, which read the SRAMs in cycle 4, compares and takes {0} from the
entry. In cycle 6 it merges {0, 1} into the entry, and the architecture's rule frees the entry
at the same edge because that lookup has passed its check. A READ of A in cycle 7 finds vector
{0} in the SRAMs. Rule 4 fixes it.

**S5, flush done with work outstanding.** In the pipeline model a READ_PROMOTE issued just
before FLUSH still has its record read outstanding when the walk ends and done is set, and
its commit arrives after done. In a second trace the walk queues A's metadata write-back in
cycle 8 and sets done in the same cycle. The message model shows the loss: software resets
the core after done, the reset drops the queued write-back, and the first READ of A after the
reset returns the compressed line instead of the written one. The flush rule below fixes both.

**S1, traffic before the bases are loaded.** With credits sent as soon as the init sweep ends,
the message model's shortest trace is: the reset ends, the sweep finishes, the credits go out,
the host sends READ A, and the slice misses and issues the metadata read at ``META_BASE + q``
while META_BASE is still zero, before software has written any base. Gating the credits with
``CTRL.ENABLE`` fixes it (see Init sweep).

**S6, a read credit lost in reset.** The host's port logic leaves reset first and sends its one
read credit, which the engine, still in reset, drops. The engine then leaves reset, sweeps, and
sends credits after ENABLE, and the host sends READs. The first line waits in the slice for a
read credit that the host believes it has given, and the host waits for the line. The rule that
the host sends read credits only after the first request credit fixes it (see Resets).

The message model also confirmed R8: if the transaction layer keeps its request credits through
``rst_n``, it sends a request while the slice is still in reset.

Promotion
=========

A READ_PROMOTE reserves one of 32 promotion slots (word 32 + slot of both line buffer banks)
and two window sectors before its lookup is issued. If stage C finds the line raw, the
reservation goes back and the request is a plain raw read. If the line is compressed, stage C
takes the lowest free slot, stores the slot's index and line, and issues the record read with
the promote flag and the slot number. The data path returns the decompressed line to the host,
writes the same line into the slot's words, and then reports the copy complete with
``commit_valid``.

A slot keeps only its index and line, not the page. A fill that writes a new page at an index
marks every slot of that index stale, so the page of a live slot is always the one in the tag
SRAM, and the commit takes its page (for the raw address and the table entry) from the SRAM
tag at the slot's index. A promoted page that leaves the cache is therefore always dropped,
even if it is filled again before the commit.

The commit waits in the commit queue and passes through the lookup pipeline like a request.
A ready commit wins over any request. After each commit issue, and after a rewind, the next
candidate is read again in two registered steps (its slot from the queue, then the slot's
index, line and stale mark), so commits are issued at most every third cycle. If the slot is not
stale, the tag is valid and the line is still compressed, the commit issues a raw write of the
copy and records the update (rules 1 to 5).
If a WRITE has set the bit, or the slot is stale, the promotion is dropped and the slot freed.
A kept slot is freed when the copy's beat 1 has entered the ``ch_wdata`` output pair. The copy
holds the line as it was decompressed, and the compressed record never changes, so a commit
that finds the bit clear always writes current data.

A READ of the same line between a READ_PROMOTE and its commit reads the record again, and a
WRITE in that window wins over the promotion. The interface specification lists the outcomes.

Miss, squash and replay
=======================

The ingress keeps each request in its 8-entry queue until its lookup resolves in stage C, so a
miss can rewind the issue pointer. A request miss is seen in stage C (the cycle before edge 6).
In that cycle no lookup is issued, the lookup in stage R, which read the SRAMs before the fill,
is squashed, and at edge 6 both queues rewind to their heads, the missing request and the oldest
unresolved commit. The index controller then goes through these steps:

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Step
     - Action
     - Leaves when
   * - fill address
     - ``META_BASE + q`` into its address register
     - next cycle
   * - fill
     - CH_READ1 of the metadata line, with a metadata read descriptor
     - command slot and descriptor free
   * - drain
     - table drains in every cycle
     - no entry pending
   * - read
     - tag and vector read again at the index
     - next cycle
   * - victim
     - victim's tag word and vector registered, then its metadata address formed
     - two cycles
   * - write-back
     - if the victim is valid and dirty, CH_WRITE of its metadata line (vector and slot code)
     - command slot and write descriptor free
   * - wait
     - 
     - the metadata has arrived
   * - fill write
     - tag word (new tag, slot code, clean, valid) and vector written; promotion slots of this
       index marked stale
     - back to normal issue

The queues then replay from their heads, so the missing request and every lookup squashed
behind it read the SRAMs again and hit. Each page is filled once per miss, and a commit that
misses is dropped and fills nothing. The fill read is queued before the victim is decided. The
two are different metadata lines, and a later fill of the victim comes after its write-back in
command order, which the channel keeps for one address. Draining the whole table costs at most
16 cycles and overlaps the fill's round trip.

Flush
=====

Writing 1 to ``CTRL.FLUSH`` starts a flush. The spine counts the requests that the host port's
queue holds after the FLUSH write and lets the router send exactly those. Later requests stay in
the host port's queue. Once every slice has returned all 8 of its request credits, so that each
of those requests has been issued and has retired from the slice's ingress queue, and every
WRITE line has left the router, the spine sends the flush command to all four slices. A slice
then:

1. stops issuing host requests (commits continue);
2. waits until no lookup is in flight, no promotion is outstanding and the table is empty;
3. walks the 256 indices, reading each, queueing a metadata write-back for each valid, dirty
   entry, and writing each valid entry invalid with a zero vector;
4. waits until the channel has accepted every queued write command and all of its data
   (write queue and command queue empty for two consecutive cycles);
5. raises ``stat_flush_done``, which lowered when the flush started.

The running flush ends at the edge at which ``stat_flush_done`` would rise. A second flush
command that a slice samples at its register bus port two edges before that edge, or later,
starts another flush, and one sampled three or more edges before it is ignored.
``STATUS.FLUSH_DONE`` is the AND of the four slices' flags, held at 0 from the FLUSH write
until the slices have taken the command and ended the flush. After it, the slices hold no dirty
vector and no work, and DRAM holds every vector and every line written by a request that the
host port took before the FLUSH write. Requests that the host sent later wait in the host
port's queue and run after the flush. Before a planned core reset, software stops the host's
traffic and flushes; a request taken after the FLUSH write is lost at the reset.

Write-line credits are not held back by ``CTRL.ENABLE`` once the engine has been enabled after
a reset, so a flush written with ENABLE at 0 also ends when WRITEs are still owed their lines.

Init sweep
==========

The SRAMs keep their contents through a reset. After every core reset each slice therefore
writes all 256 tag entries invalid, one a cycle, and zeroes the vectors too, so that no unknown
vector is ever read. At the end it raises ``stat_init_done`` and sends its
first credits to the spine (8 request credits and 32 write-line credits, one pulse a cycle).
The spine sends the host its first credits (8 request, 4 write-line) only when all four slices
have finished their sweep and ``CTRL.ENABLE`` is 1. Software writes the region bases before it
sets ENABLE, so no request can use a base of zero (case S1).

Resets
======

``rst_n`` resets the whole core clock domain. It is asserted asynchronously at the pin and
released through a two-register synchronizer beside the clock entry. The spine's logic uses
the synchronized reset directly. Every slice registers it twice: the first register (the
slice's boundary register, the only one in the slice that samples the reset) gates the channel
valids and ``chN_rdata_ready``, and the second resets the slice's logic one edge later. The
slices' logic therefore enters and leaves reset two cycles after the spine's, and no channel
transfer completes from the edge after the boundary register takes the reset (*Comber-PPE
interface specification*, channel ports at a core reset). ``presetn`` resets only the APB slave, through its own
synchronizer on ``pclk``. No ASAP7 scan flop has an asynchronous reset, so all other resets
are synchronous.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * -
     - Core reset alone (``rst_n``)
     - APB reset alone (``presetn``)
   * - Cleared
     - Every request, credit, queue, table entry, promotion and read line in flight; the
       registers (bases, ENABLE, sensor control, thresholds); the transaction layer's port
       logic and the controllers' channel logic, which share ``rst_n``.
     - The APB slave's state: request, PREADY, PSLVERR, PRDATA.
   * - Kept
     - SRAM contents (tags made invalid by the sweep), DRAM, the APB slave. Cached vectors
       are lost, so software flushes first.
     - The whole core domain, with its traffic and registers.
   * - During the reset
     - No port takes or gives a transfer: no credit, ``chN_cmd_valid``, ``chN_wdata_valid``,
       ``chN_rdata_ready`` and ``host_rd_valid`` are low. An APB transfer holds PREADY low.
     - APB transfers are ignored.
   * - After the reset
     - The sweep runs (256 cycles). An APB transfer that waited completes in the first
       cycles after the reset and sees reset values. Host credits follow the sweep and
       ENABLE. The host sends its first read credit only after it has received the first
       request credit (case S6).
     - The slave takes a new transfer once the crossing's acknowledge has fallen. A write
       that the register file had already seen may or may not have been performed.

Case S6 is a property of the host's side. The host's port logic can leave reset some cycles
before the spine, and a ``host_rd_credit`` pulse sent in that window reaches a grant counter
that is still in reset and is lost. With one line of read buffer the host then waits for a
line that the engine cannot grant. Because the first request credit leaves only after the
sweep, the rule keeps every read credit away from the reset.

SRAM access schedule
====================

Every macro is single-port, so each takes one access a cycle. The wrappers assert that no
macro sees a read and a write request in one cycle. The full rate of a slice is one 64 B line
every two cycles in total.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Macros
     - Accesses
     - At the slice's full rate
   * - tags and vectors (read and written together)
     - one read per lookup; one write per drain; the sweep, the miss (read again, fill) and
       the walk
     - A READ needs 0.5 accesses a cycle. A WRITE to a page with no pending entry needs a
       lookup and a drain, 1.0 a cycle, which fills the port; a WRITE that merges needs no
       drain of its own. A promotion moves two lines (four cycles) with a lookup, a commit and
       at most one drain, 0.75 a cycle, and an even mix of READ and WRITE also 0.75. Bursts of
       one request a cycle hold drains back until the burst ends or the intake stop holds a
       writer.
   * - line buffer, two banks (beat 0, beat 1)
     - every line bound for the channel is written once (host line or promotion copy) and
       read once (to ``ch_wdata``)
     - Each bank takes one write and one read per line, two accesses in two cycles. Host
       and promotion writes have fixed cycles, a write that meets another one waits one
       cycle in a skid register, and channel reads take the cycles left free.
   * - decoder window, two banks (bytes 0 to 31, 32 to 63 of an entry)
     - every read descriptor but metadata owns one entry, word i of both banks, where i (0 to
       31) is its place in the line FIFO, so words 32 to 63 are unused. Each raw line or record
       is written once as its beats arrive and read once, both banks in one cycle, on a host
       grant. Metadata bypasses the window.
     - Reads come at most every second cycle and writes alternate between the banks, so a
       write that meets a read waits one cycle in a skid register and never meets another
       access. With lines arriving one beat a cycle and grants every two cycles, every bank
       is busy in every cycle.

For example, at the full rate with WRITEs to pages P and Q (different indices) alternating
with READs, one request every two cycles, the tag and vector SRAMs see: cycle 0 lookup of
WRITE P, cycle 1 idle, cycle 2 lookup of the READ, cycle 3 drain of P, cycle 4 lookup of WRITE Q,
cycle 5 idle, cycle 6 lookup of the READ, cycle 7 drain of Q. A WRITE's update enters the table
two cycles after its lookup, so its drain takes the first free cycle after that.

A record that spans two lines (three or four beats) is realigned as it arrives, so its entry
holds record bytes 1 to 64 as one word in each bank, and its encoding byte is kept in the line
FIFO. Read as stored, such a record would need one bank twice for a single grant, which at one
grant every two cycles and one channel beat a cycle is more than the banks can give. A record
inside one line is stored as received and realigned on the way out. The control side still
counts window sectors (two reserved per read, one or two kept), which never run out before the
32 read descriptors do.

Stalls
======

Nothing stalls in the slice's pipeline after a lookup is issued. These are all the places
where work waits:

- A request is not issued while a reservation for it is missing, while a commit is ready, or
  while a flush is pending. Requests stay in order, so the ones behind it wait too.
- A commit is not issued while it lacks a command slot, table room or write descriptor room,
  nor in the two cycles after a commit was issued or the commit queue rewound.
- Nothing is issued in the cycle in which stage C holds a request miss, during the init
  sweep, from the miss until its fill write, and during the flush walk.
- A drain waits for a cycle in which neither a lookup nor the index controller uses the SRAMs.
- The index controller waits for a command slot, a read descriptor or write descriptor room,
  for the table to drain, for fill data, and at the end of a flush for the channel.
- ``ch_cmd_data`` comes from one of two output registers through a 2:1 multiplexer whose
  select is a register. The pair is filled from a four-entry queue, or straight from the push
  when the queue is empty, whenever the registered count shows a free register, so the unit
  holds six commands. ``ch_cmd_ready`` moves only the select, the count and the valid bits.
- A write line starts on ``ch_wdata`` only after its command has been accepted on ``ch_cmd``.
  The command unit pulses ``wcmd_sent`` one cycle after the channel accepts a CH_WRITE,
  and the data path counts these pulses against the lines it starts. This is needed because a
  write descriptor is pushed when its command enters the queue, and the command can then wait
  there while ``ch_cmd_ready`` is low. A line therefore enters ``ch_wdata`` at least three
  edges after the edge that accepted its command.
- The write port keeps two output registers, and ``ch_wdata`` is the one that a registered
  select picks. A beat is read from the line buffer and lands two cycles later. If the
  registered count shows both registers full at that point, the beat is dropped and the send
  position goes back to it, because the line buffer still holds the line. No beat is read
  while both are full. ``ch_wdata_ready`` moves only the select, the count and the valid bit,
  so it reaches no wide register and no SRAM pin. With the channel always ready the pair
  never fills, and a beat a cycle goes out.

Size
====

The slice's size comes from trial synthesis and placement of the full RTL, not from the
planning figures. The first synthesis at LANES 8 gave 54,028 cells with 8,127 flops (r02),
against the 24,000 cells of the plan. The count is set by the registers: about 8,100 flops, a
third of the cell area, and the buffers that synthesis adds to drive them. The lanes matter
little, as a synthesis of the same RTL at each value of LANES shows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - LANES
     - Cells
     - Flops
     - Note
   * - 4, 5
     -
     -
     - do not elaborate with ``RD_GRANT_LATENCY`` = 4
   * - 6
     - 54,379
     - 8,415
     - needs grants three cycles apart
   * - 8
     - 54,028
     - 8,127
     - chosen
   * - 12
     - 56,507
     - 8,319
     -
   * - 16
     - 58,253
     - 8,509
     -

LANES stays 8, the smallest count of the values that elaborate. The flops are mostly wide
registers that load under an enable (the window's input, skid and entry registers, the table's
entries, the promotion slots, the queues), and ASAP7 has no enable flop. Gating their clocks in
synthesis (section Clocking) took the same RTL from 54,028 to 40,673 cells and from 6,622 to
5,392 µm² of cell area (r04), with the same 8,127 flops and 126 gates. The flow's own synthesis
with the gating script gives 40,673 cells (r06). The outline below is sized from the gated
netlist.

The spine's own logic is 12,861 cells (r03, the top synthesized with the slices as macros),
within the 14,000 of the plan (review finding R12). 5,816 of them are flops, and its 59 clock
gates are in the RTL.

Both levels have been placed at full size, first at the planning outline (r02, r03) and then
at the outline below (r06, r07). Timing is at SS in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Slice r02
     - Slice r06
     - Top r03
     - Top r07
   * - outline (µm)
     - 139.968 x 146.88
     - 139.968 x 181.44
     - 338.688 x 302.4
     - 338.688 x 371.52
   * - cells after synthesis
     - 54,028
     - 40,673
     - 12,861
     - 12,861
   * - placed cells (taps, port and repair buffers included)
     - 59,334
     - 47,922
     - 25,147
     - 17,396 and 9,993 taps
   * - utilization
     - 73.8%
     - 55.5%
     - 22.3% of the rows
     - 20.3% of the spine's rows
   * - setup WNS / TNS (ps)
     - −32.3 / −143.0
     - −0.5 / −0.7
     - −50.3 / −201.0
     - +18.2 / 0
   * - worst hold before hold repair (ps)
     - +13.7
     - +8.6
     - −22.3
     - −15.3
   * - SLVT share
     - 10.3%
     - 8.9%
     - 4.6%
     - 6.6%

In r06 the two failing endpoints run from the window's entry register through the
decompressor's shared base increment into ``rd_data`` (−0.5 ps). ``ch_wdata_ready`` into the
write port and the command address add meet with 0.2 ps each, so none of the three has margin
for the clock tree. A trial global route of r06 had no overflow (M3, the busiest layer, at 55%
of its capacity). In r07 no path misses: the slices' ``ch_wdata_ready``, which failed by 50 ps
in r03, now meets with 19.3 ps, behind ``ch_cmd_ready`` with 18.2 ps. The spine's own paths
meet with 242.7 ps or more, and the sensor code capture with 245.3 ps. The hold miss is the
sensor's 100 ps hold on enable and trim, which the clock tree stage must meet with delay. The
slice's utilization of 55.5% (cells, taps and SRAMs over the core) is 1.5 points over the
target, inside the floorplan check's 5 points, and the clock tree and hold buffers will add to
it.

Figures at placement are estimates: the clocks are ideal, the parasitics come from placement,
the SRAMs have only a typical view, and the top reads the slices through a timing view written
from the slice's placed database with an ideal clock. No level has a clock tree, hold repair or
routing yet.

Floorplan
=========

The outline is a rectangle with a notch in the middle of its south edge for the CXL
transaction layer. The slices sit in the four corners with the spine between the pairs. The
east slices are placed R0 and the west ones MY, so every channel port faces its own die edge
and the two slices of a pair are mirror images about the spine.

All heights and vertical offsets are multiples of 8.64 µm, the least common multiple of the
row height (0.27 µm) and the pitches of the horizontal layers M2, M4 and M6 (0.036, 0.048 and
0.064 µm). All widths are multiples of 0.432 µm, the least common multiple of the site (0.054
µm) and the vertical layers M3 and M5 (0.036 and 0.048 µm). A slice then keeps its pins and
rows on the top's tracks in both orientations and in both pairs.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Region
     - Size (µm)
     - Derivation
   * - slice
     - 139.968 x 181.44
     - 7,302 µm² of SRAMs and about 6,400 µm² of gated cells after scan and repair need
       25,370 µm² at 54% utilization. The width stays at 324 units of 0.432, which holds the
       two macro columns and the logic column between them, so the height must be 181.3 µm,
       rounded up to 21 units of 8.64. The core, less two rows at the top and bottom and
       0.432 at each side, is 139.104 x 180.36 = 25,089 µm². r06 placed 6,613 µm² of cells
       there, 55.5%, where 22 units would have given 52.9%. The planning height of 17 units
       (146.88) gave 73.8% in r02.
   * - spine
     - 50.112 wide
     - 116 units of 0.432, set by the buses that cross the centre (below).
   * - channel between the pairs
     - 8.64 high
     - one unit, a plain channel.
   * - edge strips
     - 4.32 wide
     - 10 units of 0.432, rows between each outer slice edge and the die edge for the channel
       port buffers (below).
   * - die
     - 338.688 x 371.52
     - 2 x (4.32 + 139.968) + 50.112 wide, 2 x 181.44 + 8.64 high (43 units).
   * - notch
     - 25.056 x 77.76
     - half the spine wide (58 units, x = 156.816 to 181.872); 9 units deep, the multiple of
       8.64 nearest a fifth of the die height (74.30). A blockage on every layer. Rows stop
       0.432 µm short of its side walls, since a cell against a wall left an M2 spacing
       violation to the blockage in r12 that the router could not mend.

About 660 signals cross the engine's centre, counted bit by bit: 258 of write data with its
valid and credit, 268 of read data with tag, valid and grant, 68 of request, about 40 of
register bus, 17 of scan and a few of status and reset. The sensor (24 x 18 µm) is at the
centre and no signal below M5 may cross it, so over it only M5 and M7 run vertically, and
beside it M3 as well. In 50.112 µm that is 1,044 M5 tracks, 783 M7 tracks and 725 M3 tracks in
the 26.1 µm beside the sensor, 2,552 in all. At half of them (1,276) the crossing uses 52%.
The read merge of each pair stands beside the pair, so only 256 bits of read data reach the
centre. A trial global route of r07 counts 656 nets across the sensor's centre line. They use
33.0% of the M5 tracks across the spine (32.6% over the keep-out) and 6.6% of the M7 tracks
(9.0% over the keep-out), with no overflow in that band.

The same route overflows by 26,783 elsewhere, almost all below y = 100 µm, in the two 12.5 µm
strips of spine beside the notch. The lower slices' write data pins (y 13.8 to 75.0 µm on the
inner edge) face those strips, which also carry the host port's wall pins up to the spine, and
the router detours through the notch and over the lower slices. A trial slice pin plan that
moves the inner edge's write and read data above the notch's depth (77.76 µm) brought the
overflow to 71 with the same setup slack. That change to the slice's pins is open.

Inside the slice (R0, x = 0 at the inner edge) the decoder window stands by the channel edge
and the line buffer by the spine edge, each bank at the top or bottom of its column, with all
SRAM pins facing the central logic column. The tag and vector SRAMs stand side by side in the
middle of the inner column, next to the request pins. The upper banks stand 0.576 µm below the
top edge, as the lower ones stand above the bottom edge (y = 181.44 − 0.576 − 46.8), and the tag
and vector SRAMs at 0.576 + 8 x 8.64 = 69.696, centred in the band between the lower and upper
banks. Every SRAM keeps a 2.16 µm halo. Corners are on the 0.432 µm grid in x and on multiples
of 0.048 µm in y, so the SRAM pins, which are all on M4 on one edge, lie on tracks.

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Macro
     - Cell
     - x
     - y
     - Orientation
   * - window bank 0
     - fakeram7_64x256
     - 104.544
     - 0.576
     - R0
   * - window bank 1
     - fakeram7_64x256
     - 104.544
     - 134.064
     - R0
   * - line buffer bank 0
     - fakeram7_64x256
     - 2.160
     - 0.576
     - MY
   * - line buffer bank 1
     - fakeram7_64x256
     - 2.160
     - 134.064
     - MY
   * - tags
     - fakeram7_256x34
     - 2.160
     - 69.696
     - MY
   * - vectors
     - fakeram_256x64
     - 18.576
     - 69.696
     - MY

The slice's 1,214 signal pins are on M4 on its east and west edges, centred on M4 tracks
(y = 0.012 + 0.048 k), with groups 24 tracks apart, each at the widest pitch that fits. No pin
is on the north or south edge, where MY would move a pin on a vertical layer off its grid.

.. list-table::
   :header-rows: 1
   :widths: 16 30 38 8 8

   * - Edge
     - Band (µm)
     - Groups, bottom to top
     - Pins
     - Pitch
   * - inner
     - whole edge, ``clk`` at y = 90.732 (the track nearest the middle)
     - ``wd_*``, ``req_*``, then ``clk``, then ``rst_n``, ``cfg_*``, ``stat_*``, ``scan_*``,
       then ``rd_*``
     - 632
     - 5 tracks
   * - outer
     - 48.5 to 132.9, between the window banks
     - ``ch_wdata``, then ``ch_cmd``
     - 324
     - 5 tracks
   * - outer
     - 135.2 to 180.5, beside window bank 1
     - ``ch_rdata``
     - 258
     - 3 tracks

The band between the window banks is the only part of the outer edge with no macro between
the pins and the logic, so it takes the two buses whose ready inputs are the tightest paths
(``ch_wdata_ready`` and ``ch_cmd_ready``). Each channel bus is in bit order with its valid and
ready between its two halves, next to the register bank that they enable. The read data is
registered as it arrives and stands behind window bank 1, and the band below window bank 0 is
empty. Write buses sit low and read buses high on both edges.

Every top port needs a buffer next to it. The 2,328 channel ports run straight to the slices'
outer pins, and over a slice the top may use only M7, so a buffer in the spine could not reach
them. The edge strips hold these buffers, 582 beside each slice, along about 1,340 rows on each
edge. Each channel port sits on the same M4 track as its slice pin, so port, buffer and pin
form one straight run. The pins on the notch walls stop 1 µm short of each end, and each group
takes the widest whole number of tracks that fits. Without the strips the die would be
330.048 µm wide.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Top ports
     - Place
     - Layer, spacing
   * - ``host_req_*``, ``host_wd_valid``, ``host_wd_data[127:0]``, ``host_wd_credit`` (196)
     - notch west wall, bit order bottom to top
     - M4
   * - ``host_rd_*`` (268)
     - notch east wall
     - M4, 5 tracks
   * - ``host_wd_data[191:128]``, ``rst_n``, ``clk``, ``host_wd_data[255:192]``
     - notch north wall, west to east
     - M5
   * - ``pclk``, ``presetn``, ``apb_*`` (84)
     - south edge, west of the notch
     - M5, 2 tracks
   * - ``throttle``, ``scan_*`` (40)
     - south edge, east of the notch
     - M5, 5 tracks
   * - ``chN_*`` (582 each)
     - west (N = 0, 2) or east (N = 1, 3) die edge, on the slice pin's M4 track
     - M4

``rst_n`` sits beside ``clk`` because the transaction layer behind the notch resets with it.
The upper half of the write data is on the north wall because the 12.5 µm strips of spine
beside the notch cannot carry all the wall pins up to the spine: with every write data pin on
the west wall, a global route of the top crossed the notch with 1,431 of its 1,640 overflows
(r11).

The M5 pins of the south edge and the north wall are spread over the wall's tracks, less every
track within 0.18 µm of the centre of a spine strap. The straps come in VDD and VSS pairs every
4.32 µm and stop 0.3 µm inside the wall, and a pin under a pair cannot be left on M5 without a
spacing error: in r11 such pins left 40 of the detailed route's last 44 violations.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Instance
     - Orientation
     - Lower-left corner (µm)
   * - ``u_slice0`` (SW, channel 0)
     - MY
     - (4.32, 0)
   * - ``u_slice1`` (SE, channel 1)
     - R0
     - (194.4, 0)
   * - ``u_slice2`` (NW, channel 2)
     - MY
     - (4.32, 190.08)
   * - ``u_slice3`` (NE, channel 3)
     - R0
     - (194.4, 190.08)
   * - ``u_sensor``
     - R0
     - (157.344, 176.76), centre (169.344, 185.76)

The sensor sits at the centre of the spine and of the die height, with x on a multiple of 0.048
so that its M5 pins lie on the top's M5 tracks. Its keep-out, from (153.344, 172.76) to
(185.344, 198.76), has no rows, a hard placement blockage and a routing obstruction on M1 to
M4. The sensor's signal pins are on M5 on its south edge, so a wire from a register outside the
keep-out reaches them without entering the obstruction. Its supply pins are on M6.

RTL freeze
----------

The RTL is frozen, and with it the outlines: the slice is 139.968 x 181.44 µm (25,395.8 µm²),
and the die is 338.688 x 371.52 µm less the notch of 25.056 x 77.76 µm in the middle of its
south edge (123,881.0 µm²). From here an RTL change needs a reason from a report, a review
finding or a failing test.

Changes since the freeze:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - ``ch_wdata_ready``, ``ch_rdata_valid`` and ``ch_cmd_ready`` steer no wide register in
       their own cycle (output pairs in the write port and the command unit, ``beat_q``
       loaded on every edge)
     - the top's global route (r11), ``worst slack max -39.2`` on ``u_slice3/ch_wdata_ready``;
       the slice's view gave setup times of +41.8 to +61.4 ps at these pins, behind up to 314
       registers on the pin's enable
   * - ``ch_cmd_valid``, ``ch_wdata_valid`` and ``ch_rdata_ready`` are each their register
       gated by the slice's boundary reset register; the slice's logic resets from a second
       register one edge behind it
     - ``+test=core_reset`` failed at both levels (*Comber-PPE design review*, finding V1): the
       three registers loaded normally at the edge at which the boundary register took the
       reset, so a command, a write beat and a read beat were transferred at the next edge
       while the slice's registers were reset. Clearing the registers from ``rst_n`` at that
       edge would have made three more registers sample the reset's asynchronous assertion,
       which could then reach them one edge apart from the boundary register; the gate keeps
       one sampling point. Gating with the register that resets the logic, whose net reaches
       every slice register, missed the channel budget by 54.6 ps at ``ch_rdata_ready`` in the
       slice's global route, behind four levels of the reset's buffer tree, so the gate takes
       a register of its own and the logic's reset follows it.
   * - The channel's command acceptance selects the lookup's free command-slot count (with or
       without the accepted command) instead of entering its sum
     - the slice's layout after that change: ``u_lookup.cmd_free[2]`` was the worst setup
       endpoint after the tree (-36.8 ps) and after global route (-18.2 ps), on the path from
       ``ch_cmd_ready`` through a four-operand add after the port's 545 ps budget. The count is
       the same in every cycle; this cycle's issue already selected the result in the same way.
   * - The spine holds the flush command back until every request that the host port took
       before the FLUSH write has retired at its slice and every WRITE line has left the
       router, and holds later requests in the host port until the flush ends;
       ``STATUS.FLUSH_DONE`` reads 0 from the FLUSH write to that flush's end
     - ``+test=flush_queued``: with one channel answering reads 150 cycles after the command,
       software followed the flush procedure while eight WRITEs still waited in a slice's
       ingress queue. The slice stopped its queue at the command and walked without them, so
       FLUSH_DONE rose with their lines not in DRAM, and a core reset then dropped them
       (*Comber-PPE interface specification*, Where requests meet, a flush in mid-traffic)
   * - ``host_wd_credit`` waits for ``CTRL.ENABLE`` only until the engine is first enabled
       after reset
     - ``+test=enable_owed``: with ENABLE cleared while WRITEs were owed their lines, no
       write-line credit came back, so those WRITEs never completed and a flush written next
       never ended (*Comber-PPE interface specification*, Where requests meet, CTRL.ENABLE
       cleared in mid-traffic)

Clocking
========

``clk`` enters at the north wall of the notch. The top's tree is built for the spine's
registers alone. The four slice clock pins, at the middle of each slice's inner edge, hang on a
small tree of their own: a buffer at the clock port, one beside the sensor midway between the
pairs, and one between the two pins of each pair, so the four branches are mirror images and
the pins see the clock within 1 ps of each other at placement. A delay of series buffers then
goes ahead of the spine's tree until the spine's mean register arrival equals the slice pins'
arrival plus the mean arrival of the slice's registers behind its pin, because the slice's port
budgets count from that mean. The slice's views stage writes the mean beside its Liberty view
(``ppe_slice_ss.clock``, 282.6 ps at SS in r18). Both figures are taken as the constraints count
them, the mean of early and late arrival at SS. Up to run r22 the tree balanced on the view's
``max_clock_tree_path`` (333.1 ps), the slice's latest register. The slices' registers then
came about 50 ps before the spine's, which cost setup on the die ports into the slices and, in
flat timing, which counts the die ports from the mean of all registers, hold at the host port. The slice's own tree leaves the SRAM clock pins off while it is built and then hangs each
one on the tree net nearest to it whose arrival is 60 ps ahead of the registers' mean, which
meets the SRAMs' 50 ps input hold without delay cells.

Clock budgets
-------------

The figures below are at SS in ``func``. An arrival is the mean of early and late arrival with
the SDC's derates, counted from the level's clock pin (for the slice, driven with the 70 ps edge
that its views are written with). SRAMs, the sensor and clock gates are not counted as
registers. ``make checks-slice`` and ``make checks-top`` hold each level to them.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Figure
     - Budget
     - Derivation
   * - slice registers' mean behind the ``clk`` pin
     - at most 480 ps
     - The channel budget holds 45 ps for 5% of derate on the spine's tree and on the slice's
       pin tree. The spine's tree is as deep as the pin's arrival P plus this mean, so
       0.05 (2P + mean) may be at most 45 ps, and with P about 210 ps the mean may be 480 ps.
   * - slice registers about their mean
     - within 47.2 ps either way
     - 5% of the period, the window that the port-skew limit sets for port registers, taken for
       every register so that a register that gains a port path needs no new tree
   * - skew among the slice's registers
     - at most 94.3 ps
     - twice the window
   * - spine registers about their mean, and their skew
     - 47.2 ps, 94.3 ps
     - as for the slice
   * - spine registers' mean plus the slices' pin arrival
     - at most 900 ps
     - the same 45 ps of derate, 5% of the two trees
   * - each slice's registers' mean (its pin's arrival plus the slice's mean) against the
       spine's mean
     - within 14 ps either way
     - Flat timing counts the die ports from the mean of all registers, 85% of which are in the
       slices, so a balance error e moves that reference by 0.85 e. The spine's port registers
       are given 35 ps about the spine's mean (the tree's 15 ps tolerance in the next paragraph,
       and what routing then moves), which leaves 12 ps of the 47.2 ps port window, and
       12 / 0.85 is 14 ps.
   * - ``pclk`` registers
     - 500 ps either way, skew 1 ns
     - 5% and 10% of the 10 ns period

The flow sets some offsets on purpose, and they are not counted against the window. Each SRAM
clock pin in the slice hangs on a tree net 60 ps ahead of the registers' mean, for the SRAMs'
input hold. The sensor's clock gate joins the tree 30 ps ahead of the capture registers' leaf.
At the top, a clock gate whose registers sit on a port path moves up or down the tree by the
difference when their mean arrival lies more than 15 ps from the spine's mean, both counted as
the constraints count them, from early and late arrival at SS. Up to release run r26 the
registers' side was taken from their late arrival alone, about 27 ps later at SS, and the gate
moved 20 ps further than the difference: r26's 261 host write-data registers came out 53 ps
before the mean once routed, over the port window. The slices' clock pins themselves arrive
about 210 ps after the clock port, one slice mean ahead of the spine's registers.

The core reset synchronizer's two registers join the tree 30 ps ahead of the spine's mean. The
synchronized reset feeds the enables of clock gates across the die, and a gate sees its clock
a gate delay and a subtree earlier than its registers do. In r28 the path to a register-file
word's gate at the notch corner missed setup by 2.0 ps after the last route.

A leaf net whose slowest clock pin sees more than 48 ps of slew at SS on the placement estimate
is split in two along its longer side, and the half further from the leaf buffer gets a buffer
of its own at its centre. In r28 one leaf of the second pair's request registers drove 19 pins
over 41 um from its north end, and they saw up to 70.4 ps at TT once routed, against the 60 ps
limit.

The series delay works in steps of one buffer, about 24 ps at SS, and the tree stage balances
on placement estimates. In r28 routing moved the spine's mean 6 ps later, and two slices ended
14.0 and 16.7 ps ahead of it. The global routes' estimate gave no better guide (19 to 33 ps
ahead on r29's tree). The last timing stage (``eco_vt``) therefore trims on the extraction of
the routed top. It changes only the Vt flavour of clock buffers, which keeps every cell's
outline, pins and routes. Buffers of registers more than 38 ps from the spine's mean take the
fast (late registers) or the slow flavour (early ones), in rounds: each round tries, for every
such register, the buffer nearest to it that no earlier round has tried, the leaf first, until
a round finds nothing left to try (eight rounds at most). A register can cross the 38 ps only
in a later round, when a swap for another register moves a buffer that they share.
Then each series buffer and each buffer of the slices' branch takes, one at a time, the flavour
that leaves the smallest lead of any slice. The buffers at the slice pins never take the slow
flavour, because the pins would see its slew. A swap stays only while hold at FF and setup at
SS stay where they were or above zero.

``sensor_clk`` is made by an ICG (ICGx4) in the sensor interface that passes one ``clk``
pulse in 16. It is declared on the ICG's output as a clock generated from ``clk`` with edges
1, 2 and 33 (period 15.088 ns). Because the gate is in the core tree, the sensor's clock pin
is balanced with the capture registers. The sensor launches its code and valid 150 to 600 ps
after its clock edge, and ``clk`` registers enabled on the gate's phase capture them one
cycle later, a single-cycle path with about 200 ps to spare and no exception (245.3 ps at
placement in r07, with ideal clocks). Enable and trim come from ``clk`` registers and must meet
the sensor's 200 ps setup and 100 ps hold. They can change at the conversion edge itself, so
the hold is met by delay. With SS and FF loaded in one session the generated clock takes the
slow corner's latency at FF too and shows a false miss of 288 ps, so the flow repairs these
pins' hold in a session with FF alone, after global routing (r11: -33.5 ps before, +10.0 ps
after, 17 buffers).

``pclk`` (100 MHz) is asynchronous to ``clk``. Only the APB slave and its half of the
handshake run on it, and the crossing is a four-phase request and acknowledge, each through a
two-register synchronizer, with the address, data and read word held stable across it.

ASAP7 has no flip-flop with an enable, so a register that loads under an enable would cost a
mux cell per bit. Wide registers are therefore clocked through clock gates. In the spine they
are written into the RTL as ``ppe_clock_gate`` (an ICGx4 whose test enable is ``scan_en``), 59
of them including the sensor's, and a gate whose registers have a reset is held open during
that reset so the synchronous reset reaches them. In the slice, synthesis gates every group of
at least 8 flops that share an enable with an ICGx2 cell (Yosys ``clockgate`` just before flop
mapping): 126 gates in r04 and r06, with 6,370 of the 8,127 flops behind them. The gate is the
LVT cell, like the flops and the clock buffers. Yosys gates only registers whose enable has
priority over their synchronous reset, so no reset is lost behind a closed gate. Synthesis ties
the gates' test enable low, and the scan stage joins it to ``scan_en`` and fails if any gate is
left off it, so that shift mode opens them all. ``scan_en`` is timed in ``shift`` like any
input, at 5 ns, with the die port's 1 ns and, at each slice's pin, the slice's 2.5 ns outside
budget. At the top it reaches 5,888 pins across the die. Timing-driven placement, for which the
flow's mode cuts its setup, buffered it for fanout and slew alone as a chain of 30 buffers that
reached a slice pin 3.78 ns after the port (r36), so the top's placement stage takes those
buffers off and builds ``scan_en`` a tree of its own right after global placement: the loads on
a 12 µm grid behind one BUFx4f each, those buffers on a 48 µm grid behind one BUFx12f each,
driven by the port's input buffer (``flow/comber_ppe/scan_enable_tree.tcl``).

Scan shift runs at 200 MHz on ``clk`` and ``pclk`` with ``scan_en`` high. Each domain has its
own chains, four per slice and three in the spine (two ``clk``, one ``pclk``). The chains are
stitched by location after detailed placement: the registers of each clock gate are taken in
a row, so that a link rarely crosses between subtrees of the clock, and a synchronizer's first
stage is always followed by its second, so that no chain ends on it. The RTL ties ``scan_out``
low, and the stitching stage replaces each tie cell with the chain's last register. The
slice's chains hold 2,031 to 2,032 registers, the spine's 2,866, 2,866 and 80.

Power and IR drop
=================

The core supply is ``VDD`` and ``VSS``. The slice uses M1 and M2 rails and M5 and M6 straps
(4.32 µm pitch), with its supply pins on M6. The top carries power on 2 µm M8 and M9 straps over
the whole die. On M8, VDD and VSS alternate, 21.6 µm per pair, with the pairs straddling the
sensor's centre lines. M9 has a second set of pairs halfway between, because the slices draw
their current through the stacks under the M9 straps. Bumps are 2 x 16 µm pads on M9, each rail
every 43.2 µm each way, VDD and VSS staggered by half. A bump is kept only where its whole pad
lies inside the die and clear of the notch and the sensor's keep-out, which gives 63 VDD and 63
VSS bumps on the 371.52 µm die (``flow/comber_ppe/bumps.txt``, written from the flow's settings,
also the feed points for the IR-drop check). Via stacks reach the slices' M6 pins from M9
through M8 and M7, so M7 carries no supply strap and stays open for signals. A stack's pads on
M6 and M7 may be at most 0.64 µm wide, so each array has at most four cuts across (12 cuts a
level at a slice pin). The spine and the edge strips have M1 and M2 rails and M5 straps as in
the slice, kept off the sensor's keep-out, and reach M8 directly. The core grid is built first
with M8 running over the slices, and the slice stacks are added on it afterwards, because a grid
defined over the slices keeps the core's M8 off them and leaves the mesh in pieces.

``VDD_SNS`` has its own grid over the sensor and its keep-out: a bump at the sensor's centre,
three M9 straps in the gaps between the core straps, one M8 strap below the sensor's pin rows
that ties them, and via stacks from the M9 straps down to the sensor's VDD_SNS pins on M6. The
core's VSS strap on M9 continues across the sensor, and the core's M8 straps and its VDD strap
on M9 break over the keep-out.

The sign-off analysis draws a hard block's current at the middle of each of its supply pins. A
slice's M6 pins are 0.288 µm wide, so its current runs along them from the middle to the nearest
stacks, and that stretch counts. Over the middle of each column of slices the gap between the M9
straps therefore gets one more strap, of the net whose nearest strap lies farther away (VSS over
both columns, whose nearest VSS strap was 7.56 µm away in the west and 3.24 µm in the east). In r12, with 1.6 µm straps,
one set of M9 pairs and full-width stacks, the drop was 3.44% on VDD and 3.32% on VSS. OpenROAD's
analysis of the new grid on the floorplan alone, with each slice at 46.3 mW and no other load,
gave 2.77% on VDD and 2.63% on VSS (an estimate, since the spine's cells are left out).

The static IR-drop limit of 3% on ``VDD`` is shared out as 1% inside the slice and 2% at the
top, because the two drops add. ``VDD_SNS`` has 2% on its own. Each SRAM macro is taken at
3 mW (18 mW per slice, 72 mW in all) and the sensor at 0.5 mW. The logic's power comes from
the activity of the testbench's workload run.

Timing budgets
==============

The core clock is timed at 0.943 ns in ``func`` and 5 ns in ``shift``, with 30 ps of setup and
8 ps of hold uncertainty, 5% early and late derates on cells and nets and 10% on the SRAMs,
which have only a typical view. Setup is signed off at SS 0.63 V 100 °C with maximum RC, hold
at FF with minimum RC. SLVT cells are limited to 35% of the total, LVT is unrestricted.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Top ports
     - Input and output delay
     - Reason
   * - ``host_*``
     - 330 ps
     - the transaction layer's registers are adjacent
   * - ``chN_*``
     - 470 ps
     - the controllers stand at the die edge
   * - ``throttle``
     - 380 ps
     -
   * - ``apb_*``
     - 4.5 ns on ``pclk``
     -

Inputs are driven by a BUFx4 and outputs load 4 fF, our assumption for a neighbour's register
and a short wire, since the requirements give neither. The scan ports get 20% of the period
(189 ps) in ``func`` and 1 ns in ``shift``, where every port has 1 ns. Two kinds of timing
exception exist, each with its reason:

- ``rst_n`` and ``presetn`` are asserted asynchronously and released through their
  synchronizers, so they have a maximum delay of one core period (clock latency ignored) and no
  hold check.
- Between ``clk`` and ``pclk`` the handshake holds its address, data and read word stable until
  the synchronized request or acknowledge has been seen, so each direction has a maximum delay of
  one core period (clock latency ignored) and no hold check.

``sensor_clk`` to ``clk`` (code capture) and ``clk`` to ``sensor_clk`` (enable, trim) are plain
single-cycle paths. In ``shift`` the generated clock is not declared, because ``scan_en`` holds
the gate open and the sensor runs on ``clk``.

The slice has one constraint set, which holds in both orientations. Its budgets count from the
mean clock arrival at the slice's registers, so that the top balances its registers to the
slice's and both share one cycle. Every slice input is sampled by a register and every output
comes from one, except ``ch_cmd_data`` and ``ch_wdata``, which pass a 2:1 multiplexer with a
registered select. The slice keeps the pin-to-register wire and the top keeps the rest. A
buffered wire costs about 66 ps per 75 µm at SS (BUFx4 and its wire), a flop's clock to output
about 49 ps and its setup 23 ps. The figures below include 5% of late derate.

The channel ports also carry the top's clock derates. The spine's registers, which the die port
budget counts from, and the slice's clock pins share only the ``clk`` port, so the 5% late
derate on the spine's tree (about 595 ps) and the 5% early derate on the slice's pin tree (about
265 ps) cost 43 ps that the slice's own run does not see. After global routing (run r11) the
top missed setup by up to 39 ps on these ports with a budget of 500 ps, and the budget is now
545 ps.

Hold at the slices' pins reads worse in flat timing than through the slice's views, by 14 ps at
FF and 27 ps at SS in r12 (``runs/r12_flat_timing.txt``). A view's hold check at a pin holds the
slice's own clock tree, and the top's derates apply to delays but not to checks. The top's
repair sessions therefore give the slices' clock pins 24 ps of hold uncertainty in place of the
SDC's 8 ps. Sign-off keeps the SDC's figure.

.. list-table::
   :header-rows: 1
   :widths: 24 30 22 12 12

   * - Slice ports
     - Far register and top wire
     - Top needs (ps)
     - Budget (ps)
     - Slice keeps (ps)
   * - ``ch_*``
     - controller at the die port, 470 ps, under 10 µm to the outer edge
     - 470 + 30 + 45
     - 545
     - 368
   * - ``req_*``, ``wd_*``, ``rd_grant`` in
     - pair stage beside the pair, 75 µm
     - 121
     - 330
     - 583
   * - ``req_credit``, ``wd_credit``, ``rd_avail``, ``rd_*`` out
     - pair stage or pair merge, 75 µm
     - 94
     - 330
     - 583
   * - ``rst_n``, ``cfg_*`` in
     - register file and reset synchronizer at the notch, up to 260 µm
     - 329
     - 450
     - 463
   * - ``stat_*`` out
     - register file, up to 260 µm
     - 301
     - 450
     - 463
   * - ``scan_*``
     - die scan ports, no register, up to 300 µm
     -
     - 450 (func), 2,500 (shift)
     -

A mirrored slice sees the same distances, because its inner edge faces the same spine and the
spine's registers for the west slices stand in the west half. Both pairs see the same spine
distances because each pair has its own pair stage, and only the register bus, the reset and
the status come from the notch, where the upper pair sets the budget. Hold budgets are zero at
every port.

The sensor's views are written from its data sheet, one Liberty file per corner in ns and pF.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - View
     - Conditions
     - Clock to code and valid
     - Output transition
   * - SS
     - 0.63 V, 100 °C
     - 0.600 ns
     - 0.050 ns
   * - TT
     - 0.70 V, 25 °C
     - 0.317 ns
     - 0.031 ns
   * - FF
     - 0.77 V, 0 °C
     - 0.150 ns
     - 0.020 ns

The data sheet gives only the slow and fast figures. TT is placed at the same fraction of the
way between them as the kit's DFFHQNx1 clock to output (37.1, 51.8 and 76.5 ps at FF, TT and SS,
a fraction of 0.372). Enable and trim have 200 ps setup and 100 ps hold at every corner, every
input loads 2 fF and accepts at most 50 ps of transition, and the outputs drive up to 10 fF with
the transitions above, which are our assumption.

Models
======

The ordering rules above were model-checked with rumur, the Debian package of the Murphi
checker, before the RTL was written. ``make model`` builds and runs both models. Each run with
the corrected rules must pass, and each run with one rule put back to the architecture's
wording must fail with its counterexample, so the checks are seen to fail.

``model/ppe_pipeline.m`` is the slice's lookup pipeline cycle by cycle: ingress, SRAM read,
compare and command stages, the table with its drains, merges, bypass and frees, the miss
sequence with squash and replay, promotion slots and commits, window sectors, the command
queue and the flush walk. The host, the channel and the window read-out act between cycles in
any order. It checks at every decision that the selected vector equals the page's true
vector, that decisions are made in request order, that every update finds an entry, that
every table entry and every update in flight belongs to the page cached at its index (which
the RTL's index-only match relies on), that a flush ends with nothing
outstanding and memory up to date, that every update reaches the SRAMs or memory, and that the
slice cannot stop (deadlock).

``model/ppe_messages.m`` is the messages between the host's port logic, one slice and its
memory controller, with the core reset, software (bases, ENABLE, flush) and the controller as
separate processes. A lookup is one step. It checks credits (no request, write line or read
credit beyond the receiver's room), ownership (read data and write data belong to the oldest
command), that no command is issued before the bases are loaded, read data order and value
against the host's reference, data across a flushed reset, and deadlock.

.. list-table::
   :header-rows: 1
   :widths: 26 28 14 10 22

   * - Run
     - Size
     - States
     - Time
     - Result
   * - ``pipeline``
     - 2 pages, 1 index, 2 entries, 5 requests
     - 5,906,782
     - 33 s
     - pass
   * - ``pipeline_full_table``
     - 3 pages, 2 indices, 1 entry, 4 requests
     - 5,586,188
     - 31 s
     - pass
   * - ``messages``
     - 2 pages, 4 requests, 1 reset, 1 flush
     - 12,100,314
     - 112 s
     - pass
   * - ``pipeline_plan_miss``
     - as ``pipeline``
     - 788,560
     - 15 s
     - S2: stale metadata line after a flush
   * - ``pipeline_plan_reserve``
     - as ``pipeline``
     - 282,043
     - 3 s
     - S3: deadlock
   * - ``pipeline_plan_free``
     - as ``pipeline``
     - 80,155
     - 1 s
     - S4: stale vector at a lookup
   * - ``pipeline_plan_flush``
     - as ``pipeline``
     - 34,555
     - under 1 s
     - S5: done with a promotion outstanding
   * - ``pipeline_no_intake_stop``
     - as ``pipeline_full_table``
     - 32,086
     - under 1 s
     - R5: no free entry
   * - ``messages_plan_enable``
     - as ``messages``
     - 70
     - under 1 s
     - S1: command before the bases are loaded
   * - ``messages_plan_read_credit``
     - as ``messages``
     - 1,691,934
     - 48 s
     - S6: deadlock
   * - ``messages_plan_reset``
     - as ``messages``
     - 73
     - under 1 s
     - R8: request while the slice is in reset
   * - ``messages_plan_flush``
     - as ``messages``
     - 4,300,977
     - 128 s
     - S5: stale data after the reset

The passing runs use four threads and the failing ones one, which gives the shortest trace
(breadth first). The whole target took about seven minutes on the shared build machine, and the
longest run took 128 s of its five minutes.

The models are small, and these are the choices that keep them so. Records are one sector,
and the host's own raw reads and writes take window sectors but do not appear on the model's
channel. There is one promotion slot, and two lines per page in the pipeline model and one in
the message model. The init sweep is a single step. The message model has one slice, so the
spine's merge order between slices and its credit counters per slice are not modelled, and its
controller executes commands in order with a write waiting for its data. The message model
assumes that the neighbours' port logic leaves reset before the slices finish their sweep. The
testbench covers the full sizes.
