Netlist simulations on the placed netlists
==========================================

The project's own simulations were run on the placed netlists (``3_place.v``) of all three levels,
built by ``make place`` from the RTL of commit 53840e0, with ``make -k signoff-extra STAGE=3_place
SIM_THREADS=3`` at commit 3f8a1fe. The routed netlists (``6_final.v``) and extracted parasitics do
not exist yet, so nothing here was run on them. The whole run took 16 minutes of wall time on three
threads, and the Verilator build of the power simulation adds about 8 minutes when a netlist changes.

Scan shift
----------

``scripts/scan_sim.py`` first follows every chain through the netlist, from ``scan_in[i]`` through
buffers, inverters, scan flip-flops and partition pins to ``scan_out[i]``. It then simulates the
netlist in Icarus with the kit's cell models, holds ``scan_en`` high with every other input unknown,
and shifts a random pattern 100 cycles longer than the longest chain. A chain passes when its
output is unknown until exactly its traced length, then repeats the input with the traced inversion
(each ``SDFHx1`` inverts), and when the chains together hold every scan flop of the netlist.

.. list-table::
   :header-rows: 1

   * - run
     - chains
     - scan flops in the netlist
     - measured on the chains
     - chain lengths
     - shift cycles
     - simulation (s)
   * - ``tru_slice``
     - 4
     - 3,056
     - 3,056
     - 764 each
     - 864
     - 27
   * - ``tru_filter``
     - 4
     - 7,506
     - 7,506
     - 1,876 and 1,877
     - 1,977
     - 139
   * - ``tru`` top logic (partitions as stubs)
     - 4 (``[3:0]``)
     - 7,110
     - 7,110
     - 1,777 and 1,778
     - 1,878
     - 97
   * - flat (top and five partitions)
     - 24
     - 26,840
     - 26,840
     - as above, by level
     - 1,977
     - 799

No flop lies outside a chain and no flop without scan was found. In the flat run, chains 4 to 7
pass through ``u_filter`` and chains 8 to 23 through ``u_slice0`` to ``u_slice3`` in the order of
the specification's scan table::

    scan-sim: flat: chains measure 26840 flops against 26840 in the netlist
    scan-sim: flat: pass

Four-state reset
----------------

``scripts/reset_sim.py`` starts Icarus from an all-unknown state, holds ``rst_n`` unknown for two
cycles and low for exactly 8 rising edges, with random handshake inputs and unknown message,
address and data inputs. It samples 99 control ports in every cycle: the ready and valid outputs of
the top, and every valid, ready, credit, pulse (``ctx_free``), error, wake and status port of each
partition instance. In the first cycle that ``reqN_ready`` and ``mgmt_ready`` are high it sends a
grant on lane 0, a kill on lane 1 and a STATUS read, and it runs 60 cycles more.

.. list-table::
   :header-rows: 1

   * - source
     - unknown control ports after reset
     - ``reqN_ready`` rises
     - ``mgmt_ready`` rises
     - grant response
     - simulation (s)
   * - RTL
     - 0 of 99
     - 134 cycles after reset
     - 132 cycles
     - ACCEPT, count 1, 10 cycles
     - 1
   * - flat netlist ``3_place``
     - 0 of 99
     - 134 cycles
     - 132 cycles
     - ACCEPT, count 1, 10 cycles
     - 28

Every top ready and valid output is 0 from the first edge that samples ``rst_n`` low until
initialization ends, and every partition port is known from the third edge, as the specification's
reset sequence states. The RTL elaborates in Icarus 13, which only notes that some ``always_comb``
blocks will be sensitive to whole vectors.

Idle power
----------

``scripts/idle_power.py`` builds the bench around the flat netlist in Verilator, runs
``+test=workload`` and ``+test=idle`` to BENCH PASS, and reruns each with a VCD over the window that
the run prints (``workload_start_ns`` to ``workload_end_ns``, ``idle_start_ns`` to ``idle_end_ns``).
sta then reads the TT views, the three netlists, the functional SDC, the wire parasitics and each
VCD, and reports power. Standard-cell power is the total less the 32 macros. The workload run
reaches 4.000 updates per cycle on the netlist, the same as on the RTL.

.. list-table::
   :header-rows: 1

   * - standard-cell power (mW, TT)
     - workload (1,250 ns)
     - idle (1,500 ns)
   * - top logic
     - 3.665
     - 2.514
   * - ``u_filter``
     - 6.213
     - 0.028
   * - four slices
     - 5.316
     - 0.048
   * - all standard cells
     - 15.195
     - 2.590
   * - macros (not counted)
     - 11.257
     - 4.125

::

    idle-power: idle 2.590 mW over workload 15.195 mW = 17.0% (limit 15%)
    FIGURE idle_power_ratio 0.1705
    idle-power: FAIL: idle power ratio 17.0% exceeds 15%

The ratio misses the 15% limit. The partition clocks are stopped in the idle window, as planned,
and the filter and slices draw only leakage. The top logic does not: 1,904 of its 7,110 flip-flops
are clocked by the ungated ``clk``, and their clock pins alone draw 2.49 mW. By their nets they are
the 720 registers that capture the slices' ``tot_`` reports, 239 of the slice result data, 108 of the
filter response data, 60 of the configuration levels and 771 whose nets the netlist leaves
unnamed. The ``tot_`` and ``cfg_`` levels change only while their partition's clock runs, so
enabling those capture registers from the same conditions as the root gates would remove a large
part of this power. That design change is open.

Two problems with the simulation were found and fixed on the way.

.. list-table::
   :header-rows: 1

   * - power simulation
     - before
     - after
   * - sequential cells
     - the kit's table-based models: a flip-flop sees the new value of a flop clocked at the same
       edge in Verilator, so ``reqN_ready`` never rose (watchdog at 200,000 cycles after 1,537 s)
     - behavioural models of the kit's flip-flops, latches and ICGs (the enable latch is
       transparent while ``CLK`` is low): both runs pass, in 10 and 5 s
   * - traced nets
     - 5,116 nets in the top, because Verilator leaves out names that start with an underscore
     - ``--trace-underscore``: activity on 100.00% of cell pins

The Icarus runs keep the kit's models, which behave correctly there.

What was not run
----------------

- Nothing on ``6_final`` or with extracted SPEF: the routed netlists do not exist yet. The power
  figures use wire parasitics estimated from placement (``estimate_parasitics -placement``).
- The placed netlists have no clock tree, so the figures leave out clock-buffer power. The top trunk
  runs in both windows, so the tree will add to idle power and the ratio is likely to rise.
- The SRAM model is the project's own behavioural model. Macro power comes from the kit's
  ``fakeregfile_128x64`` Liberty view and is left out of the ratio.
- Scan capture, the scan-shift timing at 100 MHz and reset from a known random state are not part
  of these simulations. All simulations have zero delay.

Each script fails on its bad input in ``tests/cases`` (``make sim-cases``): a chain whose middle
flop has its scan enable tied low, a merge queue whose count misses the reset, and power reports
with idle at 30% of the workload. The merge queue is a diff of ``rtl/tru_merge_queue.sv``, which
``scripts/reset_sim.py --patch`` applies to a copy in the case's build folder. A diff that no longer
applies exits with status 2, which the target does not take for the expected failure.

Idle power after gating the top's capture registers
---------------------------------------------------

The top now clock-gates the registers that capture partition outputs. ``tru_clock_control``
registers each root gate's enable (``opened``), so the top knows in which cycles a partition's
clock ran at the previous edge. A partition's outputs are flops on its own gated clock, so they
can change only in those cycles, and every capture register below loads only then. The valid
ports (``resN_valid``, ``frsN_valid``) would gate the data more often, but they arrive late in the cycle,
and a clock gate's enable must arrive about 150 ps earlier than a register's data. The merge queues
hold their pointers while nothing arrives and the queue is empty. Every register holds the value
that it would have loaded, so no cycle count changes.

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - loaded in a cycle when
   * - slice reports (``u_tree``)
     - 720
     - the slice's gate was open at the last edge
   * - slice result data (``u_merge``)
     - 296
     - the slice's gate was open at the last edge
   * - filter response data (``u_merge``)
     - 108
     - the filter's gate was open at the last edge
   * - configuration (``cfg_q``)
     - 30
     - the filter's gate was open at the last edge
   * - previous configuration, tree pairs
     - 78
     - the register that feeds them was loaded at the last edge
   * - merge queue pointers
     - 288
     - reset, an arrival, or an entry in the queue

Both runs below were made with ``make place-tru THREADS=3`` and ``make idle-power STAGE=3_place
SIM_THREADS=3``, with the same placed netlists and databases of ``tru_slice`` and ``tru_filter``.
The filter had no routed views yet, so its LEF and Liberty views were written from its placement
(``flow/abstract.tcl`` with ``STAGE=3_place``). "Before" is the RTL of commit 1beb099 and "after"
is the RTL of this change. The first measurement above (17.0%) used an older top RTL and filter
netlist, so its figures differ.

.. list-table::
   :header-rows: 1

   * - top logic after synthesis
     - before
     - after
   * - flip-flops
     - 7,002
     - 7,012
   * - flip-flops on the ungated ``clk``
     - 1,904
     - 394
   * - inferred clock gates
     - 154
     - 198

.. list-table::
   :header-rows: 1

   * - standard-cell power (mW, TT)
     - workload before
     - workload after
     - idle before
     - idle after
   * - top logic
     - 3.814
     - 2.881
     - 2.801
     - 0.889
   * - ``u_filter``
     - 5.842
     - 5.844
     - 0.271
     - 0.271
   * - four slices
     - 5.323
     - 5.323
     - 0.048
     - 0.048
   * - all standard cells
     - 14.979
     - 14.049
     - 3.120
     - 1.208
   * - idle over workload
     -
     -
     - 20.8%
     - 8.6%

::

    idle-power: idle: standard cells by level: top logic 0.889 mW, u_filter 0.271 mW, four slices 0.048 mW
    idle-power: idle 1.208 mW over workload 14.049 mW = 8.6% (limit 15%)
    FIGURE idle_power_ratio 0.0860
    idle-power: PASS

The 394 flip-flops left on ``clk`` are control state that runs in every cycle (valid, credit and
handshake registers, the context and management state, the gate control itself) and the 3-bit
queue counts, which are below the size at which synthesis inserts a gate. The filter's idle power
(0.271 mW) is eight times that of the first measurement, with the same top in both windows, and
comes from the newer filter netlist.

What was checked and what is open:

- ``signoff run signoff/tru.toml --only lock,design,bench,mutants,coverage`` passes with the bench
  figures unchanged (grant latency 10 cycles, completion 12, 4.00 updates per cycle, 3.96 with
  grants on two lanes) and mutants at 28 of 30 and 16 of 20. Two survivors are in the new logic.
  The inverted hold of one ``pair_zero`` bit is not reached, because a slice stays busy, and its
  gate open, while it holds an allocated context. The inverted reset term of one queue's pointer
  enable (lane 1, slice pipe 7) survives because the bench never queues an entry there. Both
  call for a bench check.
- The four-state reset passes on the RTL with the same ready cycles (134 and 132).
- Clock-gate enables were timed on the placed top at SS with ideal clocks. None of the new gates
  fails. The gates of the merge queue entries fail as before (54 of 198 gates, worst -105.1 ps,
  against 43 of 154 and -68.2 ps before), because their enable takes ``push``, which depends on
  ``rspN_ready`` within the cycle. The clock-gate lead is not in these figures yet.
- The placed top's worst setup path is the management TOTAL read sum in both runs (-236.9 ps
  before, -329.7 ps after, TNS -23,330 ps before and -15,748 ps after).
- No clock tree and no extracted parasitics, as in the first measurement. The 234 clock gates
  add tree load that the routed figures will show.

Final partition netlists
------------------------

The three simulations were run on the final netlists of both partitions (``6_final.v`` and
``6_final.spef`` after their routed ECO stage, as the fourth pass records them) with the scripts of
commit 20c7a6e. The top has no final netlist yet. Its netlist and SPEF from the routed database
before its ECO stage, which flat timing read in the fourth pass, stood in for it, so every run
that includes the top must be repeated on the top's own ``6_final``.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - simulation (s)
   * - scan shift, ``tru_slice``
     - pass, 3,056 flops on 4 chains of 764
     - 32
   * - scan shift, ``tru_filter``
     - pass, 7,507 flops on chains of 1,876 and 1,877
     - 200
   * - scan shift, ``tru`` top logic (partitions as stubs)
     - pass, 7,420 flops on 4 chains of 1,855
     - 122
   * - scan shift, flat
     - pass, 27,151 flops on 24 chains
     - 789
   * - four-state reset, RTL
     - pass, 0 of 99 control ports unknown
     - 1
   * - four-state reset, flat netlist
     - pass, 0 of 99 unknown, ``reqN_ready`` 134 cycles after reset, grant answered in 11 cycles
     - 27
   * - idle power, flat netlist, extracted SPEF
     - pass, 8.9% (3.714 mW over 41.664 mW)
     - 642 in all, 512 of them the Verilator build

::

    scan-sim: flat: chains measure 27151 flops against 27151 in the netlist
    reset-sim: netlist 6_final: 207 cycles sampled, 99 ports, 0 unknown after reset
    idle-power: idle 3.714 mW over workload 41.664 mW = 8.9% (limit 15%)

Three faults in the simulations were found and fixed on the way.

.. list-table::
   :header-rows: 1

   * - simulation
     - before
     - after
   * - four-state reset, RTL
     - vvp printed 7,453 ``vpip_scope_from_handle`` errors, about 36 in each cycle, because the macro
       model's slice clock probe took ``$realtime`` inside a package function, which Icarus does
       not support
     - the macro passes the time to the probe: no error, and the bench's idle run is unchanged
   * - scan shift on the routed top
     - chains 1 to 3 measured 1,854, 1,853 and 1,853 flops against 1,855 traced, because the
       kit's models have no delay and a flop whose clock passed through more buffers and gates
       than its neighbour's captured the neighbour's new value at the same edge
     - every flop and latch output of the Icarus models has one 10 ps step: every chain passes
   * - idle power at ``6_final``
     - looked for a ``6_final_TT.spef``, which the flow does not write, and would have estimated
       the wires from placement
     - reads the extracted ``6_final.spef`` of every level and stops before the build if one
       is missing

A three-flop chain whose middle flop takes its clock through eight buffers is kept as
``tests/cases/scan_skewed_clock.v``. ``make sim-cases`` requires that it passes. With the models
that had no delay it measured 2 flops. The reset's bad merge queue was rebased on the current queue
and still fails with ``rsp0_valid`` unknown after the first edge after reset.

The power figures differ from the placed run above. Workload standard-cell power is 41.664 mW
against 14.049 mW, with 15.230 mW in the clock network and 24.389 mW in the four slices (5.323 mW
placed). Macro power is 176.454 mW against 11.431 mW in the placed run's log. Both VCDs show the
slice 0 macro clock toggling at every edge of the 1,250 ns window (2,501 changes), and the kit's
view gives each clock pin 1.345 pJ per edge, which accounts for the 5.39 mW per macro of this run.
The placed run, with ideal clocks, therefore counted little of the macros' clock-pin power, and
probably little of the flops'. The cause was not traced. The ratio is nearly the same (8.6% placed,
8.9% here).

Not run: any of the three on the top's own final netlist, which does not exist yet, and the idle
power with the top's parasitics after its ECO stage. Extraction gives one parasitic corner, which
the power run reads with the TT views.
