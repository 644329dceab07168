==============================================
Translation retirement unit: integration notes
==============================================

The translation retirement unit (``tru``) is one hardened block in ASAP7 at 1.0 GHz. The adapter
chip carries two of them, one for each x16 fabric port. Each unit takes the four request lanes of
its port on its west edge, answers on four response lanes on the same edge, and has its
management, completion, clock, reset and scan pins on its south edge. This document tells you how
to place the two units, feed their clock, reset and supplies, and time their ports. What the ports
carry is specified in *Translation retirement unit: interface*, and the structure behind them in
*Translation retirement unit: specification*.

The figures below come from the rebuild of commit c85f794, described in *Thirteenth pass*, section
"The rebuild of c85f794". Figures marked (estimate) rest on the typical-only SRAM model or on the 3 mW
taken for each SRAM (see `Typical-only SRAM model`_).

Outline and pins
================

The unit is a rectangle of 315.576 x 210.60 um (66,460 um², aspect 1.4985), with its origin at the
south-west corner. Its signal pins use M2 to M7, and M8 and M9 carry only its power grid.

.. list-table::
   :header-rows: 1
   :widths: 36 12 16 36

   * - Pins
     - Count
     - Edge and layers
     - Position
   * - ``reqN_valid``, ``reqN_ready``, ``reqN_msg[127:0]`` (N = 0..3)
     - 520
     - west, M2, M4, M6
     - the stretch beside the filter, between the two band channels (about 78.6 to 138.2 um)
   * - ``rsp0_*``, ``rsp1_*``
     - 132
     - west, M2, M4, M6
     - north of that stretch
   * - ``rsp2_*``, ``rsp3_*``
     - 132
     - west, M2, M4, M6
     - south of that stretch
   * - ``mgmt_*``, ``cpl_*``, ``rst_n``, ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - 196
     - south, M3, M5, M7
     - east of the column channel
   * - ``clk``
     - 1
     - south, M7
     - in the column channel, near the middle of the edge
   * - ``VDD``, ``VSS``
     -
     - M9
     - straps over the whole core height (see `Power grid`_)

The exact pin shapes are in the unit's LEF abstract (``views/tru.lef``). The lane pins face the
fabric port's transaction layer, which the port budgets below take to be an adjacent block. The
south pins are timed as coming from across the die.

Placing the second unit
=======================

Both units are the same GDS and the same abstract. You can place the second one in R0 beside the
first, or mirrored, so that its lanes face its own fabric port. A mirror changes no pin's layer, but
it moves the pin sides as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 30

   * - Orientation
     - Lane pins
     - South pins and ``clk``
     - Power straps on M9
   * - R0
     - west edge, ``rsp0``/``rsp1`` north of the request stretch
     - south edge, east half
     - VSS at 3.08 um + k x 21.6 um from the west edge, VDD 2.0 um east of each
   * - MY
     - east edge, same heights
     - south edge, west half, in reverse order
     - VDD at 8.096 um + k x 21.6 um from the west edge, VSS 2.0 um east of each
   * - MX
     - west edge, ``rsp2``/``rsp3`` now north of the request stretch
     - north edge, east half
     - as in R0
   * - R180
     - east edge, ``rsp2``/``rsp3`` north
     - north edge, west half, in reverse order
     - as in MY

Where the two fabric ports sit on opposite sides of the chip, place the second unit in MY. Its
lanes then face east and its management and completion pins stay on the south edge, so both units
reach the chip's management logic from the same side. Note that MY reverses the order of the south
pins along the edge and of each strap pair. The vertical-edge pins keep their heights in every
orientation, but a pin on a horizontal edge lands at 315.576 um less its R0 offset, so you must
choose the unit's x position to put those pins on your M3, M5 and M7 tracks. The mirrored die width
is a whole number of sites (5,844 sites of 0.054 um).

Clock
=====

The unit has one clock pin, ``clk``, at 1.0 GHz in operation and 100 MHz in scan shift. It has no
other clock and no clock crossing. The clock enters at the south edge, runs up the column channel
to the root clock gates in the middle of the band, and drives one gated tree for each partition and
the top logic. The top's registers are balanced to the partitions' trees.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure, functional mode
     - SS
     - FF
   * - insertion delay, ``clk`` pin to the mean of the 276 port registers
     - 477.9 ps
     - 298.0 ps
   * - port register skew, worst register from that mean (limit 50 ps)
     - 42.6 ps
     - 62.3 ps (open)

Every port budget below counts from the mean clock arrival at the port registers, not from the
``clk`` pin. Your clock to the unit must therefore arrive that insertion delay earlier than at the
neighbour's registers, or you must take the difference out of the neighbour's budget. Hold at the
ports assumes no more than the 8 ps hold uncertainty between the two.

Reset
=====

``rst_n`` is active low and synchronous, and it resets the whole unit. The top registers it once
and each partition registers the top's reset again, so the clock must run while ``rst_n`` is low.
Reset also opens every root clock gate, so a unit whose clocks are stopped is reset too.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Rule
     - Value
   * - minimum length
     - ``rst_n`` low at 8 consecutive rising edges of ``clk``
   * - outputs
     - ``reqN_ready``, ``rspN_valid``, ``cpl_valid``, ``mgmt_ready`` and ``mgmt_rvalid`` are 0
       from the first edge that samples ``rst_n`` low
   * - memory initialization
     - 128 cycles after reset ends, with the same outputs held at 0
   * - first access
     - ``reqN_ready`` and ``mgmt_ready`` rise within 200 cycles of the first edge that samples
       ``rst_n`` high
   * - timing
     - an input of the south edge, 550 ps after the mean clock arrival

The 8 cycles cover the pin register, the partition reset registers, the opening of the gates and
the clearing of every credit counter and handshake, with five cycles of margin. The two units need
not leave reset together.

Power grid
==========

Each partition carries its own grid to M6 straps. The unit's top grid reaches them through M7
straps at 10.8 um pitch, and carries the supply from its pins on M8 and M9.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 14 44

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Position (R0, from the unit's origin)
   * - M9
     - vertical, pins
     - 1.6
     - 21.6
     - VSS centred at x = 3.08 + k x 21.6, VDD at x = 5.08 + k x 21.6, over the core height
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - VSS centred at y = 3.08 + k x 21.6, VDD at y = 5.08 + k x 21.6
   * - M7
     - vertical
     - 0.544
     - 10.8
     - over the top logic and over each partition's grid pins

The unit's supply pins are its M9 straps, and your grid must meet every one of them along its
length, either by continuing your own M9 straps at the same pitch and positions or from the bump
layer above. M8 and M9 over the unit belong to its grid, so route nothing else there. The unit's
static drop is counted from these pins, so your grid's drop up to them is outside the unit's 3%.

The 3% per rail is shared out because the drops of the two levels add: 2% for the top grid, from
the M9 pins to the partitions' pins, and 1% inside each partition. The figures below are at the
sign-off workload with each SRAM taken at 3 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - Value
     - Share
   * - current of one unit on each rail (estimate)
     - about 444 mA (311.0 mW over 0.7 V)
     -
   * - drop in the top grid, worse rail (estimate)
     - 1.094% (7.66 mV, VSS)
     - 2%
   * - drop inside a slice (estimate)
     - 0.83% on VDD, 0.52% on VSS
     - 1%
   * - drop inside the filter (estimate)
     - 0.29% on VDD, 0.31% on VSS
     - 1%

The partitions' figures come from their own sign-off, and the current from the power of the top's
sign-off workload (311.3 mW).

Port budgets
============

Every top-level port is budgeted against the mean clock arrival at the port registers, in both
modes. The maximum input and output delays below leave the rest of the 1,000 ps cycle, less 25 ps of
setup uncertainty, inside the unit.

.. list-table::
   :header-rows: 1
   :widths: 40 10 16 16 18

   * - Ports
     - Edge
     - Max delay
     - Min delay
     - Driver and load
   * - ``reqN_*``, ``rspN_*``
     - west
     - 400 ps
     - 0 ps
     - ``BUFx4_ASAP7_75t_R``, 4 fF
   * - ``mgmt_*``, ``cpl_*``, ``rst_n``, ``scan_*``
     - south
     - 550 ps
     - 0 ps
     - ``BUFx4_ASAP7_75t_R``, 4 fF

The west budget belongs to an adjacent block, which must launch and capture the lanes within 400 ps
of the edge. The south budget allows a route across the die. In the functional mode ``scan_in`` is
timed for hold only, since ``scan_en`` is held at 0 and no capture depends on it.

Partition budgets
-----------------

Each partition type has one set of constraints, which holds in every placed copy. A path between two
partitions has one cycle at SS with 5% OCV: 200 ps in the launching partition, 450 ps of top route,
200 ps in the capturing partition, 25 ps of uncertainty, 50 ps of skew between partition clock
pins, 20 ps of clock OCV below the root gates and 55 ps of margin.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Partition
     - Max input and output delay
     - Min input delay
     - Min output delay
     - Scan inputs, min
   * - ``tru_slice``
     - 775 ps
     - 20 ps
     - -3 ps
     - 0 ps
   * - ``tru_filter``
     - 775 ps
     - 10 ps
     - -3 ps
     - 0 ps

The minimum delays come from the earliest placed copy at FF (flat timing of every level's placement
with an ideal clock): the slices' earliest input arrived at 47.2 ps, the filter's at 10.8 ps, and the
outputs needed at most -2.7 ps. Once the trees are built, the top's registers that capture the
partitions' outputs are clocked late against the partitions' boundary registers, and the top's
request registers at the west edge ahead of the filter's mean, so flat timing on the final netlists
finds budget items that these figures do not cover. In the rebuild 28 items fail. The worst of each
kind are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Budget item
     - Worst in the rebuild
     - Constraint
   * - slice minimum output delay
     - -83.7 ps needed (``u_slice2``, SS)
     - -3 ps
   * - filter minimum output delay
     - -46.9 ps needed (``cfg_data``, SS)
     - -3 ps
   * - slice minimum input delay
     - 12.5 ps arrival (``u_slice1``, FF)
     - 20 ps
   * - filter minimum input delay
     - -31.7 ps arrival (``req3_msg``, SS, shift mode)
     - 10 ps

Budgets that cover the built trees (slice inputs 0 and outputs -65 ps, filter inputs -25 and
outputs -40 ps) were tried and could not be met inside the partitions, whose registers behind those
ports keep too little setup slack under the 775 ps budget for the extra hold delay. Until the top balances
those registers to the partitions' boundary registers, treat these budgets as open.

Scan
====

The unit has 24 scan chains, four in each partition and four in the top logic. Each chain lies
inside one level, and its flops are stitched by placement, so the order of the flops along a chain
changes with every rebuild. Take it from the hand-off netlist of the same build, never from an
earlier one.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Chains (top-level bits)
     - Level
     - Flops
     - Chain lengths
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - top logic
     - 7,427
     - 1,856, 1,857, 1,857, 1,857
   * - ``[7:4]``
     - ``u_filter``
     - 7,514
     - 1,878, 1,879, 1,878, 1,879
   * - ``[11:8]``, ``[15:12]``, ``[19:16]``, ``[23:20]``
     - ``u_slice0`` to ``u_slice3``
     - 3,048 each
     - 762 each

The 27,133 flops load in 1,879 shift cycles, 18.8 us at 100 MHz. ``scan_en`` high selects the
shift path of every flop and opens every clock gate, whose test enable it drives. The ``shift``
mode times the unit at a 10 ns period with the same port budgets and ``scan_en`` held at 1, and the
functional mode holds it at 0. Neither mode times a change of ``scan_en``, so you must change it
only while no capture is under way. The shift simulation through every chain passes on the rebuild's
final netlists, at every level and flat.

Views
=====

``make views`` builds the hand-off views of every level from its final database into
``build/LEVEL/handoff/``. A view is rebuilt whenever its inputs change, and everything before it is
rebuilt as needed.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - View
     - File
     - Written by
   * - layout
     - ``LEVEL.gds``
     - KLayout from the final DEF, the top with both partitions' GDS in it
   * - abstract
     - ``LEVEL.lef``
     - OpenROAD from the final database
   * - timing views
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - OpenROAD, one corner loaded in each session, from the functional SDC without its driving
       cell
   * - netlist
     - ``LEVEL.v``
     - the final stage
   * - parasitics
     - ``LEVEL.spef``
     - extraction of the final database
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the project's SDC of each mode, read on the routed level with the clock propagated and
       written with every query resolved

``make commit-views`` copies each level's LEF and Liberty into ``views/``, where they are committed.
Each of those files opens with a comment that names the target that wrote it and says that it is
generated, and the sign-off compares the committed copies with the built ones. GDS, netlists, SPEF
and SDC are never committed, so you rebuild them with ``make views`` from the commit that the
figures name. A rebuild of every level takes several hours, most of it in the filter's detailed
routing.

The partitions' timing views are also derated when they are written. OpenSTA writes a view without
the 5% OCV derate, and the top derates only a view's delay arcs, so each input's setup and hold
checks are timed again with the derate and written over the model's values.

Typical-only SRAM model
=======================

The slice's SRAM, ``fakeregfile_128x64``, has a typical Liberty only. The slice's constraints
derate its delays by 10% at every corner (late 1.10, early 0.90), and every sign-off corner uses
that one view. Treat the following figures as estimates until a characterized SRAM is used:

- setup and hold slack of the slice and of every path into or out of its macros, at SS and FF,
  and the early SRAM clock tap of about 40 ps at FF that covers the macros' hold,
- the slice's timing views at SS and FF, and so the top's and the flat timing figures on paths
  that pass through a slice's macro ports,
- every power, current and static drop figure, which takes each of the 32 SRAMs at 3 mW.

The top's own logic and the filter contain no SRAM, and their paths that do not reach a slice
macro do not rest on the model.

Open items
==========

The unit is signed off when one rebuild gives SIGNOFF PASS at every level and the project's own
checks pass. These items are open:

- sign-off: in the rebuild the slice reads SIGNOFF PASS, and the filter and the top, routed clean,
  read SIGNOFF OPEN. The filter misses setup (-10.0 ps at SS), hold (-6.7 ps at FF) and port register
  skew (57.8 ps) at its boundary registers. The top misses one clock pin's slew (69.5 ps at TT) and its
  port register skew at TT and FF (see `Clock`_),
- eight shootdowns in flight: the unit has six contexts (``CONTEXTS`` = 6), which the requirements
  accept, so the sustained workload runs with six,
- the SRAM model above, whose figures stay estimates,
- flat timing's budget items (see `Partition budgets`_) and its hold into the counting tree, which
  misses by 5.9 ps at FF in both modes,
- thin margins: the top's hold at FF (+0.7 ps in both modes).
