#!/bin/sh
# Cases of scripts/own_verdict.py on short logs with known outcomes: the logs
# in open/ are excerpts of a check-overflow and a check-slack that failed on
# the two targets, slack_extra/ adds a correlation failure, slack_cut/ ends
# before the count of failures. Each case states the exit status it expects.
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
expect 0 "both misses under their rows"        --pending pending_both  --logs open $steps_ok check-overflow=1 check-slack=1
expect 0 "a row over every stage"              --pending pending_wide  --logs open $steps_ok check-overflow=1 check-slack=1
expect 1 "no rows"                             --pending pending_none  --logs open $steps_ok check-overflow=1 check-slack=1
expect 1 "a row under which nothing fails"     --pending pending_stale --logs open $steps_ok check-overflow=1 check-slack=1
expect 1 "rows while every check passes"       --pending pending_both  --logs open $steps_ok check-overflow=0 check-slack=0
expect 1 "a row of another stage"              --pending pending_place --logs open $steps_ok check-overflow=1 check-slack=1
expect 1 "a row without a reason"              --pending pending_noreason --logs open $steps_ok check-overflow=1 check-slack=1
expect 1 "a correlation failure beside"        --pending pending_both  --logs slack_extra $steps_ok check-overflow=1 check-slack=1
expect 1 "a log cut before its count"          --pending pending_both  --logs slack_cut $steps_ok check-overflow=1 check-slack=1
expect 1 "a check without rows that fails"     --pending pending_both  --logs open $steps_ok check-clock=1 check-overflow=1 check-slack=1
expect 1 "a missing log"                       --pending pending_both  --logs slack_cut check-overflow=1 check-slack=1 check-cells=1
expect 1 "a step without a status"             --pending pending_both  --logs open $steps_ok check-overflow=1 check-slack=1 reset-check=
expect 1 "a missing pending list"              --pending pending_absent --logs open $steps_ok check-overflow=1 check-slack=1
exit $failed
