#!/bin/bash
# eco_attempts.sh STOPS LOG COMMAND...
# Runs one repair round. A round whose router stops on a pin without an
# access point (DRT-1231) runs again, up to three times, with every such pin
# named so far in STOPS: the round then removes the wires of the nets on and
# around that pin's cell before it routes (pin_neighbour_nets, eco_steps.tcl).
stops=$1
log=$2
shift 2

for attempt in 1 2 3; do
  "$@" && exit 0
  status=$?
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | tail -1 | tr -d '\\')
  if [ -z "$pin" ]; then
    echo "eco round failed (exit $status) without a router stop on a pin"
    exit $status
  fi
  if grep -qxF "$pin" "$stops" 2>/dev/null; then
    echo "eco round stopped again at $pin, which was already named"
    exit $status
  fi
  echo "$pin" >> "$stops"
  echo "eco round attempt $attempt stopped at $pin (DRT-1231); it runs again with its neighbourhood rerouted"
  cp "$log" "$log.attempt$attempt"
done
echo "eco round stopped on a pin in three attempts"
exit 1
