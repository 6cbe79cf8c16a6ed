#!/usr/bin/env bash
# Rebuilds every release in one piece from the committed files: release 1.0's
# flow, then each ECO release on the final database of the one before it, each
# release's sign-off and own checks, and last the views of the newest release.
#
# Each part starts when the parts that it reads have ended (its needs), not
# when a phase ends. Each part asks for a number of threads: NUM_CORES (10) for
# a part that writes a database, SIDE_CORES (4) for one that only reads a
# finished one, sign-off included, whose time hardly changes with its -j. The
# sum of the threads of the running parts stays within nproc. Parts are tried
# in the order they are listed below, with the path parts (release 1.0's flow,
# each later release's stage, the newest release's sign-off, clock-tree
# figures and views) first; a side part also leaves
# NUM_CORES free while a path part is waiting for its needs and none runs, so
# that a side part never delays the path.
#
# A part whose input part failed is not run and counts as failed. The script
# runs every part it can, writes one log per part and a summary table with the
# start, end, minutes and exit status of each, and exits 1 if any part failed
# or was not run. LOGS/parts.txt lists each part's threads and needs.
#
#   flow/releases.sh                         releases 1.0 to 1.3 (make signoff-chain)
#   RELEASES_SET=1.4 flow/releases.sh        release 1.4 on its own flow (make signoff-1.4)
#   RELEASES_DRY=1 flow/releases.sh          prints each part's command in its log and runs none
#   RELEASES_DRY=1 RELEASES_FAIL=eco-1.1 ... the same, with that part failing, to see what is left out
#   RELEASES_DRY=1 RELEASES_DRY_MINUTES=FILE RELEASES_DRY_SCALE=S ...
#                                            each dry part sleeps S seconds per minute that FILE
#                                            (lines "part minutes") gives it, to show the order and
#                                            the end of the chain on earlier runs' times
#   RELEASES_DONE=flow-1.4,start-1.4 ...     resumes on the same build, these parts taken as passed
set -uo pipefail
cd "$(dirname "$0")/.."

NUM_CORES=${NUM_CORES:-10}
SIDE_CORES=${SIDE_CORES:-4}
RELEASES_SET=${RELEASES_SET:-1.3}
RELEASES_DONE=${RELEASES_DONE:-}
LOGS=${RELEASES_LOGS:-build/logs/releases$([ "$RELEASES_SET" = 1.3 ] || echo "-$RELEASES_SET")}
SUMMARY=$LOGS/summary.txt
TOTAL=${RELEASES_CORES:-$(nproc)}

if [ $((NUM_CORES + SIDE_CORES)) -gt "$TOTAL" ]; then
    echo "releases: NUM_CORES $NUM_CORES and SIDE_CORES $SIDE_CORES ask for more than the $TOTAL cores of nproc"
    exit 1
fi

# release 1.3's metal stage pins its own thread count (metal/stage.mk, METAL_THREADS)
METAL_THREADS=$(sed -n 's/^METAL_THREADS = \([0-9][0-9]*\)$/\1/p' metal/stage.mk)
if [ -z "$METAL_THREADS" ]; then
    echo "releases: no METAL_THREADS line in metal/stage.mk"
    exit 1
fi

make_main() { make --no-print-directory NUM_CORES="$NUM_CORES" "$@"; }
make_side() { make --no-print-directory -k NUM_CORES="$SIDE_CORES" "$@"; }

declare -a order=()
declare -A threads needs cmd path state status pid_of
# def NAME path|side THREADS NEEDS COMMAND...: a part; NEEDS is comma-separated
def() {
    local name=$1
    order+=("$name")
    path[$name]=$([ "$2" = path ] && echo 1 || echo 0)
    threads[$name]=$3
    needs[$name]=$4
    shift 4
    cmd[$name]="$*"
    state[$name]=pending
}

case $RELEASES_SET in
1.3)
# the path, in order
def flow-1.0       path "$NUM_CORES"  ""                    make_main final
def eco-1.1        path "$NUM_CORES"  flow-1.0,synth-1.1    make_main eco-stage
def spare-1.2      path "$NUM_CORES"  eco-1.1               make_main spare-stage
def metal-1.3      path "$METAL_THREADS" spare-1.2,synth-1.3   make_main metal-stage
def signoff-1.3    path "$SIDE_CORES" metal-1.3             signoff run signoff/mtf_metal.toml --record -j "$SIDE_CORES"
def own-clock-1.3  path "$SIDE_CORES" signoff-1.3           make_side metal-own-clock-tree
def views-1.3      path "$SIDE_CORES" signoff-1.3           make_main metal-views
# beside it, the longest first among those ready at one time
def synth-1.1      side "$SIDE_CORES" ""                    make --no-print-directory NUM_CORES="$SIDE_CORES" eco-synth
def synth-1.3      side "$SIDE_CORES" ""                    make --no-print-directory NUM_CORES="$SIDE_CORES" metal-synth
def signoff-1.0    side "$SIDE_CORES" flow-1.0              signoff run signoff/mtf.toml --record -j "$SIDE_CORES"
def signoff-1.1    side "$SIDE_CORES" eco-1.1               signoff run signoff/mtf_eco.toml --record -j "$SIDE_CORES"
def signoff-1.2    side "$SIDE_CORES" spare-1.2             signoff run signoff/mtf_spare.toml --record -j "$SIDE_CORES"
def own-checks-1.0 side "$SIDE_CORES" flow-1.0              make_side own-checks-db
def own-checks-1.2 side "$SIDE_CORES" spare-1.2             make_side spare-own-checks-db
def own-checks-1.3 side "$SIDE_CORES" metal-1.3             make_side metal-own-checks-db
def own-checks-1.1 side "$SIDE_CORES" eco-1.1               make_side eco-own-checks-db
def own-clock-1.0  side "$SIDE_CORES" signoff-1.0           make_side own-clock-tree
def own-clock-1.1  side "$SIDE_CORES" signoff-1.1           make_side eco-own-clock-tree
def own-clock-1.2  side "$SIDE_CORES" signoff-1.2           make_side spare-own-clock-tree

;;
1.4)
# release 1.4 in one piece: its own flow, spares, sign-off, own checks and views
def flow-1.4       path "$NUM_CORES"  ""                    make_main power-final
def spare-1.4      path "$NUM_CORES"  flow-1.4              make_main power-spare-stage
def signoff-1.4    path "$NUM_CORES"  spare-1.4,start-1.4   signoff run signoff/mtf_power.toml --record -j "$NUM_CORES"
def own-clock-1.4  path "$SIDE_CORES" signoff-1.4           make_side power-own-clock-tree
def views-1.4      path "$SIDE_CORES" signoff-1.4           make_main power-views
def start-1.4      side "$SIDE_CORES" ""                    make --no-print-directory NUM_CORES="$SIDE_CORES" power-start
def groups-1.4     side "$SIDE_CORES" spare-1.4             make_side power-spare-groups
def own-checks-1.4 side "$SIDE_CORES" spare-1.4             make_side power-own-checks-db
def breakdown-1.4  side "$SIDE_CORES" own-checks-1.4        make_side power-breakdown
;;
*)
    echo "releases: no release set $RELEASES_SET (1.3 or 1.4)"
    exit 1
;;
esac

mkdir -p "$LOGS"
rm -f "$LOGS"/*.rc "$LOGS"/*.log
printf '%-22s %-20s %-20s %8s  %s\n' part start end minutes status > "$SUMMARY"
{
    printf '%-16s %-5s %7s  %s\n' part kind threads needs
    for name in "${order[@]}"; do
        printf '%-16s %-5s %7s  %s\n' "$name" "$([ "${path[$name]}" = 1 ] && echo path || echo side)" \
            "${threads[$name]}" "${needs[$name]:--}"
    done
} > "$LOGS/parts.txt"

declare -A dry_minutes
if [ -n "${RELEASES_DRY_MINUTES:-}" ]; then
    while read -r name minutes _; do dry_minutes[$name]=$minutes; done < "$RELEASES_DRY_MINUTES"
fi

# run_part NAME: the part's command with its output in LOGS/NAME.log; its
# exit status in LOGS/NAME.rc and a row of the summary
run_part() {
    local name=$1 start end rc
    start=$(date -u +%s)
    if [ -n "${RELEASES_DRY:-}" ]; then
        echo "${cmd[$name]}" > "$LOGS/$name.log"
        sleep "$(awk "BEGIN {print ${dry_minutes[$name]:-0} * ${RELEASES_DRY_SCALE:-0}}")"
        [ "${RELEASES_FAIL:-}" = "$name" ] && rc=1 || rc=0
    else
        eval "${cmd[$name]}" > "$LOGS/$name.log" 2>&1
        rc=$?
    fi
    end=$(date -u +%s)
    echo "$rc" > "$LOGS/$name.rc"
    printf '%-22s %-20s %-20s %8.1f  %s\n' "$name" "$(date -u -d @"$start" '+%F %T')" \
        "$(date -u -d @"$end" '+%F %T')" "$(awk "BEGIN {print ($end - $start) / 60}")" \
        "$([ "$rc" = 0 ] && echo passed || echo "failed (exit $rc)")" >> "$SUMMARY"
    return "$rc"
}

# parts that passed in an earlier run on the same build, taken as done
for name in ${RELEASES_DONE//,/ }; do
    if [ -z "${state[$name]:-}" ]; then
        echo "releases: RELEASES_DONE names no part $name"
        exit 1
    fi
    state[$name]=done
    status[$name]=0
    printf '%-22s %-20s %-20s %8s  %s\n' "$name" earlier-run - - passed >> "$SUMMARY"
done

used=0
declare -A running_of_pid
# start every part that can start now, in the listed order
start_ready() {
    local name need ready waiting_path=0 path_running=0 reserve
    for name in "${order[@]}"; do
        [ "${path[$name]}" = 1 ] || continue
        [ "${state[$name]}" = running ] && path_running=1
        [ "${state[$name]}" = pending ] && waiting_path=1
    done
    for name in "${order[@]}"; do
        [ "${state[$name]}" = pending ] || continue
        ready=1
        for need in ${needs[$name]//,/ }; do
            case ${state[$need]} in
                done) [ "${status[$need]}" = 0 ] || ready="failed:$need failed" ;;
                skipped) ready="failed:$need not run" ;;
                *) ready=0 ;;
            esac
            [ "$ready" = 1 ] || break
        done
        if [ "${ready%%:*}" = failed ]; then
            echo "releases: $name not run: ${ready#failed:}"
            printf '%-22s %-20s %-20s %8s  %s\n' "$name" - - - "not run (${ready#failed:})" >> "$SUMMARY"
            echo 1 > "$LOGS/$name.rc"
            state[$name]=skipped
            status[$name]=1
            start_ready
            return
        fi
        [ "$ready" = 1 ] || continue
        reserve=0
        if [ "${path[$name]}" = 0 ] && [ "$waiting_path" = 1 ] && [ "$path_running" = 0 ]; then
            reserve=$NUM_CORES
        fi
        [ $((used + threads[$name] + reserve)) -le "$TOTAL" ] || continue
        run_part "$name" &
        pid_of[$name]=$!
        running_of_pid[$!]=$name
        state[$name]=running
        used=$((used + threads[$name]))
        [ "${path[$name]}" = 1 ] && path_running=1
        echo "releases: $name started $(date -u '+%F %T') UTC with ${threads[$name]} threads ($used of $TOTAL in use)"
    done
}

start_ready
while [ ${#running_of_pid[@]} -gt 0 ]; do
    finished=
    wait -n -p finished "${!running_of_pid[@]}"
    rc=$?
    [ -n "$finished" ] || continue
    name=${running_of_pid[$finished]}
    unset "running_of_pid[$finished]"
    state[$name]=done
    status[$name]=$rc
    used=$((used - threads[$name]))
    echo "releases: $name ended $(date -u '+%F %T') UTC with exit $rc"
    start_ready
done

for name in "${order[@]}"; do
    if [ "${state[$name]}" = pending ]; then
        echo "releases: $name never started: it asks for ${threads[$name]} of $TOTAL threads"
        printf '%-22s %-20s %-20s %8s  %s\n' "$name" - - - "not run (never started)" >> "$SUMMARY"
    fi
done

echo
cat "$SUMMARY"
failed=$(awk 'NR > 1 && $NF != "passed"' "$SUMMARY" | wc -l)
if [ "$failed" -ne 0 ]; then
    echo "releases: $failed part(s) failed or did not run:"
    awk 'NR > 1 && $NF != "passed" {print "  " $1}' "$SUMMARY"
    exit 1
fi
echo "releases: every part passed"
