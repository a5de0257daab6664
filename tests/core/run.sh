#!/bin/sh
# run every case on the core bench: tests/core/run.sh LANES [plusargs]
lanes=${1:-2}
shift
status=0
# a case may carry its own plusargs after commas
for entry in smallest_one smallest_two random_1 random_2 random_3 random_4 arith_ties arith_subnormal \
         arith_special gaps dependent config workload freeze handshake reset_recover restart \
         restart_three restart_three,+in_withhold=70,+out_withhold=25; do
  c=${entry%%,*}
  extra=$(echo "$entry" | sed -n 's/^[^,]*,//p' | tr ',' ' ')
  line=$(timeout 600 ${CORE_BUILD:-build/core}/l$lanes/core_tb +case=$c $extra "$@" 2>&1 | grep -v "^- " | tail -2 | tr '\n' ' ')
  case "$line" in
    *"CORE PASS"*) echo "pass $entry: $line" ;;
    *) echo "FAIL $entry: $line"; status=1 ;;
  esac
done
exit $status
