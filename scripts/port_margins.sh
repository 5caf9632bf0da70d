#!/bin/sh
# Roskilde-NSC port margins at the pads, every mode at the slow and fast corners
#
# Usage: scripts/port_margins.sh DATABASE PARASITICS OUT
#   DATABASE   the final database (9_final.odb)
#   PARASITICS the sign-off run's parasitics folder (slow_1p08V_125C.spef, fast_1p32V_m40C.spef)
#   OUT        folder for one report a mode and corner and the table port_margins.txt
# Each mode and corner is a session of its own (scripts/port_margins.tcl), three at a time. A missing input, a
# failed session or a report without every group fails the script.
set -eu
if [ $# -ne 3 ]; then
    echo "usage: $0 DATABASE PARASITICS OUT" >&2
    exit 2
fi
database=$1
parasitics=$2
out=$3
for file in "$database" "$parasitics/slow_1p08V_125C.spef" "$parasitics/fast_1p32V_m40C.spef"; do
    if [ ! -s "$file" ]; then
        echo "port margins: missing input $file" >&2
        exit 1
    fi
done
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
rm -f "$out"/*.rpt "$out"/*.log "$out"/port_margins.txt
run() {
    mode=$1
    corner=$2
    case $corner in
        slow) spef=$parasitics/slow_1p08V_125C.spef ;;
        fast) spef=$parasitics/fast_1p32V_m40C.spef ;;
    esac
    (cd "$root" && PORT_DATABASE=$database PORT_SPEF=$spef PORT_CORNER=$corner PORT_MODE=$mode \
        PORT_REPORT=$out/${mode}_$corner.rpt openroad -no_init -threads 2 -exit scripts/port_margins.tcl \
        > "$out/${mode}_$corner.log" 2>&1)
}
status=0
for corner in slow fast; do
    pids=""
    for mode in func bist shift; do
        run $mode $corner &
        pids="$pids $!"
    done
    for pid in $pids; do
        wait $pid || status=1
    done
done
if [ $status -ne 0 ]; then
    echo "port margins: a session failed, see $out/*.log" >&2
    exit 1
fi
for mode in func bist shift; do
    for corner in slow fast; do
        report=$out/${mode}_$corner.rpt
        groups=$(grep -vc '^#' "$report" || true)
        expected=5
        [ $mode = shift ] && expected=2
        if [ "$groups" -ne $expected ]; then
            echo "port margins: $report has $groups groups, $expected expected" >&2
            exit 1
        fi
        grep -v '^#' "$report" >> "$out/port_margins.txt"
    done
done
echo "port margins: $out/port_margins.txt"
cat "$out/port_margins.txt"
