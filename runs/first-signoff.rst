First routed partitions and whole sign-off runs
===============================================

The partitions were taken through the whole flow for the first time at commit 88aa2ad (clock tree,
repair order) with the fill stage of d7ce152, and ``tru_slice`` was signed off in full once
(``signoff run signoff/tru_slice.toml -j 4``, about 10 minutes). The run records further down
give the filter and the top as far as they reached.

.. image:: images/tru_slice_final.png
   :alt: routed count slice: eight SRAMs along the north edge in four bays, pipeline logic along the band edge

``tru_slice``
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - TNS (ps)
     - Note
   * - ``3_place``
     - -5.6
     - -5.6
     - placement estimate, ideal clock
   * - ``4_cts``
     - 3.0
     - 0.0
     - after repair at SS and FF, 834 hold buffers
   * - ``5_1_grt``, before repair
     - -115.8
     - -485.1
     - global-route parasitics
   * - ``5_1_grt``, after repair
     - -40.7
     - -40.7
     - repair reached +10.1 ps; legalization and the incremental reroute lost 51 ps on one path
   * - ``6_final``
     - -41.9
     - -41.9
     - extracted; the same path

Global routing had no overflow (M2 37%, M3 31%, M4 32%, M5 9% of the tracks), and detailed routing
ended with 0 markers after 64 passes at most, in 21 minutes on 8 threads. The sign-off run gave
SIGNOFF FAIL with 23 checks passed, among them lvs, drc (no class beyond a stock block's), equiv,
placement, grid, routing, gatesim, power, ir (0.97% against 1.0%), mutants and coverage. These
failed:

.. code-block:: text

    FAIL  structure    4 of 6 items passed
            fail constant_output: 2 constant outputs not listed under [[allow]]: res0_data[18], res1_data[18]
            fail unread_input: 15 unread inputs not listed under [[allow]]: cfg_data[15] ... cfg_data[29]
    FAIL  slack        29 of 36 items passed
            fail setup/func/SS: -0.041943 ns (at least 0), _27012_/QN to _27173_/D; 1 of 7300 endpoints miss
            fail hold/func/FF: -0.016308 ns (at least 0), scan_in[3] to _27460_/SI; 18 of 7300 endpoints miss
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 123.94 ps (at most 60), _27772_/CLK; 6 of 3056 pins over
    FAIL  rtl          4 of 6 items passed
            fail registers: 475 of 1010 registers' next states differ from the RTL
    ERROR record       runs/signoff.csv has no row for tru_slice

The structure items are by design and are now allowed with their reasons in
``signoff/tru_slice.toml``. The others stand in ``signoff/pending``. With both, the run at commit
1beb099 with ``--record`` gave ``SIGNOFF OPEN tru_slice (not signed off): 24 passed; open: rtl,
slack, clocks``, and wrote the slice's row of ``runs/signoff.csv``:

- The setup miss is one S2 path whose gates (``AO21x1``, ``OAI22x1``) drive 12 to 14 fF with
  180 to 200 ps of slew. Repair had fixed it at global route; the fix is a second setup repair after
  the incremental reroute.
- Every hold miss starts at a ``scan_in`` port, whose minimum input delay is 0, and ends at the
  first flop of its chain, clocked up to 42 ps after the mean. The same inputs carry 775 ps of
  functional input delay, so repair finds no room for delay. In the functional mode ``scan_en`` = 0
  deselects the SI pins, so these paths are false there, and only shift mode needs their hold.
- The clock slew miss is one leaf net of 20 sinks spread across the 40 um cluster diameter. A
  smaller diameter is the fix, at the next rebuild of the trees.
- The rtl check matches registers by name. Synthesis gives flops generated names, so 475 of 1,010
  registers are unmatched. Keeping register names in synthesis is the fix. equiv, which compares the
  final netlist with the synthesized one, passes.

The routed ECO (``flow/eco.tcl``, since removed) was tried once on this database. It found the
5 hold misses, fixed them with sizing alone, and then rerouted 276 nets whose cells the
legalizer had moved. The detailed router ended that pass with 556,352 markers and
``checkConnectivity break`` on a thousand nets, and the run crashed (exit 139). It was taken out of
the flow. It has not been tried again.

``tru_filter``
--------------

The filter's tree stage ended at ``WNS 2.3 ps`` with 5,036 hold buffers (``runs/clock-trees.rst``).
Global routing had no overflow, but M2 was 66% full and the core 68% (from 58% at the start: the
tree, 9,230 buffers and the repair). Repair at global route reached -13.8 ps, and the hold repair
after it broke the setup of the ``scan_in`` inputs again:

.. code-block:: text

    timing 5_1_routed: WNS -144.2 ps, TNS -5941.9 ps
    timing 5_1_grt: WNS -167.1 ps, TNS -640.9 ps
    Startpoint: scan_in[1] (input port clocked by clk)  Endpoint: _49463_  -167.14 slack (VIOLATED)
    Startpoint: _48914_  Endpoint: _50691_   -90.80 slack (VIOLATED)

Detailed routing on 6 threads took 40 minutes for its first pass (18,896 markers) and was still in its
third pass (3,943 markers) 100 minutes in, when these records were written.

``tru``, a trial against the partitions' views
----------------------------------------------

The top was taken once through synthesis, floorplan, placement and its tree in a scratch build, with
the slice's final views and filter views written from the filter's clock-tree database, to try the
top's clock steps before the filter is routed. It is not a result of the flow, and nothing of it is in
``build/``.

- Placement missed by 241 ps on the TOTAL read: with the totals selected by the registered address,
  synthesis chained three adders with a ripple carry. The read now reduces the four totals with
  carry-save adders and adds once (commit 7049137), and the bench passes unchanged.
- The tree builder balanced the top's registers to the partitions' latencies from their views by
  itself: 541.6 ps mean at SS as built, against 569 to 588 ps at the partitions' registers (clock
  pins at 138 to 200 ps behind the root gates). The padding step then added two buffers and
  overshot to 591.9 ps, because one pad adds about 25 ps.
- Hold repair at FF ran out of buffers: 4,899 inserted, 3,644 endpoints still missing, worst
  -59.9 ps (-109.2 ps before repair). A report of one of them shows the cause: at FF the slice's
  ``tot_`` output leaves 261 ps after its clock pin (75 ps), while the top's capturing register is
  clocked at 384 ps, behind 12 delay buffers that the tree builder put in to match the partitions'
  ``max_clock_tree_path`` (431 ps at SS, the latest register, not the mean). Balanced at SS to the
  latest partition register, the top's registers come out about 90 ps late at FF.

  .. code-block:: text

      75.07 ^ u_slice0/clk (tru_slice)
     336.55 v u_slice0/tot_data[4] (tru_slice)
     382.65 ^ clkbuf_leaf_4_clk_top_regs/Y (BUFx8_ASAP7_75t_L)
     -56.61   slack (VIOLATED)

  The top's registers must be balanced to the partitions' mean register arrival at both corners,
  and the tree builder kept from balancing to the views' insertion delay (``-no_insertion_delay``).
  Reading the clock arrival at a partition's clock pin at FF also failed in the tree stage
  (``no clock arrives at u_slice0/clk at FF``); the report above reads it, so the fault is in the
  stage's own procedure.
