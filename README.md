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

The design is not signed off. The slice is routed to GDS with its hand-off views, and its whole
`signoff run` gives SIGNOFF OPEN (24 checks passed; rtl, slack and clocks open in `signoff/pending`,
figures in `runs/signoff.csv`). The filter was in detailed
routing when these figures were taken, and the top has not been floorplanned against the partitions' final
views yet, so neither has a whole sign-off run. The RTL is not frozen, because the top's placed timing with its last
RTL changes has not been measured yet. Figures come from commits 5be1074 (slice, filter clock tree, bench), d1e4cf3 (idle power),
f3524a2 (top mutants, 28 of 30 and 16 of 20) and the records named in the table.

| target | limit | measured | run |
|---|---|---|---|
| grant response latency (cycles) | at most 11 | 10 | bench `latency` |
| completion latency (cycles) | at most 14 | 12 | bench `latency` |
| sustained rate, uniform pages (updates per cycle) | at least 4.0 | 4.00 with 6 shootdowns in flight | bench `workload` |
| sustained rate, grants on two lanes only | at least 4.0 | 3.96 (open) | bench `workload` |
| sustained rate, grants on all four lanes | at least 4.0 | 4.00 | bench `workload` |
| shootdowns in flight in the sustained run | 8 | 6 (open: `CONTEXTS` = 6) | `runs/contexts.rst` |
| routed setup slack at SS, `tru_slice` | at least 0 | -41.9 ps, one endpoint (open) | `runs/first-signoff.rst` |
| routed hold slack at FF, `tru_slice` | at least 0 | -16.3 ps, 18 scan inputs (open) | `runs/first-signoff.rst` |
| clock pin slew at TT, `tru_slice` | at most 60 ps | 124 ps at 6 pins (open) | `runs/first-signoff.rst` |
| static IR drop, `tru_slice` | at most 1.0% | 0.97% | `runs/first-signoff.rst` |
| DRC, LVS, equivalence, gate-level bench, `tru_slice` | pass | pass | `runs/first-signoff.rst` |
| setup slack after the tree, `tru_filter` | at least 0 | 2.3 ps (placement parasitics) | `runs/clock-trees.rst` |
| partition insertion delay at SS | one target (365 ps) | slice 373.2 ps, filter 358.7 ps | `runs/clock-trees.rst` |
| SRAM clock lead at FF (R9) | about 40 ps | 33 to 50 ps | `runs/clock-trees.rst` |
| idle standard-cell power | at most 15% of sustained | 8.6% on placed netlists, no clock tree (20.8% before gating the top's capture registers) | `runs/netlist-sims.rst` |
| scan shift through every chain | every chain | 24 chains, 26,840 flops, flat and by level (placed netlists) | `runs/netlist-sims.rst` |
| four-state reset, control outputs | none unknown | none unknown (RTL and placed netlist) | `runs/netlist-sims.rst` |
| flat timing across the levels | 0 | placed estimate only: -118.4 ps setup, -10.5 ps hold | `runs/flat-timing.rst` |
| SLVT share | at most 28% per level | 0% at placement | `runs/flat-timing.rst` |
| channels between partitions | at most 12 um | 11.88, 8.14 and 8.33 um | `runs/flat-timing.rst` |
| line and branch coverage | at least 90% per level | 100/100 slice, 100/100 filter, 99.5/99.5 top | `runs/coverage.rst` |
| mutants | 26 of 30 and 14 of 20 | slice 26/15, filter 26/16, top 28/16 | `runs/mutants.rst`, `runs/netlist-sims.rst` |

Closed: the specification and review table, two Murphi models (no error found), the reference model,
full-size RTL of every level, the bench (twelve runs, all passing at every level), mutants and coverage in CI
at every level, constraints for both modes at every level, the flow through clock tree, routing, fill,
extraction, GDS and hand-off views (proved on the slice), and the project's own checks: flat timing, SLVT
share, channels and starting utilization, scan shift, four-state reset and the idle-power ratio, each seen to
fail on a bad input (`make physical-cases`, `make sim-cases`).

Open, each with its reason in `signoff/pending` or the run records:

- the slice's routed misses: one setup path, hold on the scan inputs, clock slew on one leaf net, and the rtl
  check, which cannot match renamed flops;
- the filter's routing, views and sign-off run, and the top's floorplan against the final views, its tree,
  routing, GDS and sign-off run, and flat timing on the final netlists;
- the idle-power ratio on the final netlists, with clock trees and extracted parasitics: on placed netlists
  it fell from 20.8% to 8.6% once the top's capture registers were clock-gated;
- the top's placed timing with its last RTL changes: the merge-queue entries now load on every arrival, so
  that their clock gates no longer take `rspN_ready` within the cycle (54 of 198 gates missed by up to 105 ps
  before), and the TOTAL read adds with carry-save adders; neither is measured at placement in the flow yet;
- the scripted ECO on a routed database, whose first attempt left the slice with 556,352 router markers;
- the sustained rate with grants on two lanes only (3.96 per cycle), and eight shootdowns in flight
  (`CONTEXTS` is 6, the value nearest the planned size);
- RTL freeze; the outline that the floorplan derives is stated in `doc/plan.rst` (311.688 x 208.440 um).

## Using the repository

You need the installed EDA tools of this machine (Yosys with `read_slang`, OpenROAD, Verilator, KLayout),
the ASAP7 platform under `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.
The Murphi models also need the Debian package `rumur`.

| command | what it does |
|---|---|
| `make test` | the CI checks (`.ci/run` calls it): `signoff run --only lock,design,bench,mutants,coverage` at every level, the slice flow through placement, the floorplan check and `signoff run --early` at every level |
| `make place` | synthesis, floorplan, power grid and placement of every level under `build/` |
| `make route-LEVEL` | one level through clock tree, routing, fill, extraction and GDS |
| `make` (`make views`) | every level to GDS, with each partition's LEF and Liberty at SS, TT and FF, and each level's netlist, SPEF and SDC (`build/LEVEL/6_final.*`) |
| `make signoff` | all of the above, then `signoff run` at every level and the project's own checks (`make signoff-extra`) |
| `make model` | both Murphi models (outside CI) |
| `python3 model/tru_ref.py` | the reference model's self-test, and regenerates `tests/cases/tru_directed.hex` |
| `signoff run signoff/tru.toml --only bench` | the bench at the top level |

`build/` holds every result and is not committed. A stage reruns when the content of its inputs changes.
