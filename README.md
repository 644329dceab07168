# Translation retirement unit (TRU)

The TRU counts the references that remote hosts hold to the 16,384 pages of 2 MiB in a memory-pooling
fabric adapter's 32 GiB, refuses new references into a range that is being reclaimed, and reports when
such a range holds no reference any more. It takes four 128-bit request lanes from one x16 fabric port
and answers on four 64-bit response lanes, with a management and completion interface on the south edge.
It is built in ASAP7 at 1.0 GHz as one filter partition (`tru_filter`, instance `u_filter`), four count
slices (`tru_slice`, `u_slice0` to `u_slice3`, eight `fakeregfile_128x64` SRAMs each) and the top logic
(`tru`).

![top level after placement: four slices, the filter in the west of the middle band, top logic in its centre](runs/images/tru_place.png)

The specification is in `doc/plan.rst` (structure, floorplan, budgets, clocking) and `doc/interface.rst`
(ports, messages, registers and every outcome). `doc/design_review.rst` keeps the faults found in the plan
and the test that covers each one.

## Status

The design is not signed off. It is at the trial-netlist stage: full-size RTL at all three levels, a
self-checking bench that passes, and every level placed (global placement and legalization) at 1.0 GHz.
Clock trees, routing, GDS and the whole `signoff run` are not done yet. Figures below come from commits
6bfa7a2 (slice and filter placement), 8125fe2 (top placement) and the bench at the commit that
carries this README, as the run records in `runs/` give them.

| target | limit | measured | run |
|---|---|---|---|
| grant response latency (cycles) | at most 11 | 10 | bench `latency` |
| completion latency (cycles) | at most 14 | 12 | bench `latency` |
| sustained rate, uniform pages (updates per cycle) | at least 4.0 | 4.00 with 6 shootdowns in flight | bench `workload` |
| sustained rate, grants on two lanes only | at least 4.0 | 3.96 (open) | bench `workload` |
| sustained rate, grants on all four lanes | at least 4.0 | 4.00 | bench `workload` |
| shootdowns in flight in the sustained run | 8 | 6 (open: `CONTEXTS` = 6) | `runs/contexts.rst` |
| placed worst setup slack at SS, `tru_slice` | at least -50 ps (trial) | -5.6 ps (met) | `runs/trial-placement.rst` |
| placed worst setup slack at SS, `tru_filter` | at least -50 ps (trial) | -157.1 ps (open) | `runs/trial-placement.rst` |
| placed worst setup slack at SS, `tru` | at least -50 ps (trial) | -168.9 ps (open) | `runs/trial-placement.rst` |
| placed cells, all levels, taps left out | about 110,000 | about 109,400 (6 contexts) | `runs/trial-placement.rst` |
| setup and hold at SS and FF, routed | 0 | not run | |
| static IR drop | 2% top, 1% per partition | not run | |
| idle standard-cell power | at most 15% of sustained | not run | |
| SLVT share | at most 28% per level | 0% (synthesis maps LVT and RVT only) | `flow/platform.tcl` |

Closed: the specification and review table, two Murphi models (no error found), the reference model,
full-size RTL of every level, the bench (twelve runs, all passing at every level), mutants in CI
(passing at every level), coverage in CI (passing at every level, `runs/coverage.rst`),
constraints for both modes at every level, the flow through placement at every level, and
`signoff run --early` passing at every level.

Open, each with its reason in `signoff/pending` or the run records:

- the sustained rate with grants on two lanes only (3.96 per cycle);
- eight shootdowns in flight: `CONTEXTS` is 6, the value nearest the planned size;
- placed timing of `tru_filter` and `tru`, where partition ports that are not registered
  (`sts_run`, `cfg_data`, `reqN_ready`) and long top paths miss by up to 169 ps;
- gate-level simulation, clock trees, routing, GDS, hand-off views, flat timing, IR drop,
  power and the whole `signoff run` at every level, which have not been run.

## Using the repository

You need the installed EDA tools of this machine (Yosys with `read_slang`, OpenROAD, Verilator, KLayout),
the ASAP7 platform under `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.
The Murphi models also need the Debian package `rumur`.

| command | what it does |
|---|---|
| `make test` | the CI checks (`.ci/run` calls it): `signoff run --only lock,design,bench,mutants,coverage` at every level, the slice flow through placement, the floorplan check and `signoff run --early` at every level |
| `make place` | synthesis, floorplan, power grid and placement of every level under `build/` |
| `make model` | both Murphi models (outside CI) |
| `python3 model/tru_ref.py` | the reference model's self-test, and regenerates `tests/cases/tru_directed.hex` |
| `signoff run signoff/tru.toml --only bench` | the bench at the top level |

`build/` holds every result and is not committed. A stage reruns when the content of its inputs changes.
