#!/bin/sh
set -u
if [ $# -ne 2 ]; then
    echo "usage: equiv.sh NAME NETLIST (.v or .odb)" >&2
    exit 2
fi
name=$1 source=$2
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
: "${EQUIV_TOP:?}" "${EQUIV_STAGES:?}" "${EQUIV_LIBS:?}" "${EQUIV_SOURCES:?}"
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-300}

fail() {
    echo "equiv $name: FAILED, $*"
    exit 1
}

# RUN FOLDER
# eqcheck refuses a path through a symbolic link, and build/ is one, so it runs in the
# resolved folder. It also refuses inputs in its working folder, so they go in in/.
mkdir -p build/equiv || exit 1
work=$(realpath build/equiv)/$name
rm -rf "$work" && mkdir -p "$work/in" || exit 1
test -f "$source" || fail "no netlist $source"
test -f "$EQUIV_STAGES/ladder.txt" || fail "no synthesis stages in $EQUIV_STAGES"
started=$(date +%s)

# REFERENCE
# Flat word-level model of the RTL without scan_out, which the RTL ties low and the
# layout flow drives from the chains.
reference=$work/in/${EQUIV_TOP}_ref.v
lib_options=$(for lib in $EQUIV_LIBS; do printf ' --lib %s' "$lib"; done)
gatesyn ref --top "$EQUIV_TOP" $lib_options --remove-port scan_out --threads "$threads" \
    --findings "$work/in/findings.txt" -o "$reference" $EQUIV_SOURCES > "$work/reference.log" 2>&1 \
    || { tail -20 "$work/reference.log"; fail "no reference from the RTL, see $work/reference.log"; }

# NETLIST
netlist=$work/in/${EQUIV_TOP}_net.v
case $source in
    *.odb)
        ODB_FILE=$source VERILOG_FILE=$work/in/layout.v \
            laypnr -exit -no_init -threads "$threads" tools/equiv_netlist.tcl > "$work/netlist.log" 2>&1 \
            || { tail -20 "$work/netlist.log"; fail "no netlist from $source, see $work/netlist.log"; }
        ;;
    *.v)
        cp "$source" "$work/in/layout.v" || exit 1
        ;;
    *)
        fail "$source is neither a netlist nor a database"
        ;;
esac
python3 tools/drop_port.py "$work/in/layout.v" "$netlist" scan_out || fail "scan_out not taken off the netlist"
if [ -n "${EQUIV_EDIT:-}" ]; then
    $EQUIV_EDIT "$netlist" || fail "the netlist edit '$EQUIV_EDIT' stopped"
fi
cells=$(grep -cE '^ +[A-Za-z][A-Za-z0-9_]* +[^ ]+ +\(' "$netlist")

# JOB
# Two asynchronous clocks, so the control rule is off and crossings stay unchecked here.
# scan_en is held low, which makes every scan flop a plain one. golden_x stays free, so
# the netlist has to match whatever value an x of the RTL takes.
libraries=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/$(basename "$reference")', 'in/$(basename "$reference").boxes']
  - ['in/$(basename "$netlist")', 'in/$(basename "$reference").boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['$(realpath "$EQUIV_STAGES")']
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
trace_vcd: difference.vcd
EOF

# PROOF
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1
status=$?
seconds=$(($(date +%s) - started))
where=build/equiv/$name

# COUNTS AND DIFFERENCES
report() {
    python3 - "$work/report.json" "$1" <<'PYTHON'
import json, sys
report = json.load(open(sys.argv[1]))
if sys.argv[2] == "counts":
    counted = report["counted"]
    print(f"{counted['outputs_compared']} outputs, {counted['box_pins_compared']} SRAM pins, {counted['stores'][1]} registers")
else:
    print("  " + (report.get("why") or report.get("verdict", "")))
    for difference in report["comparison"]["differences"][:4]:
        print(f"  differs at {difference['candidate']} in frame {difference['frames']}")
PYTHON
}

case $status in
    0)
        echo "equiv $name: equivalent to the RTL, $(report counts 2>/dev/null) in $cells cells, $seconds s (budget $budget s), $where/eqcheck.log"
        exit 0
        ;;
    1) verdict="NOT EQUIVALENT" ;;
    2) verdict="no answer within $budget s" ;;
    3) verdict="netlist refused" ;;
    4) verdict="job, library or reference refused" ;;
    *) verdict="the checker could not run (exit $status)" ;;
esac
report differences 2>/dev/null || tail -5 "$work/eqcheck.out"
echo "equiv $name: FAILED, $verdict (exit $status), $cells cells, $seconds s, $where/eqcheck.log"
exit 1
