# Upolu-BRX

Upolu-BRX is the burst receiver of one upstream port of a 50G-PON OLT, built
as one flat hard macro on ASAP7. Each cycle of its 1.0625 GHz clock it takes
24 eight-bit ADC samples, measures DC and gain for each burst from its
preamble, trains a baseline-wander canceller and a four-tap NLMS equalizer by
replaying the preamble from a 256-slot burst buffer in six
`fakeregfile_128x64` SRAMs, and sends 4-bit soft values to the LDPC decoder.
A four-phase register port on its own 250 MHz clock sets the training and
reads status and counters.

<img src="runs/upolu_brx_recovered.png" alt="Recovered layout, route run 5" width="600">

The picture is the GDS of the recovered database of route run 5: the six
SRAMs in mirrored pairs on the south edge, samples and soft values on the
north edge, the register port and scan on the south edge.
`runs/upolu_brx_congestion.png` maps the global route's usage.

## Status

**Signed off and released (release 1.0).** Route run 5, the clean run of
`make signoff` from a fresh clone, builds the closed database, its leakage
recovery and both sign-offs. Both give **SIGNOFF PASS**: 28 checks on the
closed database and 29 on the recovered one, `goals` among them. Both
pass again under `signoff run --release`, which also compares the
recorded figures (closed: 29 passed; recovered: 30 passed). Release 1.0 is
the build of commit 3f85804. The project's own checks
all pass: the scan flush of both databases, the four-state reset check,
both target reports (density of each third at most 60%, the RVT floor on
the recovered database), the Vt report and the hand-off views, each read
back. Nothing is listed in `signoff/pending`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Compute clock | 941 ps at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | worst setup slack +25.6 ps closed, +10.5 ps recovered, extracted | route run 5, sign-off |
| Register-port clock | 4 ns, asynchronous | crossings and their bounds met | route run 5, sign-off |
| Hold | 8 ps uncertainty, at FF | +3.3 ps closed, +4.3 ps recovered, both modes | route run 5, sign-off |
| Scan shift | 100 MHz | +741 ps setup closed, +677 ps recovered; shift flush of all nine chains passes on both databases | route run 5, sign-off and `make scan-flush` |
| Throughput | one block per cycle, 100% of payload delivered | 100% at 2.5% empty cycles | route run 5, bench run workload |
| Cells | about 50,000 | 52,472 synthesized, 59,392 routed without fill, taps and ties | route run 5, sign-off and `make targets` |
| Outline | fixed at RTL freeze: die 188.514 x 96.660 um (18,221.0 to 18,222.5 um2) | die 188.514 x 96.660 um (18,221.8 um2), core 184.194 x 92.340 um | route run 5, sign-off `goals` |
| Density per third | at most 60% | 58.3%, 57.8%, 57.5% (west, middle, east) | route run 5, `make targets` |
| Pins | data, soft and burst on the north edge in lane order; register port and scan on the south | held by `scripts/check_floorplan.py` | `make ci-flow` |
| Layers | signals to M7, M8 and M9 for power | no signal wire above M7 | route run 5, sign-off |
| Static IR drop | at most 2.5% per rail, 3 mW per SRAM | 1.72% closed, 1.71% recovered (VDD) | route run 5, sign-off |
| Vt mix | SLVT at most 25%, RVT at least 30% after recovery | closed: LVT 93.0%, RVT 6.7%, SLVT 0.25%; recovered: LVT 18.5%, RVT 81.3%, SLVT 0.25% | route run 5, `make targets` and `make eco-targets` |
| Leakage at TT, 25 C | reported before and after recovery | 0.84 mW closed, 0.80 mW recovered on the workload, of 79.4 and 78.4 mW in all; standard cells 63.2 uW closed, 20.3 uW recovered (default activity) | route run 5, sign-off and `make vt-report` |
| Slew, capacitance, fanout | Liberty's limits | no pin over a limit at any corner, on both databases | route run 5, sign-off |
| DRC, LVS | no class of error beyond a stock block's | pass, no router marker | route run 5, sign-off |
| RTL comparison | the netlist proved equal to the RTL | 7 of 7 items, 82 of 19,890 points on random cycles | route run 5, sign-off `rtl` |
| Coverage | 90% of lines and branches | 100% and 100% | route run 5, sign-off |
| Mutants | 26 of 30, 14 of 20 in control | closed 90% (27 of 30), 95% (19 of 20); recovered 86.7% (26 of 30; one mutant proved equivalent in the closed run survived here), 95% | route run 5, sign-off |

Figures come from route run 5, the clean run of `make signoff
SIGNOFF_ARGS=--record` in a fresh clone (`runs/route-5.rst`), whose last
stages and sign-offs ran at commit 3f85804, and from its recovered database
(`runs/eco-3.rst`). The release runs ran on the same build at the same
commit. Later commits change only documents and records. `runs/signoff.csv`
holds that run's recorded figures, and `runs/runs.rst` lists every run.

### Closed and open

Closed: the specification, interface and review table; the Murphi models;
the reference model; the RTL, with the two register pairs that synthesis
merged removed (`runs/rtl-1.rst`); the bench, coverage and mutants; the
constraints by mode; the flow to GDS with clock tree, routing, fill and a
closing ECO stage on the extracted wires, which mends hold by Vt swaps
without a new route and otherwise routes the die again; the frozen
outline; the density of each third, held by a partial blockage over the
middle third during global placement (`runs/density-1.rst`); slew and
capacitance met at the cause, by a 20% margin at global route; setup met
with a 10 ps repair margin at global route; the leakage recovery ECO with
its own sign-off configuration, 81.3% RVT with no new violation; the Vt
report; the hand-off views; the scan flush of both databases; the
four-state reset check; the clean run, recorded; release 1.0.

Open, and weaknesses found:

- The closing ECO's route branch routes the whole die again, about 50 to
  75 minutes, whatever the change. It routed clean in its one trial
  (`runs/route-5.rst`) but has not produced a signed-off database. Routing
  the changed nets alone around the others' wires diverged (961,959
  markers in the first pass); whether the re-encoding of the wires by the
  extraction causes that was not tested.
- The leakage recovery ends after its first batch of 50 cells and leaves
  6,850 candidates, 11.5% of the cells, in LVT. Its side-load search and
  retry in halves did not act in route run 5.
- The clock tree spreads 86 ps at SS on the ungated branch, mostly at the
  SRAM clock pins; the worst setup path pays 46 ps of skew between a gated
  branch and the lanes. A trial that retimes the SRAM buffers is recorded
  (`runs/cts-balance.rst`), not adopted.
- Hold at FF is the tightest figure: +3.3 ps on an ADC input whose
  register's clock arrives 22 ps after the mean from which the input budgets
  count. The closing ECO mended it from -0.7 ps with one Vt swap.
- The Murphi models check two rules in a variant form: the burst model
  returns the write pointer after a cut, and the register-port model keeps
  the request up when ready falls. The design keeps the specification's
  rules, which the bench covers at the design's clock ratio (protocol
  models document).

## Using it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model self-tests (`tests/test_model.py`), the four-state
reset check in Icarus (`make xcheck`, no control output unknown after
reset), `signoff run
signoff/upolu_brx.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement with its constraint and floorplan checks
(`make ci-flow`), and `signoff run --early` on the placed database. It takes
about 15 minutes on 8 threads (908 s in a clean clone at commit f33c77e).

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
| `make signoff` | all of the above, both sign-off runs (closed and recovered), the scan flush of both, the four-state check and the target reports |
| `make scan-flush` | the shift simulation through every chain of `ODB` |
| `make targets` | utilization, Vt mix, clock insertion and skew, density per third of `ODB` |
| `make route-picture` | the routed and recovered layout and the congestion pictures in `runs/` |
| `make picture` | the layout picture in `runs/` |
| `make model` | the Murphi models (needs the Debian package `rumur`) |
| `make xcheck` | the four-state reset check in Icarus |

In route run 5, `make signoff` took 96 minutes from a clean clone on 8
threads to the routed database, and the closing ECO, final and GDS stages
11 minutes more. The closed database's sign-off took 23 minutes beside the
leakage recovery (23 minutes), and the recovered database's sign-off, the
own checks and the views followed (the run was started again from the
closing ECO stage after fixes to the project's scripts, `runs/route-5.rst`).
Each sign-off run's last line is its verdict. Pass `SIGNOFF_ARGS=--record`
or `--release` to both runs. The developers' notes (`DEVELOPERS.md`) tell how to link `build/` and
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
- `doc/design_review.rst`: the review table.
- `doc/models.rst`: the protocol models and their findings.
- `runs/`: the run table and records.
