#!/bin/bash
# usage: scripts/eco_cases.sh write|check SOURCE SCRATCH
# The cases are written again by the patched model of the copy SOURCE. A file that differs from
# tests/cases belongs in eco/cases, and check fails on any byte that differs from there. Folders
# of eco/cases that the model does not write hold other test inputs and are left alone.
set -eu
cd "$(dirname "$0")/.."
mode=$1
source=$2
scratch=$3

rm -rf "$scratch"
mkdir -p "$scratch"
python3 "$source/model/make_cases.py" --out "$scratch" > "$scratch.log"

# files of revision 1.3 against those of release 1.2
changed=()
for file in $(cd "$scratch" && find . -type f | sed 's|^\./||' | sort); do
    if [ ! -f "tests/cases/$file" ] || ! cmp -s "$scratch/$file" "tests/cases/$file"; then
        changed+=("$file")
    fi
done

if [ "$mode" = write ]; then
    for folder in $(cd "$scratch" && ls); do
        rm -rf "eco/cases/$folder"
    done
    for file in "${changed[@]}"; do
        mkdir -p "eco/cases/$(dirname "$file")"
        cp "$scratch/$file" "eco/cases/$file"
    done
    echo "eco cases: ${#changed[@]} files written to eco/cases"
    exit 0
fi

failed=0
for file in "${changed[@]}"; do
    if [ ! -f "eco/cases/$file" ]; then
        echo "MISS $file differs from tests/cases and is not in eco/cases"
        failed=1
    elif ! cmp -s "$scratch/$file" "eco/cases/$file"; then
        echo "MISS $file differs from eco/cases: $(cmp "$scratch/$file" "eco/cases/$file" | head -1)"
        failed=1
    fi
done
for file in $(cd eco/cases && find . -type f | sed 's|^\./||' | sort); do
    if [ ! -d "$scratch/$(dirname "$file")" ]; then
        continue
    elif [ ! -f "$scratch/$file" ]; then
        echo "MISS eco/cases/$file is not written by the patched model"
        failed=1
    elif ! printf '%s\n' "${changed[@]}" | grep -qxF "$file"; then
        echo "MISS eco/cases/$file is the same as tests/cases/$file"
        failed=1
    fi
done
if [ $failed -ne 0 ]; then
    echo "ECO CASES FAIL"
    exit 1
fi
echo "ECO CASES PASS: ${#changed[@]} files equal to eco/cases, $(cd "$scratch" && find . -type f | wc -l) written in all"
