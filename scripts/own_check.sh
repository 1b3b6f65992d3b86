#!/usr/bin/env bash
# ============================================================================
# own_check.sh : one own check, judged against signoff/pending
# ============================================================================

# Usage: own_check.sh KEY COMMAND [ARGS...]
# A failing check listed in signoff/pending as 'own.KEY reason' is reported
# open and does not stop the run. A listed check that passes fails, so that
# no stale row survives.

set -uo pipefail

key=$1
shift
pending=${NSD_PENDING:-signoff/pending}

row=""
if [[ -f $pending ]]; then
  row=$(awk -v key="own.$key" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' "$pending")
fi

"$@"
status=$?

if [[ $status -eq 0 && -z $row ]]; then
  echo "OWN $key PASS"
  exit 0
elif [[ $status -ne 0 && -n $row ]]; then
  echo "OWN $key OPEN: $row"
  exit 0
elif [[ $status -eq 0 ]]; then
  echo "OWN $key FAIL: passes but is listed in $pending, remove the row"
  exit 1
else
  echo "OWN $key FAIL: exit status $status"
  exit 1
fi
