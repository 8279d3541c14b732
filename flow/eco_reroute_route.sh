#!/usr/bin/env bash
# The route of the last ECO stage (flow/eco_reroute_route.tcl). When it stops
# because a pin has no access point (DRT-1231), the wire of that pin's net
# is removed (flow/eco_rip_pin.tcl) and the route runs again, at most
# ECO_RIP_LIMIT times; any other failure ends the stage.
# usage: flow/eco_reroute_route.sh OPENROAD_COMMAND... (STAGE_INPUT is the unrouted database)
set -uo pipefail
log=$LOG_DIR/${ECO_NAME}_reroute_route.log
for attempt in $(seq 0 "$ECO_RIP_LIMIT"); do
  "$@" flow/eco_reroute_route.tcl 2>&1 | tee "$log"
  if [ "${PIPESTATUS[0]}" -eq 0 ]; then
    exit 0
  fi
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | head -n 1)
  if [ -z "$pin" ]; then
    echo "ECO route failed, not for a pin's access: see $log" >&2
    exit 1
  fi
  if [ "$attempt" -eq "$ECO_RIP_LIMIT" ]; then
    echo "ECO route: a pin without access point after $ECO_RIP_LIMIT nets routed again ($pin)" >&2
    exit 1
  fi
  echo "ECO route: $pin has no access point; its net is routed again" >&2
  ECO_RIP_PIN=$pin "$@" flow/eco_rip_pin.tcl || exit 1
done
