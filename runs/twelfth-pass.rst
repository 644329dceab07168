Twelfth pass: the top's last slow net, and a balancing step that did not repeat
=================================================================================

This pass read why the top's one slow net (``_24963_/A``, 356.2 ps at SS against 320 in the eleventh
pass's scratch sign-off) was left by the global-route stage, changed that stage, and built the top of the
changed flow (commit 178f080) in a scratch folder on copies of the eleventh pass's scratch build, whose
partitions are the release run of 5aab602's. That build showed that the top's global-route stage does not
repeat from one tree database, and why. The release run of this pass (commit 178f080) has its own record
(``runs/release-1.0.rst``).

The slow net left by the last incremental route
-----------------------------------------------

``net5038`` runs 97 um along the channel over ``u_slice2`` from the placement repeater ``place5040``
(BUFx3 in SLVT at (83.5, 69.1) um) to the inverter ``_24963_`` at (180.5, 70.2) um. Its global route in
the eleventh pass's ``5_1_grt.odb`` leaves the channel, runs on M6 and M7 over ``u_slice2`` down to
y = 23.4 um and comes back: 110 um of M7 and 46 um of M6 in the routed DEF, besides 31 um on M2 to M5,
and 42.9 fF of wire in the extraction. The global-route stage's own last report read it on those
routes::

    max slew
    Pin                                    Limit    Slew   Slack
    _24963_/A                             320.00  501.40 -181.40 (VIOLATED)

The stage ends with a hold repair, a slew repair and an incremental global route of what they touched and
crowded, and it timed nothing again after that route. Each of its earlier incremental routes had left
such nets as well (``_26000_/A`` at 418.9 ps after the first one), which the next round repaired. The
stage now repairs slew again after its last incremental route, and routes what that repair touched, for
up to three rounds (``grt_final_slew_rounds`` in the top's settings; ``flow/global_route.tcl``).

On the scratch build of 178f080 the first such round found two pins over their limit, repaired 7 nets
within the 20% margin (2 buffers, 1 resize), and left the two pins, which are clock buffer inputs that
the repair does not touch (``clkbuf_leaf_14__17645_/A`` at 374.7 ps and ``tree_outlier_8_clkbuf/A`` at
368.4 ps on the global routes). Its second and third rounds changed nothing. The stage ended at
``timing 5_1_grt: WNS 10.6 ps, TNS 0.0 ps``. The rounds now stop as soon as one removes no pin (commit
16ebeb5).

The top's balancing step did not repeat
---------------------------------------

The global-route stage of that build and the eleventh pass's ran from the same tree database with the
same inputs up to the new rounds at the stage's end, and their logs are equal up to the first balancing
of the port registers on the first routes (``timing 5_1_routed: WNS -73.8 ps``, port registers 70.7 ps
from their mean in both). There they took the same eight late leaves in another order::

    eleventh pass   clkbuf_leaf_9__17643_, clkbuf_leaf_32, _28, _26, _24, _27, u_mgmt_config_offered_q[1] pad, clkbuf_leaf_39
    this build      clkbuf_leaf_27, u_mgmt_config_offered_q[1] pad, clkbuf_leaf_39, clkbuf_leaf_9__17643_, clkbuf_leaf_32, _28, _26, _24

Each move changes the arrivals that the next one reads, so ``clkbuf_leaf_32_clk_top_regs`` gained 57.9 ps
in one build and 19.6 ps in the other, and three leaves were hung from ``clknet_0_clk_top_regs`` in this
build where the eleventh pass hung them from ``clknet_1_0_0_clk_top_regs``. The port registers then lay
48.9 ps from their mean against 33.6 ps, this build took two more balancing rounds and nine pad buffers,
and its stage read -105.0 ps after the first repairs where the eleventh pass read -38.6 ps.

The step takes its late leaves from a list of database handles, sorted with ``lsort -unique``: handles are
named by their addresses, so the order changes from one run to the next. The eleventh pass's tree stage
repeated because it moved only one leaf. Commit 16ebeb5 takes the leaves in the order of their names, and
the ECO stage's slow clock sinks likewise (``flow/clock_repair.tcl``, ``flow/eco.tcl``). The partitions
do not use either step.

So the top of one commit does not rebuild alike from one tree database until 16ebeb5, whatever the
machine; the committed views of the top and the release run's top are two draws of the same flow.

The flat timing misses, read again
----------------------------------

These are readings of the eleventh pass's scratch build (commit 4e82a5d), whose flat timing failed hold
by 0.4 ps (functional mode, FF) and 12.1 ps (shift mode, FF) and 25 budget items. Nothing was changed for
them in this pass.

The functional miss runs from a ``u_slice2`` register to a top register beside it::

                 10.67    0.38  250.14 ^ u_slice2/u_pipe1.err_underflow_reg/CLK (SDFHx1_ASAP7_75t_L)
    ...
                                         u_slice2/err_underflow[1] (tru_slice)
     1   13.44   41.78   35.63  365.80 v hold11421/Y (BUFx2_ASAP7_75t_R)
                  6.59    0.04  397.16 v u_mgmt.underflow_q[5]_reg/D (SDFHx1_ASAP7_75t_L)
    ...
                 21.79    2.71  384.83 ^ u_mgmt.underflow_q[5]_reg/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.37   slack (VIOLATED)

At FF the capturing top register is clocked 134.7 ps after the slice's register. The slice's clock
reaches its registers through its pad chain and its own tree, whose delay is mostly in cells, and the
top's registers through branches with long wires along the channels (``clkbuf_1_0_0_clk_top_regs``
71.5 ps at FF on 42.7 fF), whose delay falls less from SS to FF. A tree balanced at SS therefore clocks
the top's registers late against the partitions' at FF, and the budget items that fail are those of the
partitions' outputs (minimum output delays of -19.0 to -49.7 ps needed at FF against -3) and of the
filter's request inputs (arriving at -14.3 ps at FF and -25.2 ps at SS against 10). The hold that the
partitions' outputs keep beyond their budget hides this in every other path.

The shift-mode miss runs from the last scan register of chain 0, ``u_mgmt.address_q[0]_reg``, clocked at
256.4 ps at FF, to ``scan_out[0]``; its output budget counts from ``u_mgmt.underflow_q[1]_reg``, which
the flat session's constraints take as the register at the mean clock arrival, at 317.9 ps. The top's
own sign-off, which times the partitions through their views, read hold at or above +3.9 ps on every
path of both modes at FF. That difference was not read further.

Either the top's tree is balanced at FF as well as SS against the partitions that its registers talk to,
or the partitions' budgets are derived once more from the built trees at SS and FF with a stated margin:
from these figures, minimum output delays of about -65 ps, minimum input delays of about -10 ps for the
slices and -40 ps for the filter, each with 15 ps beyond the worst figure. The second rebuilds both
partitions, and the eighth pass found that budgets of that size left the partitions short of hold behind
setup-critical inputs. Neither was run in this pass.

The filter's detailed route
---------------------------

The filter's detailed route took 1 h 40 min on 10 threads in the release run of 5aab602 (the stage
6,137 s). Its router log, violations after each iteration and the iteration's wall time:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - wall time
   * - 0
     - 15,942 (4,854 of them M2 end-of-line keep-out, 2,252 M2 and 1,672 M3 rechecks)
     - 20 min 29 s
   * - 1
     - 3,212
     - 31 min 17 s
   * - 2
     - 2,528
     - 23 min 50 s
   * - 3
     - 104
     - 14 min 12 s
   * - 4 to the end
     - 16, 3, 2, 2, 0
     - 10 min

Its global route used 66.5% of M2, 65.5% of M3 and 60.9% of M4 after the reserves of its settings
(M2 0.6, M3 0.45, M4 0.3), with no overflow, for 343.7 mm of wire; the routed filter has 277 mm of wire
and 426,906 vias on a core of about 8,800 um². The slice, on a core about 2% larger, has 110 mm and
185,071 vias and routes in 58 min on 4 threads. The filter's time is spent in its first four iterations
on a block that carries two and a half times the slice's wire on the same area: its dispatch storage and
its wide multiplexers at the plan's outline and layers (M1 to M6). Nothing in the router log points to a
setting that would shorten that; a shorter route needs a larger filter or less logic in it, which the
locked outline and the frozen RTL do not allow. The whole ``make signoff`` is timed in the release run's
record, against the 6 hours that a rebuild may take on this machine.

Two builds of the top against the release run
---------------------------------------------

A second scratch build ran the top of 16ebeb5's flow from the same tree database, while the release run
of 178f080 built its own top. The release run's placement and tree databases equal the eleventh pass's
scratch build byte for byte. Its balancing step took the eight leaves in the eleventh pass's order again
and read the port registers 33.6 ps from their mean; the build of 16ebeb5 took them in the order of their
names, hung each from the same net as the eleventh pass, and read 33.6 ps as well. Both global-route
stages ended at ``timing 5_1_grt: WNS -5.8 ps, TNS -10.4 ps``, with the new slew rounds at work once
(``route: 1 pins over their slew limits on the final routes, round 1``, then 0). Their routes differ
nonetheless: the detailed routes began from 15,572 and 15,600 vertical wires, and the final netlists
differ in threshold swaps (``_17867_`` AND3x1 in RVT in the release run, in SLVT in the other). The
top's Liberty views of the two builds differ; their abstracts are equal.

The release run's top repaired its slow net: its patch stage read ``0 pins over 320 ps at SS, 0 clock
pins over 60 ps at TT``, and its sign-off passed the electrical check
(``runs/release-1.0.rst``). Its ``rebuilt`` check failed, since the committed views of the top came from
the eleventh pass's build: 733 to 739 entries of each Liberty view differ by more than 1% (the
capacitance of ``mgmt_valid`` 0.9070 against 0.9278 in the FF view).

The views committed with this pass are those of the build of 16ebeb5, whose flow is the flow from this
pass on; no two builds of that flow have yet been compared.
