#!/usr/bin/env bash
# ============================================================================
# equiv_run.sh : run one eqcheck job and judge its exit
# ============================================================================
set -uo pipefail

if [ $# -ne 3 ]; then
    echo "usage: equiv_run.sh FOLDER EXPECTED_EXIT MACRO_COUNT" >&2
    exit 2
fi
folder=$1
expected=$2
macros=$3

# eqcheck refuses a path through a symbolic link, and build/ is one.
work=$(realpath -e "$folder") || exit 1
cd "$work" || exit 1
rm -f report.json eqcheck.log run.log

"${EQUIV_TOOL:-eqcheck}" --config job.yaml > run.log 2>&1
status=$?

case $status in
    0) meaning="equivalent" ;;
    1) meaning="not equivalent" ;;
    2) meaning="no answer" ;;
    3) meaning="netlist refused" ;;
    4) meaning="job, library or reference refused" ;;
    *) meaning="could not run" ;;
esac

# Result table
verdict=$(sed -n 's/^.*\[eqcheck\] Verdict: //p' run.log | tail -1)
boxes=$(sed -n 's/.*compared at their pins alone: \([0-9]*\).*/\1/p' run.log | tail -1)
printf '%-22s %s\n' "folder"               "$folder"
printf '%-22s %s\n' "exit"                 "$status ($meaning)"
printf '%-22s %s\n' "macros in netlist"    "$macros"
printf '%-22s %s\n' "macros at their pins" "${boxes:-none}"
printf '%-22s %s\n' "verdict"              "${verdict:-none}"
if [ "$status" -eq 1 ]; then
    grep -E "differ|mismatch" run.log | head -8
elif [ "$status" -ne 0 ]; then
    tail -15 run.log
fi

# Judgement
if [ "$status" -ne "$expected" ]; then
    echo "equivalence: FAIL, exit $status where $expected was expected"
    exit 1
fi
if [ "$expected" -eq 0 ] && [ "${boxes:-0}" -ne "$macros" ]; then
    echo "equivalence: FAIL, $macros macros in the netlist but ${boxes:-no} boxes compared at their pins"
    exit 1
fi
if [ "$expected" -eq 0 ]; then
    echo "equivalence: pass"
else
    echo "equivalence: the changed netlist was caught (exit $status)"
fi
