#!/bin/sh
# ECO round, with its route repeated in a new session after a stop on a pin without access point
set -u
log=$1
openroad -exit -no_init -no_splash -log "$log" flow/eco.tcl && exit 0
grep -q "FLW-0407" "$log" || exit 1

# Each new session starts from the database saved before the route
attempt=1
while [ "$attempt" -le 5 ]; do
  route_log="${log%.log}_route$attempt.log"
  ECO_ROUTE_INPUT="${ECO_OUTPUT%.odb}_unrouted.odb" openroad -exit -no_init -no_splash -log "$route_log" flow/eco_route.tcl && exit 0
  grep -q "FLW-0407" "$route_log" || exit 1
  attempt=$((attempt + 1))
done
echo "eco: the route stopped on pins without access point in six sessions"
exit 1
