#!/usr/bin/env bash
# Recovery lists
set -euo pipefail
lists=$ECO_LISTS

source eco/sessions.sh

# Run the four hold sessions of a round and keep back what any of them needs
hold_round() {
  local folder=$1 remove=$2 swap=$3
  four_sessions hold "$folder" ECO_REMOVE_LIST="$remove" ECO_SWAP_LIST="$swap"
  cat "$folder"/summary_*.txt
  cat "$folder"/keep_*.txt | sort -u > "$folder/keep.txt"
  grep -v -x -F -f "$folder/keep.txt" "$folder/removed.txt" > "$folder/next.txt" || true
  echo "eco: $(wc -l < "$folder/removed.txt") removed, $(wc -l < "$folder/keep.txt") kept back, $(wc -l < "$folder/next.txt") left"
}

# Swap to RVT within the setup guard band, on the release layout
folder=$lists/swap
mkdir -p "$folder"
$MAKE --no-print-directory eco1-session ECO_TASK=swap ECO_MODE=func ECO_CORNER=SS ECO_FOLDER="$folder" \
  ECO_REMOVE_LIST= ECO_SWAP_LIST=
if ! grep -q "^eco: done" "$folder/swap_func_SS.log"; then
  grep "^eco:" "$folder/swap_func_SS.log" | tail -3 || true
  echo "eco: FAIL the swap session did not finish"
  exit 1
fi
grep "^eco:" "$folder/swap_func_SS.log"
swap=$folder/swap.txt

# Remove every hold buffer from the swapped layout, then keep back those that a hold path needs,
# until no path needs one. Then try again the buffers whose worst path meets the margin without
# them in every session.
remove=all
tried=$lists/tried.txt
: > "$tried"
round=0
for pass in 1 2 3 4; do
  while true; do
    round=$((round + 1))
    folder=$lists/hold$round
    mkdir -p "$folder"
    if [ "$remove" = all ]; then
      echo all > "$folder/removed.txt"
    else
      cp "$remove" "$folder/removed.txt"
    fi
    hold_round "$folder" "$remove" "$swap"
    if [ "$remove" = all ]; then
      cp "$folder/removed_func_SS.txt" "$folder/removed.txt"
      grep -v -x -F -f "$folder/keep.txt" "$folder/removed.txt" > "$folder/next.txt" || true
    fi
    remove=$folder/next.txt
    if [ ! -s "$folder/keep.txt" ]; then
      break
    fi
    if [ $round -ge 16 ]; then
      echo "eco: FAIL the hold buffers to keep did not settle in 16 rounds"
      exit 1
    fi
  done
  failing=$(cat "$folder"/failing_*.txt | awk '{sum += $1} END {print sum}')
  if [ "$failing" -ne 0 ]; then
    echo "eco: FAIL $failing hold endpoints under the margin have no removed buffer to keep back"
    exit 1
  fi

  # Take the buffers that every session could spare and that were not tried before
  sort "$folder/may_go_func_SS.txt" > "$folder/may_go.txt"
  for session in func_FF shift_SS shift_FF; do
    sort "$folder/may_go_$session.txt" | comm -12 "$folder/may_go.txt" - > "$folder/may_go.tmp"
    mv "$folder/may_go.tmp" "$folder/may_go.txt"
  done
  sort "$tried" | comm -23 "$folder/may_go.txt" - | grep . > "$folder/try.txt" || true
  echo "eco: pass $pass, $(wc -l < "$remove") hold buffers removed, $(wc -l < "$folder/try.txt") more to try"
  if [ ! -s "$folder/try.txt" ]; then
    break
  fi
  if [ $pass -eq 4 ]; then
    echo "eco: stopped after 4 passes with $(wc -l < "$folder/try.txt") buffers left untried"
    break
  fi
  cat "$folder/try.txt" >> "$tried"
  cat "$remove" "$folder/try.txt" > "$folder/next_pass.txt"
  remove=$folder/next_pass.txt
done

# Keep the lists of the last round, whose sessions met every check
cp "$swap" "$lists/swap.txt"
cp "$remove" "$lists/remove.txt.new"
mv "$lists/remove.txt.new" "$lists/remove.txt"
echo "eco: lists ready, $(wc -l < "$lists/remove.txt") hold buffers to remove, $(grep -vc '^#' "$lists/swap.txt") cells to swap"
