#!/usr/bin/env bash
# Usage: scripts/threads.sh THREADS COMMAND [ARGUMENTS...]
#
# Runs COMMAND once THREADS of the cap (THREAD_CAP, 15 by default) are free,
# so that the parts which make starts side by side never hold more threads
# than the machine has cores. Each running command leaves a file named after
# its process in the pool folder with its thread count; files of processes
# that have gone are dropped, so a killed run frees its share. A command that
# asks for more than the cap waits until the pool is empty and then runs.
set -u

if [ $# -lt 2 ] || ! [[ $1 =~ ^[0-9]+$ ]] || [ "$1" -lt 1 ]; then
  echo "threads.sh: usage: threads.sh THREADS COMMAND [ARGUMENTS...]" >&2
  exit 2
fi
threads=$1
shift
cap=${THREAD_CAP:-15}
pool=${THREAD_POOL:-$(dirname "$0")/../build/threads}
mkdir -p "$pool" || exit 2

exec 9>"$pool/.lock"
waited=0
while :; do
  flock 9
  used=0
  for file in "$pool"/*.job; do
    [ -e "$file" ] || continue
    owner=$(basename "$file" .job)
    if kill -0 "$owner" 2>/dev/null; then
      used=$((used + $(cat "$file")))
    else
      rm -f "$file"
    fi
  done
  if [ $((used + threads)) -le "$cap" ] || [ "$used" -eq 0 ]; then
    echo "$threads" > "$pool/$$.job"
    flock -u 9
    break
  fi
  flock -u 9
  if [ "$waited" -eq 0 ]; then
    echo "threads.sh: waiting for $threads of $cap threads ($used in use): $*" >&2
  fi
  waited=1
  sleep 15
done
exec 9>&-

"$@"
status=$?
rm -f "$pool/$$.job"
exit $status
