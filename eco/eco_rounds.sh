#!/bin/bash
# -----------------------------------------------------------------------------
# eco_rounds.sh : the ECO's rounds, each an extraction, a repair and a route
# -----------------------------------------------------------------------------
# Run as: ECO_DIR=<folder> eco_rounds.sh <openroad command ...>
# Round N starts from the result of round N-1 (0_base.odb for the first).
# Its extraction session (extract.tcl) writes that database's named copy and
# SPEF, its repair session (eco.tcl, ECO_ROUND=N) reads both and writes
# eco_round_N_grt.odb, and its route session (eco_route.tcl) writes
# eco_round_N.odb. The repair session that finds timing met, or ECO_ROUNDS
# used up, writes 6_final.odb and ends the loop.
set -eu -o pipefail
: "${ECO_DIR:?ECO_DIR is not set}" "${ECO_ROUNDS:?ECO_ROUNDS is not set}"
test $# -gt 0 || { echo "eco_rounds: no openroad command given" >&2; exit 2; }
here=$(cd "$(dirname "$0")" && pwd)
test -f "$ECO_DIR/0_base.odb" || { echo "eco_rounds: $ECO_DIR/0_base.odb not found" >&2; exit 1; }

# Files of an earlier run of the rounds
rm -f "$ECO_DIR"/eco_round_* "$ECO_DIR"/0_base_named.odb "$ECO_DIR"/0_base.spef "$ECO_DIR"/6_final.*

last=0_base
for ((round = 1; round <= ECO_ROUNDS + 1; round++)); do
  echo "=== eco round $round: extraction session on $last"
  EXTRACT_DIR=$ECO_DIR EXTRACT_NAME=$last "$@" "$here/../flow/scripts/extract.tcl"
  for file in "$ECO_DIR/${last}_named.odb" "$ECO_DIR/$last.spef"; do
    test -f "$file" || { echo "eco_rounds: the extraction of $last wrote no $file" >&2; exit 1; }
  done
  echo "=== eco round $round: repair session"
  ECO_ROUND=$round "$@" "$here/eco.tcl"
  if [ -f "$ECO_DIR/6_final.odb" ]; then
    exit 0
  fi
  test -f "$ECO_DIR/eco_round_${round}_grt.odb" || \
    { echo "eco_rounds: round $round wrote neither eco_round_${round}_grt.odb nor 6_final.odb" >&2; exit 1; }
  echo "=== eco round $round: route session"
  ECO_ROUTE_DIR=$ECO_DIR ECO_ROUTE_NAME=eco_round_$round "$@" "$here/../flow/scripts/eco_route.tcl"
  test -f "$ECO_DIR/eco_round_$round.odb" || \
    { echo "eco_rounds: the route of round $round wrote no eco_round_$round.odb" >&2; exit 1; }
  # The unrouted database served only the route, and the named copy only
  # the repair session.
  rm -f "$ECO_DIR/eco_round_${round}_grt.odb" "$ECO_DIR/${last}_named.odb"
  last=eco_round_$round
done
echo "eco_rounds: no session wrote 6_final.odb" >&2
exit 1
