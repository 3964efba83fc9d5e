# Step runner shared by ci.sh and signoff.sh: each step's output goes to
# STEP_LOGS/NAME.log, a failed step prints its last lines, and the run goes on.
# Steps in one lane run in order, and lanes run side by side.
: > "$STEP_LOGS/results"
lanes=()

step() {
  local name=$1
  shift
  local log=$STEP_LOGS/$name.log
  local start=$SECONDS
  local verdict=PASS
  echo "START $name" >> "$STEP_LOGS/results"
  "$@" > "$log" 2>&1 || verdict=FAIL
  echo "$verdict $name" >> "$STEP_LOGS/results"
  if [[ $verdict == PASS ]]; then
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    # Printed at once, so that lines of the other lanes do not mix in.
    printf '%s\n' "FAIL  $name ($((SECONDS - start)) s), last lines of $log:" \
      "$(tail -n 25 "$log" | sed 's/^/      /')"
  fi
}

# A lane starts with no lanes of its own, so that a join_lanes inside it
# waits only for the lanes that it started: the lanes of its parent are not
# its children.
lane() {
  local name=$1
  shift
  {
    lanes=()
    "$@"
  } &
  lanes+=("$name:$!")
}

# A lane that does not exit cleanly counts as a failed step of its own.
join_lanes() {
  local entry
  for entry in "${lanes[@]}"; do
    wait "${entry#*:}" || echo "FAIL lane-${entry%%:*}" >> "$STEP_LOGS/results"
  done
  lanes=()
}

# Waits for every lane and prints the summary. A step that started and never
# ended counts as failed.
finish() {
  local prefix=$1
  join_lanes

  # Without its results file the run cannot be judged, and fails.
  if [[ ! -r $STEP_LOGS/results ]]; then
    echo "$prefix: no results file $STEP_LOGS/results, run not judged"
    return 1
  fi
  local passed failed listing
  local failed_steps=()
  passed=$(grep -c '^PASS ' "$STEP_LOGS/results")
  if ! listing=$(awk '
    !($2 in seen) { seen[$2] = 1; order[++count] = $2 }
    { last[$2] = $1 }
    END { for (i = 1; i <= count; i++) if (last[order[i]] != "PASS") print order[i] }
  ' "$STEP_LOGS/results"); then
    echo "$prefix: results file $STEP_LOGS/results not read, run not judged"
    return 1
  fi
  if [[ -n $listing ]]; then
    mapfile -t failed_steps <<< "$listing"
  fi
  failed=${#failed_steps[@]}
  if ((passed + failed == 0)); then
    echo "$prefix: no step recorded in $STEP_LOGS/results, run not judged"
    return 1
  fi

  echo "$prefix: $passed passed, $failed failed"
  if ((failed)); then
    echo "$prefix: failed steps: ${failed_steps[*]}"
    return 1
  fi
}
