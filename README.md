# Translation retirement unit (TRU)

The TRU counts the references that remote hosts hold to the 16,384 pages of 2 MiB in a memory-pooling
fabric adapter's 32 GiB, refuses new references into a range that is being reclaimed, and reports when
such a range holds no reference any more. It takes four 128-bit request lanes from one x16 fabric port
and answers on four 64-bit response lanes, with a management and completion interface on the south edge.
It is built in ASAP7 at 1.0 GHz as one filter partition (`tru_filter`, instance `u_filter`), four count
slices (`tru_slice`, `u_slice0` to `u_slice3`, eight `fakeregfile_128x64` SRAMs each) and the top logic
(`tru`).

![routed count slice: eight SRAMs in four bays along the north edge, pipeline logic along the band edge](runs/images/tru_slice_final.png)

The specification is in `doc/plan.rst` (structure, floorplan, budgets, clocking) and `doc/interface.rst`
(ports, messages, registers and every outcome). `doc/design_review.rst` keeps the faults found in the plan
and the test that covers each one.

## Status

The design is not signed off. Every level was rebuilt from an empty build folder in this pass.
`tru_filter` is signed off: its whole sign-off run reads SIGNOFF PASS with 26 checks passed. `tru_slice`
is SIGNOFF OPEN with 26 passed (the rtl check's register names open). The top is routed with no marker,
put through its threshold-swap ECO stage and streamed to GDS on the partitions' views; its whole
sign-off run, made again once the pending list had its figures, is SIGNOFF OPEN with 25 checks passed:
setup (+17.1 ps) and hold (+1.8 ps), drc, lvs, equivalence, the rtl check, the gate-level bench and
mutants (30 of 30) pass, and the static IR drop (8.55% against 2%), clock slew (89.3 ps at one sink), port
register skew (53.3 ps at three early registers), signal slew (5 pins, 344.5 ps) and the slice's open run
are open, each on the pending list. Flat timing on the final netlists reads +10.1 ps
setup at SS and -2.8 ps hold at FF in func (-9.2 ps in shift), all of it on the request pins' paths into
the filter, whose minimum input delay budget (20 ps) lies above the earliest arrival (-10.7 ps). The top's
placement misses the -50 ps bar (-185.2 ps with an ideal clock). Figures come from the rebuild at commits
033738b (the partitions' flow and the slice's sign-off run) and 40ead89 (the top's flow and the filter's and
the top's sign-off runs; the top's second run on a8be4bf), as `runs/fifth-pass.rst` gives them.

| target | limit | measured | run |
|---|---|---|---|
| grant response latency (cycles) | at most 11 | 11 | bench `latency` |
| completion latency (cycles) | at most 14 | 12 | bench `latency` |
| sustained rate, uniform pages (updates per cycle) | at least 4.0 | 4.00 with 6 shootdowns in flight | bench `workload` |
| sustained rate, grants on two lanes only | at least 4.0 | 4.00 (3.96 before the merge and ready changes of c090dc1) | bench `workload` |
| sustained rate, grants on all four lanes | at least 4.0 | 4.00 | bench `workload` |
| shootdowns in flight in the sustained run | 8 | 6 (open: `CONTEXTS` = 6) | `runs/contexts.rst` |
| setup and hold slack, both modes, SS and FF, `tru_slice` | at least 0 | 15.9 ps and 1.5 ps | `runs/fifth-pass.rst` |
| setup and hold slack, both modes, SS and FF, `tru_filter` | at least 0 | 10.1 ps and 2.8 ps | `runs/fifth-pass.rst` |
| setup and hold slack, both modes, SS and FF, `tru` (partitions by their views) | at least 0 | 17.1 ps and 1.8 ps | `runs/fifth-pass.rst` |
| clock pin slew at TT | at most 60 ps | slice 57.7 ps, filter 40.8 ps, top 89.3 ps at 1 of 7,420 sinks (open) | `runs/fifth-pass.rst` |
| signal slew at SS | at most 320 ps | slice 280.3 ps, filter 286.8 ps, top 344.5 ps at 5 pins (open) | `runs/fifth-pass.rst` |
| port register skew | within 50 ps of the mean | slice 20.9 ps, filter 31.8 ps, top 53.3 ps at 3 of 276 (open; SS) | `runs/fifth-pass.rst` |
| static IR drop inside a partition | at most 1.0% | slice 0.89%, filter 0.32% | `runs/second-pass.rst` |
| static IR drop, whole die | at most 2% | 8.55% on VDD at `u_slice3` (open) | `runs/fifth-pass.rst` |
| DRC, LVS, equivalence, gate-level bench | pass | pass at every level; the slice's rtl check matches all but 212 register names (open) | `runs/fifth-pass.rst` |
| partition insertion delay at SS | one target (365 ps) | slice 373.7 ps, filter 362.3 ps | `runs/second-pass.rst` |
| SRAM clock lead at FF (R9) | about 40 ps | 21.0 to 37.9 ps | `runs/second-pass.rst` |
| top registers against partition registers (tree stage) | balanced | +6.6 ps at FF, +48.8 ps at SS | `runs/second-pass.rst` |
| top global route | no overflow | 0 overflows | `runs/fifth-pass.rst` |
| top placement at SS, ideal clock | at least -50 ps | -185.2 ps (open; request pins into the lane wake registers) | `runs/fifth-pass.rst` |
| top detailed route | no marker | 0 markers (51 min, 8 threads) | `runs/fifth-pass.rst` |
| idle standard-cell power | at most 15% of sustained | 8.9% (3.694 over 41.705 mW) on the final netlists | `runs/fifth-pass.rst` |
| scan shift through every chain | every chain | 24 chains, 27,151 flops, by level and flat (final netlists) | `runs/fifth-pass.rst` |
| four-state reset, control outputs | none unknown | none of 99 unknown (RTL and the final netlists) | `runs/fifth-pass.rst` |
| flat timing across the levels | 0 | final netlists: +10.1 ps setup, -2.8 ps hold at FF in func, -9.2 ps in shift (open) | `runs/fifth-pass.rst` |
| SLVT share | at most 28% per level | slice 0.5%, filter 0.8%, top 1.1% (final) | `runs/fifth-pass.rst` |
| channels between partitions | at most 12 um | 11.32, 11.63, 11.88 and 11.88 um | `runs/fifth-pass.rst` |
| line and branch coverage | at least 90% per level | 100/100 at every level | `runs/second-pass.rst` |
| mutants | 26 of 30 and 14 of 20 | slice 26/18, filter 28/16, top 30/20 | `runs/fifth-pass.rst`, `runs/mutants.rst` |

Closed: the specification and review table, two Murphi models (no error found), the reference model,
full-size RTL of every level, the bench (twelve runs, all passing at every level), mutants and coverage in CI
at every level, constraints for both modes at every level, the flow from synthesis to GDS and hand-off views
at every level from an empty build folder, `tru_filter`'s sign-off (SIGNOFF PASS), setup and hold in the
top's sign-off, the top's detailed route with no marker, and the project's own checks: flat timing, SLVT
share, channels and starting utilization, scan shift, four-state reset and the idle-power ratio, each seen
to fail on a bad input (`make physical-cases`, `make sim-cases`).

Open, each with its reason in `signoff/pending` or the run records:

- the top's static IR drop (8.55% against 2%), since its power check now counts each slice with the
  73.5 mW of the slice's own run, and the top's grid over the slices needs more straps and vias;
- the top's clock slew (89.3 ps at one sink) and port register skew (53.3 ps at three registers beside the
  root gates, which arrive early), and its signal slew (5 pins, 344.5 ps), which its ECO stage, routing
  nothing again, cannot move;
- flat hold (-2.8 ps at FF in func, -9.2 ps in shift) on the request pins into the filter, and the
  partitions' minimum delay budgets, which need the top's real boundary arrivals (a rebuild of both
  partitions);
- the top's placed slack at SS with an ideal clock (-185.2 ps on the paths from the request pins into
  the lane wake registers, which sit at the root gates so that the gates' enables meet timing);
- the slice's rtl check (212 unmatched register names);
- the common partition insertion target of 365 ps, which costs both partitions about 100 ps of pad
  buffers;
- a routed ECO that routes only the changed nets; three whole reroutes of the top ended worse than they
  began, so the top's ECO stage swaps thresholds alone;
- eight shootdowns in flight (`CONTEXTS` is 6, the value nearest the planned size; 100,305 placed cells
  at all levels);
- RTL freeze, which waits for the top's open sign-off items; the outline that the floorplan derives is
  stated in `doc/plan.rst` (309.528 x 216.54 um, 67,025 um², the top's die in this pass's run).

## Using the repository

You need the installed EDA tools of this machine (Yosys with `read_slang`, OpenROAD, Verilator, KLayout),
the ASAP7 platform under `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.
The Murphi models also need the Debian package `rumur`.

| command | what it does |
|---|---|
| `make test` | the CI checks (`.ci/run` calls it): `signoff run --only lock,design,bench,mutants,coverage` at every level, the bench's bad inputs (`make bench-cases`), the slice and filter flows through placement, the floorplan check and `signoff run --early` at every level |
| `make place` | synthesis, floorplan, power grid and placement of every level under `build/` |
| `make route-LEVEL` | one level through clock tree, routing, fill, extraction and GDS |
| `make` (`make views`) | every level to GDS, with each partition's LEF and Liberty at SS, TT and FF, and each level's netlist, SPEF and SDC (`build/LEVEL/6_final.*`) |
| `make signoff` | all of the above, then `signoff run` at every level and the project's own checks (`make signoff-extra`) |
| `make model` | both Murphi models (outside CI) |
| `python3 model/tru_ref.py` | the reference model's self-test, and regenerates `tests/cases/tru_directed.hex` |
| `signoff run signoff/tru.toml --only bench` | the bench at the top level |
| `make bench-cases` | the bench's idle and collisions runs on the RTL, then on each bad input in `tests/cases` that their slice clock and round-robin checks must catch |

`build/` holds every result and is not committed. A stage reruns when the content of its inputs changes.
Each level's stages run on the thread count of its recorded runs (`tru_slice` 8, `tru_filter` 10, `tru` 14,
in `flow/flow.mk`), since the placer and the routers repeat a run exactly only at one count; `THREADS` on
make's command line sets every level.
