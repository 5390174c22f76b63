#!/bin/bash
# Upolu-BRX mirroring repeat trial

# Mirror one placed database again and again, each time in a fresh session
# at the flow's thread count, first with address-space randomization as the
# system sets it and then with it turned off, and count the distinct
# results of each kind.
set -euo pipefail
database=$1
work=$2
runs=${3:-6}
threads=${THREADS:-8}
mkdir -p "$work"

# Write the mirroring session
cat > "$work/mirror.tcl" <<TCL
set_thread_count $threads
read_db $database
optimize_mirroring
set flipped {}
foreach inst [[ord::get_db_block] getInsts] {
    lappend flipped "[\$inst getName] [\$inst getOrient]"
}
set list [open \$::env(MIRROR_OUT) w]
puts \$list [join [lsort \$flipped] \\n]
close \$list
TCL

# Mirror with and without randomization
for kind in randomized fixed; do
    for run in $(seq 1 "$runs"); do
        out=$work/$kind$run.txt
        if [ $kind = fixed ]; then
            MIRROR_OUT=$out setarch "$(uname -m)" -R openroad -no_init -no_splash -exit "$work/mirror.tcl" > "$out.log" 2>&1
        else
            MIRROR_OUT=$out openroad -no_init -no_splash -exit "$work/mirror.tcl" > "$out.log" 2>&1
        fi
        test -s "$out" || { echo "mirroring: run $kind $run wrote nothing"; exit 1; }
        echo "mirroring: $kind run $run: $(grep -h 'DPL-0020\|DPL-0022' "$out.log" | tr -s ' ' | tr '\n' ' ')"
    done
    echo "mirroring: $kind: $(md5sum "$work"/$kind*.txt | cut -d' ' -f1 | sort -u | wc -l) distinct results in $runs runs"
done
