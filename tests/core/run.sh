#!/bin/sh
# run every case on the core bench: tests/core/run.sh LANES [plusargs]
lanes=${1:-2}
shift
status=0
for c in smallest_one smallest_two random_1 random_2 random_3 random_4 arith_ties arith_subnormal \
         arith_special gaps dependent config workload freeze handshake reset_recover; do
  line=$(timeout 600 ${CORE_BUILD:-build/core}/l$lanes/core_tb +case=$c "$@" 2>&1 | grep -v "^- " | tail -2 | tr '\n' ' ')
  case "$line" in
    *"CORE PASS"*) echo "pass $c: $line" ;;
    *) echo "FAIL $c: $line"; status=1 ;;
  esac
done
exit $status
