#!/bin/sh
# Pad map against a database with two pads swapped
# Usage: tests/scripts/pad_map_selftest.sh [database] [scratch folder]

database=${1:-build/roskilde_nsc/9_final.odb}
scratch=${2:-build/pad_map_selftest}
mkdir -p "$scratch" || exit 1

# Run the pad map on one database, printing its findings and keeping its exit status
check() {
    { python3 scripts/pad_map.py "$1" --csv "$2"; echo $? >"$scratch/status"; } 2>&1 | grep -v '^PASS' | tee "$3"
    return "$(cat "$scratch/status")"
}

# Check the database as it is, which must pass
echo "checking $database"
if ! check "$database" "$scratch/clean.csv" "$scratch/clean.log"; then
    echo "FAIL: the pad map does not pass on $database"
    exit 1
fi

# Swap two pads in a copy
echo "swapping two west pads into $scratch/swapped.odb"
rm -f "$scratch/swapped.odb" "$scratch/swapped.csv"
PAD_SWAP_DATABASE=$database PAD_SWAP_OUTPUT=$scratch/swapped.odb \
    openroad -no_init -exit tests/faults/pad_swap.tcl > "$scratch/swap.log" 2>&1
if [ ! -f "$scratch/swapped.odb" ]; then
    cat "$scratch/swap.log"
    echo "FAIL: the swapped copy was not written"
    exit 1
fi

# Check the copy, which must fail on the two pads' order and write no map
echo "checking $scratch/swapped.odb"
if check "$scratch/swapped.odb" "$scratch/swapped.csv" "$scratch/swapped.log"; then
    echo "FAIL: the pad map passes a database with two pads swapped"
    exit 1
fi
if ! grep -q "^FAIL: west pads in the map's order.*order 6 holds u_pad_in_data_5, not u_pad_in_data_4; order 7 holds u_pad_in_data_4, not u_pad_in_data_5" "$scratch/swapped.log"; then
    echo "FAIL: the pad map stopped for another reason"
    exit 1
fi
if [ -f "$scratch/swapped.csv" ]; then
    echo "FAIL: the pad map wrote a map of the swapped database"
    exit 1
fi
echo "PASS: the pad map fails on two swapped pads and passes on $database"
