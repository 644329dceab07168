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

The design is not signed off. Both partitions are routed to GDS with their hand-off views and a
routed ECO stage, and each is SIGNOFF OPEN: the slice with 26 checks passed (the rtl check's register
names open), the filter with 25 passed (signal slew 320.3 ps at one pin at SS open). The top is routed
in detail with no marker and streamed to GDS on those views. Its whole sign-off run, made on the
routed database before the top's ECO stage, is SIGNOFF FAIL with 23 checks passed: drc, lvs, routing,
equivalence and the gate-level bench pass, and setup (-8.3 ps), hold (-2.2 ps), clock slew (84.7 ps at
21 sinks), port register skew (79.4 ps) and signal slew (61 pins) miss. The top's ECO stage, which
repairs the slews and routes it again, was still running. Flat timing on the final netlists reads
+5.3 ps setup and -3.4 ps hold. The top's placement misses the -50 ps bar (-150.2 ps with an ideal
clock). Figures come from commits 5ecd89a (partition ECO and sign-off runs) and 0e21315 (top
placement, routing and sign-off run), as `runs/fourth-pass.rst` gives them.

| target | limit | measured | run |
|---|---|---|---|
| grant response latency (cycles) | at most 11 | 11 | bench `latency` |
| completion latency (cycles) | at most 14 | 12 | bench `latency` |
| sustained rate, uniform pages (updates per cycle) | at least 4.0 | 4.00 with 6 shootdowns in flight | bench `workload` |
| sustained rate, grants on two lanes only | at least 4.0 | 4.00 (3.96 before the merge and ready changes of c090dc1) | bench `workload` |
| sustained rate, grants on all four lanes | at least 4.0 | 4.00 | bench `workload` |
| shootdowns in flight in the sustained run | 8 | 6 (open: `CONTEXTS` = 6) | `runs/contexts.rst` |
| setup and hold slack, both modes, SS and FF, `tru_slice` | at least 0 | 15.9 ps and 1.5 ps | `runs/fourth-pass.rst` |
| setup and hold slack, both modes, SS and FF, `tru_filter` | at least 0 | 5.3 ps and 1.0 ps | `runs/fourth-pass.rst` |
| clock pin slew at TT | at most 60 ps | slice 57.7 ps, filter 41.0 ps | `runs/fourth-pass.rst` |
| signal slew at SS, `tru_filter` | at most 320 ps | 320.3 ps at 1 pin (open; 348.9 ps at 19 before the ECO stage) | `runs/fourth-pass.rst` |
| port register skew | within 50 ps of the mean | slice 35.1 ps, filter 32.9 ps (SS) | `runs/second-pass.rst` |
| static IR drop inside a partition | at most 1.0% | slice 0.89%, filter 0.32% | `runs/second-pass.rst` |
| DRC, LVS, equivalence, gate-level bench | pass | pass at both partitions; the slice's rtl check matches all but 212 register names (open) | `runs/second-pass.rst` |
| partition insertion delay at SS | one target (365 ps) | slice 373.7 ps, filter 362.3 ps | `runs/second-pass.rst` |
| SRAM clock lead at FF (R9) | about 40 ps | 21.0 to 37.9 ps | `runs/second-pass.rst` |
| top registers against partition registers (tree stage) | balanced | +6.6 ps at FF, +48.8 ps at SS | `runs/second-pass.rst` |
| top global route | no overflow | 0 overflows (2 min 56 s in a trial, filter column blocked) | `runs/fourth-pass.rst` |
| top placement at SS, ideal clock | at least -50 ps | -150.2 ps (open; request pins into the lane wake registers) | `runs/fourth-pass.rst` |
| top detailed route | no marker | 0 markers (57 min, 4 threads) | `runs/fourth-pass.rst` |
| idle standard-cell power | at most 15% of sustained | 8.8% on this pass's placed netlists, no clock tree | `runs/second-pass.rst` |
| scan shift through every chain | every chain | 24 chains, 26,962 flops, by level and flat (this pass's placed netlists) | `runs/second-pass.rst` |
| four-state reset, control outputs | none unknown | none unknown (RTL and this pass's placed netlist) | `runs/second-pass.rst` |
| flat timing across the levels | 0 | final netlists (top before its ECO stage): +5.3 ps setup, -3.4 ps hold at FF (open) | `runs/fourth-pass.rst` |
| SLVT share | at most 28% per level | slice 0.8%, filter 0.8% (final), top 1.6% (tree stage) | `runs/second-pass.rst` |
| channels between partitions | at most 12 um | 11.88, 11.88, 6.40 and 6.83 um | `runs/second-pass.rst` |
| line and branch coverage | at least 90% per level | 100/100 at every level | `runs/second-pass.rst` |
| mutants | 26 of 30 and 14 of 20 | slice 26/18, filter 28/16, top 30/20 | `runs/fourth-pass.rst`, `runs/mutants.rst` |

Closed: the specification and review table, two Murphi models (no error found), the reference model,
full-size RTL of every level, the bench (twelve runs, all passing at every level), mutants and coverage in CI
at every level, constraints for both modes at every level, the flow through clock tree, routing, fill,
extraction, GDS and hand-off views at both partitions (setup and hold met in sign-off at both), a routed
ECO stage, the top's detailed route with no marker, and the project's own checks: flat timing, SLVT share, channels and starting utilization, scan shift, four-state
reset and the idle-power ratio, each seen to fail on a bad input (`make physical-cases`, `make sim-cases`).

Open, each with its reason in `signoff/pending` or the run records:

- the top's sign-off misses (setup -8.3 ps, hold -2.2 ps, clock slew, port register skew and signal
  slew, before its ECO stage), the ECO stage's result, flat hold (-3.4 ps) and the partitions' minimum
  delay budgets in the flat design, and the project's scan, reset and idle-power checks on the final
  netlists;
- the top's placed slack at SS with an ideal clock (-150.2 ps on the paths from the request pins into
  the lane wake registers, which sit at the root gates so that the gates' enables meet timing);
- the filter's signal slew (320.3 ps at one pin), which only a buffer and a whole reroute of the filter
  would clear, and the slice's rtl check (212 unmatched register names);
- the common partition insertion target of 365 ps, which costs both partitions about 100 ps of pad
  buffers;
- an incremental reroute in the ECO stage: routing only the changed nets stops on DRT-1231 on a
  reloaded database, so the stage routes a block again whole when a clock sink moves;
- eight shootdowns in flight (`CONTEXTS` is 6, the value nearest the planned size);
- RTL freeze, which waits for the top's sign-off run; the outline that the floorplan derives is stated
  in `doc/plan.rst` (309.528 x 216.54 um, 67,025 um²).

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
