#!/usr/bin/env bash
# usage: peak_memory.sh RECORD COMMAND...
set -u
record=$1
shift

tree_rss_kb() {
  local pids=$1
  local all=$1
  while [ -n "$pids" ]; do
    pids=$(ps -o pid= --ppid "$(echo $pids | tr ' ' ,)" 2> /dev/null | tr -s ' \n' ' ')
    all="$all $pids"
  done
  ps -o rss= -p "$(echo $all | tr -s ' ' ,)" 2> /dev/null | awk '{sum += $1} END {print sum + 0}'
}

# resident memory summed over the command's process tree, sampled every two seconds
started=$(date +%s)
"$@" &
pid=$!
peak=0
while kill -0 $pid 2> /dev/null; do
  rss=$(tree_rss_kb $pid)
  [ "$rss" -gt "$peak" ] && peak=$rss
  sleep 2
done
wait $pid
status=$?
seconds=$(($(date +%s) - started))
awk -v command="$*" -v seconds=$seconds -v peak=$peak -v status=$status \
  'BEGIN {printf "%s\t%d s\t%.1f GB peak\texit %d\n", command, seconds, peak / 1048576, status}' >> "$record"
exit $status
