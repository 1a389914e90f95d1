#!/usr/bin/env bash
# usage: flow/spare_route.sh (SPARE_DIR, SPARE_INPUT, SPARE_SPEF and the flow's settings from the environment)
# The spares are placed and their tie nets routed. Where the router leaves a
# marker on a tie net, which happens at spares whose pins it can reach only
# across a held wire, the spares are placed again away from those spots and
# routed again.
set -u
cd "$(dirname "$0")/.."
attempts=${SPARE_ROUTE_ATTEMPTS:-5}
avoid=$SPARE_DIR/avoid.txt
report=${BUILD_DIR:-build/emt}/reports/spare_route.txt
mkdir -p "$SPARE_DIR"
: > "$avoid"
run="openroad -no_init -no_splash -exit"

for attempt in $(seq 1 "$attempts"); do
    echo "spare route: attempt $attempt, $(wc -l < "$avoid") spots avoided"
    SPARE_AVOID=$avoid $run flow/spare.tcl > "$SPARE_DIR/place_$attempt.log" 2>&1 \
        || { tail -n 20 "$SPARE_DIR/place_$attempt.log"; echo "spare route: placement failed"; exit 1; }
    if ROUTE_NAME=spare_route ROUTE_ROUNDS=${SPARE_ROUTE_ROUNDS:-2} ROUTE_INPUT=$SPARE_DIR/patched.odb \
        ROUTE_NETS=$SPARE_DIR/route_nets.txt ROUTE_OUTPUT=$SPARE_DIR/routed.odb \
        $run flow/search_route.tcl > "$SPARE_DIR/route_$attempt.log" 2>&1; then
        cp "$report" "$SPARE_DIR/reports/spare_route.txt"
        echo "spare route: routed in attempt $attempt"
        exit 0
    fi
    cp "$report" "$SPARE_DIR/reports/spare_route_$attempt.txt" 2>/dev/null \
        || { tail -n 20 "$SPARE_DIR/route_$attempt.log"; echo "spare route: no route report"; exit 1; }
    before=$(wc -l < "$avoid")
    sed -n 's/^  .* on [A-Z0-9]* at {\?\([0-9]*\) \([0-9]*\) \([0-9]*\) \([0-9]*\)}\?: .*spare_g[0-9]*_tie.*/\1 \2 \3 \4/p' \
        "$report" >> "$avoid"
    if [ "$(wc -l < "$avoid")" -eq "$before" ]; then
        echo "spare route: the route failed with no marker on a tie net, see $SPARE_DIR/route_$attempt.log"
        exit 1
    fi
done
echo "spare route: markers left on tie nets after $attempts attempts, see $SPARE_DIR/reports"
exit 1
