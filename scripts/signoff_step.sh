#!/usr/bin/env bash
# ==============================================================================
# signoff_step.sh   One timed and logged step of make signoff
# ==============================================================================

set -uo pipefail

# usage: signoff_step.sh NAME 'NEEDS' COMMAND...
name=$1
needs=$2
shift 2

# A dry run of make runs this only for recursive makes, which then print
# their own recipes, so nothing is written here.
if [ -n "${SIGNOFF_DRY_RUN:-}" ]; then
  exec "$@"
fi

folder=${SIGNOFF_RUN:?SIGNOFF_RUN names the run folder}
log=$folder/logs/$name.log
mkdir -p "$folder/logs" "$folder/steps"
rm -f "$folder/steps/$name"

start=$(date '+%F %T')
start_seconds=$(date +%s)

# steps whose outputs this one reads
missing=
for need in $needs; do
  [ "$(cat "$folder/steps/$need" 2>/dev/null)" = PASS ] || missing="$missing $need"
done

# run
if [ -n "$missing" ]; then
  result=SKIP
  detail="not run, needs${missing}"
  echo "$detail" > "$log"
else
  echo "signoff: $name started at $start, log $log"
  "$@" > "$log" 2>&1 < /dev/null
  status=$?
  if [ $status -eq 0 ]; then result=PASS; else result=FAIL; fi
  detail="exit $status"
  verdict=$(tail -n 1 "$log" | grep -o 'SIGNOFF [A-Z]*')
  [ -n "$verdict" ] && detail="$detail, $verdict"
fi

# record
end=$(date '+%F %T')
elapsed=$(( $(date +%s) - start_seconds ))
elapsed=$(printf '%d:%02d:%02d' $(( elapsed / 3600 )) $(( elapsed / 60 % 60 )) $(( elapsed % 60 )))
line=$(printf '%-18s  %s  %s  %8s  %-4s  %s' "$name" "$start" "$end" "$elapsed" "$result" "$detail")
echo "$result" > "$folder/steps/$name"
echo "$line" >> "$folder/timeline.txt"
echo "signoff: $line"
