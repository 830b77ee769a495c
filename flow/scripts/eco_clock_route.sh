#!/bin/bash
# ============================================================================
# eco_clock_route.sh  Rounds of the ECO clock step's detailed routing
# ============================================================================
#
# bash flow/scripts/eco_clock_route.sh BUILD_DIR LOG_DIR "OPENROAD COMMAND"
#
# Runs flow/scripts/eco_clock_route.tcl. When the router stops with
# DRT-1231 (a pin without an access point), the pin goes into
# BUILD_DIR/eco/clock_access_pins.txt and the session runs again from the
# same moved database, with that pin's net unrouted. Any other failure, a
# DRT-1231 line that names no pin, a pin named twice or more than
# MAX_ROUNDS rounds end the stage with an error.

set -u
build_dir=$1
log_dir=$2
openroad=$3
max_rounds=${ECO_CLOCK_ROUNDS:-6}

pins=$build_dir/eco/clock_access_pins.txt
rm -f "$pins"
touch "$pins"

for round in $(seq 1 "$max_rounds"); do
    log=$log_dir/5_3_eco_clock_route_$round.log
    if $openroad flow/scripts/eco_clock_route.tcl > "$log" 2>&1; then
        cp "$log" "$log_dir/5_3_eco_clock_route.log"
        echo "eco clock route: round $round passed, $(grep -c . "$pins") pins without access before it"
        exit 0
    fi
    pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/\1/p' "$log" | head -1)
    if [ -z "$pin" ]; then
        tail -20 "$log"
        echo "eco clock route: round $round failed without a DRT-1231 pin, see $log"
        exit 1
    fi
    if grep -qxF -- "$pin" "$pins"; then
        tail -20 "$log"
        echo "eco clock route: round $round failed on $pin again, see $log"
        exit 1
    fi
    echo "eco clock route: round $round stopped on DRT-1231 at $pin"
    echo "$pin" >> "$pins"
done
echo "eco clock route: still failing after $max_rounds rounds"
exit 1
