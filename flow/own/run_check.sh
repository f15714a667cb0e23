#!/bin/sh
# Runs one own check under a time limit, keeps its log and prints its figures

expect=""
case "$1" in
  --expect-miss) expect=1; shift ;;
  --expect-error) expect=2; shift ;;
esac

log=$1
shift
limit=${OWN_TIMEOUT:-3600}
mkdir -p "$(dirname "$log")"

status=0
timeout "$limit" "$@" > "$log" 2>&1 || status=$?
grep -v -e '^Warning' -e '^\[WARNING' -e '^\[INFO' -e 'gzip magic' "$log"
if [ "$status" -eq 124 ]; then
  echo "ERROR: timed out after $limit s, see $log"
  status=2
fi

# A demonstration passes only on the check's own verdict line, so that a
# crash with the same status cannot stand in for it.
if [ -n "$expect" ]; then
  verdict=" FAIL"
  if [ "$expect" -eq 2 ]; then
    verdict=" ERROR:"
  fi
  if [ "$status" -eq "$expect" ] && grep -q "^[A-Z ]*$verdict" "$log"; then
    echo "exit status $status with$verdict, as expected"
    exit 0
  fi
  echo "exit status $status, but $expect with$verdict was expected"
  exit 1
fi
exit "$status"
