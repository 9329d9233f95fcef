#!/usr/bin/env bash
# Usage: scripts/threads.sh THREADS COMMAND [ARGUMENTS...]
#
# Runs COMMAND once THREADS of the cap (THREAD_CAP, 15 by default) are free
# and its memory fits under the memory cap, so that the parts which make
# starts side by side never hold more threads than the machine has cores nor
# more memory than it has. A command's memory is JOB_MEMORY_GB (one GB a
# thread when unset); the cap is MEMORY_CAP_GB (85% of the machine's memory
# when unset). Each running command leaves a file named after its process in
# the pool folder with its threads and memory; files of processes that have
# gone are dropped, so a killed run frees its share. A command that asks for
# more than a cap waits until the pool is empty and then runs.
set -u

if [ $# -lt 2 ] || ! [[ $1 =~ ^[0-9]+$ ]] || [ "$1" -lt 1 ]; then
  echo "threads.sh: usage: threads.sh THREADS COMMAND [ARGUMENTS...]" >&2
  exit 2
fi
threads=$1
shift
cap=${THREAD_CAP:-15}
memory=${JOB_MEMORY_GB:-$threads}
memory_cap=${MEMORY_CAP_GB:-$(awk '/^MemTotal:/ { printf "%d", $2 * 0.85 / 1048576 }' /proc/meminfo)}
if ! [[ $memory =~ ^[0-9]+$ ]] || ! [[ $memory_cap =~ ^[0-9]+$ ]] || [ "$memory_cap" -lt 1 ]; then
  echo "threads.sh: JOB_MEMORY_GB ($memory) and MEMORY_CAP_GB ($memory_cap) must be whole GB" >&2
  exit 2
fi
pool=${THREAD_POOL:-$(dirname "$0")/../build/threads}
mkdir -p "$pool" || exit 2

exec 9>"$pool/.lock"
waited=0
while :; do
  flock 9
  used=0
  used_memory=0
  for file in "$pool"/*.job; do
    [ -e "$file" ] || continue
    owner=$(basename "$file" .job)
    if kill -0 "$owner" 2>/dev/null; then
      read -r job_threads job_memory < "$file"
      used=$((used + job_threads))
      used_memory=$((used_memory + ${job_memory:-$job_threads}))
    else
      rm -f "$file"
    fi
  done
  if { [ $((used + threads)) -le "$cap" ] && [ $((used_memory + memory)) -le "$memory_cap" ]; } || [ "$used" -eq 0 ]; then
    echo "$threads $memory" > "$pool/$$.job"
    flock -u 9
    break
  fi
  flock -u 9
  if [ "$waited" -eq 0 ]; then
    echo "threads.sh: waiting for $threads of $cap threads ($used in use) and $memory of $memory_cap GB ($used_memory in use): $*" >&2
  fi
  waited=1
  sleep 15
done
exec 9>&-

"$@"
status=$?
rm -f "$pool/$$.job"
exit $status
