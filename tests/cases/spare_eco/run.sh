#!/bin/sh
# Bad-input cases of the net finder and gate-list simulation of the release 2.1 ECO, on the
# grade's final netlist. Each broken gate list must be refused, and the real one accepted.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
netlist=${SPARE_ECO_NETLIST:?set SPARE_ECO_NETLIST to the final netlist of the grade}
lib_dir=${SPARE_ECO_LIB_DIR:?set SPARE_ECO_LIB_DIR to the Liberty folder of the platform copy}
gates=$root/flow/err_log_eco.gates
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# CASES
# name, then a sed script that breaks the gate list (none for the real one)
cat > "$scratch/cases" <<'CASES'
real|
wrong_row_bit|s/^diff_3 \(.*\) B=row_field_n_3 /diff_3 \1 B=row_field_n_4 /
port_swapped|s/^row_n_5 \(.*\) A1=port_east \(.*\) B1=port_n_east /row_n_5 \1 A1=port_n_east \2 B1=port_east /
quiet_tie_high|s/^quiet \(.*\) A2=tielo /quiet \1 A2=tiehi /
bank_bit_dropped|s/^bank_high \(.*\) B=bank_field_n_3 /bank_high \1 B=tiehi /
config_on_write|s/^config_sel \(.*\) B=address_high /config_sel \1 B=tiehi /
unknown_net|s/^other \(.*\) B=quiet /other \1 B=no_such_signal /
CASES

# RUNS
while IFS='|' read -r name script; do
    sed "$script" "$gates" > "$scratch/$name.gates"
    if [ "$name" != real ] && cmp -s "$gates" "$scratch/$name.gates"; then
        echo "FAIL: $name: the edit left the gate list unchanged"
        echo 1 > "$scratch/$name.status"
        continue
    fi
    ( trap - EXIT
      python3 "$root/scripts/eco_nets.py" --netlist "$netlist" --lib-dir "$lib_dir" --gates "$scratch/$name.gates" \
          --out "$scratch/$name.tcl" > "$scratch/$name.log" 2>&1
      echo $? > "$scratch/$name.status" ) &
done < "$scratch/cases"
wait

failures=0
while IFS='|' read -r name script; do
    status=$(cat "$scratch/$name.status")
    wanted=1
    [ "$name" = real ] && wanted=0
    if { [ "$wanted" -eq 0 ] && [ "$status" -ne 0 ]; } || { [ "$wanted" -ne 0 ] && [ "$status" -eq 0 ]; }; then
        echo "FAIL: $name: exit $status"
        sed 's/^/    /' "$scratch/$name.log"
        failures=$((failures + 1))
    else
        echo "ok: $name: exit $status: $(tail -n 1 "$scratch/$name.log")"
    fi
done < "$scratch/cases"

# MISSING NETLIST
if python3 "$root/scripts/eco_nets.py" --netlist "$scratch/none.v" --lib-dir "$lib_dir" --gates "$gates" \
       --out "$scratch/none.tcl" > "$scratch/none.log" 2>&1; then
    echo "FAIL: missing netlist accepted"
    failures=$((failures + 1))
else
    echo "ok: missing netlist refused"
fi

echo "spare eco cases: $failures failed"
[ "$failures" -eq 0 ]
