# Recovery timing sessions

# Run one task in the four sessions, each mode at each corner, side by side, with any further make
# settings given; fail on any session that did not finish
four_sessions() {
  local task=$1 folder=$2
  shift 2
  mkdir -p "$folder"
  local pids=()
  for session in func:SS func:FF shift:SS shift:FF; do
    $MAKE --no-print-directory "${ECO_SESSION_TARGET:-eco1-session}" ECO_TASK="$task" ECO_MODE=${session%%:*} ECO_CORNER=${session##*:} \
      ECO_FOLDER="$folder" "$@" &
    pids+=($!)
  done
  local failed=0
  for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
  done
  for session in func_SS func_FF shift_SS shift_FF; do
    if [ $failed -ne 0 ] || ! grep -q "^eco: done" "$folder/${task}_$session.log"; then
      grep "^eco:" "$folder/${task}_$session.log" | tail -3 || true
      echo "eco: FAIL the $task session $session in $folder did not finish"
      exit 1
    fi
  done
}
