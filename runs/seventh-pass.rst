Seventh pass: placement repair in the filter, placed-copy minimum budgets, the top's port registers and partition output buffers
================================================================================================================================

The sixth pass left the filter's placement at -50.6 ps at SS against the -50 ps bar (its fifth-pass
database), the partitions' minimum-delay budgets at values taken before any placement, and the top at
SIGNOFF OPEN on port register skew (74.1 ps at 5 of 277) and signal slew (7 pins, 369.2 ps). This pass
rebuilt both partitions and the top.

The filter's placement
----------------------

The filter's worst placed path ran from ``cfg_data[25]_reg`` to its output port: a QN through an
inverter, two BUFx6f and the port's BUFx2 in the low-leakage threshold took 250.6 ps of the 200 ps that
the 775 ps output budget leaves (with 25 ps of uncertainty). The placement stage repaired slew, load
and fanout only. The setup repair that the top's placement stage ran after its design repair is now in
``flow/placed_setup.tcl``, which the top's and the filter's settings source; the slice, which meets the
bar without it, does not::

    0* |  0 |  0 |  0 | ... |  -51.024 | ... | 44 | cfg_data[25]
    final |  1 | 84 | 15 | ... |  -12.803 | ... |  3 | cfg_data[25]
    place: setup WNS -12.8 ps after repair
    timing 3_place: WNS -10.9 ps, TNS -22.1 ps

Minimum-delay budgets from the earliest placed copy
---------------------------------------------------

The partitions' minimum input delay (20 ps) and output delay (0) were set before any placement. Flat
timing of every level's placement database at FF, on the placement estimate with an ideal clock
(``python3 scripts/flat_timing.py --stage 3_place --modes func --corners FF``, on the sixth-pass
databases), gave:

.. list-table::
   :header-rows: 1

   * - budget
     - earliest placed copy at FF
     - before
     - now
   * - ``tru_filter`` minimum input delay
     - 10.8 ps (``req1_msg``, from the top's request port through its port buffer)
     - 20 ps
     - 10 ps
   * - ``tru_filter`` minimum output delay
     - -2.6 ps needed (``frs1_data``)
     - 0
     - -3 ps
   * - ``tru_slice`` minimum input delay
     - 47.2 ps (``u_slice2``, ``dsp1_data``)
     - 20 ps
     - 20 ps (kept, below the placed copy)
   * - ``tru_slice`` minimum output delay
     - -2.7 ps needed (``u_slice0``, ``tot_data``)
     - 0
     - -3 ps

Both modes' constraints and the port budgets in each partition's sign-off configuration follow. The
skew between the top's registers and a partition's mean clock arrival, once the trees are built, is
not in these figures; it is the top's to balance (the flat figures on the final netlists are below).

At placement, with the partitions rebuilt on these budgets and the sixth-pass top, flat timing at FF
passes every minimum-budget item (``u_filter`` input 10.8 ps against 10, outputs -2.7 ps against -3;
slices' inputs 47.2 ps and more against 20, outputs -2.7 ps against -3).

Thread counts
-------------

Every OpenROAD stage starts with ``-threads N`` from the level's count in ``flow/flow.mk``, but
``flow/open.tcl`` then set the count from ``THREADS`` in the environment, which make exported at its
default of 4. Every stage run without ``THREADS`` on make's command line used 4 threads: the sixth
pass's top routed in 60 min with 3 h 50 min of CPU, not on 14 threads as its record says, and this
pass's slice and filter ran on 4 (their routing logs begin ``Using 4 thread(s)``). Each stage now gets
its level's count in ``THREADS`` too, and the partitions' counts are pinned at the 4 threads that their
recorded runs used; the top's stays at 14, which this pass's top run is the first to use. The placement
estimate rule, which gave an empty count without ``THREADS`` on the command line, passes make's count.

Partition rebuild
-----------------

Both partitions were rebuilt from synthesis on 4 threads, side by side (commit 15bd832's flow; the
filter's ECO stage and the stages after it were run again on 7a8668c's, below). The slice's only changes
are its minimum output delay (-3 ps) and the port register list, which now counts its scan outputs' chain
ends; its databases come out as the sixth pass's did, and its sign-off figures are the same to the last
digit. The filter has its placement-stage setup repair and its new input and output budgets.

.. list-table::
   :header-rows: 1

   * - 
     - ``tru_slice`` sixth pass
     - ``tru_slice`` this pass
     - ``tru_filter`` fifth pass
     - ``tru_filter`` this pass
   * - placed, SS, ideal clock
     - -22.8 ps
     - -22.8 ps
     - -50.6 ps
     - -10.9 ps
   * - tree stage
     - +7.2 ps, 287 hold buffers
     - +7.2 ps, 287 hold buffers
     - 1,216 hold buffers
     - +1.7 ps, 1,509 hold buffers
   * - global route
     - +2.8 ps
     - +2.8 ps
     - +13.1 ps
     - +7.7 ps, 292 more hold buffers
   * - detailed route
     - 0 markers, 34 min
     - 0 markers, 35 min (4 threads), and 35 min again in the ECO stage, which moved 7 clock sinks
     - 0 markers, 2 h 12 min (10 threads)
     - 0 markers, 3 h 34 min (4 threads)
   * - after the ECO stage (flow)
     - +7.6 ps, hold +4.5 ps
     - +7.6 ps, hold +4.5 ps, 294.7 ps signal slew, 43.3 ps clock slew
     - +8.6 ps, hold +2.8 ps, 286.8 ps, 40.8 ps
     - +13.1 ps (+6.6 ps before its swaps, below), hold +3.0 ps, 283.2 ps signal slew, 44.2 ps clock slew

The filter's first whole sign-off run (on 2 jobs) missed setup by 0.25 ps::

    FAIL  slack        29 of 30 items passed
            fail setup/func/SS: -0.000252 ns (at least 0), dsp4_credit to
            g_dispatch[4].u_dispatch.credit_q_reg/D; 2 of 15193 endpoints miss, by 0.000354 ns in all

The other miss was ``req3_valid`` to ``sts_busy_reg`` (-0.10 ps). Both run from an input, whose budget
starts at 775 ps after the mean clock, into a register on the filter's ungated branch, which arrives
46 ps before the mean. The ECO stage read them at +6.6 and +6.9 ps, and the filter, which is routed again
in that stage only for slow clock sinks, got no setup swaps there. The ECO stage now gives a level without
its own timing repair that is not routed again setup swaps to SLVT within 10 ps, with the stage's hold
guard. That swapped 30 cells and left the request valid path at +6.9 ps, since its cells were SLVT
already (an OR5x1 of 68 ps on 4.6 fF). A register whose path is within the margin after the swaps then
gets its clock leaf buffer in RVT, kept only if neither worst slack gets worse: ``clkbuf_leaf_3`` (17
registers) took the worst setup from 6.9 to 13.1 ps, and hold stayed at 3.0 ps. A trial on the ECO
database first read the same figures, and the worst hold at the leaf's registers' inputs of 8.95 ps.
The slice's ECO stage, which routed again for its clock sinks, takes neither step; it was not run again
after the change (its input records were refreshed by hand).

The filter's tree stage put in 293 more hold buffers than in the fifth pass. Its new minimum input
delay asks 10 ps more hold at every request input, where such padding would go, but the buffers were not
counted by net, so how many of them that accounts for is not known.

The top's port registers
------------------------

The sign-off's clocks check counted 277 port registers at the top and the flow 274. The flow's list
follows logic from every top port but the scan ports; in the functional mode, which holds ``scan_en``
low, the scan inputs reach nothing that captures, but each top chain's last flop still drives its scan
output, and the sign-off counts those registers (``u_mgmt.address_q[0]``, ``u_mgmt.underflow_q[6]``
and two merge-lane registers, one of them already in the list). The flow now leaves out only the scan
inputs and the scan enable; the tree stage of a scratch top on the sixth-pass views counted 277::

    skew 4_cts_tree: 277 port registers, mean clock arrival 511.9 ps, worst 28.1 ps from it at
      u_merge.g_lane[0].u_lane.arriving[170]_reg/CLK

On the first global routes the same scratch run balanced once, which took the worst register from
80.2 ps late to 66.4 ps from the mean at another leaf::

    skew 5_1_routed: 277 port registers, mean clock arrival 514.5 ps, worst 80.2 ps from it at
      u_mgmt.config_offered_q[1]_reg/CLK
    skew 5_1_balanced: 277 port registers, mean clock arrival 518.6 ps, worst 66.4 ps from it at
      u_merge.g_lane[1].u_lane.skid_valid_reg/CLK

A moved leaf loads its new net and the mean moves, so the global-route stage now balances again on the
new routes, up to three rounds, until no leaf moves.

Partition output buffers
------------------------

The sixth pass's 7 slow pins at the top were all at the input of a repeater at the far end of a net from a
slice's output pin (``u_slice2/res0_data[4]`` to ``place4566/A``, 166 um). The slice's port buffer is
sized for the 4 fF load of its budget. The placement estimate gave such nets 23 to 30 fF and their
routes 37 to 41 fF (369.2 ps at SS), and the repairs, which cannot size a partition's driver, left them.

The top's placement stage now puts a BUFx4f 2 um outside the partition's edge beside each partition
output pin whose loads read over 150 ps on the placement estimate, before its design repair. On the
sixth-pass floorplan that was 435 nets (the worst 511.9 ps, on the filter's dispatch data to the far
slices). In the scratch run the placement read -5.0 ps as before, the design repair after the tree
inserted 2 buffers (69 before), and the global-route stage ended at +0.7 ps with 40 hold buffers
(-0.7 ps and 1,196 before).

The top on this pass's flow
---------------------------

The top was rebuilt from synthesis on the partitions' new views, on 14 threads (the first top run on the
count its settings give): detailed routing took 17.6 min with 2 h 59 min of CPU, against 60 min on 4
threads in the sixth pass.

.. list-table::
   :header-rows: 1

   * - ``tru``
     - sixth pass
     - this pass
   * - placed, SS, ideal clock
     - -5.0 ps
     - -16.6 ps, 438 partition output nets buffered beside their pins
   * - tree stage
     - +4.0 ps, 2,202 hold buffers
     - +7.3 ps, 819 hold buffers; port registers 34.2 ps from their mean after balancing
   * - port registers on the global routes
     - 97.4 ps, three leaves hung higher, then 38.9 ps (274 registers)
     - 73.5 ps, then 38.4 and 33.8 ps in two rounds (277 registers)
   * - global route
     - -0.7 ps, 0 overflows, 1,196 more hold buffers
     - 0.0 ps, 0 overflows, 240 more hold buffers
   * - detailed route
     - 0 markers, 64 min (4 threads)
     - 0 markers, 17.6 min (14 threads)
   * - after the threshold-swap ECO stage (flow's figures)
     - +31.6 ps, -4.2 ps hold, 196 pins over 320 ps
     - +23.5 ps, -1.6 ps hold, 95 pins over 320 ps; clock slew 65.3 ps at one sink

The flow's hold figure comes from its three corners at once, and its slew count includes the partitions'
input pins, which the sign-off does not judge; the sign-off's figures are below. The one slow clock sink,
``u_mgmt.filter_ready_q[1]_reg``, lies 20 um west of the other registers on ``clkbuf_leaf_41``; a trial
on the final database read 63.0 ps with that leaf buffer in SLVT and 58.7 ps with a BUFx12f, which would
need routing again.

Two names stopped the tools on the way, and the fill stage now mends both, ahead of its extraction:

- The tree stage names a padded port register's clock buffer and net after the register, whose escaped
  brackets became an escaped underscore, on which the SPEF reader stopped in the ECO stage::

      [ERROR STA-1670] build/tru/5_3_fill.spef line 24674, syntax error

  The fill stage takes the backslashes out of such names (160 nets and cells).
- The placement stage named each partition output buffer and its new net alike (``partition_outputN``),
  and a SPEF node ``partition_outputN:17`` of such a net read as a pin of the cell. The first whole
  sign-off run of the top found 417 nets without parasitics, and flat timing stopped on 7,707 warnings::

      fail SS: 417 of 28822 loaded nets have no or partial parasitics (unrouted or open?): partition_output6203, ...

  That run was stopped; the fill stage now gives such nets a name of their own (417 nets). Neither
  partition has a name of either kind, and their fill stages were not run again (their input records
  were refreshed by hand).

The second whole sign-off run of the top (12 jobs, drc 22 min) reads::

    PASS  slack        30 of 30 items passed, 124 s
    OPEN  clocks       8 of 10 items passed, 410 s
            fail slew/func/TT: 65.349 ps (at most 60), u_mgmt.filter_ready_q[1]_reg/CLK; 1 of 7420 pins over
            port_skew/func/SS/clk 0.048365 ns (at most 0.05), u_context.free_requested[1]_reg/CLK at 0.5194,
            mean 0.471; 0 of 277 port registers over
    OPEN  electrical   11 of 13 items passed, 122 s
            fail slew/func/SS: 2 pins over; worst _26585_/A 0.3358 ns (at most 0.32), _26577_/A 0.3351 ns
    PASS  ir           2 of 2 items passed, 560 s
    PASS  drc          3 of 3 items passed, 1349 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF OPEN tru (not signed off): 28 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Setup is +10.8 ps and hold +2.7 ps, the port register skew 48.4 ps at SS (74.1 ps before, and every one of
the 277 registers within the limit), the drop 1.20% on VDD and 1.07% on VSS, and the levels check passes on
both partitions' runs of this pass. The two open items are the clock pin above and two top nets of 148 and
176 um from placement repeaters (BUFx3, swapped to SLVT by the ECO stage) in the middle band to inverters at
the west edge; each needs a repeater or a nearer leaf, and so the top routed again. The pending rows for
both were rewritten with these figures after the run had read the old ones (same names).

.. image:: images/tru_final.png
   :alt: routed top: filter west of the middle band, four slices around it, top logic in the band

Flat timing on the final netlists of every level (``make flat-timing``) meets setup and hold in both
modes at SS and FF: setup +13.1 ps at SS in func, hold +2.7 ps at FF in func and shift, where the sixth
pass missed hold in shift by 10.9 ps on two top scan outputs. 26 budget items fail: the built trees put
the top's registers up to 53.7 ps after a slice's mean clock (``u_slice2``, ``tot_data`` needs a minimum
output delay of -53.7 ps at SS against -3), and the filter's request inputs arrive at -15.0 ps at SS
against its 10 ps. The budgets follow the placed copies as planned; the skew of the built trees is not in
them.

Sign-off of the partitions
--------------------------

The slice's whole run (4 jobs) reads the sixth pass's figures exactly (setup +8.2 ps, hold +4.5 ps, clock
slew 43.3 ps, port register skew 16.7 ps, drop 0.89%, 16,379 placed cells), and its layout picture is the
same file::

    SIGNOFF PASS tru_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The filter's first whole run failed on setup by 0.25 ps (above). After the ECO stage's swaps its second
whole run (2 jobs, 36 min) reads::

    PASS  slack        30 of 30 items passed, 873 s
    PASS  clocks       10 of 10 items passed, 1488 s
            port_skew/func/SS/clk 0.032391 ns (at most 0.05), lane_value[7]_reg/CLK at 0.3268, mean 0.3592;
            0 of 999 port registers over
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS tru_filter: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Setup is +6.3 ps and hold +3.0 ps, signal slew 283.2 ps at SS, clock slew 44.2 ps at TT, and the drop
0.32%, with 29,885 placed cells and 5,350.9 um² of cells.

.. image:: images/tru_filter_final.png
   :alt: routed filter: request lanes in at the west edge, dispatch queues to the north and south

Not run or not checked
----------------------

- The slice's ECO stage was not run again after the ECO script gained the filter's swaps, which the
  slice's stage does not reach (it routes again for its clock sinks); its input records were refreshed by
  hand, and its databases, views and sign-off run are those made before the change.
- The scratch top run that tried the port register list and the partition output buffers stopped after
  global routing, on the sixth-pass views; it was not routed.
- Which of the filter's 293 more hold buffers in the tree stage come from its new minimum input delay was
  not counted.
- The top's ECO stage does not route, so its one slow clock pin and two slow nets stay open; no routed ECO
  was tried in this pass.
- The project's own checks ran on this pass's final netlists after the top's sign-off run: scan shift
  (27,119 flops in 24 chains), four-state reset (0 of 99 outputs unknown), SLVT share (0.9%, 1.5% and
  2.5%), channels, starting utilization and the idle-power ratio (4.163 over 42.044 mW, 9.9%); all pass.
