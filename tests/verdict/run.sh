#!/bin/sh
# ------------------------------------------------------------------------------
# run.sh : cases of the own checks' verdict with known outcomes
# ------------------------------------------------------------------------------
# Each folder holds a check-overflow and a check-slack log. open/ holds
# excerpts of the two checks failing within the rows' figures, at_rows/ the
# figures equal to the rows', and the other folders change one line of those.
cd "$(dirname "$0")" || exit 1
verdict=../../scripts/own_verdict.py
steps_ok="reset-check=0 check-clock=0 check-cells=0 check-reservation=0 scan-check=0"
failed=0
expect() {
  want=$1; name=$2; shift 2
  python3 $verdict "$@" > /tmp/own_verdict_case.$$ 2>&1
  got=$?
  if [ "$got" -eq "$want" ]; then echo "pass: $name (exit $got)"
  else echo "FAIL: $name: exit $got, expected $want"; sed 's/^/    /' /tmp/own_verdict_case.$$; failed=1; fi
  rm -f /tmp/own_verdict_case.$$
}
# rows and their figures
expect 0 "both misses within their rows"       --pending pending_both  --logs open $steps_ok check-overflow=1 check-slack=1
expect 0 "both figures equal to their rows"    --pending pending_both  --logs at_rows $steps_ok check-overflow=1 check-slack=1
expect 1 "overflow beyond its row"             --pending pending_both  --logs overflow_beyond $steps_ok check-overflow=1 check-slack=1
expect 1 "floorplan loss beyond its row"       --pending pending_both  --logs margin_beyond $steps_ok check-overflow=1 check-slack=1
expect 1 "floorplan worst loss missed"         --pending pending_both  --logs worst_missed $steps_ok check-overflow=1 check-slack=1
expect 1 "a margin missed at another stage"    --pending pending_both  --logs place_missed $steps_ok check-overflow=1 check-slack=1
expect 1 "no rows"                             --pending pending_none  --logs open $steps_ok check-overflow=1 check-slack=1
expect 1 "a row under which nothing fails"     --pending pending_stale --logs open $steps_ok check-overflow=1 check-slack=1
expect 1 "rows while every check passes"       --pending pending_both  --logs open $steps_ok check-overflow=0 check-slack=0
expect 1 "a row key with a colon"              --pending pending_colon --logs open $steps_ok check-overflow=1 check-slack=1

# rows that cannot be read
expect 1 "a row without a reason"              --pending pending_noreason --logs open $steps_ok check-overflow=1 check-slack=1
expect 1 "a row without a figure first"        --pending pending_nofigure --logs open $steps_ok check-overflow=1 check-slack=1
expect 1 "a row figure in the wrong unit"      --pending pending_unit --logs open $steps_ok check-overflow=1 check-slack=1
expect 1 "a missing pending list"              --pending pending_absent --logs open $steps_ok check-overflow=1 check-slack=1

# logs and steps that cannot be read
expect 1 "a correlation failure beside"        --pending pending_both  --logs slack_extra $steps_ok check-overflow=1 check-slack=1
expect 1 "a log cut before its count"          --pending pending_both  --logs slack_cut $steps_ok check-overflow=1 check-slack=1
expect 1 "a check without rows that fails"     --pending pending_both  --logs open $steps_ok check-clock=1 check-overflow=1 check-slack=1
expect 1 "a missing log"                       --pending pending_both  --logs slack_cut check-overflow=1 check-slack=1 check-cells=1
expect 1 "a step without a status"             --pending pending_both  --logs open $steps_ok check-overflow=1 check-slack=1 reset-check=
exit $failed
