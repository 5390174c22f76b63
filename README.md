# Upolu-BRX

Upolu-BRX is the burst receiver of one upstream port of a 50G-PON OLT, built
as one flat hard macro on ASAP7. Each cycle of its 1.0625 GHz clock it takes
24 eight-bit ADC samples, measures DC and gain for each burst from its
preamble, trains a baseline-wander canceller and a four-tap NLMS equalizer by
replaying the preamble from a 256-slot burst buffer in six
`fakeregfile_128x64` SRAMs, and sends 4-bit soft values to the LDPC decoder.
A four-phase register port on its own 250 MHz clock sets the training and
reads status and counters.

<img src="runs/upolu_brx_recovered.png" alt="Release 1.3 layout, route run 11" width="600">

The picture is the GDS of the recovered database of route run 11, release
1.3: the six SRAMs in mirrored pairs on the south edge, samples and soft
values on the north edge, the register port and scan on the south edge.
`runs/upolu_brx_congestion.png` maps its global route's usage.

## Status

**Release 1.3: SIGNOFF PASS** on route run 11's closed (28 checks) and
recovered (29 checks) databases. Route run 11 (`runs/route-11.rst`)
built every database from RTL with `build/` linked to an empty folder,
from the files of commit 6c19aed, and `make signoff SIGNOFF_ARGS=--record`
at commit c2289aa signed them off with the scan flushes, the four-state
check, the target reports and the views. The same target at commit
bef852d, whose views take the shift-mode checks too, passed again with the
same figures.

Release 1.3 is a new layout from RTL. It mends the wander loop, which
oscillated at the default step once the equalizer's taps summed to more
than about 20, since the wander value is subtracted ahead of the FFE and
the loop gain grows with the taps' sum. The step now drops by one for each
doubling of the taps' sum above 16, and the integrator holds while the sum
is 0 or less, so steps 0 to 3 are stable for every LEVEL, TAP_INIT and
trained taps (specification, Baseline-wander canceller; `runs/wander-1.rst`).
Bench run wander_gain compares the decisions of bursts sent with
WANDER_EN at 1 and at 0 and bounds WANDER, and fails on the old design.

Release 1.2 (commit f678fbe, route run 10), release 1.1 (commit 3652fed,
route run 9) and release 1.0 (commit 3f85804, route run 5) stay signed off
as released. Release 1.1's counter ECO on release 1.0's database
(`mk/release_1_1.mk`, `eco/counters_*`, `eco/release_1_1_*.patch`,
`scripts/released_nets.py`, `signoff/upolu_brx_1_1.toml`) stays in the
tree outside the build and CI and runs at commit 3652fed.

| Target | Required | Release 1.3, route run 11 | Source |
|---|---|---|---|
| Compute clock | 941 ps at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | worst setup slack +17.9 ps closed, +10.1 ps recovered | sign-off |
| Hold | 8 ps uncertainty, at FF | +4.0 ps closed, +7.9 ps recovered, both modes | sign-off |
| Scan shift | 100 MHz, every flop clocked | setup +706.8 ps at SS, hold +7.9 ps at FF recovered; shift flush of all nine chains passes | sign-off and `make scan-flush` |
| Wander loop | stable at the default step for any trained taps | bench run wander_gain passes; model test at taps' sums 1 to 124 passes | sign-off `bench`, `tests/test_model.py` |
| Register port | no access carried out twice, `reg_ack` only for the request that is up | bench runs reset_reg_held and reset_clk_held pass; register-port model passes | sign-off `bench`, `make model` |
| Outline | die 188.514 x 96.660 um | unchanged (18,221.8 um2) | sign-off `goals` |
| Density per third | at most 60% | 58.7%, 58.7%, 57.6% | `make eco-targets` |
| Static IR drop | at most 2.5% | 1.64% (VDD), 1.67% (VSS) | sign-off |
| Vt mix | SLVT at most 25%, RVT at least 30% | RVT 80.60%, SLVT 0.41% of 60,057 cells | `make eco-targets` |
| Power | reported | 78.42 mW (0.80 mW leakage) on the workload | sign-off |
| Slew, capacitance, fanout | Liberty's limits | no pin over a limit | sign-off |
| Clock-pin slew | at most 60 ps at TT | 40.7 ps closed, 40.5 ps recovered | sign-off `clocks` |
| DRC, LVS | no class of error beyond a stock block's | `drc`, `lvs` and `routing` pass, no router marker | sign-off |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% and 100%; 27 of 30 and 19 of 20 | sign-off |

The figures come from route run 11's sign-off at commit c2289aa (recorded
in `runs/signoff.csv`); the closed database gave 281,107 um of wire and
79.42 mW. Release 1.2's figures (route run 10, commit 625733f) were setup
+23.5 and +10.1 ps and hold +5.8 and +8.3 ps, release 1.1's (route run 9,
commit 3652fed) +10.7 ps and +5.4 ps, and release 1.0's (route run 5)
+25.6 and +10.5 ps setup, +3.3 and +4.3 ps hold. `runs/runs.rst` lists
every run.

### Closed and open

Closed for release 1.3: the wander loop's gain, lowered with the taps'
sum so that the default step settles for any taps, with the
specification's stable range stated against the sum; bench run
wander_gain and the model self-test across sums, each failing on the old
design (`runs/wander-1.rst`); the new layout from RTL with the closed and
recovered databases signed off (route run 11).

Closed for release 1.2: the register port's two faults with a request held
across a reset, with a bench run for each that fails on the old front end
and passes now (`runs/register-port-1.rst`); the register-port model,
which follows the RTL's states and checks that no access is carried out
twice; the shift-mode constraints with every flop clocked, read unchanged
by CI's check and the views check with the full `check_setup`; the new
layout from RTL with the closed and recovered databases signed off (route
run 10), with a step after the final stage that holds the clock pins to
the TT slew limit; the documents' corrections (the spacing rule's `L`, the clocks'
relation, the reset edges, the acknowledge latency, counted after a
register-port reset from the fifth edge, the resets' high time and
`reg_req` low at power-up); the hand-off models of route run 10 compared
with the block's own port timing, 1,648 checks and none optimistic (views
run 4, `runs/views-4.rst`, run at commit 10971c8).

Closed for release 1.1: the counter change, review findings C1 to C11 and
the counter ECO on release 1.0's database (route run 9). Closed for release
1.0: the specification, interface and review table; the Murphi models; the
reference model; the RTL; the bench, coverage and mutants; the constraints
by mode; the flow to GDS with clock tree, routing, fill and a closing ECO
stage; the frozen outline; the density of each third; the leakage
recovery; the Vt report; the hand-off views; the scan flush; the
four-state reset check.

Open, and weaknesses found:

- The clock tree stage does not aim at the 60 ps clock-pin slew limit at
  TT, which the flow's repairs at SS and FF do not see. Route run 11
  reached 40.7 ps, and the step after the final stage had nothing to
  mend; in route run 10 one leaf reached 60.6 ps and the step moved its
  buffer to SLVT (`runs/route-10.rst`).
- The wander loop's stable range comes from its linear gain. The model
  sweeps cover taps' sums from 1 to 124 with the main cursor near the
  slicer level, and 1,400 bursts of the three inputs that showed the
  fault. A main cursor far below the slicer level, where the slicer's
  decisions can steer the loop, was not swept.
- The hand-off models of route run 11 are optimistic by 0.002 ps in one
  of 1,648 checks (setup of `scan_in[4]` in shift mode at FF, 5.87 ns of
  slack), so `make views-compare` fails there (`runs/views-5.rst`). The
  models now take the worse of the functional and shift-mode checks,
  which mended a second such check; the one left is in the slack, about
  two steps of OpenSTA's single-precision times at the 10 ns shift
  period, a cause that was not shown.
- Bench run wander_gain reads WANDER about eight times a payload through
  the register port, so it sees a swing only where a read falls.
- The edge counts after a reset input changes hold for a change that
  meets the setup time of its synchronizer's first flop. The interface
  counts from the first edge that samples the change and tells a master
  that cannot tell to allow one edge more; no bench run drives a change
  that misses an edge (protocol models, R6).
- A request raised in the two `reg_clk` edges before a register-port reset
  acts can be taken before and after it, so it is carried out twice. The
  interface advises against raising one then; the specification says so.
- `reg_req` held high from power-up leaves the spent mark at its power-up
  value, so the interface asks for `reg_req` low at power-up. No test
  drives it.
- The bench's older register access task changes `reg_req` at the rising
  edge, which Icarus and Verilator show to the block one edge apart. The
  held-request runs use a falling-edge master; the other runs were not
  compared between the simulators.
- The leakage recovery ends after its first batch and leaves about 11,400
  cells in LVT (19.1%).
- The clock tree stage does not always repeat between rebuilds
  (`optimize_mirroring`; `runs/repeat-1.rst`). Route run 11 was built once.
- The closing ECO's route branch still routes the whole die again; route
  run 11 needed no repair there.
- The clock tree spreads about 85 to 90 ps at SS on the ungated branch,
  mostly at the SRAM clock pins (`runs/cts-balance.rst`, route run 5;
  89.7 ps on route run 11's closed database).
- The Murphi models check some rules in a reduced form (protocol models
  document); the register-port model writes one value only.
- Mutant 22's equivalence proof finishes near the model checker's time
  limit, so a run counts it as equivalent, set aside or surviving. Both
  of route run 11's sign-off runs proved it equivalent.
- Release 1.1's counter ECO route was no faster than a whole-die route, its
  except list fits one clock tree outcome, and the router kept no corner
  spacing to held special wires (route run 9); these stay with release 1.1.

## Using it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model self-tests (`tests/test_model.py`), the four-state
reset check in Icarus (`make xcheck`, no control output unknown after
reset), `signoff run
signoff/upolu_brx.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement with its constraint and floorplan checks
(`make ci-flow`), and `signoff run --early` on the placed database. It
takes about 20 minutes on 8 threads (937 s in a clean clone with an empty home at commit bef852d, beside `make signoff`; 632 s in CI at commit 882c231).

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
| `make signoff` | all of the above, the two sign-off runs (closed and recovered), the scan flush of each, the four-state check, the target reports and the views |
| `make scan-flush` | the shift simulation through every chain of `ODB` |
| `make targets` | utilization, Vt mix, clock insertion and skew, density per third of `ODB` |
| `make route-picture` | the routed and recovered layout and the congestion pictures in `runs/` |
| `make picture` | the layout picture in `runs/` |
| `make model` | the Murphi models (needs the Debian package `rumur`) |
| `make xcheck` | the four-state reset check in Icarus |

In route run 11 the stages from RTL to the recovered GDS took 59
minutes on 8 threads, detailed route 24 of them, and `make signoff` on
the built databases 24 more (`runs/route-11.rst`). Each sign-off run's last line is its
verdict. Pass `SIGNOFF_ARGS=--record` or `--release` to the two runs.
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
- `doc/release_1_1_eco.rst`: the release 1.1 counter ECO, its cells, nets, route and timing (commit 3652fed).
- `doc/design_review.rst`: the review table.
- `doc/models.rst`: the protocol models and their findings.
- `runs/`: the run table and records.
