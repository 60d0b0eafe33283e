#!/bin/bash
# usage: scripts/boundary_compare_negative.sh OUT VIEWS_BEFORE VIEWS_AFTER SIGNOFF_BEFORE SIGNOFF_AFTER
set -u
cd "$(dirname "$0")/.."
out=$1
design=${DESIGN:-colobus_me}
python=${PYTHON_EXE:-python3}
declare -A source=([views/before]=$2 [views/after]=$3 [signoff/before]=$4 [signoff/after]=$5)
rm -rf "$out"
mkdir -p "$out"

# every input of a case is a link to the real file, and the files that the case breaks are copies
link_inputs() {
    local folder=$1 side
    for side in before after; do
        mkdir -p "$folder/views/$side" "$folder/signoff/$side"
        for corner in SS TT FF; do
            ln -s "$(realpath "${source[views/$side]}")/${design}_$corner.lib" "$folder/views/$side/"
        done
        ln -s "$(realpath "${source[signoff/$side]}")/report.json" "$folder/signoff/$side/"
        for mode in func shift; do
            mkdir -p "$folder/signoff/$side/timing/$mode/FF"
            ln -s "$(realpath "${source[signoff/$side]}")/timing/$mode/FF/sta.tsv" "$folder/signoff/$side/timing/$mode/FF/"
        done
    done
}

# A case runs only the part of the comparison that reads the file that it breaks, to save time.
compare() {
    local folder=$1 parts=$2
    $python scripts/boundary_compare.py --limits signoff/$design.limits.toml --design $design \
        --views "$folder/views/before" "$folder/views/after" \
        --signoff "$folder/signoff/before" "$folder/signoff/after" \
        --names before after --parts "$parts" --out "$folder/tables" > "$folder.log" 2>&1
}

link_inputs "$out/intact"
if ! compare "$out/intact" views,clocks,port-hold; then
    echo "FAIL the intact inputs fail: $(tail -1 "$out/intact.log")"
    exit 1
fi
echo "PASS the intact inputs pass: $(grep -m1 'largest change' "$out/intact.log")"

failed=0
for case in tests/cases/boundary_compare/*.sed; do
    name=$(basename "$case" .sed)
    expected=$(sed -n 's/^# expect: //p' "$case")
    parts=$(sed -n 's/^# parts: //p' "$case")
    folder=$out/$name
    link_inputs "$folder"
    for file in $(sed -n 's/^# file: //p' "$case"); do
        target=$folder/$file
        if [ ! -L "$target" ]; then
            echo "FAIL $name: no input $file"
            failed=1
            continue 2
        fi
        real=$(readlink "$target")
        rm "$target"
        grep -q '^# remove$' "$case" && continue
        sed -f "$case" "$real" > "$target"
        if cmp -s "$real" "$target"; then
            echo "FAIL $name: the case changes nothing in $file"
            failed=1
            continue 2
        fi
    done
    if compare "$folder" "$parts"; then
        echo "FAIL $name passed"
        failed=1
    elif ! grep -qF -- "$expected" "$folder.log"; then
        echo "FAIL $name failed for another reason: $(tail -1 "$folder.log")"
        failed=1
    else
        echo "PASS $name fails as it must: $(tail -1 "$folder.log")"
    fi
    rm -rf "$folder"
done

if [ $failed -ne 0 ]; then
    echo "BOUNDARY-COMPARE-NEGATIVE FAIL"
    exit 1
fi
echo "BOUNDARY-COMPARE-NEGATIVE PASS"
