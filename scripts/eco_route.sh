#!/bin/bash
# Routes an ECO database in sessions of flow/eco_route.tcl. When a session stops with DRT-1231 (a pin without an
# access point, on a net that the ECO did not touch), the pin's instance is added to the clear list, whose nets then
# lose their wires too, and the route starts again from the same database. Any other failure, a DRT-1231 line that
# does not parse, a pin already listed or more than ECO_ROUTE_ATTEMPTS sessions fail the script.
#
#   scripts/eco_route.sh DATABASE OUTPUT REPORT_PREFIX LOG_PREFIX
#
# FLOW_DIR, PLATFORM_DIR, NUM_CORES and DETAILED_ROUTE_END_ITERATION come from the environment; ECO_ROUTE_REWIRE=1
# routes every net again from the guides; ECO_ROUTE_FILL=1
# fills the routed database.
set -euo pipefail

if [ $# -ne 4 ]; then
    echo "usage: $0 DATABASE OUTPUT REPORT_PREFIX LOG_PREFIX" >&2
    exit 2
fi
database=$1
output=$2
report=$3
log_prefix=$4
attempts=${ECO_ROUTE_ATTEMPTS:-4}
for name in FLOW_DIR PLATFORM_DIR NUM_CORES DETAILED_ROUTE_END_ITERATION; do
    if [ -z "${!name:-}" ]; then
        echo "eco_route.sh: $name is not set" >&2
        exit 2
    fi
done
if [ ! -f "$database" ]; then
    echo "eco_route.sh: no database $database" >&2
    exit 2
fi

clear_list=$FLOW_DIR/${report}_clear.txt
: > "$clear_list"
rm -f "$output"
attempt=1
while true; do
    log=${log_prefix}_route_$attempt.log
    echo "eco_route.sh: attempt $attempt, $(wc -l < "$clear_list") instances cleared, log $log"
    start=$(date +%s)
    if ECO_ROUTE_DATABASE=$database ECO_ROUTE_OUTPUT=$output ECO_ROUTE_REPORT=$report ECO_CLEAR_LIST=$clear_list \
            /usr/bin/time -v -o "$log.time" openroad -no_init -no_splash -threads "$NUM_CORES" -exit \
            -log "$log" flow/eco_route.tcl > /dev/null; then
        echo "eco_route.sh: routed in $(( $(date +%s) - start )) s, attempt $attempt," \
            "$(grep -F 'Maximum resident' "$log.time" | awk '{print $NF}') kB peak"
        [ -f "$output" ] || { echo "eco_route.sh: no $output after a clean session" >&2; exit 1; }
        exit 0
    fi
    echo "eco_route.sh: attempt $attempt failed after $(( $(date +%s) - start )) s"
    if ! grep -q 'DRT-1231' "$log"; then
        tail -5 "$log" >&2
        echo "eco_route.sh: the route failed on something other than DRT-1231" >&2
        exit 1
    fi
    # A session that routed every net again (ECO_ROUTE_REWIRE=1) had no old wire left to clear, so clearing the
    # pin's nets cannot help and a second full route would fail the same way.
    if [ "${ECO_ROUTE_REWIRE:-0}" = 1 ]; then
        grep -F 'DRT-1231' "$log" >&2
        echo "eco_route.sh: DRT-1231 in a session that routed every net again; not repeated" >&2
        exit 1
    fi
    pins=$(grep -F '[ERROR DRT-1231]' "$log" | sed -n 's/^.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/\1/p')
    if [ -z "$pins" ]; then
        grep -F 'DRT-1231' "$log" >&2
        echo "eco_route.sh: no pin parsed from the DRT-1231 lines" >&2
        exit 1
    fi
    while read -r pin; do
        # The pin is INSTANCE/TERM, with the brackets of the instance name escaped as the database holds them.
        inst=${pin%/*}
        if grep -qxF "$inst" "$clear_list"; then
            echo "eco_route.sh: DRT-1231 again on $pin, whose nets were already cleared" >&2
            exit 1
        fi
        echo "eco_route.sh: DRT-1231 on $pin; its instance's nets lose their wires"
        echo "$inst" >> "$clear_list"
    done <<< "$pins"
    if [ "$attempt" -ge "$attempts" ]; then
        echo "eco_route.sh: $attempts attempts failed" >&2
        exit 1
    fi
    attempt=$((attempt + 1))
done
