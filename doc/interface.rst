=======================================
Translation retirement unit: interface
=======================================

This document specifies what you see at the ports and registers of the translation retirement
unit (``tru``), fully enough to verify it. The unit keeps a 15-bit reference count, with parity,
for each of 16,384 pages. Hosts take and drop references with grant and release messages on four
ingress lanes. A kill message reserves a page range for reclaim, after which grants into it are
refused and the unit reports, on the completion port, when the range holds no reference any more.
The structure behind the ports is described in *Translation retirement unit: specification*.

Every signal is synchronous to the rising edge of ``clk`` (1.0 GHz). A transfer on a valid/ready
port happens at a rising edge at which both valid and ready are high. Cycle numbers in this
document count from the cycle in which a request's transfer happens (cycle 0), except the grant
latency, which counts from the cycle in which the grant is first offered.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 8 50

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - south
     - clock, 1.0 GHz in operation, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``reqN_valid`` (N = 0..3)
     - in
     - 1
     - west
     - lane N offers a request
   * - ``reqN_ready``
     - out
     - 1
     - west
     - the unit accepts on lane N (all four are equal in every cycle)
   * - ``reqN_msg``
     - in
     - 128
     - west
     - request message
   * - ``rspN_valid``
     - out
     - 1
     - west
     - lane N offers a response
   * - ``rspN_ready``
     - in
     - 1
     - west
     - the receiver takes the response
   * - ``rspN_msg``
     - out
     - 64
     - west
     - response message
   * - ``cpl_valid``
     - out
     - 1
     - south
     - a completion is pending
   * - ``cpl_ready``
     - in
     - 1
     - south
     - the receiver takes the completion
   * - ``cpl_msg``
     - out
     - 64
     - south
     - completion message
   * - ``mgmt_valid``
     - in
     - 1
     - south
     - management access offered
   * - ``mgmt_ready``
     - out
     - 1
     - south
     - management access accepted
   * - ``mgmt_write``
     - in
     - 1
     - south
     - 1 for a write, 0 for a read
   * - ``mgmt_addr``
     - in
     - 12
     - south
     - byte address of a 32-bit register
   * - ``mgmt_wdata``
     - in
     - 32
     - south
     - write data
   * - ``mgmt_rvalid``
     - out
     - 1
     - south
     - read data valid, one cycle
   * - ``mgmt_rdata``
     - out
     - 32
     - south
     - read data
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 24
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - south
     - scan chain outputs, 0 in the RTL (chains are stitched after synthesis)

The request lanes accept a message whenever ``reqN_valid`` and ``reqN_ready`` are high. The
sender may change or withdraw a message that has not been accepted. ``reqN_ready`` never depends on
``reqN_valid`` in the same cycle.

Once ``rspN_valid`` is high, it and ``rspN_msg`` hold until the transfer. Once ``cpl_valid`` is
high it holds until the transfer, and the bits of ``cpl_msg`` may only be added to, never removed,
while it waits. Message and read-data outputs are defined only while their valid is high.

Messages
========

Pages
-----

A page number is 14 bits. It selects the slice, the pipe and the stored word as follows. The map
matters to you only for fault injection and for traffic that is concentrated on one pipe.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Page bits
     - Use
   * - slice
     - [1:0]
     - one of four count slices (``u_slice0`` to ``u_slice3``)
   * - pipe
     - [2]
     - one of the slice's two pipelines (``u_pipe0``, ``u_pipe1``)
   * - slot
     - [4:3]
     - one of four counts in a 64-bit word
   * - word
     - [13:5]
     - 512 words per pipe, macro = word[8:7] (``u_bank0`` to ``u_bank3``), row = word[6:0]

Each page belongs to one pipe alone.

Request
-------

``reqN_msg[127:0]``. Other bits are ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [3:0]
     - opcode: 1 GRANT, 2 RELEASE, 3 KILL, 4 CONFIG. Any other value is refused with OPCODE.
   * - [23:8]
     - tag, echoed in the response
   * - [45:32]
     - page (grant, release) or first page (kill)
   * - [61:48]
     - last page (kill)
   * - [71:64]
     - configuration register index (config)
   * - [127:96]
     - configuration value (config)

Response
--------

``rspN_msg[63:0]`` leaves on the lane on which its request arrived. Other bits are 0.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [3:0]
     - opcode of the request
   * - [7:4]
     - status
   * - [23:8]
     - tag of the request
   * - [27:24]
     - context, for an accepted kill, else 0
   * - [46:32]
     - count after the grant, for an accepted grant, else 0

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Status
     - Name
     - Meaning
   * - 0
     - ACCEPT
     - done as asked
   * - 1
     - LIMIT
     - grant to a page at or above the page limit
   * - 2
     - KILLED
     - grant into the range of an allocated context
   * - 3
     - CEILING
     - grant to a count at or above the ceiling
   * - 4
     - PARITY
     - grant to a count with bad parity
   * - 5
     - RANGE
     - kill with first > last, or last at or above the page limit
   * - 6
     - NO_CONTEXT
     - kill with no free context
   * - 7
     - OPCODE
     - unknown opcode
   * - 8
     - REGISTER
     - configuration of an unknown register

A grant, kill, configuration or unknown opcode always has exactly one response. A release never
has one. The unit neither checks nor needs unique tags. Because the order of responses on a lane
is free, you must use distinct tags among the requests outstanding on one lane if you want to
match responses to them.

Completion
----------

``cpl_msg[63:0]``. Other bits are 0, including the mask bits of contexts that do not exist.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [15:0]
     - done mask, bit *c* for context *c*
   * - [31:16]
     - failed mask, bit 16 + *c* for context *c*, a subset of the done mask

Outcomes
========

The checks of each opcode are made in the order listed, and the first that applies decides the
outcome. "Allocated" means a context in the active, reported or closed state.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Opcode
     - Condition
     - Outcome
   * - GRANT
     - page >= page limit
     - LIMIT
   * -
     - page in the range of an allocated context, or of a kill accepted on a lower lane in the
       same cycle
     - KILLED
   * -
     - the page's own count has bad parity
     - PARITY, count unchanged
   * -
     - count >= ceiling
     - CEILING, count unchanged
   * -
     - otherwise
     - count + 1, ACCEPT with the new count
   * - RELEASE
     - the page's count has bad parity
     - counted as a parity error, count and parity bit unchanged, contexts marked failed (below)
   * -
     - count = 0
     - counted as an underflow error, count unchanged
   * -
     - otherwise
     - count - 1
   * - KILL
     - first > last, or last >= page limit
     - RANGE
   * -
     - no context is free
     - NO_CONTEXT
   * -
     - otherwise
     - the lowest free context is allocated, ACCEPT with its number
   * - CONFIG
     - index other than 0 or 1
     - REGISTER, nothing written
   * -
     - otherwise
     - the register is written, ACCEPT; a value above 16,384 (index 0) or 32,767 (index 1) is
       written as that maximum
   * - other
     - always
     - OPCODE

Only the page's own 16-bit slot is checked for parity, so a bad count in the same word does not
affect a grant or release to another page. A release that finds bad parity marks failed every
active context whose range holds the page. A grant refused with PARITY is not counted as a parity
error.

A release into a killed range is the normal way to drain it. A count rises only to the ceiling
(at most 32,767) and falls only to 0, and it does not wrap. The totals cannot overflow either
(4,096 pages per slice at 32,767 fit in 27 bits, four slices in 29).

Contexts and completion
=======================

A kill's context goes through four states, which ``CTX_STATE`` shows.

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - State
     - Code
     - Meaning and exit
   * - FREE
     - 0
     - may be allocated. Leaves when a kill takes it.
   * - ACTIVE
     - 1
     - the range refuses grants and every slice scans it. Leaves when it completes.
   * - REPORTED
     - 2
     - its bit is in the pending completion. Leaves when a ``cpl_`` transfer delivers it.
   * - CLOSED
     - 3
     - delivered, and the range still refuses grants. Leaves when it has been freed by
       ``CTX_FREE`` and its kill's accept response has been delivered.

An active context completes when every slice has scanned its range and either no reference
remains in the range, or a parity error was found in the range (a scan read a bad count, or a
release found one). A context completes whether or not its kill's accept response has been
delivered, so the completion may come first, for example while that lane's ``rspN_ready`` is low.
The context then moves to reported, its bit is set in the pending done mask (and in the failed
mask if it failed), and ``cpl_valid`` stays high while the mask is nonzero. Contexts that complete
while ``cpl_valid`` waits are added to the same message. The value of ``cpl_msg`` at the transfer
is the one delivered, and the contexts it names move to closed. A context that completes at the
transfer edge goes into the next message. Each allocation of a context completes exactly once.

A context, and its range, stays allocated after its completion is delivered, and grants into the
range are still refused KILLED. It is freed only when you write its bit to ``CTX_FREE`` while it is
closed, and only once the accept response of the kill that took it has been delivered on its lane.
``CTX_STATE`` reads closed until both have happened. Within 24 cycles of the later of the two
events the context is free everywhere, and ``CTX_STATE`` reads 0. In those 24 cycles a kill may or
may not be given the context, and a grant into the old range may be refused KILLED or treated as
outside it.

Management registers
====================

An access is accepted when ``mgmt_valid`` and ``mgmt_ready`` are high. A write (``mgmt_write`` =
1) has no response. A read returns ``mgmt_rvalid`` high for one cycle, with ``mgmt_rdata``, exactly
2 cycles after the accepting cycle. ``mgmt_ready`` is low in reset and initialization and high in
all other cycles. You may issue one access a cycle. Only the addresses below are decoded, all
12 bits of them. Any other address, including one that is not a multiple of 4, reads 0 and ignores
writes. Writes to read-only registers are ignored, and bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x5452_5501
     - identification
   * - 0x004
     - STATUS
     - RO
     -
     - [0] memory initialized, [1] configuration in progress, [12:8] number of contexts
   * - 0x008
     - PAGE_LIMIT
     - RO
     - 16,384
     - [14:0] current page limit
   * - 0x00C
     - CEILING
     - RO
     - 32,767
     - [14:0] current ceiling
   * - 0x010
     - CTX_STATE
     - RO
     - 0
     - [2c+1:2c] state of context *c*. A read accepted within 3 cycles after a kill may still
       show its context free.
   * - 0x014
     - CTX_FREE
     - WO
     -
     - writing 1 to bit *c* frees context *c* if it is closed, else the bit is ignored. Reads 0.
   * - 0x018
     - CTX_FAILED
     - RO
     - 0
     - bit *c* is the failed flag that context *c*'s completion carried while it is reported or
       closed, else 0
   * - 0x020
     - ERR_STATUS
     - RW1C
     - 0
     - [0] parity error seen, [1] underflow seen. Writing 1 clears the bit and its counter.
   * - 0x024
     - PARITY_COUNT
     - RO
     - 0
     - [15:0] parity errors, saturating at 65,535
   * - 0x028
     - UNDERFLOW_COUNT
     - RO
     - 0
     - [15:0] underflow errors, saturating at 65,535
   * - 0x100 + 4c
     - TOTAL[c]
     - RO
     - 0
     - [28:0] sum of the four slice totals of context *c*. Reads 0 for *c* at or above the number
       of contexts.

STATUS[0] reads 1 whenever you can read it, because ``mgmt_ready`` stays low until initialization
is done. STATUS[1] is 1 from the second cycle after a CONFIG is accepted until its response is
queued for its lane. A read within two cycles of either edge may see either value.

``TOTAL[c]`` is the outstanding count that the slices hold for context *c*. It is exact once the
context has been scanned by every slice and no update to its range is in flight, and it is 0 once
a context without a failure has completed. While the context is being scanned, after a failure, or
once it is free, the value is not specified.

An error event and a clearing write to ``ERR_STATUS`` that reach the counter in the same cycle are
applied clear first, so no error is lost. Seen from the ports, an error from a release accepted in
the cycle of the clearing write or later is always counted after the clear. One from a release
accepted earlier is counted before the clear if no message was accepted and no response was
waiting for at least 20 cycles in between, and may fall on either side otherwise.

Configuration
=============

A CONFIG message writes one of two registers. Both values are broadcast to the slices.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Index
     - Register
     - Range and effect
   * - 0
     - PAGE_LIMIT
     - 0 to 16,384. Grants to pages at or above it, and kills that reach it, are refused as
       listed in Outcomes. Releases are never checked against it, so a reference granted before
       the limit was lowered can still be returned.
   * - 1
     - CEILING
     - 0 to 32,767. Grants to counts at or above it are refused CEILING.

A configuration is serializing. After accepting it the unit lowers ``reqN_ready`` on every lane,
waits until every update accepted before it has been applied to its count, writes the register and
responds. Messages accepted after the CONFIG, including those on higher lanes in its own cycle,
see the new value, and those accepted before it, including those on lower lanes in its cycle, see
the old one. A kill accepted after a CONFIG, on a higher lane in its cycle or in the next cycle, is
therefore handled after the write, and a read accepted within 4 cycles after the CONFIG's response is
queued may still show its context free. Two CONFIG messages in one cycle are applied in lane order.
A CONFIG refused with REGISTER also serializes. Counts above a lowered ceiling, or on pages above a lowered page limit,
keep their values, and releases to such pages lower them as usual.

Where requests meet
===================

Messages accepted in one cycle are ordered lane 0 first, in everything: updates to one page, a
kill against updates, and context allocation. The unit then behaves as if it handled them one at
a time in that order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - one page on several lanes in one cycle
     - applied in lane order. Two grants to a count of 5 on lanes 0 and 2 return 6 on lane 0 and
       7 on lane 2. A release on lane 0 and a grant on lane 1 to a count of 0 give an underflow
       error and then 1.
   * - back-to-back updates to one page
     - each sees the count left by the one before. The pipe does not stall for them.
   * - kill and grant in one cycle, page in range
     - a grant on a higher lane than the kill is refused KILLED. A grant on a lower lane is
       handled first and counted in the range's total.
   * - kill and release in one cycle, page in range
     - a release on a higher lane drains the new context. A release on a lower lane is applied
       before the kill, so the scan reads the lowered count.
   * - two or more kills in one cycle
     - contexts are allocated in lane order, lowest free context first. When too few are free
       the higher lanes get NO_CONTEXT. Each kill's range applies to the lanes above it.
   * - a kill and the completion of an old kill on one context
     - impossible. A context is allocated again only after it is freed, which needs its
       completion to have been delivered. A late report of the old allocation cannot complete
       the new one.
   * - contexts completing in the same cycle, or while ``cpl_valid`` waits
     - all leave in one completion message. With ``cpl_ready`` high each meets the completion
       limit.
   * - kill whose range overlaps that of an allocated context
     - accepted as usual. Each context scans and drains on its own, and a release in the overlap
       lowers the outstanding count of both.
   * - completion and the kill's accept response
     - the order is free.
   * - ``CTX_FREE`` write near the ``cpl_`` transfer that closes the context
     - a write accepted within two cycles of that transfer may or may not free the context.
       ``CTX_STATE`` shows which. An earlier write is ignored and a later one frees it.
   * - responses on one lane
     - the order is free. Grants to different pipes can overtake each other, and filter
       refusals can overtake slice results.
   * - responses on different lanes
     - independent. A blocked lane does not hold the others' responses, but see the next row.
   * - ``rspN_ready`` held low
     - responses for that lane are kept and not dropped. Once the lane's queues fill, grants for
       that lane wait in their pipes, and then ``reqN_ready`` falls on every lane.
   * - ``cpl_ready`` held low
     - traffic goes on. Completions accumulate in the pending mask.
   * - configuration with traffic in flight
     - as in Configuration. The write happens only after every earlier update has been applied.
   * - management access during traffic or configuration
     - accepted and answered as usual. A read reflects the state at a point between acceptance
       and response.
   * - parity error in a killed range
     - the context completes with its failed bit set once every slice has scanned its range,
       whatever its total. A release that finds the bad count leaves it and its parity bit as
       they are, so later scans and releases still see the error.
   * - parity error and a clearing write
     - as in Management registers.
   * - count at the ceiling, or at 0
     - grants are refused CEILING and releases give underflow errors. Error counters stop at
       65,535.

The common ready
----------------

All four ``reqN_ready`` outputs are equal in every cycle. The unit
raises ready only when it has room for everything already accepted and four more messages,
whatever their pages. An accepted message therefore never waits before its range is compared
and queued. You should expect ready to fall while a CONFIG is pending, in reset and initialization,
when a response lane is blocked long enough, and rarely under heavy traffic to one pipe. Ready is
also low while the filter's clock is stopped, which happens once the lanes have been idle and the
filter has held no work for four cycles. A valid on any lane then raises ready in the next cycle,
so the first message after an idle period is accepted one cycle after it is offered. Its response
still meets the latencies under Latency and rate, which count that cycle. A kill
is accepted together with the messages on the other lanes, and traffic to one pipe cannot hold it
off.

Response lanes
--------------

Each slice pipe keeps separate result queues and credits for each response lane. Grants
concentrated on some lanes therefore do not hold back the others. Each lane takes one response a cycle from
its sources in round-robin order.

Reset and initialization
========================

``rst_n`` is sampled at every rising edge of ``clk``. There is one reset for the whole unit, and
no part of it can be reset alone.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Rule
     - Value
   * - minimum reset
     - ``rst_n`` low at 8 consecutive rising edges
   * - outputs in reset
     - from the first edge that samples ``rst_n`` low, ``reqN_ready``, ``rspN_valid``,
       ``cpl_valid``, ``mgmt_ready`` and ``mgmt_rvalid`` are 0, never unknown
   * - memory initialization
     - starts when reset ends and takes 128 cycles. Those outputs stay 0.
   * - first access
     - ``reqN_ready`` and ``mgmt_ready`` rise within 200 cycles of the first edge that samples
       ``rst_n`` high, and an access in the first cycle they are high is handled normally
   * - state after reset
     - every count 0 with good parity, PAGE_LIMIT and CEILING at their reset values, every
       context free, no completion pending, ERR_STATUS and both counters 0

A transfer at the edge that first samples ``rst_n`` low still happens, since ready and valid were
high before that edge. A response or completion delivered there counts as delivered. A request or
management access accepted there is lost, with no response and no lasting effect. Every request
accepted earlier whose response has not been delivered is also lost, and so are pending
completions. Before the first reset the outputs are not specified.

Latency and rate
================

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Limit
     - Conditions
   * - grant response, from the first cycle in which ``reqN_valid`` offers the grant to
       ``rspN_valid``
     - 11 cycles at most
     - no other request in flight, no scan pending, ``rspN_ready`` high. A grant offered while
       ``reqN_ready`` is high is answered 10 cycles after it is offered, and the first grant after
       an idle period 11 cycles after.
   * - completion, from the cycle 0 of the release that drains the range to ``cpl_valid`` with
       the context's bit
     - 14 cycles at most
     - no other request in flight, every scan of the range done, ``cpl_ready`` high
   * - sustained rate, grant and release messages accepted per cycle
     - at least 4.0
     - each message's page drawn independently and uniformly, and each release returning a
       reference chosen at random among all that are held, with equal numbers of grants and
       releases, eight shootdowns in flight and every ``rspN_ready`` and ``cpl_ready`` high

Scans share their pipe with updates. While a pipe has a scan pending and updates waiting, it
still takes a scan slot in at least one of every four cycles while its input queue holds at most
two entries, and in at least one of every sixteen otherwise. With no update waiting it scans a
word every cycle.

Fault injection
===============

The testbench's model of the SRAM can flip stored bits. The count of a page is stored in the
instance that the page map names (for example ``u_slice1``, ``u_pipe0``, ``u_bank2``), in row
word[6:0], at bits [16s+15:16s] for slot s. Bits [14:0] of the slot hold the count and bit 15 its
odd parity, so a zero count is stored as 0x8000 and a word of zeros as 0x8000_8000_8000_8000.
Flipping one bit of a slot gives that page bad parity. No update changes a slot with bad parity,
so it stays bad until the next reset initializes the memory.
