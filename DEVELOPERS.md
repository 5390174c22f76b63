# Working on Upolu-BRX

## Build folder

The flow writes to `build/`, which git ignores. Databases of a full run
take about 3 GB, so make `build/` a link to a cache folder before the first
run, and keep it out of the repository:

    mkdir -p /var/cache/upolu_brx/build
    ln -sfn /var/cache/upolu_brx/build build

A clean run starts from an empty folder. For one beside an existing build,
clone the repository afresh and link its `build/` to a new, empty folder:

    git clone /path/to/upolu_brx clean && cd clean
    mkdir -p /var/cache/upolu_brx/clean && ln -sfn /var/cache/upolu_brx/clean build
    make signoff

## Stages

Each stage writes its database and a stamp that holds the hashes of its
scripts and inputs. Make redoes a stage when the content of those files
changes, not their dates, so a new checkout of the same commit reuses the
databases in `build/`. Tool runs use eight threads (`THREADS` in the
Makefile).

A rebuild from the same files repeats every stage up to the placement
exactly, but not always the clock tree stage: its last step,
`optimize_mirroring`, breaks ties in an order that follows where nets lie
in memory, and has flipped one cell differently between two rebuilds. The
detailed route then spreads that over the die. Between rebuilds expect
setup to move by about half a picosecond, hold by about one, the RVT share
after recovery by a tenth of a percent, and the closing ECO to mend
another hold path or none (`runs/repeat-1.rst`). Quote a figure with the
run that made it.

Restart from the stage that changed, for example `make grt` after an edit to
`flow/global_route.tcl`. Judge a change at placement or global route, and
start detailed routing only with no overflow and timing nearly met.

## Sign-off and records

`make signoff` builds the two databases (the closed one and the leakage
recovery on it), runs `signoff run` on `signoff/upolu_brx.toml` and
`signoff/upolu_brx_leakage.toml`, then the project's own checks. The
sources hold release 1.1's counter change. Release 1.1's counter ECO on
release 1.0's database (`mk/release_1_1.mk`, the `eco/counters_*` stages,
the patches `eco/release_1_1_*.patch`, `scripts/released_nets.py` and
`signoff/upolu_brx_1_1.toml`) stays in the tree outside the build and CI,
and runs at commit 3652fed, where `make signoff` builds it. Give a partial run its own folder, since each run
empties it:

    signoff run signoff/upolu_brx.toml --only timing --out build/signoff_timing

After a run that moves the main figures, record it with `--record` and
commit `runs/signoff.csv`. Each run that decided something gets a short
record in `runs/` and a line in `runs/runs.rst`. Databases, netlists, GDS,
SPEF and logs are never committed.

## CI

CI runs `bash .ci/run` on a clean checkout, which calls `make ci` (the
README's test command) and installs what it needs. It takes about 20
minutes.
