#!/usr/bin/env bash
# CI's judgement of the floorplan check, figure by figure:
# tests/floorplan_judge.sh LOG COMMAND [ARG...]
# Exits 0 when every figure is on target, 3 when only listed figures miss, else 1.
set -uo pipefail
cd "$(dirname "$0")/.."

log=$1
shift
known_file=tests/known_misses.txt
levels=(tile top)

"$@" > "$log" 2>&1
status=$?

# The check prints a figure in a column of 34 characters after a level of 4,
# so a listed figure that fits is matched on these first 40 characters with
# their padding, and never as a part of a longer figure.
width=34
key() {
  printf '%-4s %-*s ' "$1" "$width" "$2"
}

# figures listed for the floorplan step
declare -A listed_name
declare -A listed_reason
problems=()
while IFS= read -r line; do
  [[ $line == floorplan\ * ]] || continue
  if ! [[ $line =~ ^floorplan\ (tile|top)\ \"([^\"]+)\"\ +(.+)$ ]]; then
    problems+=("entry not understood in $known_file: $line")
    continue
  fi
  level=${BASH_REMATCH[1]}
  figure=${BASH_REMATCH[2]}
  if [ ${#figure} -gt $width ]; then
    problems+=("listed figure longer than the check's column of $width: $figure")
    continue
  fi
  listed_name[$(key "$level" "$figure")]="$level $figure"
  listed_reason[$(key "$level" "$figure")]=${BASH_REMATCH[3]}
done < "$known_file"

# every miss, marked when listed
declare -A seen
misses=0
unlisted=0
while IFS= read -r line; do
  misses=$((misses + 1))
  prefix=${line:0:$((width + 6))}
  if [ -n "${listed_name[$prefix]+set}" ]; then
    seen[$prefix]=1
    echo "$line (listed)"
  else
    unlisted=$((unlisted + 1))
    echo "$line"
  fi
done < <(grep -E '^(tile|top ) .* MISS$' "$log")

# each level closes once, with its own count of misses
for level in "${levels[@]}"; do
  closing=$(grep -E "^$level: (every figure on target|[0-9]+ figures missed their targets)$" "$log")
  count=$(grep -cE "^$(printf '%-4s' "$level") .* MISS$" "$log")
  if [ -z "$closing" ]; then
    problems+=("no closing line from the $level check")
    continue
  fi
  echo "$closing"
  if [ "$(echo "$closing" | wc -l)" -gt 1 ]; then
    problems+=("more than one closing line from the $level check")
  elif [[ $closing =~ ([0-9]+)\ figures ]] && [ "${BASH_REMATCH[1]}" -ne "$count" ]; then
    problems+=("the $level check counts ${BASH_REMATCH[1]} misses but prints $count")
  elif [[ $closing == *every* ]] && [ "$count" -ne 0 ]; then
    problems+=("the $level check is on target but prints $count misses")
  fi
done

if [ "$misses" -eq 0 ] && [ $status -ne 0 ]; then
  problems+=("the check exited with status $status without a miss")
elif [ "$misses" -gt 0 ] && [ $status -eq 0 ]; then
  problems+=("the check exited with status 0 after $misses misses")
fi
if [ "$unlisted" -gt 0 ]; then
  problems+=("not listed in $known_file: $unlisted of $misses misses")
fi
for prefix in "${!listed_name[@]}"; do
  if [ -z "${seen[$prefix]+set}" ]; then
    problems+=("listed in $known_file but not missed: ${listed_name[$prefix]}")
  fi
done

if [ ${#problems[@]} -gt 0 ]; then
  printf 'FAIL: %s\n' "${problems[@]}"
  exit 1
fi
if [ ${#seen[@]} -gt 0 ]; then
  for prefix in "${!seen[@]}"; do
    echo "known miss: ${listed_name[$prefix]}, ${listed_reason[$prefix]}"
  done
  exit 3
fi
echo "every figure on target"
exit 0
