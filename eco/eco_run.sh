#!/usr/bin/env bash
# Recovery rounds
set -euo pipefail

source eco/sessions.sh

# Time a finished layout in the four sessions
check_layout() {
  local layout=$1 folder=$2
  rm -rf "$folder"
  four_sessions check "$folder" ECO_SESSION_LAYOUT="$layout" ECO_REMOVE_LIST= ECO_SWAP_LIST=
  grep -h "^eco: check of" "$folder"/check_*.log
}

# Time the release once
check_layout "$ECO_BASE" "$ECO_DIR/check_base"

# Build the recovery, time it as routed, and choose again with larger margins where a routed
# hold path fell under the margin, until none does
for round in 1 2 3 4; do
  $MAKE --no-print-directory "$ECO_RESULTS/6_final.def"
  check_layout "$ECO_RESULTS" "$ECO_DIR/check_eco"
  status=0
  python3 eco/hold_watch.py --base "$ECO_DIR/check_base" --eco "$ECO_DIR/check_eco" --watch "$ECO_WATCH" \
    --routed-margin "$ECO_ROUTED_MARGIN" --margin "$ECO_HOLD_MARGIN" \
    ${ECO_LISTED:+--listed "$ECO_LISTED" --repair-margin "$ECO_REPAIR_MARGIN"} || status=$?
  if [ $status -eq 0 ]; then
    echo "eco: round $round, every routed hold path meets the margin or is no worse than the release"
    exit 0
  fi
  if [ $status -ne 3 ]; then
    exit 1
  fi
done
echo "eco: FAIL routed hold paths still fell under the margin after 4 rounds"
exit 1
