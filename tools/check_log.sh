#!/bin/sh
# Fails a synthesis or layout run whose log shows a constraint that matched nothing.
# gatesyn reports an SDC line that it could not run as SDC-002 and goes on; laypnr reports an
# object that a query did not find as STA-03xx "not found" and goes on too.
kind=$1
log=$2
case $kind in
synthesis) pattern='SDC-002|\[ERROR' ;;
layout)    pattern='\[WARNING STA-03[0-9][0-9]\].* not found|\[ERROR' ;;
*)         echo "check_log.sh: unknown kind $kind" >&2; exit 2 ;;
esac
if grep -E "$pattern" "$log" > "$log.faults"; then
    echo "$log: constraint or run faults:" >&2
    head -20 "$log.faults" >&2
    exit 1
fi
rm -f "$log.faults"
