#!/usr/bin/env bash
# Compares two builds of the release chain, part by part, and prints one line
# per item: equal, or differs with the two values. An item missing from
# either build differs.
#
#   flow/compare_builds.sh OLD_BUILD NEW_BUILD [RELEASES...]   (RELEASES: base eco spare metal)
set -uo pipefail
old=$1 new=$2
shift 2
variants=${*:-base eco spare}
results=flow/results/ihp-sg13g2/mtf
differ=0

item() {
    local name=$1 a=$2 b=$3
    if [ "$a" = none ] && [ "$b" = none ]; then
        printf '%-44s none in either\n' "$name"
    elif [ -z "$a" ] || [ -z "$b" ]; then
        printf '%-44s missing (%s | %s)\n' "$name" "${a:-none}" "${b:-none}"
        differ=1
    elif [ "$a" = "$b" ]; then
        printf '%-44s equal (%s)\n' "$name" "$a"
    else
        printf '%-44s differs (%s | %s)\n' "$name" "$a" "$b"
        differ=1
    fi
}

# md5 of a file without lines matching a pattern, or empty when missing
digest() {
    [ -f "$1" ] || return 0
    grep -Ev "$2" "$1" | md5sum | cut -c1-12
}

frozen() {
    [ -f "$1" ] || return 0
    python3 -c '
import json, sys
figures = json.load(open(sys.argv[1])).get("figures", {})
print(" ".join(f"{k}={figures[k]}" for k in sorted(figures) if k.startswith(("cells_", "nets_"))) or "none")' "$1"
}

verdict() {
    [ -f "$1" ] || return 0
    python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$1"
}

for variant in $variants; do
    item "$variant final DEF" \
        "$(digest "$old/$results/$variant/6_final.def" '^(VERSION|#)')" \
        "$(digest "$new/$results/$variant/6_final.def" '^(VERSION|#)')"
    item "$variant final netlist" \
        "$(digest "$old/$results/$variant/6_final.v" '^//')" \
        "$(digest "$new/$results/$variant/6_final.v" '^//')"
    item "$variant scan chains" \
        "$(digest "$old/$results/$variant/scan_chains.txt" '^#')" \
        "$(digest "$new/$results/$variant/scan_chains.txt" '^#')"
done

# eco: lines of release 1.0's loop and release 1.1's stage, without minutes
for variant in base eco; do
    case " $variants " in *" $variant "*) ;; *) continue ;; esac
    item "$variant eco: lines" \
        "$(cat "$old"/flow/logs/ihp-sg13g2/mtf/$variant/*.log 2>/dev/null | grep '^eco:' | sed -E 's/ +[0-9.]+ min$//; s/ +$//' | md5sum | cut -c1-12)" \
        "$(cat "$new"/flow/logs/ihp-sg13g2/mtf/$variant/*.log 2>/dev/null | grep '^eco:' | sed -E 's/ +[0-9.]+ min$//; s/ +$//' | md5sum | cut -c1-12)"
done

# the spare stage's check
case " $variants " in *" spare "*)
    item "spare stage check" \
        "$(digest "$old/flow/logs/ihp-sg13g2/mtf/spare/5_spare_check.log" '([Ee]lapsed|[Mm]emory|seconds|min)')" \
        "$(digest "$new/flow/logs/ihp-sg13g2/mtf/spare/5_spare_check.log" '([Ee]lapsed|[Mm]emory|seconds|min)')" ;;
esac

# new-path lines of the metal stage's assignment and timing, or empty when none
new_paths() {
    local lines
    lines=$(grep -h '^new path:' "$1"/metal-stage/logs/assign.log "$1"/metal-stage/logs/timing.log 2>/dev/null) || return 0
    echo "$lines" | md5sum | cut -c1-12
}

# the metal stage's check, its spares in use and its new-path hold table
case " $variants " in *" metal "*)
    item "metal stage check" \
        "$(digest "$old/flow/logs/ihp-sg13g2/mtf/metal/5_metal_check.log" '([Ee]lapsed|[Mm]emory|seconds|min)')" \
        "$(digest "$new/flow/logs/ihp-sg13g2/mtf/metal/5_metal_check.log" '([Ee]lapsed|[Mm]emory|seconds|min)')"
    item "metal spares in use" \
        "$(digest "$old/metal-stage/spares_used.txt" '^#')" \
        "$(digest "$new/metal-stage/spares_used.txt" '^#')"
    item "metal new-path hold" "$(new_paths "$old")" "$(new_paths "$new")" ;;
esac

declare -A config_of=([base]=mtf [eco]=mtf_eco [spare]=mtf_spare [metal]=mtf_metal)
for variant in $variants; do
    config=${config_of[$variant]}
    report_old=$old/signoff/$config/report.json
    report_new=$new/signoff/$config/report.json
    item "$config verdict" "$(verdict "$report_old")" "$(verdict "$report_new")"
    item "$config frozen figures" "$(frozen "$report_old")" "$(frozen "$report_new")"
done

exit $differ
