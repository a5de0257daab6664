#!/usr/bin/env bash
# slack of one stage's report for a grade, and the router's markers: checks/flow_report.sh REPORTS STAGE GRADE
reports="$1"
stage="$2"
grade="$3"
status=0

# a miss passes only where signoff/pending lists it for the grade's configuration
pending() {
  grep -q "^$grade:$1" signoff/pending 2>/dev/null
}

report="$reports/$stage.rpt"
if [ ! -s "$report" ]; then
  echo "FAIL no report $report"
  exit 1
fi
for corner in slow fast; do
  line=$(grep -E "^$stage $corner setup wns" "$report")
  if [ -z "$line" ]; then
    echo "FAIL the $stage report has no slack line at $corner"
    status=1
    continue
  fi
  read -r _ _ _ _ setup _ _ _ _ hold _ _ <<< "$line"
  for value in "$setup" "$hold"; do
    if ! [[ "$value" =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
      echo "FAIL unparsed slack line: $line"
      status=1
      continue 2
    fi
  done
  echo "$stage $corner: setup wns $setup ps, hold wns $hold ps"
  if awk -v slack="$setup" 'BEGIN { exit !(slack < 0) }' && ! pending slack:setup; then
    echo "FAIL negative setup slack at $corner that signoff/pending does not list"
    status=1
  fi
  if awk -v slack="$hold" 'BEGIN { exit !(slack < 0) }' && ! pending slack:hold; then
    echo "FAIL negative hold slack at $corner that signoff/pending does not list"
    status=1
  fi
done

# the routing stage's markers, and those of the whole saved ECO database
for name in 5_route_drc 5_eco_drc; do
  drc="$reports/$name.rpt"
  if [ ! -f "$drc" ]; then
    echo "FAIL no router DRC report $drc"
    status=1
  elif [ -s "$drc" ] && ! pending routing; then
    echo "FAIL $(grep -c 'violation type' "$drc") router markers in $name that signoff/pending does not list:"
    head -n 20 "$drc"
    status=1
  else
    echo "$name: empty or listed"
  fi
done

[ $status -eq 0 ] && echo "PASS flow report $stage for $grade"
exit $status
