#!/bin/sh
set -u
log=$1 summary=$2

last=$(grep 'GRT-9010' "$log" | tail -1)
tightest=$(grep 'GRT-9011' "$log" | tail -1)
if [ -z "$last" ]; then
    # No edge over the adjusted capacity is reported as such; a missing route is not.
    if grep -q 'GRT-0018' "$log"; then
        echo "global route: no gcell edge over its capacity" | tee -a "$summary"
        exit 0
    fi
    echo "global route: no overflow figure in $log" >&2
    exit 1
fi

edges=$(echo "$last" | sed -n 's/.*\] \([0-9]*\) gcell edges exceed the adjusted capacity by \([0-9]*\) tracks.*/\1/p')
tracks=$(echo "$last" | sed -n 's/.*\] \([0-9]*\) gcell edges exceed the adjusted capacity by \([0-9]*\) tracks.*/\2/p')
{
    echo "  overflow        $tracks tracks on $edges gcell edges over the derated capacity"
    echo "  tightest        ${tightest#*] }"
} | tee -a "$summary"

# Edges over the derated capacity that still have free tracks route in detail; an edge
# with no track left does not.
case $last in
    *"all have free tracks"*) exit 0 ;;
    *) echo "global route: edges without free tracks, see $log" >&2; exit 1 ;;
esac
