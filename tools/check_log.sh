#!/bin/sh
# Fails on a tool log that shows a constraint or query that matched nothing.
# Usage: tools/check_log.sh LOG...
status=0
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "check_log: $log is missing or empty"
    status=1
    continue
  fi
  # gatesyn: SDC-002 names a query that found nothing or a command that was dropped.
  # laypnr: OpenSTA's "not found" warnings and exceptions left with an empty list.
  if grep -E 'SDC-002|WARNING STA-[0-9]+\] .*(not found|does nothing|is dropped)' "$log"; then
    echo "check_log: $log shows a constraint that matches nothing"
    status=1
  fi
  if grep -E '^FLOW FAIL|\[ERROR ' "$log"; then
    status=1
  fi
done
exit $status
