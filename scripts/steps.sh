# Step runner shared by ci.sh and signoff.sh: each step's output goes to
# STEP_LOGS/NAME.log, a failed step prints its last lines, and the run goes on.
passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local log=$STEP_LOGS/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}
