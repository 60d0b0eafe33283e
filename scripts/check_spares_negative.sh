#!/bin/bash
# check_spares_negative.sh DEF SPARE_LIST OUT_DIR [CASE_DIR]
# A .sed case must change exactly one line of the DEF. A .tcl case is a
# database session that reads SOURCE_DEF and writes BROKEN_DEF. A .used case
# is a sed script on the list of used spares (SPARES_USED), checked on the
# intact DEF. A .list case is a sed script on the spare list, checked on the
# intact DEF.
set -u -o pipefail
def=$1
list=$2
out=$3
cases=${4:-tests/cases/spares}
openroad=${OPENROAD:-openroad}
used=${SPARES_USED:-}

rm -rf "$out"
mkdir -p "$out"
misses=0
miss() {
    echo "MISS $1"
    misses=$((misses + 1))
}

check() {
    CHECK_DEF=$1 SPARES_LIST=${4-$list} SPARES_USED=${3-$used} $openroad -no_init -exit scripts/check_spares.tcl > "$2" 2>&1
}

if check "$def" "$out/intact.log" && [ "$(tail -n 1 "$out/intact.log")" = "SPARES PASS" ]; then
    echo "PASS intact layout passes"
else
    miss "intact layout: $(tail -n 1 "$out/intact.log")"
fi

# the case's sed script on a copy of a text file, which must change it
edited_copy() {
    if ! sed -f "$case_file" "$1" > "$2"; then
        miss "$name: sed failed"
        return 1
    fi
    if cmp -s "$1" "$2"; then
        miss "$name changed nothing"
        return 1
    fi
}

count=0
for case_file in "$cases"/*.sed "$cases"/*.tcl "$cases"/*.used "$cases"/*.list; do
    [ -e "$case_file" ] || continue
    count=$((count + 1))
    name=$(basename "$case_file")
    name=${name%.*}
    broken=$out/$name.def
    broken_used=$used
    broken_list=$list
    case $case_file in
        *.sed)
            if ! sed -f "$case_file" "$def" > "$broken"; then
                miss "$name: sed failed"
                continue
            fi
            changed=$(diff "$def" "$broken" | grep -c '^>')
            if [ "$changed" != 1 ]; then
                miss "$name changed $changed lines, not 1"
                continue
            fi
            ;;
        *.tcl)
            if ! SOURCE_DEF=$def BROKEN_DEF=$broken $openroad -no_init -exit "$case_file" > "$out/$name.edit.log" 2>&1; then
                miss "$name: the copy was not written, see $out/$name.edit.log"
                continue
            fi
            grep '^removed ' "$out/$name.edit.log"
            ;;
        *.used)
            broken=$def
            broken_used=$out/$name.txt
            if [ ! -s "$used" ]; then
                miss "$name: no used spares in '$used' to change"
                continue
            fi
            edited_copy "$used" "$broken_used" || continue
            echo "$name: $(grep -c . "$used") used spares listed, $(grep -c . "$broken_used") in the copy"
            ;;
        *.list)
            broken=$def
            broken_list=$out/$name.txt
            edited_copy "$list" "$broken_list" || continue
            echo "$name: $(grep -c '^cluster ' "$list") clusters listed, $(grep -c '^cluster ' "$broken_list") in the copy"
            ;;
    esac
    if [ "$broken" != "$def" ] && cmp -s "$def" "$broken"; then
        miss "$name changed nothing"
        continue
    fi
    if check "$broken" "$out/$name.log" "$broken_used" "$broken_list"; then
        miss "$name passed the check"
        continue
    fi
    last=$(tail -n 1 "$out/$name.log")
    if [ "$last" != "SPARES FAIL" ]; then
        miss "$name ended with '$last', not SPARES FAIL"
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
done

if [ "$count" = 0 ]; then
    miss "no cases in $cases"
fi
if [ "$misses" != 0 ]; then
    echo "check-spares-negative: $misses misses"
    exit 1
fi
echo "check-spares-negative: the layout passes and $count broken copies fail"
