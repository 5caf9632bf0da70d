#!/bin/sh
# Roskilde-NSC SPI clear-path timing, func and bist at the slow and fast corners
#
# Usage: scripts/spi_clear_timing.sh [--self-test] DATABASE [PARASITICS] OUT
#   PARASITICS  the sign-off run's parasitics folder; without it, placement estimates
# Each mode and corner is a session of its own (scripts/spi_clear_timing.tcl). The self-test lets spi_cs_n rise 10 ns
# before the capture edge in one session and must see it fail.
set -eu
self_test=0
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
    shift
fi
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: $0 [--self-test] DATABASE [PARASITICS] OUT" >&2
    exit 2
fi
database=$1
parasitics=""
if [ $# -eq 3 ]; then
    parasitics=$2
    shift
fi
out=$2
if [ ! -s "$database" ]; then
    echo "spi_clear: FAIL (missing $database)" >&2
    exit 1
fi
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"

# Run one mode at one corner
run() {
    mode=$1
    corner=$2
    spef=""
    if [ -n "$parasitics" ]; then
        case $corner in
            slow) spef=$parasitics/slow_1p08V_125C.spef ;;
            fast) spef=$parasitics/fast_1p32V_m40C.spef ;;
        esac
        if [ ! -s "$spef" ]; then
            echo "spi_clear: FAIL (missing $spef)" >&2
            return 1
        fi
    fi
    echo "spi_clear: $mode at the $corner corner, log $out/${mode}_$corner.log"
    (cd "$root" && SPI_CLEAR_DATABASE=$database SPI_CLEAR_SPEF=$spef SPI_CLEAR_CORNER=$corner SPI_CLEAR_MODE=$mode \
        SPI_CLEAR_REPORT=$out/${mode}_$corner.rpt openroad -no_init -threads 2 -exit scripts/spi_clear_timing.tcl \
        > "$out/${mode}_$corner.log" 2>&1)
}

# Plant an early spi_cs_n and expect the fast corner to fail
if [ $self_test -eq 1 ]; then
    export SPI_CLEAR_PLANT_NS=10
    if run func fast; then
        echo "spi_clear: self-test FAIL (spi_cs_n 10 ns early passed)"
        exit 1
    fi
    if ! grep -q "worst judged hold slack" "$out/func_fast.log"; then
        echo "spi_clear: self-test FAIL (the planted session did not time the paths)"
        exit 1
    fi
    grep "worst judged hold slack" "$out/func_fast.log"
    echo "spi_clear: self-test PASS (spi_cs_n 10 ns early fails)"
    exit 0
fi

# Time every mode and corner
status=0
rm -f "$out"/spi_clear.txt
for corner in slow fast; do
    for mode in func bist; do
        if ! run $mode $corner; then
            status=1
        fi
        grep "worst judged hold slack" "$out/${mode}_$corner.log" || { echo "spi_clear: no result in $out/${mode}_$corner.log"; status=1; }
        grep -v '^#' "$out/${mode}_$corner.rpt" >> "$out/spi_clear.txt" 2>/dev/null || true
    done
done
if [ $status -ne 0 ]; then
    echo "spi_clear: FAIL"
    exit 1
fi
echo "spi_clear: PASS, table in $out/spi_clear.txt"
