#!/bin/sh
# ------------------------------------------------------------------
# eco_route.sh
# Detailed route of the ECO, with its fallbacks
# ------------------------------------------------------------------

route_dir=$1
marker_limit=$2
openroad_run="openroad -no_init -no_splash -exit"

# One try of flow/eco_route.tcl. A try on the touched nets is stopped
# once the router's marker count passes the limit, because such a route
# has been seen to grow to 900,000 markers and 40 GB without recovering.
route_try() {
  mode=$1
  log=$2
  ECO_WIRES=$mode $openroad_run flow/eco_route.tcl > "$log" 2>&1 &
  pid=$!
  while kill -0 $pid 2> /dev/null; do
    sleep 20
    markers=$(grep -oE "with [0-9]+ violations" "$log" | tail -1 | grep -oE "[0-9]+")
    if [ "$mode" = touched ] && [ "${markers:-0}" -gt "$marker_limit" ]; then
      kill $pid
      wait $pid
      echo "eco_route: touched, stopped at $markers markers (limit $marker_limit)" >> "$log"
      return 1
    fi
  done
  wait $pid
}

# Touched nets first
rm -f "$route_dir/eco_pins.txt"
if route_try touched "$route_dir/eco_route1.log"; then
  grep -E "^eco_route: " "$route_dir/eco_route1.log"
  exit 0
fi
grep -E "^eco_route: " "$route_dir/eco_route1.log"

# Again with the nets of the pins that the router found without access
grep -oE "Pin [^ ]+ does not have access point" "$route_dir/eco_route1.log" \
  | awk '{ print $2 }' > "$route_dir/eco_pins.txt"
if [ -s "$route_dir/eco_pins.txt" ]; then
  echo "eco_route: $(wc -l < "$route_dir/eco_pins.txt") pins without access, their nets added"
  if route_try touched "$route_dir/eco_route2.log"; then
    grep -E "^eco_route: " "$route_dir/eco_route2.log"
    exit 0
  fi
  grep -E "^eco_route: " "$route_dir/eco_route2.log"
fi

# Every wire again, on the guides
if route_try all "$route_dir/eco_route3.log"; then
  grep -E "^eco_route: " "$route_dir/eco_route3.log"
  exit 0
fi
tail -20 "$route_dir/eco_route3.log"
exit 1
