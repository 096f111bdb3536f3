#!/bin/sh
# ECO session of one stage: repairs, placement, fill and global routing in flow/eco.tcl, then detailed
# routing and the views in flow/eco_route.tcl, which is started again (up to three times) when it asks
# for it with exit code 3 after taking off the wires of a net whose pin had no access point.
openroad -exit -no_init -threads "$THREADS" flow/eco.tcl || exit $?
attempt=1
while :; do
    openroad -exit -no_init -threads "$THREADS" flow/eco_route.tcl
    rc=$?
    if [ "$rc" -ne 3 ]; then
        exit "$rc"
    fi
    if [ "$attempt" -ge 4 ]; then
        echo "flow/eco.sh: detailed routing asked for a new session $attempt times" >&2
        exit 1
    fi
    attempt=$((attempt + 1))
done
