Trial placement at full size
============================

This run took every level from RTL through synthesis, floorplan, power grid, scan stitching and
legalized placement at 1.0 GHz, first with 8 contexts (commit 4072666) and then with 6 (commit
6bfa7a2), the value chosen in *Choice of the context count*. Timing is the flow's own report at
SS after ``repair_design``, with ideal clocks, 25 ps of setup uncertainty, 5% derates and the
boundary budgets of the specification. ``repair_timing`` is left for the clock tree stage.

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - flops (scan)
     - clock gates
     - utilization
     - WNS (ps)
     - TNS (ps)
   * - ``tru_slice``
     - 17,196 (8 macros)
     - 3,056
     - 36
     - 0.550 (start 0.54)
     - -5.6
     - -5.6
   * - ``tru_filter``
     - 28,128
     - 7,506
     - 186
     - 0.592 (start 0.58)
     - -157.1
     - -482.4
   * - ``tru``, own logic
     - 23,614 (5 partitions)
     - 7,002
     - 154
     - 0.764 of the free core
     - -243.9
     - -15,794.7

Placed cells include taps and repair buffers. Counted over the four slices, the filter and the top,
the unit has 120,526 placed cells, of which 10,777 are taps, so 109,749 without taps (signoff's
count of placed cells leaves taps out). Synthesis gave 106,200 cells before taps and buffers. The
outlines are 145.800 x 61.560 um for a slice, 145.800 x 60.480 um for the filter (as wide as a
slice) and 311.688 x 208.440 um for the top (aspect 1.495). The channels are 11.88 um between the
slice columns and 9.85 and 10.40 um between the slice rows and the band. The floorplan check
(``scripts/check_floorplan.py``) passed on all three levels, with four balanced chains in each. On
the bad settings in ``tests/cases/check_floorplan_bad_slice.tcl`` it fails on the layer limit,
the utilization setting, the placed utilization and the pin sides.

Worst paths
-----------

The slice misses by 5.6 ps. With 8 contexts it missed by 34.5 ps, on the forwarding loop and on
``dsp1_data`` inputs that pass four logic levels before their first register.

The filter's worst path starts at the ``sts_run`` input, which passes about six logic levels
before a register::

    Startpoint: sts_run (input port clocked by clk)
                        775.00  775.00 v input external delay
                                 -157.08   slack (VIOLATED)

Next come ``cfg_data`` and ``reqN_ready`` outputs that are not driven straight from a flop
(-20 to -43 ps). Both break the rule that every partition port is registered, so the fix is in
the RTL.

The top's worst path runs from the registered management address through a 26-cell selection and
adder chain into the read-data register (-243.9 ps). Commit 8125fe2 registers the selected slice
totals in the accepting cycle, so the sum has a cycle of its own. After that change the top
placed at -168.9 ps worst slack and -18,875.4 ps total (23,275 placed cells). The worst path then
runs through about twenty cells between two top registers and is not traced to its RTL yet, and
the total grew because more endpoints now sit near the limit.

Not run or not met
------------------

Hold, shift-mode timing, clock trees, routing, IR drop and power were not run. The trial target of
at most -50 ps of worst slack is met by the slice only. The partition minimum input and output
delays are 0 until flat timing at FF gives the earliest arrival. The abstracts come from
placement, so they must be written again from the routed blocks.
