# Upolu-BRX

Upolu-BRX is the burst receiver of one upstream port of a 50G-PON OLT, built
as one flat hard macro on ASAP7. Each cycle of its 1.0625 GHz clock it takes
24 eight-bit ADC samples, measures DC and gain for each burst from its
preamble, trains a baseline-wander canceller and a four-tap NLMS equalizer by
replaying the preamble from a 256-slot burst buffer in six
`fakeregfile_128x64` SRAMs, and sends 4-bit soft values to the LDPC decoder.
A four-phase register port on its own 250 MHz clock sets the training and
reads status and counters.

<img src="runs/upolu_brx_release_1_1.png" alt="Release 1.1 layout, route run 9" width="600">

The picture is the GDS of the release 1.1 database of route run 9: the six
SRAMs in mirrored pairs on the south edge, samples and soft values on the
north edge, the register port and scan on the south edge. Release 1.1 is
release 1.0's recovered database with 50 cells added beside the counters.
`runs/upolu_brx_congestion.png` maps the global route's usage of route
run 5.

## Status

**Release 1.1: SIGNOFF PASS** (29 checks) on route run 9's database, and
`signoff run --release` passes on it (30 checks). Route run 9 (`runs/route-9.rst`)
is `make signoff SIGNOFF_ARGS=--record` from a fresh clone with `build/`
linked to an empty folder: every database built at commit 882c231, and
the three sign-off runs, the scan flushes and the target reports
repeated at commit 3652fed (the views were up to date from the first
run), whose only change to what the sign-off
reads is the release 1.1 configuration's list of released nets; all
passed there. Among the 29 checks are `frozen` (no start cell moved, 50
cells added, 6 resized by Vt, 147 nets rerouted, each named), `equiv` and
`rtl` against the patched RTL, `routing`, `drc`, `lvs`, `gatesim`,
`mutants` and `goals`. The scan flush and the target report pass on it.

Release 1.1 makes OVERFLOWS and ERRORS saturate at 0xFFFF instead of
wrapping (interface, Registers). It is a functional ECO on release 1.0's
recovered database: 50 hand-mapped cells in the fill beside the counters,
and only the changed nets routed, around the wires of all others
(release 1.1 counter ECO document). Its RTL, model and bench are release
1.0's with the patches in `eco/`, which `make release-1-1` applies to a
copy, and `signoff/upolu_brx_1_1.toml` signs it off against the patched
RTL with a `frozen` table whose start is the recovered database.

**Release 1.0** (commit 3f85804, route run 5) stays signed off: SIGNOFF
PASS on the closed (28 checks) and recovered (29) databases, and again
under `--release` (29 and 30). Route run 9 rebuilt both with route run
5's setup, hold, wire length, power and RVT share and passed them again (28 and 29
checks, and 29 and 30 under `--release`). Route runs 6 and 8
rebuilt them with the clock tree stage's other outcome (one cell more
mirrored) and passed too (`runs/repeat-1.rst`, `runs/route-8.rst`).

| Target | Required | Release 1.1, route run 9 | Source |
|---|---|---|---|
| Compute clock | 941 ps at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | worst setup slack +10.7 ps | sign-off, commit 3652fed |
| Hold | 8 ps uncertainty, at FF | +5.4 ps, both modes | sign-off |
| Scan shift | 100 MHz | +677 ps setup; shift flush of all nine chains passes | sign-off and `make scan-flush` |
| Counter change | OVERFLOWS and ERRORS saturate; BURSTS and BLOCKS wrap | the patched bench passes, counters run included | sign-off `bench`, `gatesim` |
| ECO | only the change's cells and nets | no start cell moved, 50 cells added, 6 resized by Vt, 147 nets rerouted (117 for the logic, 30 released) | sign-off `frozen` and `goals` |
| Equivalence | the netlist equal to the patched RTL and its synthesis | `rtl` 7 of 7, `equiv` 6 of 6 | sign-off |
| Outline | die 188.514 x 96.660 um | unchanged (18,221.8 um2) | sign-off `goals` |
| Density per third | at most 60% | 58.3%, 57.9%, 57.5% | `make eco-1-1-targets` |
| Static IR drop | at most 2.5% | 1.71% (VDD) | sign-off |
| Vt mix | SLVT at most 25%, RVT at least 30% | RVT 81.27%, SLVT 0.26% of 59,442 cells | `make eco-1-1-targets` |
| Power | reported | 78.45 mW on the workload, 0.80 mW of it leakage | sign-off |
| Slew, capacitance, fanout | Liberty's limits | no pin over a limit | sign-off |
| DRC, LVS | no class of error beyond a stock block's | `drc`, `lvs` and `routing` pass, no router marker | sign-off |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% and 100%; 90% and 95% | sign-off |

Release 1.0's figures in route run 9, equal to route run 5's: setup
+25.6 ps closed and +10.5 ps recovered, hold +3.3 and +4.3 ps, 280,033 um
of wire, workload power 79.44 and 78.45 mW, RVT 81.26% after recovery.
Route runs 6 and 8, with the other clock tree outcome, gave +25.2 and
+10.0 ps, hold +2.3 and +4.4 ps and 279,980 um. The figures above come
from route run 9's sign-off of the release 1.1 database at commit 3652fed
(its recorded figures are in `runs/signoff.csv`); release 1.1 on route run
8's database gave setup +10.5 ps and hold +5.3 ps, and on route run 7's
+10.6 and +4.6 ps. `runs/runs.rst` lists every run.

### Closed and open

Closed for release 1.1: the review of the change (findings C1 to C11 in the
review table); the RTL, model and bench patches, with the counters run;
the counter ECO, with no start cell moved and every net but the named
ones on its wires, built by `make signoff` from a fresh clone and signed
off (route run 9); the cause of route run 5's
partial-route divergence (`runs/partial-route-1.rst`); the hand-off
models, early and late at each corner, none optimistic against the block
(`runs/views-3.rst`); the reasons why the five surviving mutants cannot
be killed (specification, Test); which step of the flow does not repeat
and what moves between rebuilds (`runs/repeat-1.rst`).

Closed for release 1.0: the specification, interface and review table; the
Murphi models; the reference model; the RTL, with the two register pairs
that synthesis merged removed (`runs/rtl-1.rst`); the bench, coverage and
mutants; the constraints by mode; the flow to GDS with clock tree,
routing, fill and a closing ECO stage on the extracted wires; the frozen
outline; the density of each third (`runs/density-1.rst`); the leakage
recovery ECO, 81.3% RVT with no new violation; the Vt report; the hand-off
views; the scan flush of every database; the four-state reset check.

Open, and weaknesses found:

- The release 1.1 configuration names the nets that the ECO released in
  route run 9. The clock tree stage has two outcomes between rebuilds
  (below), and the ECO releases other nets on each: route run 8's 30 and
  route run 9's 30 share nine. A rebuild with route run 8's outcome fails
  `frozen` until the except list is brought to its nets, which `make
  eco-1-1-released` prints; that was done once, in route run 9
  (`runs/route-9.rst`).
- The ECO's route is no faster than routing the whole die: 2,932 s for its
  six rounds in route run 9, where the flow's own detailed route took
  2,777 s on the same machine (1,769 s for the whole stage in route run 8).
  Each round starts a session that reads 60,400 held nets as special
  wires. What it gains is that every other net keeps its signed-off wires.
- OpenROAD's router keeps no corner spacing to the special wires that the
  ECO's scratch route holds the other nets as, so the stage finds those
  markers with its own check and routes again, in rounds; the cause inside
  the router was not found. Route run 8's stage at the commit before the
  keep-out fix failed after 16 rounds on one pair of nets.
- Among the released nets is one leaf net of the register tree
  (`clknet_leaf_65_clk_regs`), routed again with its buffer and sinks in
  place.
- The closing ECO's route branch still routes the whole die again, about
  50 to 87 minutes. Its partial route diverged because the stage's session
  had extracted the database (`runs/partial-route-1.rst`); a partial route
  from a session that never extracted was not tried in that stage.
- The clock tree stage does not always repeat: `optimize_mirroring` broke
  a tie differently in route runs 5 and 9 than in route runs 6 and 8, and
  the later stages spread that over the die. Setup moves by about half a
  picosecond and hold by about one between rebuilds (`runs/repeat-1.rst`).
- The leakage recovery ends after its first batch of 50 cells and leaves
  about 10,500 cells in LVT (18.4%).
- The clock tree spreads 85 ps at SS on the ungated branch, mostly at the
  SRAM clock pins (`runs/cts-balance.rst`).
- Hold at FF is the tightest figure, +2.3 ps closed in route runs 6 and
  8 (+3.3 ps in route runs 5 and 9), on an ADC input.
- The Murphi models check two rules in a variant form (protocol models
  document).
- Mutant 22's equivalence proof finishes near the model checker's time
  limit, so a run counts it as equivalent, set aside or surviving; the
  mutant figures move with it.

## Using it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model self-tests (`tests/test_model.py`), the four-state
reset check in Icarus (`make xcheck`, no control output unknown after
reset), `signoff run
signoff/upolu_brx.toml --only lock,design,bench,coverage,mutants`, the
release 1.1 copy's model self-tests and `signoff run
signoff/upolu_brx_1_1.toml --only lock,design,bench`, the flow through
global placement with its constraint and floorplan checks (`make
ci-flow`), and `signoff run --early` on the placed database. It takes about
20 minutes on 8 threads (1,240 s in a clean clone with an empty home at
commit 68d7f6a, 1,154 s at commit 122a764; 632 s in CI at commit 882c231).

Other targets:

| Target | What it builds |
|---|---|
| `make synth` | Yosys netlist at SS, `build/upolu_brx/1_synth.v` |
| `make floorplan` | die, SRAMs, pins, grid and scan flops, `2_floorplan.odb` |
| `make global` | global placement and stitched chains, `3_2_scan.odb` |
| `make place` | repaired and legalized placement, `3_place.odb` |
| `make cts` | clock trees and hold repair, `4_cts.odb` |
| `make grt` | global route with repair on routed estimates, `5_1_grt.odb` |
| `make route` | fill and detailed route, `5_2_route.odb` |
| `make route-eco` | the closing ECO on the extracted wires, `5_3_eco.odb`: hold mended by Vt swaps first, the die routed again only if a net changes, passed through when nothing misses |
| `make final` | the final database, SPEF and netlist, `6_final.odb` |
| `make gds` | the GDS, streamed with KLayout, `6_final.gds` |
| `make eco` | the leakage recovery into `build/upolu_brx_leakage`: database, netlist, SPEF and GDS |
| `make vt-report` | Vt mix and leakage at TT, 25 C of the closed and the recovered database |
| `make eco-targets` | the target report of the recovered database, with the RVT floor |
| `make slack-histogram ODB=...` | the cells of a routed database by their setup slack at SS |
| `make views` | the hand-off views of the recovered database in `build/views`, each read back |
| `make views-compare` | the Liberty models' port timing against the block's own |
| `make release-1-1` | release 1.0's sources copied to `build/release_1_1` with the release 1.1 patches applied |
| `make synth-1-1` | the patched RTL synthesized with the same script, `build/upolu_brx_1_1/1_synth.v` |
| `make eco-1-1` | the counter ECO on the recovered database into `build/upolu_brx_1_1`: database, netlist, SPEF and GDS |
| `make eco-1-1-released` | the nets that the counter ECO released and routed again, as the except list of `signoff/upolu_brx_1_1.toml` wants them |
| `make eco-1-1-targets` | the target report of the release 1.1 database, with the RVT floor |
| `make picture-1-1` | the release 1.1 layout picture in `runs/` |
| `make signoff` | all of the above, the three sign-off runs (closed, recovered, release 1.1), the scan flush of each, the four-state check and the target reports |
| `make scan-flush` | the shift simulation through every chain of `ODB` |
| `make targets` | utilization, Vt mix, clock insertion and skew, density per third of `ODB` |
| `make route-picture` | the routed and recovered layout and the congestion pictures in `runs/` |
| `make picture` | the layout picture in `runs/` |
| `make model` | the Murphi models (needs the Debian package `rumur`) |
| `make xcheck` | the four-state reset check in Icarus |

In route run 6, the stages to the routed database took 102 minutes from a
clean clone on 8 threads, the closing ECO, final and GDS stages 11 minutes
more, the leakage recovery 24 and the counter ECO 32, with other runs
beside them (`runs/route-6.rst`). In route run 9, on a machine that ran
global route three times slower, `make signoff` took 215 minutes from a
clean clone (`runs/route-9.rst`). Each sign-off run's last line is its
verdict. Pass `SIGNOFF_ARGS=--record` or `--release` to the three runs.
The developers' notes (`DEVELOPERS.md`) tell how to link `build/` and
restart a stage.

Every stage is redone when the content of its inputs changes, not its
date.

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Python 3 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` needs
rumur. `make xcheck` and `make scan-flush` need Icarus Verilog. `make gds`
and the pictures need KLayout's Python module (`$PYTHON_EXE`).

## Documents

- `doc/specification.rst`: arithmetic, pipeline, scheduling, clocking and test.
- `doc/interface.rst`: ports, registers, orderings and resets.
- `doc/floorplan.rst`: floorplan and power plan.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `doc/leakage_recovery.rst`: the leakage recovery ECO, its margins and decisions.
- `doc/release_1_1_eco.rst`: the release 1.1 counter ECO, its cells, nets, route and timing.
- `doc/design_review.rst`: the review table.
- `doc/models.rst`: the protocol models and their findings.
- `runs/`: the run table and records.
