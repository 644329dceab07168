First clock trees of the partitions
===================================

The first trees were built at commit 76c9999 and rebuilt, with the repair order fixed, at 88aa2ad
(stage ``4_cts``, ``flow/cts.tcl``). Each partition's tree hangs behind one ``BUFx12f`` at its
clock pin and is built from LVT buffers on M4 and M5. The figures below are the stage's own
report (``clock SS`` and ``clock FF`` lines of ``build/LEVEL/4_cts.log``), with placement
parasitics.

Insertion delay
---------------

The slice tree came out at 247 ps (mean register arrival at SS), the filter tree at 337 ps. The
filter's tree is deeper because it holds 186 clock gates, and the tree builder pads the ungated
branch with a chain of up to 13 delay buffers to match the gated ones, which sit behind the gate
and a subtree of their own. The common insertion delay was therefore set from the filter, not from
the slice, at 365 ps, and each partition's root is padded with ``BUFx4`` buffers ahead of its
input buffer until the mean reaches it (``cts_insertion_target`` in ``flow/cts_settings.tcl``).

.. list-table::
   :header-rows: 1

   * - Level
     - Tree as built, SS (ps)
     - Root pads
     - Mean SS (ps)
     - Spread SS (ps)
     - Mean FF (ps)
     - Spread FF (ps)
     - Hold buffers
   * - ``tru_slice``
     - 246.7
     - 5
     - 373.2
     - 28.1
     - 225.0
     - 16.7
     - 834
   * - ``tru_filter``
     - 337.4
     - 1
     - 358.7
     - 55.8
     - 209.0
     - 41.7
     - 5,036

The slice overshoots the target by 8 ps because one pad adds about 24 ps at SS. The two
partitions end 14.5 ps apart at SS, which the top's own balance then sees as a skew between
partition clock pins.

SRAM clock (R9)
---------------

The slice's 16 SRAM clock pins are taken off the tree before it is built and hung on a trunk off
the root, one ``BUFx12f`` tap beside each macro. A first attempt with one ``BUFx4`` per bay of two
macros gave 161 ps of slew and pins 18 to 22 ps behind the registers at FF, since two macros load
a tap with about 100 fF. With a tap per macro, one trunk buffer already gives the wanted lead:

.. code-block:: text

    clock: SRAM trunk of 1 buffers, latest SRAM clock pin 117.5 ps at FF, lead 40.2 ps
    clock FF: 3056 registers, mean 225.0 ps, earliest 219.0, latest 235.7, spread 16.7,
      SRAM clock pins 174.9 to 192.0 (lead on the mean 33.0 to 50.1)

Repair
------

Two faults of the first runs were found in the reports and fixed:

- Timing repair resized the input buffer and the first tree buffer to SLVT and moved the filter's
  spread from 66 to 106 ps. The tree's buffers are now ``dont_touch`` during repair. The clock
  gates stay free, because repair must buffer ``scan_en`` into their test pins.
- With ``scan_en`` free during setup repair, its 775 ps input delay put every test pin on a
  violating path (``WNS -278 ps`` on ``_28315_/SE``), and repair gave up on the real paths. Setup
  is now repaired with ``scan_en`` at 0, and hold with it free, so that the scan paths get hold
  repair too.

After these fixes the stage ends at ``WNS 3.0 ps`` in the slice and ``WNS 2.3 ps`` in the filter.

Open
----

- The filter needs 5,036 hold buffers for 7,507 registers. Most sit on scan links between
  registers of different clock-gate branches, whose arrivals spread by 42 ps at FF. A chain order
  that follows the tree's branches would remove most of them. It has not been tried.
- The clock pin slew at TT, skew at port registers and the partitions' arrivals at the top are
  judged by the whole sign-off run and by the top's tree, not here.
