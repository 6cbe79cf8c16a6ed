#!/usr/bin/env bash
# Rebuilds every release in one piece from the committed files: release 1.0's
# flow, then each ECO release on the final database of the one before it, each
# release's sign-off and own checks, and last the views of the newest release.
#
# The parts run in phases. A phase starts when every part of the one before it
# has ended; inside a phase its lanes run side by side. In each phase one lane
# writes a database with NUM_CORES threads, and the lane beside it only reads a
# finished database with SIDE_CORES threads, so that a phase asks for no more
# than NUM_CORES + SIDE_CORES cores (10 + 4 of the machine's 15). The views run
# alone (the README's Release chain section gives the reason).
#
# A part whose input part failed is not run and counts as failed. The script
# runs every part it can, writes one log per part and a summary table with the
# start, end, minutes and exit status of each, and exits 1 if any part failed
# or was not run.
#
#   flow/releases.sh                         (called by make signoff)
#   RELEASES_DRY=1 flow/releases.sh          prints each part's command in its log and runs none
#   RELEASES_DRY=1 RELEASES_FAIL=eco-1.1 ... the same, with that part failing, to see what is left out
set -uo pipefail
cd "$(dirname "$0")/.."

NUM_CORES=${NUM_CORES:-10}
SIDE_CORES=${SIDE_CORES:-4}
LOGS=${RELEASES_LOGS:-build/logs/releases}
SUMMARY=$LOGS/summary.txt

total=$(nproc)
if [ $((NUM_CORES + SIDE_CORES)) -gt "$total" ]; then
    echo "releases: NUM_CORES $NUM_CORES and SIDE_CORES $SIDE_CORES ask for more than the $total cores of nproc"
    exit 1
fi

mkdir -p "$LOGS"
printf '%-22s %-20s %-20s %8s  %s\n' part start end minutes status > "$SUMMARY"
declare -A status

# part NAME NEEDS COMMAND...: runs COMMAND with its output in LOGS/NAME.log,
# unless a part named in the comma-separated NEEDS failed
part() {
    local name=$1 needs=$2
    shift 2
    local need
    for need in ${needs//,/ }; do
        if [ "${status[$need]:-missing}" != 0 ]; then
            echo "releases: $name not run: $need failed or did not run"
            printf '%-22s %-20s %-20s %8s  %s\n' "$name" - - - "not run ($need failed)" >> "$SUMMARY"
            echo 1 > "$LOGS/$name.rc"
            status[$name]=1
            return 1
        fi
    done
    local start end rc
    start=$(date -u +%s)
    echo "releases: $name started $(date -u -d @"$start" '+%F %T') UTC"
    if [ -n "${RELEASES_DRY:-}" ]; then
        echo "$*" > "$LOGS/$name.log"
        [ "${RELEASES_FAIL:-}" = "$name" ] && rc=1 || rc=0
    else
        "$@" > "$LOGS/$name.log" 2>&1
        rc=$?
    fi
    end=$(date -u +%s)
    echo "$rc" > "$LOGS/$name.rc"
    status[$name]=$rc
    printf '%-22s %-20s %-20s %8.1f  %s\n' "$name" "$(date -u -d @"$start" '+%F %T')" \
        "$(date -u -d @"$end" '+%F %T')" "$(awk "BEGIN {print ($end - $start) / 60}")" \
        "$([ "$rc" = 0 ] && echo passed || echo "failed (exit $rc)")" >> "$SUMMARY"
    echo "releases: $name ended with exit $rc after $(( (end - start) / 60 )) min"
    return "$rc"
}

# lanes of a phase run as background jobs; each lane's parts run in order, and
# the statuses come back through the .rc files
lane() {
    ( "$@" ) &
}
collect() {
    wait
    local rc_file name
    for rc_file in "$LOGS"/*.rc; do
        name=$(basename "$rc_file" .rc)
        status[$name]=$(cat "$rc_file")
    done
}
rm -f "$LOGS"/*.rc

make_main() { make --no-print-directory NUM_CORES="$NUM_CORES" "$@"; }
make_side() { make --no-print-directory -k NUM_CORES="$SIDE_CORES" "$@"; }

# phase 1: release 1.0's flow to GDS; release 1.1's patched sources and their
# synthesis, which read no database, beside it
lane part flow-1.0 "" make_main final
lane part synth-1.1 "" make --no-print-directory NUM_CORES="$SIDE_CORES" eco-synth
collect

# phase 2: release 1.1's ECO stage, fill and final steps on 1.0's final
# database; 1.0's sign-off and own checks beside it
lane part eco-1.1 flow-1.0,synth-1.1 make_main eco-stage
lane eval 'part signoff-1.0 flow-1.0 signoff run signoff/mtf.toml --record -j '"$SIDE_CORES"'
           part own-checks-1.0 flow-1.0 make_side own-checks'
collect

# phase 3: release 1.2's spare stage on 1.1's final database; 1.1's sign-off
# and own checks beside it
lane part spare-1.2 eco-1.1 make_main spare-stage
lane eval 'part signoff-1.1 eco-1.1 signoff run signoff/mtf_eco.toml --record -j '"$SIDE_CORES"'
           part own-checks-1.1 eco-1.1 make_side eco-own-checks'
collect

# phase 4: release 1.2's sign-off; its own checks that read no sign-off file beside it
lane part signoff-1.2 spare-1.2 signoff run signoff/mtf_spare.toml --record -j "$NUM_CORES"
lane part own-checks-1.2 spare-1.2 make_side spare-own-checks-db
collect

# phase 5: the clock-tree figures of 1.2, which read its sign-off's
# parasitics, then the views of the newest release and their checks
part own-clock-1.2 spare-1.2 make_side spare-own-clock-tree
part views-1.2 spare-1.2 make_main spare-views
collect

echo
cat "$SUMMARY"
failed=$(awk 'NR > 1 && $NF != "passed"' "$SUMMARY" | wc -l)
if [ "$failed" -ne 0 ]; then
    echo "releases: $failed part(s) failed or did not run:"
    awk 'NR > 1 && $NF != "passed" {print "  " $1}' "$SUMMARY"
    exit 1
fi
echo "releases: every part passed"
