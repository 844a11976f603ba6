#!/bin/bash
# Excerpt of a make signoff run's logs for a run record

# usage: signoff_excerpt.sh CLONE MAKE_LOG TITLE
clone=$1
make_log=$2
title=$3
steps=$clone/build/steps
for file in $make_log $steps/signoff-ifu_thread.log $steps/signoff-ifu_top.log $steps/check-budgets.log \
    $steps/flat-timing.log $steps/crosstalk-delay.log $steps/crosstalk-glitch.log $steps/check-cases.log \
    $steps/eco-trials.log $clone/build/ifu_thread/rule_report.log $clone/build/ifu_top/rule_report.log; do
  if [ ! -s "$file" ]; then
    echo "excerpt: FAIL missing $file" >&2
    exit 1
  fi
done

echo "$title Written by scripts/signoff_excerpt.sh from build/steps/ and the make log."

# sign-off at each level
for level in ifu_thread ifu_top; do
  echo
  echo "== signoff run signoff/$level.toml"
  grep -E "^(PASS|FAIL|N/A|OPEN) |^SIGNOFF" $steps/signoff-$level.log
done

# own steps
echo
echo "== make signoff summary"
grep -E "^signoff: .* (passed|FAILED)$" $make_log | awk '!seen[$0]++'
echo
echo "== make check-budgets"
grep "^budgets:   " $steps/check-budgets.log | head -6
echo
echo "== make flat-timing"
grep "^flat: func .*WNS" $steps/flat-timing.log
echo
echo "== make rules"
for level in ifu_thread ifu_top; do
  grep -h "^rules: clock nets above\|^rules: zero" $clone/build/$level/rule_report.log | sed "s/^/$level: /"
done
echo
echo "== make crosstalk-delay"
grep "^delay: ifu_\|^delay: flat .* bound" $steps/crosstalk-delay.log
echo
echo "== make crosstalk-glitch"
grep "^glitch: ifu_[a-z]*: [0-9]* nets, worst" $steps/crosstalk-glitch.log
echo
echo "== make check-cases"
grep "^check-cases:" $steps/check-cases.log | tail -n 1
echo
echo "== make eco-trials"
grep "^layers: [0-9]* layers differ\|^layers: PASS\|^PASS  frozen" $steps/eco-trials.log
