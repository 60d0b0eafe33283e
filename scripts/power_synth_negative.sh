#!/bin/bash
# usage: scripts/power_synth_negative.sh NETLIST ACTIVITY REPORTS RTL_GATES NETLIST_GATES LIMITS OUT
set -u
cd "$(dirname "$0")/.."
netlist=$1
activity=$2
reports=$3
rtl_gates=$4
netlist_gates=$5
limits=$6
out=$7
cases=tests/cases/power_synth
rm -rf "$out"
mkdir -p "$out"

# broken inputs
sed -f $cases/missing_net.sed "$activity" > "$out/missing_net.saif"
for name in unannotated extra_instance; do
    mkdir -p "$out/$name"
    cp "$reports"/annotation.txt "$reports"/cells.tsv "$reports"/groups.json "$reports"/instances.json \
        "$reports"/clock_net.txt "$out/$name"
done
sed -i -f $cases/unannotated.sed "$out/unannotated/annotation.txt"
cat $cases/extra_instance.tsv >> "$out/extra_instance/cells.tsv"
sed -f $cases/gate_edges.sed "$netlist_gates" > "$out/gate_edges.log"

runs=(
    "missing-net|scripts/activity_pins.py $netlist $out/missing_net.saif colobus_me_tb/dut $out/pins.saif|pins sit on nets without activity (first ['rst_n'])"
    "unannotated|scripts/power_table.py $out/unannotated $limits $rtl_gates $netlist_gates|pins annotated, 12 not"
    "extra-instance|scripts/power_table.py $out/extra_instance $limits $rtl_gates $netlist_gates|1 instances have no power"
    "gate-edges|scripts/power_table.py $reports $limits $rtl_gates $out/gate_edges.log|gates give other cycles or edges on the netlist"
)

failed=0
for run in "${runs[@]}"; do
    IFS='|' read -r name command expected <<< "$run"
    log="$out/$name.log"
    python3 $command > "$log" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -q -F "$expected" "$log"; then
        echo "PASS $name fails as it must: $(grep -F "$expected" "$log")"
    else
        failed=1
        echo "FAIL $name: exit $status, no '$expected' in $log"
    fi
done

if [ $failed -ne 0 ]; then
    echo "POWER-SYNTH-NEGATIVE FAIL"
    exit 1
fi
echo "POWER-SYNTH-NEGATIVE PASS"
