#!/usr/bin/env bash
# Release 3.1 tap ECO rounds
set -euo pipefail

# Each round times the layout it starts from and stops there if every target is met; otherwise it
# edits the tap branches, routes the changed nets, and the final stage extracts the result. One more
# session times the last round's layout.
layout=$TAPS_BASE
rounds=$TAPS_ROUNDS
for round in $(seq 1 $((rounds + 1))); do
  folder=$TAPS_DIR/round$round
  rm -rf "$folder"
  task=round
  [ "$round" -le "$rounds" ] || task=measure
  $MAKE ${TAPS_PREFIX:-}taps-session TAPS_TASK=$task TAPS_ROUND="$round" TAPS_LAYOUT="$layout" TAPS_OUT="$folder"
  if grep -q "^taps: the layout meets every target" "$folder/session.log"; then
    echo "taps: $(basename "$layout") meets every target after $((round - 1)) rounds"
    break
  fi
  if [ "$task" = measure ]; then
    sed -n 's/^miss /taps: miss /p' "$folder/verdict.txt"
    echo "taps: FAIL targets still missed after $rounds rounds"
    exit 1
  fi
  if [ ! -f "$folder/taps_route.odb" ]; then
    sed -n 's/^miss /taps: miss /p' "$folder/verdict.txt"
    echo "taps: FAIL round $round missed targets but changed nothing"
    exit 1
  fi
  variant=taps_r$round
  rm -rf "$TAPS_LAYOUTS/$variant"
  mkdir -p "$TAPS_LAYOUTS/$variant"
  cp "$folder/taps_route.odb" "$TAPS_LAYOUTS/$variant/6_1_fill.odb"
  $MAKE ${TAPS_PREFIX:-}taps-report TAPS_VARIANT=$variant
  layout=$TAPS_LAYOUTS/$variant
done

# The start of the delay-cell stage
routed=$TAPS_LAYOUTS/taps_routed
rm -rf "$routed"
mkdir -p "$routed"
for file in 6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.def 6_final.spef 6_final.sdc; do
  cp "$layout/$file" "$routed/$file"
done
echo "taps: $(basename "$layout") copied to $routed"
