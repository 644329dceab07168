Sixth pass: derated partition views, the top's grid over the partitions, the slice's last RTL change and RTL freeze
===================================================================================================================

The fifth pass left the top at SIGNOFF OPEN with a static drop of 8.55%, flat hold misses of -2.8 ps
(func) and -9.2 ps (shift) on the request pins into the filter that the top's own sign-off did not see,
and the slice's rtl check open on 212 registers. This pass found the cause of each, rebuilt the slice
from its RTL, wrote both partitions' views again, and rebuilt the top from synthesis.

Partition views without OCV on their checks
-------------------------------------------

Flat timing's worst hold path at FF in shift mode ran from ``req3_msg[97]`` to
``u_filter/lane_value[97]_reg``. Inside the filter it has 218.4 ps of capture clock and 24.6 ps of
data, both derated, and a 6.24 ps hold time, so the check at the filter's pin is 200.0 ps after its
clock pin. The filter's FF view gave 189.0 ps::

    pin("req3_msg[97]") ... timing_type : hold_rising; ... fall_constraint(scalar) { values("189.02255"); }

Timed without the derate, the same path gives 188.3 ps. OpenSTA's ``write_timing_model`` ignores
``set_timing_derate``, and at the top the derate applies to a view's delay arcs but never to its setup
and hold checks, so every check of a view missed 5% of the partition's own clock and data paths. The
top read hold on these pins 11 ps better than flat timing did.

``flow/abstract.tcl`` now times each check of the written view again, from its input with input delay 0
and no uncertainty, with the partition's derates, and writes the result over the model's value. It
also times the checks of eight pins without the derate, which must match the model within 1 ps; with
the derate left in place (a bad input) that comparison stops the stage::

    Error: abstract_bad.tcl, 126 32 of 32 checks timed without derating differ from the model, such as
      {dsp0_valid hold_rising rise: model 196.59, timed 209.59} ...

.. list-table::
   :header-rows: 1

   * - view
     - checks
     - widest change
   * - ``tru_filter`` SS, TT, FF
     - 1,512
     - 23.5, 17.2 and 13.6 ps
   * - ``tru_slice`` SS, TT, FF
     - 600
     - 26.4, 19.4 and 15.4 ps

The request pin's hold check moved from 189.0 to 200.4 ps in the filter's FF view, against 200.0 ps
from the flat path.

The top's grid over the partitions
----------------------------------

The top's ir check drew each slice's 73.5 mW at the centre of each of its pin shapes. A slice's VDD pin
is 11 whole M6 straps, so its 105 mA entered at 11 points on its centre line. The nearest M7 strap of
the top's core grid lay 1.2 um away, and that stretch of M6 carried up to 14.5 mA::

    M6,78.3520,155.3370,M6,79.5120,155.3370,1.451e-02
    u_slice3,VDD,M1,236.1120,40.4130,0.640150

Each partition's abstract now divides its grid pins into pieces one M7 pitch (10.8 um) long, centred
on the partition's middle, and the top lays its own M7 strap pair over the middle of each piece, from a
grid over the partitions (``add_partition_straps`` in ``flow/tru.tcl``), with vias to M8. The pieces
are the same metal. The top's floorplan stops unless every full piece is one pitch long and centred,
and it stopped on the old abstract::

    Error: pdn.tcl, 55 the grid pins of tru_slice are not divided into pieces one strap pitch long

An estimate of the project's own on the top's floorplan, with the sign-off's layer resistances, the
M9 pins as sources and 73.5 mW in each slice, read 8.55% on the old grid (the sign-off's figure) and
0.99% on VDD and 0.73% on VSS on the new one. It is not a sign-off figure; the top's ir check below is.

The slice's register names
--------------------------

The rtl check matched 212 of the slice's 3,058 registers by name but not by next state. Its notes
named 28 RTL and 6 netlist registers without a partner, through which every difference came:

- ``tru_slice_queue`` held its entries as an unpacked array, so synthesis built a memory, moved
  ``read_pointer`` into its read port and made an unnamed copy of it (6 netlist registers). The entries
  are now a packed array, as in the filter's and the top's queues.
- The slice sends only ACCEPT, CEILING and PARITY, so status bit 1 always equals bit 0, and synthesis
  merged ``s3_status[1]`` into bit 0 and ``res_data[16]`` into bit 15 (4 RTL registers). The result is
  now registered as two flags that never hold together, and the status is built from them by wiring.
- ``first_slots[3]`` and ``last_slots[0]`` are always loaded with 1, and synthesis tied them off (24 RTL
  registers). Only the bits that can vary are stored.

The slice has 8 fewer flops (3,048). The bench passes unchanged (grant latency 11, completion latency
12, 4.00 updates per cycle).

The change took 27.3 um² of cells out of the slice, and the floorplan would have made it 145.152 x
61.56 um, which would have widened the filter (it takes the slice's width) and the top. The slice's
outline is frozen at 144.72 x 62.10 um in its settings, and it starts at 53.7%. The filter's stages
were not run again: its inputs changed only in the floorplan script's slice branch and in the last
digits of the slice outline's height, which the filter does not read (its records were refreshed by
hand), and in the ECO stage's port register procedure, which the filter does not call.

The top's placement and port registers
--------------------------------------

The top's placement stage repaired no timing, and read -185.2 ps with an ideal clock: an AND4x1 drove
the 150 um from the request logic at the west edge to the lane wake registers beside the root gates.
The top now repairs setup after the placement stage's design repair, on placement estimates, with
``scan_en`` held. A first trial without the estimate read +6.5 ps in the repair and -166.4 ps after
legalization, since it timed no wires. With it, a trial on this pass's floorplan read -7.3 ps.

Port registers that arrive early (the root gates' enable registers) get pad buffers on their own clock
pins in the tree and global-route stages, until they are within a third of the limit of the mean.

Slice rebuild
-------------

The slice was rebuilt from synthesis on 8 threads (4 before; its thread count in ``flow/flow.mk`` is now 8),
and both partitions' views were written again. The filter keeps its fifth-pass databases.

.. list-table::
   :header-rows: 1

   * - ``tru_slice``
     - fifth pass
     - this pass
   * - flops
     - 3,056
     - 3,048
   * - placed, SS, ideal clock
     - +0.4 ps
     - -22.8 ps
   * - global route, after repair
     - +8.7 ps
     - +2.8 ps
   * - detailed route
     - 0 markers (43 min, 4 threads)
     - 0 markers (34 min, 8 threads)
   * - sign-off setup and hold
     - +15.9 and +1.5 ps
     - +8.2 and +4.5 ps
   * - clock slew at TT, signal slew at SS
     - 57.7 ps, 280.3 ps
     - 43.3 ps, 294.7 ps
   * - port register skew at SS
     - 20.9 ps
     - 16.7 ps
   * - static drop (VDD)
     - 0.89%
     - 0.89%
   * - sign-off
     - OPEN, 26 passed (rtl)
     - PASS, 28 passed

The slice's first run read FAIL on two stale records: the rtl check passed and asked for its pending row
to go, and the record check found the wire length 2.8% above ``runs/signoff.csv``. Both rows were updated
and the second whole run reads SIGNOFF PASS::

    PASS  rtl          6 of 6 items passed, 292 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS tru_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The filter's whole run, made again since its bench reads the slice's RTL, reads the same figures as in
the fifth pass::

    SIGNOFF PASS tru_filter: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The slice's mutants draw the same six survivors as before (26 of 30 and 18 of 20), and its coverage is
100% of 359 lines and 146 branches, with the same two points left out.

Top rebuild
-----------

The top was rebuilt from synthesis on the new views, on 14 threads (8 before; ``flow/flow.mk``). Two
global-route stages stopped before the one that finished. The first hung a late port register leaf
higher, whose buffer the tree stage had kept from repair::

    [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance clkbuf_leaf_31_clk_top_regs

The move now frees the buffer for the reconnection alone. The second stopped in the repair that follows,
since the moved nets had no routes and the estimate left their parasitics marked invalid::

    [ERROR EST-0104] inconsistent parasitics state

The nets of a clock move are now routed (the incremental route is closed and opened again), and timed after
a placement estimate that clears the marks. A scratch run that padded two port registers on the global
routes and then ran the slew repair passed with this, and stopped on EST-0104 without the placement
estimate.

.. list-table::
   :header-rows: 1

   * - ``tru``
     - fifth pass
     - this pass
   * - placed, SS, ideal clock
     - -185.2 ps
     - -5.0 ps (+2.0 ps in the repair)
   * - tree stage
     - +19.7 ps, 1,626 hold buffers
     - +4.0 ps, 2,202 hold buffers
   * - port registers on the global routes
     - 58.2 ps, no higher net for the two west-edge leaves
     - 97.4 ps, three leaves hung higher, then 38.9 ps
   * - global route
     - +16.6 ps, 0 overflows
     - -0.7 ps, 0 overflows, 1,196 more hold buffers
   * - detailed route
     - 0 markers, 51 min (8 threads)
     - 0 markers, 64 min (14 threads)
   * - after the threshold-swap ECO stage (flow's figures)
     - +17.1 ps, +1.8 ps hold
     - +31.6 ps, -4.2 ps hold, 196 pins over 320 ps
   * - static drop, sign-off
     - 8.55% VDD, 7.25% VSS
     - 0.99% VDD, 0.83% VSS
   * - port register skew, sign-off (SS)
     - 53.3 ps at 3 of 276
     - 74.1 ps at 5 of 277
   * - signal slew, sign-off (SS)
     - 5 pins, 344.5 ps
     - 7 pins, 369.2 ps

With the derated views the top sees each partition input's real hold need, about 5% of the partition's
clock latency more than before, and the tree and global-route stages put 3,398 hold buffers in (2,202 in
the tree stage against 1,626 in the fifth pass, and 1,196 on the global routes). The flow's own slew count after routing rose to 230 pins (689.2 ps at
``u_slice2/cfg_data[25]``, a slice input that its netlist leaves unread, on 68.8 fF of wire from one
BUFx4). The sign-off's slew check reports 7 pins, none of them a partition pin; why the two counts differ
at the partitions' pins was not looked into. The flow's
figure for hold (-4.2 ps) comes from its three corners at once; the sign-off's, one corner at a time,
passes.

The port registers that fail the skew check (``u_mgmt.underflow_q``) are not among the 274 that the flow
balances: the flow's own list of port registers follows logic from the top's ports and stops at registers,
and the sign-off's has three more. That list is the next thing to align.

Sign-off of the top
-------------------

The top's whole run (10 jobs, 29 min for drc) reads::

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 7 pins over; worst place4566/A 0.3692 ns (at most 0.32), place4683/A 0.3369 ns
    PASS  slack        30 of 30 items passed
    OPEN  clocks       7 of 10 items passed
            fail port_skew/func/SS/clk: 0.074091 ns (at most 0.05), u_mgmt.underflow_q[6]_reg/CLK at 0.5558,
            mean 0.4817; 5 of 277 port registers over
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row tru:ir:*: remove the row
    PASS  drc          3 of 3 items passed, 1724 s
    PASS  levels       2 of 2 items passed
    FAIL  record       24 of 25 items passed
            fail cell_area_um2: 4868.5, recorded as 4754.6 (within 95.1)
    SIGNOFF FAIL tru (not signed off): 26 passed; failed: ir, record; open: clocks, electrical

Setup is +20.3 ps and hold +1.0 ps, the drop 0.99% on VDD and 0.83% on VSS (6.96 and 5.81 mV), clock slew
58.4 ps at TT, and the levels check passes now that both partitions read PASS (99,629 placed cells at all
levels). The ir row was taken off the pending list and the top's figures in ``runs/signoff.csv`` updated,
and a second whole run on the same databases (8 jobs) reads::

    PASS  ir           2 of 2 items passed, 726 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF OPEN tru (not signed off): 28 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Flat timing on the final netlists (``make flat-timing``) meets setup at SS (+10.1 ps) and hold in func at SS
and FF (+9.3 and +1.0 ps), where the fifth pass missed hold by 2.8 ps, and misses hold at FF in shift by
10.9 ps on two top scan outputs (``u_mgmt.address_q[0]_reg`` to ``scan_out[0]``, and ``scan_out[1]``). Its
budget items still fail, as before: the filter's request pins arrive as early as -11.8 ps at SS against a
minimum input delay of 20 ps, and the slices' outputs need minimum output delays down to -66.6 ps against 0.
Scan shift (24 chains, 27,119 flops, every level and flat), four-state reset (0 of 99 unknown), idle power
(9.3%), SLVT share (0.9%, 0.8% and 1.6%), channels and starting utilization (53.6% and 57.4%) pass.

RTL freeze
----------

The slice's register change is the last RTL change that a report asked for (the rtl check's 212
registers). The RTL is frozen at commit 3a512c6: later changes to the design go through an ECO on the
frozen database. The outline, as ``doc/plan.rst`` derives it from the starting utilizations (54% in the
slices, 58% in the filter), the channels and the aspect, is:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - area (um²)
   * - ``tru_slice`` (frozen in its settings)
     - 144.72 x 62.10
     - 8,987.1
   * - ``tru_filter``
     - 144.72 x 61.02
     - 8,830.8
   * - ``tru``
     - 309.528 x 216.54
     - 67,025

The top's die is 1.429:1 rather than 1.5:1, because the band channels are as wide as the 12 um limit
allows (``doc/plan.rst``, Outline as built).

Not run or not checked
----------------------

- The filter was not rebuilt. Its databases are those of the fifth pass (40ead89), with views written
  again, and its whole sign-off run was made again on them.
- The drop estimate on the top's floorplan is the project's own and only guided the change; the figure
  that counts is the sign-off's.
- The filter's placement reads -50.6 ps at SS with an ideal clock (its fifth-pass database), 0.6 ps short
  of the -50 ps bar. Its placement stage repairs no setup; the top's now does.
- The padding of early port registers ran in a scratch test only: no port register was early enough in
  this pass's tree or global-route stage to call it.
