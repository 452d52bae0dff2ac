#!/bin/sh
# ECO session with fresh routing tries

# Run again while the route stops on a pin without access point
# Each try starts from the stage's input database, with every pin found so far
# in ECO_REROUTE_PINS. A pin found twice, or anything else that stops the
# session, fails the stage.
log=$1
shift
pins=""
attempt=1
while :; do
  if ECO_REROUTE_PINS="$pins" "$@" > "$log" 2>&1; then
    exit 0
  fi
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log" | head -n 1)
  case " $pins " in
    *" $pin "*) pin="" ;;
  esac
  if [ -z "$pin" ] || [ "$attempt" -ge 4 ]; then
    echo "eco session: try $attempt stopped, see $log"
    exit 1
  fi
  echo "eco session: try $attempt stopped on $pin without access point, running again"
  mv "$log" "$log.$attempt"
  pins="$pins $pin"
  attempt=$((attempt + 1))
done
