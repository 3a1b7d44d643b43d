#!/usr/bin/env bash
# Release 1.2 ECO lists: the delay cells before each short hold endpoint
set -euo pipefail
lists=$ECO_LISTS

source eco/sessions.sh

# Rounds: time the four sessions with the cells listed so far, and give each endpoint that is still
# short the cells its deficit needs, at the smallest delay that one cell gave at FF (at least 1)
insert=$lists/insert.round

# A layout may hold the cells' inputs that the routed checks watch to their raised margins
watched=
if [ -n "${ECO2_WATCHED_MARGIN:-}" ]; then
  watched="--hold-margin $ECO2_WATCHED_MARGIN"
fi
# A later ECO may hold each SRAM input only to its slack in an earlier release (the tap ECO)
if [ -n "${ECO2_REFERENCE:-}" ]; then
  watched="$watched --reference $ECO2_REFERENCE"
fi
: > "$insert"
for round in $(seq 1 8); do
  folder=$lists/round$round
  four_sessions list "$folder" ECO_INSERT_LIST="$insert"
  cat "$folder"/summary_*.txt | grep "^eco:"
  # Setup at SS must keep the guard band, or, where the release is already under it (the SRAM read
  # paths, now 40 ps later), stay as the release has it
  for session in func_SS shift_SS; do
    setup=$(awk '/^setup_worst/ {print $2}' "$folder/summary_$session.txt")
    if [ "$round" = 1 ]; then
      eval "base_$session=$setup"
    fi
    base=$(eval echo "\$base_$session")
    if awk -v s="$setup" -v t="$ECO2_SETUP_TARGET" -v b="$base" 'BEGIN {exit !(s < t && s < b - 0.5)}'; then
      echo "eco: FAIL setup $setup ps in $session is under the guard band of $ECO2_SETUP_TARGET ps and under the release's $base ps"
      exit 1
    fi
  done
  # Endpoints short of their target: SRAM inputs and cells that the ECO made worse (eco/eco2_more.py)
  python3 eco/eco2_more.py --insert "$insert" --delay 1 --out "$folder/pending.txt" \
    --base "$lists"/round1/short_*.txt --repair-margin "$ECO2_REPAIR_MARGIN" $watched "$folder"/short_*.txt \
    > "$folder/pending.log" 2>&1 || true
  if grep -q "none is short of its target" "$folder/pending.log"; then
    cp "$insert" "$lists/insert.txt.new"
    mv "$lists/insert.txt.new" "$lists/insert.txt"
    echo "eco: lists ready after $round rounds, $(awk '{n += $2} END {print n + 0}' "$lists/insert.txt") delay cells before $(grep -vc "^#" "$lists/insert.txt") pins"
    exit 0
  fi
  delay=$(awk '/^delay_min/ && $2 != "-" {print $2}' "$folder/summary_func_FF.txt")
  python3 eco/eco2_more.py --insert "$insert" --delay "${delay:-8}" --out "$folder/insert.txt" \
    --base "$lists"/round1/short_*.txt --repair-margin "$ECO2_REPAIR_MARGIN" $watched "$folder"/short_*.txt
  insert=$folder/insert.txt
done
echo "eco: FAIL hold endpoints were still short after 8 rounds"
exit 1
