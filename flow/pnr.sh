#!/bin/sh
# usage: flow/pnr.sh SEED
set -u
seed=$1
out=build/pnr/seed$seed
mkdir -p "$out"
rm -f "$out"/*.log "$out/placed.json" "$out/routed.json" "$out/report.json" \
    "$out/burnisher_duc.config" "$out/burnisher_duc.bit"
echo "start $(date +%s)" > "$out/times.txt"
begin=$(date +%s)

# Polls a running nextpnr and stops it on a stall or a limit. A seed that sits
# in strict legalisation for 15 minutes, has not placed after 45 minutes, or
# runs past 100 minutes in all is stopped and counts as failed. A router that
# goes on ripping up arcs long after its overuse reached zero, or whose overuse
# keeps rising, is stopped too (scripts/pnr_summary.py --watch), and the seed
# is then routed again without the timing-driven rip-up.
poll=${PNR_POLL:-30}
supervise() {
    pid=$1
    log=$2
    still=0
    stop=
    router_stop=
    while kill -0 "$pid" 2>/dev/null; do
        sleep "$poll"
        elapsed=$(( $(date +%s) - begin ))
        if tail -n 1 "$log" 2>/dev/null | grep -q "^Info: Strict legalising"; then
            still=$((still + poll))
        else
            still=0
        fi
        if [ "$still" -ge 900 ] || { [ ! -f "$out/placed.json" ] && [ "$elapsed" -ge 2700 ]; } ||
            [ "$elapsed" -ge 6000 ]; then
            stop="stopped after $elapsed s"
        elif grep -q "^Info: Running router2" "$log" 2>/dev/null && [ "$watch" = yes ] &&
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

# PLACEMENT
# The placed design keeps the router settings given here, which a later
# nextpnr that reads it cannot override, so the rip-up is left out of them.
watch=no
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
    --json build/synth/burnisher_duc.json \
    --lpf constraints/pins.lpf --lpf constraints/clocks.lpf \
    --placer static --router router2 --threads 2 --seed "$seed" \
    --pre-place flow/floorplan.py --no-route \
    --write "$out/placed.json.part" \
    --log "$out/place.log" > "$out/place.out" 2>&1 &
supervise $! "$out/place.log"
result=$?
if [ "$result" -eq 0 ]; then
    mv "$out/placed.json.part" "$out/placed.json"
fi

# ROUTING
route() {
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
        --json "$out/placed.json" --no-pack --no-place \
        --lpf constraints/pins.lpf --lpf constraints/clocks.lpf \
        --router router2 "$@" --threads 2 --seed "$seed" \
        --post-route flow/post_route.py \
        --report "$out/report.json" --detailed-timing-report \
        --write "$out/routed.json" \
        --textcfg "$out/burnisher_duc.config" \
        --log "$out/route.log" > "$out/route.out" 2>&1 &
    supervise $! "$out/route.log"
}

if [ "$result" -eq 0 ]; then
    watch=yes
    route --tmg-ripup
    result=$?
    if [ "$result" -eq 2 ] && [ -n "$router_stop" ]; then
        echo "rerouted after $elapsed s: $router_stop" >> "$out/times.txt"
        echo "seed $seed rerouted without the timing-driven rip-up: $router_stop" >&2
        mv "$out/route.log" "$out/route-ripup.log"
        stop=
        watch=no
        route
        result=$?
    fi
fi
if [ -n "$stop" ]; then
    echo "$stop" >> "$out/times.txt"
    echo "seed $seed $stop" >&2
fi
cat "$out/place.log" "$out/route.log" > "$out/nextpnr.log" 2>/dev/null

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
