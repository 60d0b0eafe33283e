#!/bin/bash
# compare_gds_negative.sh LYT BASE_GDS GDS OUT_DIR [CASE_DIR]
# Each case is a script that reads SOURCE and writes BROKEN, a copy of GDS
# with one fault.
set -u -o pipefail
lyt=$1
base=$2
gds=$3
out=$4
cases=${5:-tests/cases/compare_gds}
python=${PYTHON_EXE:-python3}

rm -rf "$out"
mkdir -p "$out"
misses=0
miss() {
    echo "MISS $1"
    misses=$((misses + 1))
}

compare() {
    "$python" scripts/compare_gds.py "$lyt" "$1" "$2" > "$3" 2>&1
}

# the base against itself
if compare "$base" "$base" "$out/intact.log" && [ "$(tail -n 1 "$out/intact.log")" = "GDS PASS" ] \
        && ! grep -q -v -e '^ok   [0-9]*/[0-9]* .*: equal$' -e '^GDS PASS$' -e ' 0 differ, 0 misses, ' -e ': top ' "$out/intact.log"; then
    echo "PASS base against itself: $(grep -c ': equal$' "$out/intact.log") layers, every one equal"
else
    miss "base against itself: $(tail -n 1 "$out/intact.log")"
fi

count=0
for case_file in "$cases"/*.py; do
    [ -e "$case_file" ] || continue
    count=$((count + 1))
    name=$(basename "$case_file" .py)
    broken=$out/$name.gds
    if ! "$python" "$case_file" "$gds" "$broken" > "$out/$name.edit.log" 2>&1; then
        miss "$name: the copy was not written, see $out/$name.edit.log"
        continue
    fi
    cat "$out/$name.edit.log"
    if cmp -s "$gds" "$broken"; then
        miss "$name changed nothing"
        continue
    fi
    if compare "$base" "$broken" "$out/$name.log"; then
        miss "$name passed the comparison"
        continue
    fi
    failed=0
    while read -r pattern; do
        if ! grep -E -m 1 "$pattern" "$out/$name.log"; then
            miss "$name failed without a line matching '$pattern'"
            failed=1
        fi
    done < <(sed -n 's/^# expect: //p' "$case_file")
    [ "$failed" = 0 ] && echo "PASS $name fails as it must"
    rm -f "$broken"
done

if [ "$count" = 0 ]; then
    miss "no cases in $cases"
fi
if [ "$misses" != 0 ]; then
    echo "compare-gds-negative: $misses misses"
    exit 1
fi
echo "compare-gds-negative: the base equals itself and $count broken copies fail"
