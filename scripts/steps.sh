# Steps of a run that goes on past a failing step, so that one run shows
# every miss. A step that can't run counts as failed. The caller sets out.
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}

summary() {
  echo
  if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
  fi
  echo "$1: $passed passed, $failed failed"
  [ $failed -eq 0 ]
}
