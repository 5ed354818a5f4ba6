====================================
Comber-PPE interface specification
====================================

This document gives what ``comber_ppe`` shows at its ports and registers, fully enough to
verify it from outside. Addresses, record formats and the rules behind the outcomes are in
*Comber-PPE specification*. Wherever two requests can meet on one address or resource, the
outcome is given below, or it is stated that the order is free.

Ports
=====

All ports except ``pclk``, ``presetn`` and ``apb_*`` are in the ``clk`` domain and are
sampled and launched on its rising edge. ``N`` is the channel, 0 to 3, and channel ``N``
belongs to slice ``N``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 1.06 GHz (0.943 ns) in ``func``, 200 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion, released inside through a
       synchronizer
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low
   * - ``host_req_valid``
     - in
     - 1
     - one request this cycle; the host must hold a request credit
   * - ``host_req_data``
     - in
     - 64
     - request word (table below)
   * - ``host_req_credit``
     - out
     - 1
     - pulse: one request credit returned to the host
   * - ``host_wd_valid``
     - in
     - 1
     - one write data beat this cycle
   * - ``host_wd_data``
     - in
     - 256
     - write data beat; beat 0 holds bytes 0 to 31, byte k in bits [8k+7:8k]
   * - ``host_wd_credit``
     - out
     - 1
     - pulse: one write-line credit returned to the host
   * - ``host_rd_valid``
     - out
     - 1
     - one read data beat this cycle
   * - ``host_rd_data``
     - out
     - 256
     - read data beat, same layout as write data
   * - ``host_rd_tag``
     - out
     - 10
     - the request's tag, on both beats of the line
   * - ``host_rd_credit``
     - in
     - 1
     - pulse: the host can take one more read line
   * - ``chN_cmd_valid``, ``chN_cmd_ready``
     - out, in
     - 1, 1
     - command handshake
   * - ``chN_cmd_data``
     - out
     - 64
     - [61:0] channel line address, [63:62] operation (table below)
   * - ``chN_wdata_valid``, ``chN_wdata_ready``
     - out, in
     - 1, 1
     - write data handshake, one beat per transfer
   * - ``chN_wdata``
     - out
     - 256
     - write data beat
   * - ``chN_rdata_valid``, ``chN_rdata_ready``
     - in, out
     - 1, 1
     - read data handshake, one beat per transfer
   * - ``chN_rdata``
     - in
     - 256
     - read data beat
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control, on ``pclk``
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits [1:0] are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - transfer end and error
   * - ``throttle``
     - out
     - 1
     - level to the CXL controller, high while the sensor reads hot
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; held low in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19, 19
     - scan chains: [4s+3:4s] slice s, [17:16] spine ``clk``, [18] spine ``pclk``; until
       the chains are stitched every ``scan_out`` bit is tied low and ``scan_in`` is unread

Host port
=========

Request word
------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [43:0]
     - line address
     - page ``[43:6]``, line ``[5:0]``
   * - [53:44]
     - tag
     - returned with the read data; the engine does not interpret it
   * - [55:54]
     - operation
     - 0 READ, 1 READ_PROMOTE, 2 WRITE, 3 taken as READ
   * - [63:56]
     - reserved
     - must be zero, ignored

A WRITE carries no completion: its effect is ordered by the rules below, and its write-line
credit comes back when the line has left the host port towards its slice.

Credits
-------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Credit
     - Count
     - Rule
   * - request (engine to host)
     - 8
     - The host sends a request only while it holds a request credit, and one credit comes
       back for each request that leaves the host port's queue, as a one-cycle pulse on
       ``host_req_credit``.
   * - write line (engine to host)
     - 4
     - The host sends a write line only while it holds a write-line credit. One comes back
       when the line's second beat has left the host port's queue.
   * - read line (host to engine)
     - up to 255 held
     - The host pulses ``host_rd_credit`` once for each line of room in its read buffer.
       The engine sends a line only against a credit.

Credit pulses come at most one a cycle for each kind. After every core reset the engine starts
with no credit given, and it holds no host read credit: those that the host gave before the
reset and that no line has used are dropped, so the host gives credits again for all the room
in its read buffer. It sends its first 8 request credits and 4 write-line credits, one a
cycle from the first, only when every slice has finished its init sweep and ``CTRL.ENABLE`` is
1. The host sends no ``host_rd_credit`` after a core reset until it has received the first
``host_req_credit``. Clearing ``CTRL.ENABLE`` holds back the request credits that are still
owed and does not take back those that the host holds. Write-line credits wait for ENABLE only
until the engine is first enabled after a core reset. After that one comes back for each line
that leaves the host port, whatever ENABLE is, so that WRITEs already sent can always send their
lines.

Write data
----------

A line is two beats on consecutive cycles, beat 0 first. Lines come in the order of their WRITE
requests, and a line's beat 0 comes in the same cycle as its request or later.

Read data
---------

A line is two beats on consecutive cycles with the tag on both. Lines of one slice come in the
order of their requests, and lines of different slices in any order. The host port sends at
most one line every two cycles. READ and READ_PROMOTE each return one line, WRITE returns none.

Channel ports
=============

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - ``[63:62]``
     - Operation
     - Data
   * - 0
     - CH_READ1
     - one line (two beats) on ``chN_rdata``
   * - 1
     - CH_READ2
     - the addressed line and the next, four beats
   * - 2
     - CH_WRITE
     - one line (two beats) on ``chN_wdata``

Commands, write data and read data each use a valid and ready handshake. Valid stays high and
the data stays unchanged until ready is seen. The slice sends write lines in the order of its
write commands, never a beat before its command has been accepted, and any number of cycles
later. Beats of one line may be separated by idle cycles on the channel. The controller returns
read data in command order, beat 0 of each line first. ``chN_rdata_ready`` is low during a core
reset and until the slice's init sweep is done, and high otherwise, because every read command
has its window space reserved before it is issued.

Channel ports at a core reset
-----------------------------

We count the edges of a core reset from edge 1, the first rising edge of ``clk`` at which
``rst_n`` is low at the slice's boundary register. The reset synchronizer asserts
asynchronously, so the boundary register takes the reset at edge 1. The slice's logic resets
from a second register, which takes the reset at edge 2, so every other slice register loads
its normal next value at edges 1 and 2 and is reset from edge 3 on. A one-cycle pulse
(``rst_n`` low across edge 1 alone) gives the same edges, and the slice's logic then stays in
reset up to edge 5, because the synchronizer holds the reset for two more edges.

``chN_cmd_valid``, ``chN_wdata_valid`` and ``chN_rdata_ready`` are each a register gated by the
boundary register (an AND after the two registers), so they fall in the cycle that edge 1
starts and stay low until the sweep ends. At edge 2 the slice's logic runs on and sees no
transfer, as the gated outputs show none.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Output
     - Launched at edge 1
     - Launched at edge 2 and later
   * - ``chN_cmd_valid``, ``chN_cmd_data``
     - valid low; the data are not defined
     - valid low until a command follows a request after the init sweep
   * - ``chN_wdata_valid``, ``chN_wdata``
     - valid low; the data are not defined
     - valid low until a write line follows a write command after the sweep
   * - ``chN_rdata_ready``
     - low
     - low until the sweep is done

A handshake that completes at edge 1 was offered before the reset and is part of normal
operation for the slice, which takes it at that edge. From edge 2 on, no command, write beat or
read-data acceptance is offered until the sweep is done, whatever the controller's readies and
``chN_rdata_valid`` do, so no channel transfer completes in the cycle before the slice's logic
resets or while it is in reset. A command or write beat that was offered and not taken by edge 1 is withdrawn and lost
with the slice's state, as the rest of its request is. The outputs are gated after their
registers, so at edge 1 a valid whose register rises as the boundary register takes the reset
can show a short pulse within the cycle. A controller that samples them at ``clk`` edges, as the
channel protocol asks, does not see it.

The boundary register is the only register in the slice that samples the reset's assertion,
so the outputs and the rest of the slice agree on edge 1 however close to an edge ``rst_n``
falls.

A host access gives these commands. Metadata commands come from misses and flushes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Access
     - Commands on its channel
   * - READ or READ_PROMOTE of a raw line
     - CH_READ1 at the raw line
   * - READ or READ_PROMOTE of a compressed line
     - CH_READ1 or CH_READ2 at the record; for a READ_PROMOTE that commits, a CH_WRITE at the
       raw line with the decompressed line, later
   * - WRITE
     - CH_WRITE at the raw line with the host's line
   * - miss
     - CH_READ1 at the metadata line, and a CH_WRITE of the victim's metadata line if it is
       dirty
   * - flush
     - CH_WRITE of the metadata line of every dirty cached page

Registers
=========

APB is 32 bits wide with a 12-bit byte address. A transfer takes five ``pclk`` cycles,
including the setup phase, when at least one idle cycle comes before its setup phase. One whose
setup phase is in the cycle right after the previous transfer's PREADY takes six, because the
slave starts it only once the crossing's acknowledge has fallen. An unmapped address gives
PSLVERR and reads 0, writes to read-only registers are ignored without an error, and unused
bits read 0. The core reset sets every register to the reset value in the table, and the APB
reset changes none of them.

.. list-table::
   :header-rows: 1
   :widths: 14 18 38 16 14

   * - Address
     - Name
     - Fields
     - Access
     - Reset
   * - 0x000
     - ID
     - [31:0] 0x5050_4501
     - ro
     - 0x5050_4501
   * - 0x004
     - CTRL
     - [0] ENABLE; [1] FLUSH, a write of 1 starts a flush of every slice, reads 0
     - rw
     - 0
   * - 0x008
     - STATUS
     - [0] INIT_DONE (all slices), [1] FLUSH_DONE (all slices), [2] THROTTLE
     - ro
     - 0
   * - 0x010
     - SENSOR_CTRL
     - [0] EN, [7:4] TRIM
     - rw
     - 0
   * - 0x014
     - SENSOR_CODE
     - [11:0] last code, [16] a code was captured since EN rose
     - ro
     - 0
   * - 0x018
     - THR_HIGH
     - [11:0]
     - rw
     - 0xFFF
   * - 0x01C
     - THR_LOW
     - [11:0]
     - rw
     - 0x000
   * - 0x100 + 0x20 s
     - RAW_BASE_LO
     - [31:0] of slice s's raw-frame base
     - rw
     - 0
   * - 0x104 + 0x20 s
     - RAW_BASE_HI
     - [29:0] = base bits [61:32]
     - rw
     - 0
   * - 0x108 + 0x20 s
     - COMP_BASE_LO
     - as RAW_BASE_LO, compressed image
     - rw
     - 0
   * - 0x10C + 0x20 s
     - COMP_BASE_HI
     - as RAW_BASE_HI
     - rw
     - 0
   * - 0x110 + 0x20 s
     - META_BASE_LO
     - as RAW_BASE_LO, metadata
     - rw
     - 0
   * - 0x114 + 0x20 s
     - META_BASE_HI
     - as RAW_BASE_HI
     - rw
     - 0

Every other address, including 0x00C, 0x020 to 0x0FF, offsets 0x18 and 0x1C of each base
block and 0x180 to 0xFFF, is unmapped. STATUS bits lag the slices by one cycle. INIT_DONE and
FLUSH_DONE are 0 after a core reset. FLUSH_DONE reads 0 from the cycle after the register file
performs the FLUSH write and rises when that flush has ended in every slice.
A base write reaches its slice three ``clk`` cycles after the register file performs it.

Software's order after every core reset is: write the bases of every slice, then set
``CTRL.ENABLE``. Bases may be changed only while ENABLE is 0 and the engine is idle (after a
flush with no host traffic), because a request in flight may use either value. FLUSH is written
again only after FLUSH_DONE has risen.

Sensor and throttle
-------------------

While SENSOR_CTRL.EN is 1 the sensor converts every 16 ``clk`` cycles, and each code captured
with EN set updates SENSOR_CODE. A code above THR_HIGH (strictly) raises ``throttle``, a code
below THR_LOW (strictly) clears it, and any other code leaves it. Each code is compared once,
in the cycle after it enters SENSOR_CODE, with the thresholds of that cycle, so a threshold
write changes ``throttle`` only from the next code on. A code that is above THR_HIGH and below
THR_LOW at once (THR_HIGH below THR_LOW) raises it. EN = 0 clears ``throttle`` and
SENSOR_CODE[16] and keeps the last code. The first code after EN is set appears in
SENSOR_CODE 4 to 19 ``clk`` cycles after the register file performs the write (the enable
reaches the sensor one cycle later, the next conversion comes 1 to 16 cycles after that, and
its code is in SENSOR_CODE two cycles after the conversion), and ``throttle`` follows its
code by one cycle. A read of SENSOR_CODE that meets a capture returns either code.

Slice partition ports
=====================

``ppe_slice`` is hardened once and placed four times, so its own ports are also a boundary with
views and budgets (see the specification's timing budgets). Every input is sampled by a register,
and no channel valid or ready input steers a wide register in its own cycle. Every output comes
from a register, except ``ch_cmd_data`` and ``ch_wdata``, which each come from one of two
registers through a 2:1 multiplexer whose select is a register, and ``ch_cmd_valid``,
``ch_wdata_valid`` and ``ch_rdata_ready``, which each come from a register through an AND with the
slice's reset register (see the channel ports at a core reset). All are in the ``clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, pin at the middle of the inner edge
   * - ``rst_n``
     - in
     - 1
     - synchronous core reset from the top's synchronizer, registered twice inside
   * - ``req_valid``, ``req_op``, ``req_tag``
     - in
     - 1, 2, 10
     - one request, sent only against a request credit; ``req_op`` is never 3
   * - ``req_page``, ``req_line``
     - in
     - 36, 6
     - slice-local page and line
   * - ``req_credit``
     - out
     - 1
     - pulse: one request queue entry freed; 8 pulses after the init sweep
   * - ``wd_valid``, ``wd_data``
     - in
     - 1, 256
     - write data, two consecutive beats a line, in WRITE order, never before its request
   * - ``wd_credit``
     - out
     - 1
     - pulse: one write line freed; 32 pulses after the init sweep
   * - ``rd_avail``
     - out
     - 1
     - pulse: one more line is ready to be granted
   * - ``rd_grant``
     - in
     - 1
     - pulse: send the oldest announced line; at most one every two cycles, never more than
       announced
   * - ``rd_valid``, ``rd_data``, ``rd_tag``
     - out
     - 1, 256, 10
     - beat 0 of a granted line is launched 4 edges after the grant is sampled
       (``RD_GRANT_LATENCY``), beat 1 at the next edge, the tag on both
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 3, 32
     - register bus write: ``CFG_RAW_LO`` to ``CFG_META_HI`` (codes 0 to 5) load the bases,
       ``CFG_CMD`` (6) with bit 0 set starts a flush. The spine sends the flush command only
       when every request that it sent to the slice has retired (all 8 request credits are
       back) and every WRITE line has been sent, and it sends no request until the flush has
       ended. A running flush ends at the edge at which
       ``stat_flush_done`` would rise. A second flush command that the slice samples two edges
       before that edge, or later, starts another flush, and one sampled three or more edges
       before it is ignored.
   * - ``stat_init_done``
     - out
     - 1
     - level, 0 after reset, rises when the init sweep is done
   * - ``stat_flush_done``
     - out
     - 1
     - level, 0 after reset. It falls at the second edge after the edge that samples a flush
       command on ``cfg_*``, and rises at the flush's end.
   * - ``ch_cmd_*``, ``ch_wdata_*``, ``ch_rdata_*``
     - 
     - 
     - as the top's ``chN_*`` ports
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four scan chains, stitched after synthesis; ``scan_out`` is tied low in the RTL

Where requests meet
===================

In this table "line" means one 64 B line address, and the requests are to one slice unless
stated. "Before" and "after" refer to the order of the requests at the host port.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - READ after WRITE to one line, back to back
     - The READ returns the WRITE's data. The READ's raw read may reach the channel before
       the WRITE's data has been sent, and the controller returns the written data.
   * - READ after WRITE to one line, a few cycles apart
     - The READ returns the WRITE's data, at any spacing.
   * - WRITE after READ to one line
     - The READ returns the data from before the WRITE.
   * - two WRITEs to one line
     - The later WRITE's data remains.
   * - WRITE to a line between a READ_PROMOTE's read and its commit
     - The READ_PROMOTE returns the line as it was before the WRITE. The commit is dropped
       and the WRITE's data remains. Later READs return the WRITE's data.
   * - READ of a line between a READ_PROMOTE's read and its commit
     - Both return the same data. The READ reads the compressed record or, once the commit
       is done, the raw line; the order is free.
   * - two READ_PROMOTEs of one compressed line
     - Both return the line. At most one raw write results; which copy commits is free.
   * - READ_PROMOTE whose page is evicted before its commit
     - The data is returned and the promotion is dropped, even if the page is filled again
       before the commit. The line stays compressed.
   * - two requests to one page across a miss
     - Both see the page as filled, in request order; the second sees the first's update. The
       page is filled once.
   * - a request to the victim page behind a miss
     - It runs after the fill, misses, and fills the victim again (after writing back the new
       page if it became dirty). Its outcome is as without the miss.
   * - a miss whose victim has an update pending
     - The victim's update is written back with its metadata before the new page replaces it.
       A later READ of the victim's line returns the written data.
   * - a WRITE that merges in the cycle its page's entry drains
     - Both updates are kept.
   * - 16 entries in use and more WRITEs to new pages
     - The slice stops issuing until an entry drains, and nothing is lost. The host port's
       queue is in order, so requests to other slices behind a waiting one wait too.
   * - a flush in mid-traffic
     - Every request that the host port took before the register file performed the FLUSH
       write is issued before the slices start their walk, wherever it waited (the host port's
       queue, the router, a pair stage or a slice). Requests taken after the FLUSH write wait
       in the host port and run after the flush. FLUSH_DONE rises only after the channel has
       accepted every write command and its data, including the write-backs and the WRITEs and
       commits of the requests taken before the FLUSH write. Every line written by those
       requests then reads back its data from DRAM, also after a core reset.
   * - FLUSH written while a flush is running
     - Ignored, except in the cycle in which the running flush ends, when it starts another.
       FLUSH_DONE rises when the last flush has ended.
   * - CTRL.ENABLE cleared in mid-traffic
     - Request credits still owed are held back. Write-line credits keep coming back, so
       requests already sent complete, WRITEs with their lines, and a flush then ends.
   * - lines of different slices at the host port
     - Order free; each slice's lines are in request order.
   * - an APB access during a core reset
     - PREADY stays low until the reset has ended, then the access completes. A read returns
       the reset value. A write that the register file performed before the reset is cleared
       by it, one that waited is performed after it.
   * - an APB access during an APB reset
     - The transfer is abandoned. A write that the register file had already seen may or may
       not take effect.
   * - a core reset alone in mid-traffic
     - Every request, line and credit in flight is lost, at both neighbours too, and no read
       data of a request from before the reset is returned after it. DRAM is kept. A line
       written before the last completed flush keeps its data. A line written after it
       returns either the data that it had at that flush or data written later.
   * - an APB reset alone in mid-traffic
     - Host and channel traffic goes on unchanged. Registers keep their values.

First access after each reset
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Access
     - Outcome
   * - APB access whose setup phase is in the first ``pclk`` cycle after ``presetn`` rises
       (from the first rising edge of ``pclk`` after the rise to the second)
     - Completes normally in six ``pclk`` cycles, one more than a transfer after an idle
       cycle. The APB side leaves its reset at the second ``pclk`` edge after ``presetn``
       rises, through the two registers of its reset synchronizer, so it first samples a setup
       phase at the third edge. A setup phase that begins at the second edge or later takes the
       usual five cycles, and one already in the cycle in which ``presetn`` rises takes seven.
   * - APB access in the first cycles after ``rst_n`` rises
     - Completes, possibly after the crossing's acknowledge falls; reads return reset values.
   * - first host request after a core reset
     - Can be sent in the cycle after the first ``host_req_credit``. That credit comes at least
       256 cycles after the reset ends and not before ``CTRL.ENABLE`` has been written with 1.
       The request misses (every tag is invalid) and is otherwise served normally.
   * - first host read credit after a core reset
     - Sent by the host in the cycle after the first ``host_req_credit`` at the earliest, and
       counted.
   * - first write line after a core reset
     - Sent against the first ``host_wd_credit``, with or after its WRITE request.
   * - first channel command after a core reset
     - Uses the bases loaded after the reset.

During a core reset no port takes or gives a transfer: ``host_req_credit``,
``host_wd_credit`` and ``host_rd_valid`` are low, and inputs are ignored. The channel valids
and ``chN_rdata_ready`` fall in the cycle that edge 1 of the reset starts, so no channel transfer
completes from edge 2 on, as given under Channel ports at a core reset.
