# Upolu-BRX

Upolu-BRX is the burst receiver of one upstream port of a 50G-PON OLT, built
as one flat hard macro on ASAP7. Each cycle of its 1.0625 GHz clock it takes
24 eight-bit ADC samples, measures DC and gain for each burst from its
preamble, trains a baseline-wander canceller and a four-tap NLMS equalizer by
replaying the preamble from a 256-slot burst buffer in six
`fakeregfile_128x64` SRAMs, and sends 4-bit soft values to the LDPC decoder.
A four-phase register port on its own 250 MHz clock sets the training and
reads status and counters.

![Placed layout, placement run 2](runs/upolu_brx_place.png)

The picture is the placed database of placement run 2: the six SRAMs in
mirrored pairs on the south edge, samples and soft values on the north
edge, the register port and scan on the south edge.

## Status

This is the trial netlist: full RTL at full size, bench passing against the
bit-exact model, and the flow through placement. There is no clock tree,
routing or GDS yet, so the design is **not signed off**, and the RTL is not
frozen.

| Target | Required | Measured | Source |
|---|---|---|---|
| Compute clock | 941 ps at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | worst setup slack +1.0 ps, total negative slack 0.0 ps after placement, ideal clocks (target for this stage: -47 ps) | placement run 2 |
| Register-port clock | 4 ns, asynchronous | crossing bounds met after placement | placement run 2 |
| Hold | 8 ps uncertainty, at FF | -2.6 ps with ideal clocks; hold repair comes with the clock tree | placement run 2 |
| Throughput | one block per cycle, 100% of payload delivered | 100% at 2.5% empty cycles | bench run workload |
| Cells | about 50,000 | 52,558 at TAPS = 4 (46,149 at TAPS = 3) | synthesis, placement run 2 |
| Outline | about 2:1 at 54% starting utilization | core 184.194 x 92.340 um (1.995:1) at 53.83%, die 188.514 x 96.660 um | placement run 2 |
| Density per third | at most 60% at global placement | 52.6%, 53.6%, 51.7% (west, middle, east); at most 56.1% after placement | placement run 2 |
| Pins | data, soft and burst on the north edge in lane order; register port and scan on the south | held by `scripts/check_floorplan.py` | `make ci-flow` |
| Vt mix | SLVT at most 25%, RVT at least 30% after recovery | SLVT 0.2%, RVT 0.4%, LVT 99.4% after placement; no recovery yet | placement run 2 |
| Static IR drop | at most 2.5% per rail, 3 mW per SRAM | not run | |
| Leakage at TT, 25 C | reported after recovery | not run | |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (open), 19 of 20 | `signoff run --only mutants` |

Figures come from commit b14f1d8 and the runs recorded in `runs/`.

Closed: the specification, interface and review table; the Murphi models of
the burst buffer and the register port; the reference model with its
self-tests; RTL at full size with TAPS set from synthesis; the bench, with
coverage; the constraints by mode; the flow through placement with its
floorplan checks and the early sign-off.

Open, each listed in `signoff/pending` where the sign-off command judges
it:

- Mutants: 25 of 30 over all modules are caught against a bar of 26. The
  five survivors change no port (a power-saving clock-gate enable, a gain
  copy that differs only while no block uses it, an SRAM read enable while
  idle, and two reset values that are never read), as the pending row
  explains.
- Clock tree, routing, hold repair, GDS, the full sign-off, IR drop, power
  and the leakage recovery ECO have not been run.
- The scan-shift simulation through every chain is not written yet, since
  the chains are stitched only in the database so far.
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
about 25 minutes on 8 threads.

Other targets:

| Target | What it builds |
|---|---|
| `make synth` | Yosys netlist at SS, `build/upolu_brx/1_synth.v` |
| `make floorplan` | die, SRAMs, pins, grid and scan flops, `2_floorplan.odb` |
| `make global` | global placement and stitched chains, `3_2_scan.odb` |
| `make place` | repaired and legalized placement, `3_place.odb` |
| `make picture` | the layout picture in `runs/` |
| `make model` | the Murphi models (needs the Debian package `rumur`) |
| `make xcheck` | the four-state reset check in Icarus |

Every stage is redone when the content of its inputs changes. Make `build/`
a link to a folder outside the checkout if you want runs kept.

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Python 3 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` needs
rumur. `make xcheck` needs Icarus Verilog. KLayout is used by later stages.

## Documents

- `doc/specification.rst`: arithmetic, pipeline, scheduling, clocking and test.
- `doc/interface.rst`: ports, registers, orderings and resets.
- `doc/floorplan.rst`: floorplan and power plan.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review table.
- `doc/models.rst`: the protocol models and their findings.
- `doc/nlms_study.rst`: the NLMS step study.
- `runs/`: the run table and records.
