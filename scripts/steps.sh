# Steps of a run that goes on past a failing step, so that one run shows
# every miss. A step that can't run counts as failed. The caller sets out.
passed=0
failed=0
failures=()
declare -A step_pid

report() {
  local name="$1" status="$2" seconds="$3"
  local log="$out/$name.log"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($seconds s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}

step() {
  local name="$1"
  shift
  local start=$SECONDS
  local status=0
  "$@" >"$out/$name.log" 2>&1 || status=$?
  report "$name" $status $((SECONDS - start))
}

# A step that runs beside the steps after it, until step_wait collects it.
# It writes its exit status and its length in seconds to NAME.result.
step_start() {
  local name="$1"
  shift
  rm -f "$out/$name.result"
  (
    start=$SECONDS
    status=0
    "$@" >"$out/$name.log" 2>&1 || status=$?
    echo "$status $((SECONDS - start))" >"$out/$name.result"
  ) &
  step_pid[$name]=$!
}

step_wait() {
  local name="$1"
  local status seconds
  wait "${step_pid[$name]}"
  if ! read -r status seconds <"$out/$name.result"; then
    status=1
    seconds=0
  fi
  report "$name" "$status" "$seconds"
}

summary() {
  echo
  if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
  fi
  echo "$1: $passed passed, $failed failed"
  [ $failed -eq 0 ]
}
