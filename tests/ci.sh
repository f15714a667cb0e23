#!/usr/bin/env bash
# Every CI step in order. A step that fails is counted and the rest still run.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
known=()

# steps listed as known misses, with their reasons; the floorplan step is
# listed by figure and judged by tests/floorplan_judge.sh
declare -A misses
while read -r name reason; do
  [[ -z $name || $name == \#* || $name == floorplan ]] && continue
  misses[$name]=$reason
done < tests/known_misses.txt

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$log" 2>&1; then
    if [[ -v misses[$name] ]]; then
      failed=$((failed + 1))
      failures+=("$name")
      echo "   FAIL: passes but is listed in tests/known_misses.txt ($((SECONDS - start)) s)"
      return
    fi
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  elif [[ -v misses[$name] ]]; then
    known+=("$name")
    echo "   known miss: ${misses[$name]} ($((SECONDS - start)) s), last lines of $log:"
    tail -12 "$log" | sed 's/^/   | /'
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/   | /'
  fi
}

# A step judged figure by figure, whose verdict is printed whole: every miss
# of both levels, their closing lines and the judgement.
judged() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  local verdict
  echo "== $name"
  verdict=$(bash tests/floorplan_judge.sh "$log" "$@")
  case $? in
    0)
      passed=$((passed + 1))
      echo "   pass ($((SECONDS - start)) s), judged from $log:"
      ;;
    3)
      known+=("$name")
      echo "   known miss ($((SECONDS - start)) s), judged from $log:"
      ;;
    *)
      failed=$((failed + 1))
      failures+=("$name")
      echo "   FAIL ($((SECONDS - start)) s), judged from $log:"
      ;;
  esac
  echo "$verdict" | sed 's/^/   | /'
}

# signoff exits 0 on PARTIAL; a failed check or a crash must still fail the step
partial() {
  local out=$1
  shift
  local text
  text=$(signoff run "$@" --out "$out" 2>&1)
  local status=$?
  echo "$text"
  [ $status -eq 0 ] || return 1
  echo "$text" | grep -q '^SIGNOFF PARTIAL' || return 1
  ! echo "$text" | grep -Eq '^(FAIL|ERROR) '
}

mkdir -p build/ci build/signoff

step model python3 -m unittest discover -s tests/model
# The design invariants are bound into the benches that the sign-off bench
# cannot hold, so they run here, with each one fired once on a planted fault.
step invariants bash -c "make -f tb/dot_engine_tb.mk dot_engine_tb_run \
  && make -f tb/unit/dot_front_unit.mk unit-front-faults && make -f tb/unit/dot_back_unit.mk unit-back-faults"
step function_dot_tile partial build/signoff/ci_dot_tile signoff/dot_tile.toml --only lock,design,bench,mutants,coverage
step function_dot_engine partial build/signoff/ci_dot_engine signoff/dot_engine.toml --only lock,design,bench,mutants,coverage
# The top is placed against the placed tile's early abstract, since routing
# the tile would not fit in CI's time.
abstract=build/dot_tile/abstract
step flow_dot_tile make tile-place tile-abstract
step early_dot_tile partial build/signoff/ci_dot_tile_early signoff/dot_tile.toml --early build/dot_tile/3_place.odb
step flow_dot_engine make top-place TILE_VIEWS=$abstract
step packer_flush python3 tests/packer_flush.py build/dot_engine/1_synth.v
step early_dot_engine partial build/signoff/ci_dot_engine_early signoff/dot_engine.toml -D tile_views=$abstract \
  --early build/dot_engine/3_place.odb
judged floorplan make check-floorplan TILE_VIEWS=$abstract
step floorplan_bad make check-floorplan-bad TILE_VIEWS=$abstract
step floorplan_judge_bad make check-floorplan-judge-bad TILE_VIEWS=$abstract
step stage_checks make check-stages-bad TILE_VIEWS=$abstract

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
if [ "${#known[@]}" -gt 0 ]; then
  echo "known misses, failing as listed: ${known[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
