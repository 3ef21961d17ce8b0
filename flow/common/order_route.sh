#!/bin/bash
# Ordering change route in bands
#
#   order_route.sh IN.odb OUT.odb WORK
#
# Routes the nets without wires band by band with flow/eco_route/eco_route.sh,
# so that each router run covers part of the slice. Over the whole slice the
# router passed 9 GB in its first iteration, and a band of 583 nets with 243
# held nets in its way passed 14 GB. ORDER_ROUTE_BAND_NETS sets the nets of
# a band (250). With ORDER_ROUTE_RESUME=1 the bands of an earlier run in WORK
# are kept, and each band whose result is there is taken as it is. The nets
# of violations that a band leaves are routed again at the end, in up to
# two clean-up rounds.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
input=$(realpath "$1")
output=$(realpath -m "$2")
work=$(realpath -m "$3")
size=${ORDER_ROUTE_BAND_NETS:-250}
mkdir -p "$work"
if [ "${ORDER_ROUTE_RESUME:-0}" != 1 ]; then
  rm -rf "$work"/band_* "$work/bands.txt"
fi
rm -rf "$work"/cleanup_*

# List the nets of the violations that a route left
left_nets() {
  grep -o "net:[^ ]*" "$1/scratch_drc.rpt" 2>/dev/null | sed 's/^net://' | sort -u
}
start=$(date +%s)
previous=$input

# Route each band on the result of the one before
band=1
while :; do
  if [ -f "$work/bands.txt" ] && [ "$band" -gt "$(cut -d' ' -f1 "$work/bands.txt" | sort -n | tail -1)" ]; then
    break
  fi
  if [ -f "$work/band_${band}_out.odb" ] && [ -f "$work/bands.txt" ] \
     && grep -q "eco route: 0 nets with two or more pins have no wire" "$work/band_$band/readback.log" 2>/dev/null; then
    echo "order route: band $band taken from the earlier run"
    previous=$work/band_${band}_out.odb
    band=$((band + 1))
    continue
  fi
  echo "order route: band $band"
  BATCH_IN=$previous BATCH_OUT=$work/band_${band}_in.odb BATCH_INDEX=$band BATCH_SIZE=$size \
    BATCH_LIST=$work/bands.txt openroad -no_init -no_splash -exit "$here/order_batch.tcl" \
    > "$work/band_$band.log" 2>&1 || { echo "order route: band $band could not be set up"; exit 1; }
  grep -h "order route:" "$work/band_$band.log"
  "$here/../eco_route/eco_route.sh" "$work/band_${band}_in.odb" "$work/band_${band}_out.odb" \
    "$work/band_$band"
  grep -q "eco route: 0 nets with two or more pins have no wire" "$work/band_$band/readback.log" \
    || { echo "order route: band $band failed"; exit 1; }
  previous=$work/band_${band}_out.odb
  band=$((band + 1))
done

# Route the nets of the violations left again
cleanup=
for round in 1 2 3; do
  : > "$work/left_nets.txt"
  if [ -z "$cleanup" ]; then
    for folder in "$work"/band_*/; do
      left_nets "$folder" >> "$work/left_nets.txt"
    done
  else
    left_nets "$cleanup" >> "$work/left_nets.txt"
  fi
  sort -u -o "$work/left_nets.txt" "$work/left_nets.txt"
  [ -s "$work/left_nets.txt" ] || break
  if [ "$round" = 3 ]; then
    echo "order route: violations remain after two clean-up rounds"
    exit 1
  fi
  cleanup=$work/cleanup_$round
  echo "order route: clean-up $round, $(wc -l < "$work/left_nets.txt") nets of the violations left"
  BATCH_IN=$previous BATCH_OUT=${cleanup}_in.odb BATCH_RIP=$work/left_nets.txt \
    openroad -no_init -no_splash -exit "$here/order_batch.tcl" > "$cleanup.log" 2>&1 \
    || { echo "order route: clean-up $round could not be set up"; exit 1; }
  "$here/../eco_route/eco_route.sh" "${cleanup}_in.odb" "${cleanup}_out.odb" "$cleanup"
  grep -q "eco route: 0 nets with two or more pins have no wire" "$cleanup/readback.log" \
    || { echo "order route: clean-up $round failed"; exit 1; }
  previous=${cleanup}_out.odb
done

# Collect the held nets that the router had to route again
cat "$work"/band_*/ripped_nets.txt "$work"/cleanup_*/ripped_nets.txt 2>/dev/null | sort -u > "$work/ripped_nets.txt"
echo "order route: $(wc -l < "$work/ripped_nets.txt") held nets routed again"
cp "$previous" "$output"
echo "order route: total $(( $(date +%s) - start )) s"
