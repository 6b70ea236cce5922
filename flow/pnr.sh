#!/bin/sh
# usage: flow/pnr.sh SEED
set -u
seed=$1
out=build/pnr/seed$seed
mkdir -p "$out"
rm -f "$out"/*.log "$out/routed.json" "$out/report.json" \
    "$out/burnisher_duc.config" "$out/burnisher_duc.bit" "$out/placement.txt"
rm -rf "$out/heatmap"
mkdir -p "$out/heatmap"
echo "start $(date +%s)" > "$out/times.txt"
begin=$(date +%s)

# Polls a running nextpnr and stops it on a stall or a limit. A run that sits
# in strict legalisation for 15 minutes, has not reached routing after 45
# minutes, or runs past 100 minutes is stopped. So is a router that goes on
# ripping up arcs long after its overuse reached zero, whose overuse keeps
# rising, or whose overuse has not fallen for 100 iterations before reaching
# zero (scripts/pnr_summary.py --watch).
poll=${PNR_POLL:-30}
supervise() {
    pid=$1
    log=$2
    still=0
    stop=
    router_stop=
    started=$(date +%s)
    while kill -0 "$pid" 2>/dev/null; do
        sleep "$poll"
        elapsed=$(( $(date +%s) - begin ))
        running=$(( $(date +%s) - started ))
        if tail -n 1 "$log" 2>/dev/null | grep -q "^Info: Strict legalising"; then
            still=$((still + poll))
        else
            still=0
        fi
        if [ "$still" -ge 900 ] || { ! grep -q "^Info: Running router2" "$log" 2>/dev/null &&
            [ "$running" -ge 2700 ]; } || [ "$running" -ge 6000 ]; then
            stop="stopped after $elapsed s"
        elif grep -q "^Info: Running router2" "$log" 2>/dev/null &&
            ! reason=$(python3 scripts/pnr_summary.py --watch "$log"); then
            router_stop=${reason:-router check failed}
            stop="stopped after $elapsed s: $router_stop"
        fi
        if [ -n "$stop" ]; then
            kill "$pid"
            wait "$pid"
            return 2
        fi
    done
    wait "$pid"
}

stop=
router_stop=

# PLACE AND ROUTE
# A seed whose router the watch stops is placed again, which gives the same
# placement for the same seed, and routed without the timing-driven rip-up. A
# stop of that second run fails the seed.
# Routing a saved placement is not used, because nextpnr derives the internal
# clock constraints only while it packs.
# The router writes its overuse by tile and by net at every iteration, and
# flow/pre_route.py the placement, for scripts/congestion.py.
export PNR_OUT="$out"
run() {
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
        --json build/synth/burnisher_duc.json \
        --lpf constraints/pins.lpf --lpf constraints/clocks.lpf \
        --placer static --router router2 "$@" --threads 2 --seed "$seed" \
        --pre-place flow/floorplan.py --pre-route flow/pre_route.py \
        --post-route flow/post_route.py --router2-heatmap "$out/heatmap/router" \
        --report "$out/report.json" --detailed-timing-report \
        --write "$out/routed.json" \
        --textcfg "$out/burnisher_duc.config" \
        --log "$out/nextpnr.log" > "$out/nextpnr.out" 2>&1 &
    supervise $! "$out/nextpnr.log"
}

run --tmg-ripup
result=$?
if [ "$result" -eq 2 ] && [ -n "$router_stop" ]; then
    echo "rerouted after $elapsed s: $router_stop" >> "$out/times.txt"
    echo "seed $seed rerouted without the timing-driven rip-up: $router_stop" >&2
    mv "$out/nextpnr.log" "$out/nextpnr-ripup.log"
    rm -rf "$out/heatmap-ripup"
    mv "$out/heatmap" "$out/heatmap-ripup"
    mkdir -p "$out/heatmap"
    run
    result=$?
fi
if [ -n "$stop" ]; then
    echo "$stop" >> "$out/times.txt"
    echo "seed $seed $stop" >&2
fi

# A failed timing check still leaves the routed design, so the picture and
# the row counts are made for every run that routed
if [ -f "$out/routed.json" ]; then
    python3 scripts/placement_picture.py "$out/routed.json" "$out/placement.png" \
        --rows "$out/rows.txt" > /dev/null || result=1
fi

if [ "$result" -eq 0 ]; then
    ecppack --compress "$out/burnisher_duc.config" "$out/burnisher_duc.bit" || result=1
fi
echo "end $(date +%s) $result" >> "$out/times.txt"
exit "$result"
