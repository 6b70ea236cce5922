#!/bin/sh
# usage: flow/pnr.sh SEED
set -u
seed=$1
out=build/pnr/seed$seed
mkdir -p "$out"
rm -f "$out/nextpnr.log" "$out/routed.json" "$out/report.json" "$out/burnisher_duc.config" "$out/burnisher_duc.bit"
echo "start $(date +%s)" > "$out/times.txt"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
    --json build/synth/burnisher_duc.json \
    --lpf constraints/pins.lpf --lpf constraints/clocks.lpf \
    --placer static --router router2 --tmg-ripup --threads 2 --seed "$seed" \
    --pre-place flow/floorplan.py --post-route flow/post_route.py \
    --report "$out/report.json" --detailed-timing-report \
    --write "$out/routed.json" \
    --textcfg "$out/burnisher_duc.config" \
    --log "$out/nextpnr.log" > "$out/nextpnr.out" 2>&1 &
pid=$!

# A seed that sits in strict legalisation for 15 minutes, has not reached
# routing after 45 minutes, or runs past 100 minutes in all, is stopped and
# counts as failed. So is a router that goes on ripping up arcs that fail
# timing long after its overuse reached zero (scripts/pnr_summary.py --watch).
poll=${PNR_POLL:-30}
elapsed=0
still=0
while kill -0 "$pid" 2>/dev/null; do
    sleep "$poll"
    elapsed=$((elapsed + poll))
    if tail -n 1 "$out/nextpnr.log" 2>/dev/null | grep -q "^Info: Strict legalising"; then
        still=$((still + poll))
    else
        still=0
    fi
    routing=no
    grep -q "^Info: Running router2" "$out/nextpnr.log" 2>/dev/null && routing=yes
    stop=
    if [ "$still" -ge 900 ] || { [ "$routing" = no ] && [ "$elapsed" -ge 2700 ]; } || [ "$elapsed" -ge 6000 ]; then
        stop="stopped after $elapsed s"
    elif [ "$routing" = yes ] && ! reason=$(python3 scripts/pnr_summary.py --watch "$out/nextpnr.log"); then
        stop="stopped after $elapsed s: ${reason:-router check failed}"
    fi
    if [ -n "$stop" ]; then
        kill "$pid"
        echo "$stop" >> "$out/times.txt"
        echo "seed $seed $stop" >&2
        break
    fi
done
wait "$pid"
result=$?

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
