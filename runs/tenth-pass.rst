Tenth pass: the release run's top, a wider legalizing window, and a trial of the top's tree
=========================================================================================

This pass ran release 1.0 (``runs/release-1.0.rst``), whose top stopped in its global-route stage, and
then ran the top alone in scratch folders on the release run's partitions, which the release run had
signed off and whose views equal the committed ones. Nothing in this record comes from a release run
except where it says so.

The release run's stop at global route
--------------------------------------

The release run's top stopped in its global-route stage (``5_1_grt``) when the legalizer found no free
site for five of the slew repair's buffers::

    [INFO RSZ-0038] Inserted 181 buffers in 98 nets.
    place: 58 cells over the partitions, legalized within 60 um across and 40 um up and down
    [INFO DPL-0035]  wire10022
    ...
    [ERROR DPL-0036] Detailed placement failed.

The top's cells over a partition, where no row lies, are legalized within a window of 60 um across and
40 um up and down (``flow/tru.tcl``), wide enough to reach the channels. The flow now tries once more
within 120 um across and 80 um up and down when that stops with DPL-0036, and the stage's log keeps the
error line, which make's check of the stage's log lets through for the stages that legalize at the top
(``handled_errors`` in ``flow/flow.mk``). A run that legalizes within the first window is unchanged.

The stage was run again in a scratch folder on the release run's tree database with that change::

    place: legalizing failed (DPL-0036), again within 120 um across and 80 um up and down
    timing 5_1_repaired: WNS -45.0 ps, TNS -308.4 ps
    timing 5_1_grt: WNS -36.6 ps, TNS -99.1 ps

(The scratch run also tried to move the cells off the partitions before the second legalizing; it moved
none, since the failed legalizing had already put them beside the partitions, so that step was left out
of the change.) The stage ended, but 36.6 ps short of setup, where the ninth pass's top ended its
global-route stage at +21.6 ps. That top is not the ninth pass's: the release run's tree stage read
+4.3 ps and the ninth pass's record +4.1 ps, from the same inputs, and the first global routes -347.8 ps
against -296.4 ps. Its detailed route was not run.

Trial 3 of the top's tree
-------------------------

A scratch build of the top, from synthesis to sign-off, on the flow of 5aab602 with three changes. It was
not adopted.

.. list-table::
   :header-rows: 1

   * - change
     - aim
     - what it did
   * - the tree stage groups each leaf's sinks by single linkage within 12 um; the largest group stays on
       the leaf, a lone sink moves to a copy of the leaf buffer as before, and a larger group moves when
       its centre lies 40 um or more from the leaf buffer
     - the ninth pass's 14 slow clock pins (86.2 ps at TT), in groups of 3 to 8, 60 um from their leaf
       buffers
     - 43 sinks moved in 27 groups (the ninth pass's rule moved 25 lone sinks); clock slew 47.2 ps at the
       ECO stage, no pin over 60 ps, and sign-off's ``clocks`` check passed
   * - pad buffers beside the clock pins of the earlier copies of a partition type, until every copy's
       pin is within half a buffer of the latest at SS
     - the 26 budget items of flat timing, with ``u_slice2`` and ``u_slice3`` clocked 24 ps before
       ``u_slice0`` and ``u_slice1``
     - one buffer each on ``u_slice2`` and ``u_slice3``: their pins at 132.6 and 134.5 ps at SS against
       131.8 and 132.0 ps (105.5 and 106.6 ps before), and 91.2 and 93.1 ps at FF against 98.7 and
       98.9 ps; the top's registers, balanced to the partitions' mean at FF, were then padded three
       buffers later, and flat timing got worse (below)
   * - the placement stage's wire bound from 130 to 100 um
     - the ninth pass's slow register input (376.9 ps at SS on a 160 um net)
     - 994 buffers on 830 nets at placement (531 on 495 at 130 um), placement at -33.3 ps against
       -6.5 ps, and the slow net was not split (below)

The build, stage by stage::

    timing 4_cts: WNS -2.7 ps, TNS -2.7 ps                    (2,087 hold buffers; release run +4.3 ps, 2,401)
    timing 5_1_routed: WNS -131.6 ps, TNS -4217.7 ps
    timing 5_1_grt: WNS 16.0 ps, TNS 0.0 ps                    (143 and 304 more hold buffers, no overflow)
    route: 0 markers after detailed routing
    timing 5_4_eco: WNS 30.8 ps, TNS 0.0 ps
    timing 5_4_eco: hold WNS -4.3 ps
    slew 5_4_eco: clock worst 47.2 ps at u_tree.g_slice[2].g_context[4].entry[20]_reg/CLK, 0 of 7425 sinks over 60 ps at TT
    skew 5_4_eco: 276 port registers, mean clock arrival 512.8 ps, worst 39.1 ps from it at u_tree.g_slice[2].g_context[2].entry[25]_reg/CLK
    patch 5_4_eco: u_merge.g_lane[0].u_lane.arriving[18]_reg/D 559.6 ps
    patch 5_4_eco: _17908_/Y 374.6 ps
    patch 5_4_eco: _17915_/Y 427.1 ps

Its sign-off (run in the scratch folder, without ``--record``) failed ``rebuilt``, as a changed top must
against the committed views, failed hold, and kept signal slew open::

    FAIL  slack        24 of 30 items passed, 107 s
            fail hold/func/FF: -0.01582 ns (at least 0), scan_in[0] to u_merge.g_lane[1].u_lane.g_pipe[0].u_queue.count[2]_reg/SI; 11 of 16023 endpoints miss, by 0.04397 ns in all
    OPEN  electrical   7 of 13 items passed, 106 s
            fail slew/shift/SS: 3 pins over; worst u_merge.g_lane[0].u_lane.arriving[18]_reg/D 0.5596 ns (at most 0.32), _17915_/Y 0.4271 ns (at most 0.32)
    FAIL  clocks       10 of 11 items passed, 494 s
            fail pending/*: nothing fails under the pending row tru:clocks:*: remove the row

The last line says that the clock pins' slew passed at every corner, so the pending row had nothing left
to hold. Flat timing on the trial's netlists (``make flat-timing``) read setup +10.0 ps at SS, hold
-22.4 ps at SS and -22.1 ps at FF in the functional mode, and 31 failed items, against the ninth pass's
26 budget items and no hold miss::

    FAIL hold/func/SS: WNS -22.4 ps, TNS -22.4 ps
    FAIL budget/func/SS/u_slice0/output_min: outputs need a minimum output delay of at most -72.1 ps (res1_data), the partition's constraints give -3
    FAIL budget/func/SS/u_slice2/output_min: outputs need a minimum output delay of at most -67.0 ps (err_underflow), the partition's constraints give -3
    FAIL budget/func/SS/u_filter/input_min: earliest input -12.7 ps (req2_msg), the partition's constraints give 10

Diagnosis
---------

- **The grouping rule works.** It took every slow clock pin of the ninth pass, and the clock pins' slew
  passed sign-off at every corner with the port registers' skew at 39.1 ps.
- **Equal slices are not enough.** Padding ``u_slice2`` and ``u_slice3`` to the others' clock pins moved
  the partitions' mean register arrival at FF 7 ps later, and the top's registers, balanced to that mean,
  three pad buffers later (509.7 ps at SS against 485.5 ps). The top's registers then clock about 30 ps
  after every slice's registers at SS, where the budget (-3 ps) expects them together: the hold misses
  of flat timing and of the top's scan input follow from that. Equal copies need the top's registers
  that talk to each partition balanced to that partition, not to the mean at one corner.
- **The slow net is untimed.** The net into ``u_merge.g_lane[0].u_lane.arriving[18]_reg/D`` is driven by
  the port buffer of ``u_slice0/res0_data[18]``, which the slice holds constant: its timing view has no
  arc to that pin, so the net has no arrival, and placement's design repair left its 152 um unbuffered
  whatever the wire bound (its placement estimate read 219.6 ps of slew, 28 fF of wire). On the routed
  tops sign-off read 376.9 ps (ninth pass) and 559.6 ps (this trial) there.
- **Two new slow drivers.** ``_17908_`` and ``_17915_`` (INVx1) drive ``u_slice2/res1_credit[3]`` and
  ``[2]`` across 67 to 74 um; the global-route stage's repair had read them as fast enough.

Trial 4 of the top
------------------

A second scratch build, on the flow of 4d52ce8 (with the wider legalizing window) and two changes: the
grouping rule of trial 3, and repeaters on two-pin nets over the placement stage's 130 um bound that have
no arrival, evenly spaced by insert_buffer (the slices' clock pins and the 130 um bound as in the flow). It
was not adopted. At placement it split the two such nets, and the tree stage moved the same 43 sinks in 27
groups as trial 3::

    place: untimed net u_merge.g_arriving\[0\].arriving\[18\], 160.9 um, split into 2
    place: untimed net u_merge.g_arriving\[4\].arriving\[18\], 155.6 um, split into 2
    timing 3_place: WNS -6.5 ps, TNS -6.9 ps
    timing 4_cts: WNS 4.1 ps, TNS 0.0 ps                      (2,383 hold buffers, port registers 41.3 ps from their mean)
    timing 5_1_routed: WNS -73.8 ps, TNS -3866.1 ps
    timing 5_1_grt: WNS -63.0 ps, TNS -266.6 ps

Its global-route stage repaired setup to +25.4 ps, and each of its two hold repairs then took it down
again (133 hold buffers to -28.7 ps at ``result_credit[27]_reg/SI``, setup repair to -56.5 ps at
``context_total[85]_reg/D``, 37 hold buffers to -77.3 ps at a ``u_tree.g_slice[2]`` register), and the
stage ended at -63.0 ps, short of trial 3's +16.0 ps and of the release run's tree database with the
wider window (-36.6 ps). The hold repairs lengthened paths that were setup-critical too. The grouping
rule changed the clock arrivals of 43 registers, most of them ``u_tree.g_slice[2]`` and ``[3]``
registers, and one of the worst endpoints is such a register; whether the rule causes the loss was not
found, since the paths were not read one by one. Its detailed route left one marker after its passes, and was still in the flow's first
round on the markers when this record was written, so trial 4 has no routed figure.
