#!/bin/bash
# Ordering change route in bands
#
#   order_route.sh IN.odb OUT.odb WORK
#
# Routes the nets without wires band by band with flow/eco_route/eco_route.sh,
# so that each router run covers part of the slice. Over the whole slice the
# router passed 9 GB in its first iteration. ORDER_ROUTE_BANDS sets the
# number of bands (3).
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
input=$(realpath "$1")
output=$(realpath -m "$2")
work=$(realpath -m "$3")
bands=${ORDER_ROUTE_BANDS:-3}
mkdir -p "$work"
rm -f "$work"/band_*.odb "$work/bands.txt"
start=$(date +%s)
previous=$input

# Route each band on the result of the one before
for band in $(seq 1 "$bands"); do
  echo "order route: band $band of $bands"
  BATCH_IN=$previous BATCH_OUT=$work/band_${band}_in.odb BATCH_INDEX=$band BATCH_COUNT=$bands \
    BATCH_LIST=$work/bands.txt openroad -no_init -no_splash -exit "$here/order_batch.tcl" \
    > "$work/band_$band.log" 2>&1 || { echo "order route: band $band could not be set up"; exit 1; }
  grep -h "order route:" "$work/band_$band.log"
  "$here/../eco_route/eco_route.sh" "$work/band_${band}_in.odb" "$work/band_${band}_out.odb" \
    "$work/band_$band" || { echo "order route: band $band failed"; exit 1; }
  grep -q "eco route: 0 nets with two or more pins have no wire" "$work/band_$band/readback.log" \
    || { echo "order route: band $band leaves nets without wires"; exit 1; }
  previous=$work/band_${band}_out.odb
done

# Collect the held nets that the router had to route again
cat "$work"/band_*/ripped_nets.txt 2>/dev/null | sort -u > "$work/ripped_nets.txt"
echo "order route: $(wc -l < "$work/ripped_nets.txt") held nets routed again"
cp "$previous" "$output"
echo "order route: total $(( $(date +%s) - start )) s"
