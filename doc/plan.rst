===========================================
Translation retirement unit: specification
===========================================

The translation retirement unit (TRU) counts the references that remote hosts hold to the 16,384
pages of 2 MiB in the adapter's 32 GiB of pooled memory. It refuses new references into a range
that is being reclaimed, and it tells you when such a range holds no reference any more. The
adapter carries two copies, one for each x16 fabric port.

Four ingress lanes bring 128-bit messages from the fabric port's transaction layer: grant,
release, kill-range and configuration. A filter partition decodes them, refuses grants into a
range that is being killed, and dispatches the updates by page interleave to four count slices.
Each slice holds 4,096 page counts in eight 128 x 64 two-port SRAMs and runs two read-modify-write
pipelines. When a range is killed, every slice scans it and keeps an outstanding total for that
shootdown context. The top sums the totals and sends a completion when a range drains. Grants,
kills and configuration writes are answered on four 64-bit response lanes.

The unit is built in ASAP7 for 1.0 GHz, with about 110,000 placed cells and 32 SRAM macros in
five hardened partitions. What you see at the ports and registers, with every outcome and every
limit that the testbench checks, is given in *Translation retirement unit: interface*. This
document gives the structure, the floorplan, the budgets and the clocking behind it.

Levels and sizes
================

.. list-table::
   :header-rows: 1
   :widths: 14 18 36 12 10 10

   * - Level
     - Instances
     - Contents
     - Cells (plan)
     - Cells (synthesized)
     - Macros
   * - ``tru``
     - top
     - response merge, counting tree, context states, management registers, reset register,
       root clock gates, port buffers
     - 10,000 of its own
     - 18,862
     - none
   * - ``tru_filter``
     - ``u_filter``
     - lane decode, page limit and kill-range compares, context allocation, eight dispatch
       queues, per-lane response queues, configuration registers
     - 20,000
     - 26,802
     - none
   * - ``tru_slice``
     - ``u_slice0`` to ``u_slice3``
     - page counts, two pipelines, scans, per-context partial totals
     - 20,000 each
     - 15,409 each
     - 8 x ``fakeregfile_128x64``

The number of shootdown contexts, ``tru_pkg::CONTEXTS``, moves the size most. It may lie anywhere
from 4 to 16, and the requirements then accept as many concurrent shootdowns. It is a package
constant and never a parameter override, because a hardened block is instantiated without
overrides. It was set once, after the first synthesis of all three levels, to the value that brings
the total nearest 110,000 placed cells, and that value is 6. The first synthesis gave 93,204 cells
at 4 contexts, 105,693 at 6 and 117,142 at 8, before taps and repair buffers (run record *Choice of
the context count*). Because the sustained workload of the requirements names eight shootdowns in
flight, the workload runs with six, and that item is listed as a miss.

Measured size
-------------

The planned 110,000 cells are not what was built. The synthesized netlists of the frozen RTL hold
107,300 cells with the four slices counted four times, and the sign-off, which leaves buffers and
tie cells out, counted 99,629 cells at all levels in the sixth pass (the eighth pass's top was not counted). The total
lies close to the plan, but its shares do not.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Synthesized
     - Difference
     - Flip-flops
   * - top logic
     - 10,000
     - 18,862
     - +8,862
     - 7,420
   * - ``tru_filter``
     - 20,000
     - 26,802
     - +6,802
     - 7,507
   * - ``tru_slice``, each
     - 20,000
     - 15,409
     - -4,591
     - 3,048
   * - four slices
     - 80,000
     - 61,636
     - -18,364
     - 12,192
   * - total
     - 110,000
     - 107,300
     - -2,700
     - 27,119

The top logic and the filter are larger than planned and the slices smaller, by about as much. The
top logic holds almost as many flip-flops as the filter, because the response merge keeps 36
queues (one for each slice pipe and lane, and one for each lane's filter responses). A slice holds
its counts in its macros. The floorplan below is sized from the synthesized areas, not from the
plan's estimates.

How a message flows
===================

A grant arrives on a lane and is accepted when ``reqN_valid`` and ``reqN_ready`` are both high.
The filter checks the page against the page limit and against the range of every allocated
context, including kills accepted on lower lanes in the same cycle. A grant that survives is
written into the dispatch queue of its pipe (pipe index ``slice * 2 + pipe``, from page bits
[1:0] and [2]). The slice reads the page's count, checks its parity and the ceiling, adds one,
writes it back, and sends the result to the top. The top merges slice results and filter
refusals into the response lane on which the grant arrived.

A release follows the same path and has no response. A kill allocates the lowest free context,
and the filter writes a kill marker into all eight dispatch queues in lane order with the updates
of its cycle. Each pipe then scans the words of the range between its updates, adds the counts it
finds to the context's partial total, and lowers the total for every release into a word that it
has already scanned. The top sums the four slice totals of each context in a two-level tree. When
every slice has finished scanning and the sum is zero, or any slice reports a parity failure in
the range, the context completes.

Inside a slice pipe the four stages S0 to S3 never stall. Updates to one word issue back to back,
so a later operation takes its word from S2 (one ahead), from S3 (two ahead) or from the write
that the array sampled at the edge of its read (three ahead), whichever is youngest. The array's
own read of an address written at the same edge is undefined and never used. The forwarded add,
saturate and select loop closes in one cycle (about 650 ps with RVT at SS, estimate).

Cycle budgets
=============

Cycle 0 is the cycle in which ``reqN_valid`` and ``reqN_ready`` are both high. Each row is one
register stage of the planned pipeline.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Grant
     - Release that drains a range
   * - 1
     - decode, limit check, kill-range compare, slice wake (filter)
     - same, context mask
   * - 2
     - refusal, or dispatch to the boundary register, bypassing an empty queue (filter)
     - same
   * - 3
     - slice input register
     - same
   * - 4
     - issue, hazard compare, SRAM read address (S0)
     - scanned flags per context (S0)
   * - 5
     - SRAM read data registered, parity (S1)
     - S1
   * - 6
     - forward, add, saturate, outcome (S2)
     - count falls to zero (S2)
   * - 7
     - SRAM write, result register on ``resP_`` (S3)
     - partial total lowered (S3)
   * - 8
     - result capture register, lane decode (top)
     - sum of both pipes, ``tot_`` register (slice)
   * - 9
     - lane arbiter, ``rspN_`` output register, from the capture register while the merge queue
       is empty (top)
     - top tree, first level
   * - 10
     - ``rspN_valid`` high
     - top tree, second level, zero and done
   * - 11
     -
     - completion mask register
   * - 12
     -
     - ``cpl_`` output register
   * - 13
     -
     - ``cpl_valid`` high

The limit of 11 cycles for a grant's response counts from the cycle in which the grant is first
offered, and the limit of 14 for a completion from the draining release's cycle 0. The register
that captures slice results at the top (cycle 8) gives the route from the slice ports and the lane
decode a cycle of their own. A result that finds its merge queue empty bids for its lane from that
register, so the lane arbiter and the response select still start from registers only. The
filter's root gate opens one cycle after a lane valid, because a valid from the pins reaches the
gate too late for its enable. The first message after an idle period is therefore accepted one
cycle after it is offered, and that cycle is the grant path's only margin. The completion path
keeps one cycle of margin. A slice whose clock is stopped is woken in cycle 1. The limits hold
without contention. A scan pending in the grant's pipe counts as
contention, because a forced scan slot can take the grant's issue cycle.

Queues and credits
==================

No ready signal crosses a partition. Each partition boundary uses credits, and each queue is sized
from the round trip of its credit in the planned pipeline.

.. list-table::
   :header-rows: 1
   :widths: 26 12 10 52

   * - Queue
     - Place
     - Depth
     - Basis
   * - Dispatch queue, one per pipe (8)
     - filter
     - 16
     - takes up to four writes a cycle and is bypassed when empty. The common ready (below)
       reserves room for the writes in flight, counted exactly in the lane registers and the
       decode stage and as four for the cycle being accepted, plus four more.
   * - Slice input FIFO, one per pipe
     - slice
     - 6 (``DSP_CREDITS``)
     - a dispatch credit comes back five cycles after the entry that used it was sent (boundary
       register, slice input register, issue, credit register, filter credit register), so six
       credits let a pipe issue every cycle with one to spare.
   * - Result queue, one per pipe per lane (32)
     - top
     - 4 (``RES_CREDITS``)
     - a result credit taken when a grant issues (cycle 4) can be used again eight cycles later
       when its result finds the queue empty (S0 to S3, capture register, credit register, slice
       credit register, credit count), and one cycle later for each entry ahead of it. Four
       credits let one pipe answer one lane at four grants every eight cycles, four times the
       uniform share of 1/8.
   * - Filter response queue, one per lane
     - filter
     - 8
     - holds the lane's refusals and accepts. The common ready reserves room for the three
       messages of the lane that may be in flight and one more.
   * - Filter response queue in the merge, one per lane
     - top
     - 4 (``FRS_CREDITS``)
     - a credit can be used again six cycles after its response was sent (boundary register,
       capture register, merge queue, credit register, filter credit register, credit count), so
       four credits carry two responses every three cycles on a lane, above the 0.5 a cycle that a
       lane offers in the sustained workload (estimate).

The slice keeps one result credit counter per lane for each pipe, and a grant issues only when its
pipe holds a credit for the grant's lane. A grant that waits for a credit holds the pipe's issue,
so a response lane that stays blocked eventually fills the pipe's input FIFO and then the dispatch
queue. Each merge queue is as deep as its source's credits, so it always has room for an arrival.

Each response lane holds two registers after its arbiter, the ``rspN_`` output register and a skid
register of the same fields. The lane sends a granted entry, pops its queue and returns the credit
only while the skid register is empty. A sent entry goes to the output register when that register
is empty or being taken, and to the skid register otherwise. When the output register is taken while
the skid register is full, it is loaded from the skid register and nothing is sent in that cycle.
The arbiter, the pops and the credits therefore start from registers only, and ``rspN_ready``
reaches only the load of the output register and the valid bit of the skid register.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Register, per lane
     - Bits
     - Loaded
   * - ``rspN_`` output register
     - 1 + 42
     - when it is empty or taken, from the skid register if that is full, else from the arbiter
   * - skid register
     - 1 + 42
     - valid when an entry is sent and the output register is full and not taken. The fields
       are written on every send.
   * - delivered kill accept
     - 1 + 3
     - every cycle, from the lane's transfer and the message's opcode, status and context

While ``rspN_ready`` stays high the skid register stays empty, so the lane sends one entry a cycle
and an uncontended grant is answered 10 cycles after its acceptance. A credit comes back when its entry leaves the queue, and
a queue never holds more entries than its source has credits. The output and skid registers lie
outside the credit loop, and the lane stops popping while both are full.

Because ``rspN_ready`` arrives late from the west edge, the context states learn that a kill's
accept response was delivered from a register of the transfer, one cycle after it. That cycle is
part of the 24 cycles within which a freed context becomes free everywhere. The context states
learn of an allocation from the filter's ``sts_allocated`` pulse, which the filter sends as it
queues the kill's accept response and the top captures one cycle later, so a context is active
at the top from the second cycle after that whatever the response lanes do. ``sts_configured``
ends STATUS[1] in the same way.

The filter accepts on all four lanes together. Every ``reqN_ready`` comes from one filter
register, and it is high only when every dispatch queue and every filter response queue has room
for everything already in flight (the lane registers, the decode stage and the cycle now being
accepted) plus four more. Because of this reservation, a message never waits between acceptance
and its queue, its range compare can never go stale, and a kill cannot be starved by traffic to
one pipe.

At four messages a cycle spread uniformly, each pipe receives 0.5 a cycle and issues up to one.
Scans yield to a backlog. While a scan is pending a pipe takes a scan slot in at least one of
every four cycles while its input FIFO holds at most two entries, and in at least one of every
sixteen otherwise. The workload run measures the resulting rate.

Response merge
==============

Each response lane has nine sources. Sources 0 to 7 are the result queues of the slice pipes,
numbered by pipe index (``slice * 2 + pipe``), and source 8 is the lane's filter response queue. In
every cycle in which the lane's skid register is empty, the lane arbiter moves one response from a
source that holds one into the output register, when that is empty or its response is taken, or
else into the skid register.

The arbiter serves the sources in round-robin order of their numbers. After a response from
source i, the next response comes from the first source that holds one in the order i + 1,
i + 2, ..., 8, 0, 1, ..., i. After reset the order starts at source 0. An empty source is skipped
and keeps no claim on its turn. While k sources hold responses, each of them sends one response
in every k, and a source that holds a response waits for at most one response from each of the
other eight.

You can see this order at ``rspN_`` only while responses wait in the merge, for example after
``rspN_ready`` has been held low. The two responses that then wait in the output and skid registers
were chosen as they arrived, so the order shows from the third response on. Results otherwise reach the merge at different times, which is
why the interface leaves the order of responses on one lane free.

Floorplan
=========

The die is a rectangle of aspect 1.5:1, width to height. Utilization here means standard-cell area
(with scan) plus macro area, over the core area of a region.

.. code-block:: text

    west: fabric lanes                                                              east
    +-----+------------------------------------+------+--------------------------------+ north
    | rsp | u_slice0 (R0)                      |      | u_slice1 (MY)                  |
    |     | macros along the north edge        | 11.9 | macros along the north edge    |
    |     | ports on its south edge            | um   | ports on its south edge        |
    +---------------------------------- 11 um channel ---------------------------------+
    | req | u_filter: lanes in at west,        | root | top logic: merge, tree,        |
    |     | dispatch north and south           | gates| contexts, management           |
    +---------------------------------- 11 um channel ---------------------------------+
    | rsp | u_slice2 (MX)                      |      | u_slice3 (R180)                |
    |     | ports on its north edge            |      |                                |
    |     | macros along the south edge        |      | macros along the south edge    |
    +-----+------------------------------------+------+--------------------------------+ south
    south port strip: management, completion, clk (at the centre channel), rst_n, scan

Outline
-------

The slices and the filter share one width, and the outline of every level follows from it. The
slice's floorplan solves that width once, from the synthesized areas of the slice and the filter,
with every flip-flop counted as its scan twin. Each partition's core height is its area at its
starting utilization (slice 54%, filter 58%) over the shared core width. The floorplan tries core
widths from narrow to wide in steps of four sites (0.216 um) and takes the first whose die, placed
as the top's floorplan places the partitions, holds the filter in the middle band with channels of
at most 12 um and has an aspect within 0.002 of 1.5.

.. code-block:: text

    partition width = core width + 2 x 1.08
    slice height    = snap(A_slice / core width) + 2 x 1.08
    filter height   = snap(A_filter / core width) + 2 x 1.08
    die width       = 2 x 1.08 + 6 + 2 x partition width + 11.9      (snapped to sites)
    die height      = snap(die width / 1.5)
    die height     >= 2 x 1.08 + 6 + 2 x slice height + 2 x 10.8 + filter height

Here 1.08 um is the margin between each die and its core, 6 um the west and south port strips,
11.9 um the column channel and 10.8 um the least band channel. *A* is a partition's synthesized
area over its starting utilization, and ``snap`` rounds a height to row pairs of 0.54 um. Whatever
the band holds above the filter's height is split between its two channels.

.. list-table::
   :header-rows: 1
   :widths: 16 34 30 20

   * - Region
     - Area and rule
     - Core (um)
     - Die (um)
   * - ``tru_slice``
     - 2,341.9 um² of cells and 2,247.2 um² of macros (4,589.1 um²) at 54% need 8,498.3 um²
     - 145.584 x 58.32
     - 147.744 x 60.48
   * - ``tru_filter``
     - 4,850.7 um² of cells at 58% need 8,363.3 um², at the slice's width
     - 145.584 x 57.24
     - 147.744 x 59.40
   * - ``tru``
     - port strip, two partition columns and the column channel, height = width / 1.5
     - 313.416 x 208.44
     - 315.576 x 210.60
   * - column channel
     - between the slice columns, snapped to sites
     - 11.88 wide
     -
   * - band channels
     - between each slice row and the band, 59.88 um of band for the filter's 59.40 um
     - about 11.04 high
     -

The die is 315.576 x 210.60 um (66,460 um², aspect 1.4985), inside the specification's limits of
67,700 um² and an aspect of 1.495 to 1.505. The west column starts at 7.128 um, beside the margin
and the port strip, and the east column at 166.752 um. Because heights are rounded to row pairs,
the slice starts at 54.05% and the filter at 58.21%. The top logic fills the band east of the
column channel, beside the root gates.

The channels are wider than the plan's first 6 um. Over a slice the top can route only on M6 and
M7, and over the filter only on M7, so every top net between the band, the south edge and the logic
east of the filter runs along those channels or on M6 over a slice. The top's global route with 6 um
channels ended with 102,856 overflows, and a trial with 11.9 um channels and the south pins east of
the centre had 29,607. The previous outline, 309.528 x 216.54 um (aspect 1.429), widened the
channels without solving for the aspect again, and the specification does not allow that aspect.
Solved with the channels as built, the partitions come out 3.0 um wider and 1.6 um lower, which
gives the height that the channels take.

Pins
----

The 520 ``reqN_`` pins sit on the band's 59.67 um stretch of the west edge, on M2, M4 and M6,
facing the filter's west edge across the port strip. With one free track between pins the three
layers hold 828 + 621 + 466 = 1,915 pins there (pitches 36, 48 and 64 nm). The lanes use 27% of
the stretch. The 264 ``rspN_`` pins sit on the west edge just north and south of the band. The
management, completion, reset and scan pins (196 of them) and ``clk`` are on the south edge, with
``clk`` at the centre channel.

Every slice port is on the slice's band edge (its south edge in R0, on M3 and M5). The four
slices are one abstract placed in R0, MY, MX and R180. All their ports face the band, and each
clock pin, at the band-edge corner nearest the centre line, lies 29 um from the root gates. The filter has its lanes on its west edge and its dispatch ports on its north and south
edges. No dispatch route is longer than about 200 um.

Inside a slice
--------------

The eight macros sit along the slice's outer long edge in four bays of 36.4 um. A bay is two macros
with their pin edges (M4, on the left in R0) facing a shared logic column of about 18.5 um, the left
macro in MY and the right one in R0. Pipe 0 owns the two west bays and pipe 1 the two east bays.
The macros fill 33.6 um of the slice's 60.48 um height, and the pipeline logic fills the half next to
the band, with the boundary registers along that edge.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Signal layers
     - Notes
   * - ``tru_slice``
     - M1 to M5
     - pins on M3 and M5 along the band edge
   * - ``tru_filter``
     - M1 to M6
     - lane pins on M2, M4 and M6 on the west edge
   * - ``tru``
     - M1 to M7
     - routes over the slices on M6 and M7 and over the filter on M7 only

M8 and M9 carry power alone. Because M7 is vertical in ASAP7, the top crosses the filter only
north to south. East-west routes between the west edge, the filter and the top logic run on M6
over the slice rows or in the row channels.

Partition boundaries
====================

Every partition port other than ``clk`` and the scan ports is registered on both sides. An output
comes from a flip-flop through at most a buffer, and an input goes to a flip-flop through at most
a buffer, so no path crosses a partition combinationally.

.. list-table::
   :header-rows: 1
   :widths: 22 26 32 20

   * - Prefix
     - Direction
     - Contents
     - Flow control
   * - ``reqN_`` (N = 0..3)
     - top ports to filter
     - lane messages
     - valid/ready, ready from a filter register
   * - ``dspP_`` (filter P = 0..7, slice P = 0..1)
     - filter to slice pipe
     - update or kill marker, tag, lane, context mask
     - valid, credit
   * - ``resP_`` (slice P = 0..1)
     - slice to top merge
     - grant outcome, tag, lane, count
     - valid, one credit per lane
   * - ``frsN_`` (N = 0..3)
     - filter to top merge
     - the filter's own responses for lane N
     - valid, credit
   * - ``tot_``
     - slice to top tree
     - partial total, scan done, failed and generation of each context
     - registered levels
   * - ``ctx_free``
     - top to filter and slices
     - contexts freed
     - one-cycle pulse
   * - ``cfg_``
     - filter to slices and top
     - page limit and ceiling
     - registered levels
   * - ``err_``
     - slices to top
     - parity and underflow events, per pipe
     - one-cycle pulses
   * - ``wake_slice``
     - filter to top
     - slice clock wake requests
     - levels
   * - ``sts_``
     - partitions to top, top to filter
     - busy, initialization done, run
     - levels
   * - ``sts_allocated``, ``sts_configured``
     - filter to top
     - contexts allocated and configuration finished, sent as their responses are queued
     - one-cycle pulses

Boundary timing budget
----------------------

A path between two partitions has one 1,000 ps cycle at SS with 5% OCV, shared as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Share
     - ps
   * - launching partition (clock to output and buffer)
     - 200
   * - top route
     - 450
   * - capturing partition (buffer and setup)
     - 200
   * - setup uncertainty
     - 25
   * - skew between partition clock pins
     - 50
   * - clock OCV on the unshared paths below the root gates
     - 20
   * - margin
     - 55
   * - total
     - 1,000

Each partition SDC therefore sets 0.775 ns of input and output delay (450 + 200 + 50 + 20 + 55
outside the partition) with the 25 ps uncertainty, one set per partition type for every placed
copy. The minimum delays for hold come from the earliest placed copy at FF (slice inputs 20 ps,
filter inputs 10 ps, outputs -3 ps), and the built trees do not yet hold them everywhere
(*Translation retirement unit: integration notes*, section Partition budgets). The top route of 450 ps covers the longest dispatch route of about 200 um with repeaters
(estimate). Flat timing with extracted parasitics across both levels must meet the same targets.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 50 10 20 20

   * - Ports
     - Edge
     - Input and output delay
     - Left inside
   * - ``reqN_valid``, ``reqN_ready``, ``reqN_msg[127:0]``
     - west
     - 400 ps
     - 575 ps
   * - ``rspN_valid``, ``rspN_ready``, ``rspN_msg[63:0]``
     - west
     - 400 ps
     - 575 ps
   * - ``mgmt_*``, ``cpl_*``
     - south
     - 550 ps
     - 425 ps
   * - ``rst_n``, ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - south
     - 550 ps
     - 425 ps
   * - ``clk``
     - south
     - clock
     -

The delays are the maximum. The minimum input and output delay is 0. "Left inside" is the period
less the delay and the 25 ps uncertainty. On the west edge it covers the 6 um strip and the
filter's lane registers for inputs, and the route from the ``rspN_`` output registers over the
slice rows for outputs (about 280 um at most, estimate).

Port drivers and loads
----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Ports
     - Driver or load
     - Basis
   * - every top-level input, ``clk`` included
     - ``BUFx4_ASAP7_75t_R``
     - the neighbour's output buffer
   * - top-level outputs on the west edge
     - 4 fF
     - an adjacent block's input and about 20 um of M4 (0.19 fF/um)
   * - top-level outputs on the south edge
     - 10 fF
     - the first repeater of a route across the die after about 50 um
   * - partition inputs
     - ``BUFx4_ASAP7_75t_R``
     - a top repeater
   * - partition outputs
     - 5 fF
     - the first top repeater within about 25 um

The SDC from which a partition's timing views are written leaves out the driver on ``clk``, since
it would count into every arc of the abstract. OpenSTA writes a view without the 5% OCV derate, and
the top derates only a view's delay arcs, never its setup and hold checks. Each input's checks are
therefore timed again with the derate when the views are written, and written over the model's
values. Without this the top read hold on the filter's request pins 11 ps better than flat timing.

The top's own abstract and timing views, which chip integration receives, are written in the same
way, one corner a session. Its abstract blocks every layer over the whole die and carries the supplies
as pins on the M9 straps.

Clocking
========

There is one clock, ``clk``, at 1.0 GHz in the functional mode and 100 MHz in scan shift. It enters
at the middle of the south edge and runs up the centre channel to the root clock gates at the
middle of the band. The top has one root gate for each partition. Each is ``tru_clock_gate``, a
wrapper around ``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``. Partitions gate their own
registers further down, through clock gates inserted in synthesis.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Root gate
     - Open in a cycle when
   * - slice *s*
     - reset or memory initialization is in progress, ``wake_slice[s]`` or the slice's
       ``sts_busy`` is high, or the top drives a credit or a ``ctx_free`` pulse into it
   * - filter
     - reset or memory initialization is in progress, any ``reqN_valid`` was high in the cycle
       before, the filter's ``sts_busy`` is high, or the top drives a credit or a ``ctx_free`` pulse
       into it
   * - every gate
     - ``scan_en`` is high

A partition is busy while any of its queues, pipes or scans hold work, while it is owed a credit,
and while it holds an allocated context. Opening the gate in every cycle in which the top sends a
pulse or a credit keeps those from being lost in a stopped partition. The wake from the filter is
registered in cycle 1, and the slice's clock therefore runs at the edge that loads its input
register. The
top holds each gate open for four cycles after its last reason, because a partition's
``sts_busy`` reaches the enable two registers after its work starts.

The gates read a lane's message pins only while its ``reqN_valid`` is high, so nothing that the pins
carry with the valid low opens a gate. On an idle unit every root gate must be closed within 20
cycles of the last transfer at the unit's ports (a message, response, completion or register
access), and it must stay closed until the next message or register write. In the bench's
``idle`` run at 32720e2 a slice clock stops at most 14 cycles after the last transfer, after a
release.

The filter's gate opens one cycle after a lane valid, not in the same cycle. A root gate is clocked
about 450 ps ahead of the partitions' registers at SS, and a valid that arrives 400 ps after the mean
clock reached the filter's gate 249 ps after its clock edge in the first trial of the top's tree. The
lanes' ``reqN_ready`` is therefore low while the filter's gate is closed, so that no message is
accepted at an edge that the filter does not see. After four idle cycles the first message waits one
cycle for its acceptance.

Every partition clock pin sits at its corner nearest the root gates. The top routes to all five
are short and near equal (29 um to each slice, 6 um to the filter). Every partition tree is built
to one insertion-delay target. You set that target from the first slice clock tree, the filter
meets it too, and the top balances its own registers to it. The skew between partition clock pins
must stay within the 50 ps of the boundary budget at every corner.

The SRAM clock pins take an early tap of the slice tree, about 40 ps ahead of the pipeline
registers at FF. The macros need 50 ps of input hold, 58 ps with the 8 ps uncertainty, and a scan
flip-flop's clock to output at FF is only 27 to 35 ps. With the macro clock 40 ps early the need
falls to 18 ps, so hold is met by skew rather than by buffers on each of the 4,608 macro inputs of
a slice. The read address and write paths are one register deep and keep enough setup slack for
the early clock. This answers row R9 of *Design review*.

Reset and initialization
========================

There is one reset pin, ``rst_n``, active low and synchronous (ASAP7 scan flip-flops have no
asynchronous reset). With one pin, no level can be reset alone. The top registers ``rst_n`` once, and each
partition registers the top's reset again. The top reset register gates every top-level ready and
valid output directly and opens every root gate.

Reset reaches every flip-flop in three edges. At the first edge at which ``rst_n`` is sampled low
the top reset register falls, the ready and valid outputs go low and the root gates open. At the
second the partition reset registers fall. At the third every flip-flop with a reset is cleared,
including the boundary registers that may still carry a credit or a pulse sent before reset. The
minimum reset length is 8 cycles, which leaves five cycles of margin over those three edges.

After reset each slice pipe writes a zero count with good parity to its 512 words, one row of all
four of its macros at a time, in 128 cycles. The root gates stay open and every ready and valid
output stays low until all four slices report this done. The configuration returns to its reset
values, every context is free and the error counters are zero.

Scan
====

Each partition has four scan chains and the top logic has four, 24 in all. Each chain lies inside
one level and is stitched by placement after synthesis. Until then ``scan_out`` is tied low in
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Top scan bits
     - Level
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - top logic
   * - ``[7:4]``
     - ``u_filter``
   * - ``[11:8]``
     - ``u_slice0``
   * - ``[15:12]``
     - ``u_slice1``
   * - ``[19:16]``
     - ``u_slice2``
   * - ``[23:20]``
     - ``u_slice3``

Every clock gate is an ICG whose test enable is ``scan_en``. A shift at 100 MHz (the ``shift``
mode, 10 ns) therefore reaches all flip-flops with the gates open.

Power and physical targets
==========================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Value
   * - static IR drop
     - 3% per rail in all, 2% (14 mV at 0.7 V) in the top grid from the bumps to the partition
       power pins, 1% (7 mV) inside each partition
   * - SRAM power in the IR analysis
     - 3 mW for each macro (estimate), 24 mW for each slice
   * - idle power
     - standard-cell power in the idle run at most 15% of that in the sustained workload run
   * - SLVT cells
     - at most 28% of cells at every level
   * - signal layers
     - as in the layer table above, M8 and M9 for power only

Each partition carries its own grid to M6 straps, which are its supply pins. The top's M7 straps
(10.8 um pitch) reach them through a grid of their own over each partition, and M8 and M9 straps at
21.6 um carry the supply from the top's pins. The top's drop analysis draws a partition's current at
the centre of each of its pin shapes, so each partition's abstract divides its M6 pins into pieces one
M7 pitch long, centred on the partition's middle, and the top lays an M7 strap pair over the middle of
each piece. The metal is the same either way. With whole straps as pins, a slice's 105 mA entered
its 11 VDD straps at 11 points on its centre line, 1.2 um of M6 from the nearest via, and the top read
8.55%.

The drops of the two levels add, which is why the 3% is shared out. In the idle run the lanes are
idle and no context is active. The partition clocks are then stopped at their root gates, and
what is left is leakage, the top trunk and the top's registers. The flow maps to LVT and RVT cells and
swaps a cell to SLVT only on a failing path.

Verification
============

Two Murphi models (``make model``) check the message protocol (grants, releases, kills,
completion and context reuse) and the slice pipeline cycle by cycle with the bypasses above. The
top-level testbench is self-checking against a message-level reference model written from the
interface specification. It has the runs below (``+test=NAME``), which must take under 40 seconds
together.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it exercises
   * - ``sanity``
     - every opcode and register once
   * - ``same_page``
     - one page on several lanes in one cycle, back-to-back updates through the forwarding paths
   * - ``collisions``
     - kills against grants and releases in one cycle, context reuse, completion held back, the
       merge order on backed-up lanes
   * - ``reset``
     - reset from idle, in mid-traffic and at the minimum length, and an access in the first
       cycle after initialization
   * - ``errors``
     - injected parity errors, underflow, refusals and configuration
   * - ``latency``
     - uncontended grant and completion latency, simultaneous drains
   * - ``workload``
     - the sustained rate with every context in flight, then grants on two lanes only and on all
       four, and the activity for power
   * - ``idle``
     - the idle activity for power, stopped slice clocks under parked lane messages, and
       wake-up from stopped clocks
   * - ``random`` (two seeds)
     - random traffic of every opcode, configuration between lanes, completions and frees
   * - ``cases``
     - the directed cases that the reference model writes to ``tests/cases``
   * - ``coverage``
     - configuration values above the register ranges, and both error counters up to 65,535 and
       cleared

The partitions are tested where they stand, through the top bench.
