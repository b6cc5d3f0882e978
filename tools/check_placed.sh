#!/bin/sh
set -u
odb=$1 sdc=$2 report=$3
shift 3
log=${report%.*}.log
root=$(cd "$(dirname "$0")/.." && pwd)

ODB_FILE=$odb SDC_FILE=$sdc REPORT_FILE=$report LIB_FILES="$*" \
    laypnr -exit -no_init -threads 8 "$root/flow/check_placed.tcl" > "$log" 2>&1
status=$?
failed=0
if [ $status -ne 0 ]; then
    echo "check_placed: the check stopped with status $status, see $log"
    failed=1
fi

# Messages of the timer for constraints that name nothing or do nothing
unmatched=$(grep -E 'STA-(0138|0349|0363|0366|0367|0471)' "$log" | sort -u)
if [ -n "$unmatched" ]; then
    echo "check_placed: constraints that match nothing:"
    echo "$unmatched" | sed 's/^/  /'
    failed=1
fi

for check in unconstrained_endpoints unclocked_registers illegal_macros unconnected_supplies; do
    count=$(sed -n "s/^CHECK $check \([0-9][0-9]*\)$/\1/p" "$log")
    if [ -z "$count" ]; then
        echo "check_placed: $check was not reported"
        failed=1
    elif [ "$count" -ne 0 ]; then
        echo "check_placed: $check $count, see $report"
        failed=1
    else
        echo "check_placed: $check 0"
    fi
done
exit $failed
