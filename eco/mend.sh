#!/bin/sh
# the mend after a repair round's route: its extraction, its choices one corner a session, each judged on
# the wires it adds (eco/mend_decide.tcl), then eco/mend.tcl, which makes them and routes, repeated while its
# detailed route stops on a pin without an access point (DRT-1231): each attempt also destroys the wire
# of the net of every pin that the stops so far named; OPENROAD names the command that runs a script.
# The pins named are kept with the routed database's checksum, and a mend of the same routed database
# starts with them (a stopped mend, run again, skips the attempts that its pins cost).
set -u
round=$ECO_DIR
dir=$round/mend
logs=$round/logs
attempts=4
mkdir -p "$dir" "$logs"
start_sum=$(sha256sum < "$round/routed.odb")
if [ ! -f "$dir/access_pins.base" ] || [ "$(cat "$dir/access_pins.base")" != "$start_sum" ]; then
  : > "$dir/access_pins.txt"
  echo "$start_sum" > "$dir/access_pins.base"
fi
if [ -s "$dir/access_pins.txt" ]; then
  echo "mend: starting with $(wc -l < "$dir/access_pins.txt") pins that a mend of this routed database named"
fi
ECO_DIR=$dir ECO_START=$round/routed.odb $OPENROAD eco/extract.tcl > "$logs/mend_extract.log" 2>&1 \
  || { tail -n 30 "$logs/mend_extract.log"; exit 1; }
# the changes, chosen one corner a session: setup at SS, then hold at FF after the SS session's changes,
# then the hold cells' setup at SS; a session that rejects a change on the wires it adds exits with 3 and
# runs again without it (eco/mend_decide.tcl), and a hold cell rejected at SS_CHECK sends the mend back to
# the FF session
rm -f "$dir/setup_changes.tcl" "$dir/setup_room.txt" "$dir/hold_changes.tcl" "$dir/rejected.txt"
session() {
  corner=$1
  tries=6
  try=1
  while :; do
    log=$logs/mend_${corner}_$try.log
    MEND_CORNER=$corner $OPENROAD eco/mend_decide.tcl > "$log" 2>&1
    code=$?
    grep '^mend: ' "$log"
    if [ "$code" -eq 0 ]; then
      return 0
    fi
    if [ "$code" -ne 3 ]; then
      tail -n 30 "$log"
      exit 1
    fi
    try=$((try + 1))
    if [ "$try" -gt "$tries" ]; then
      echo "mend: the $corner session still rejected changes after $tries runs"
      exit 1
    fi
  done
}
session SS
checks=1
while :; do
  session FF
  log=$logs/mend_SS_CHECK_$checks.log
  MEND_CORNER=SS_CHECK $OPENROAD eco/mend_decide.tcl > "$log" 2>&1
  code=$?
  grep '^mend: ' "$log"
  if [ "$code" -eq 0 ]; then
    break
  fi
  if [ "$code" -ne 3 ]; then
    tail -n 30 "$log"
    exit 1
  fi
  checks=$((checks + 1))
  if [ "$checks" -gt 4 ]; then
    echo "mend: the hold cells' setup check still rejected cells after 4 runs"
    exit 1
  fi
done
attempt=1
while :; do
  log=$logs/mend_$attempt.log
  if $OPENROAD eco/mend.tcl > "$log" 2>&1; then
    echo "mend: routed at attempt $attempt"
    exit 0
  fi
  # every pin that the stop names, in the order printed, since one stop can name several
  sed -n 's/.*\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log" | awk '!seen[$0]++' \
    > "$dir/stop_pins.txt"
  if [ ! -s "$dir/stop_pins.txt" ]; then
    tail -n 30 "$log"
    exit 1
  fi
  new=0
  while IFS= read -r pin; do
    if grep -qxF "$pin" "$dir/access_pins.txt"; then
      echo "mend: attempt $attempt stopped on $pin again"
    else
      echo "$pin" >> "$dir/access_pins.txt"
      echo "mend: attempt $attempt stopped on $pin without an access point"
      new=$((new + 1))
    fi
  done < "$dir/stop_pins.txt"
  if [ "$new" -eq 0 ]; then
    exit 1
  fi
  attempt=$((attempt + 1))
  if [ "$attempt" -gt "$attempts" ]; then
    echo "mend: no route after $attempts attempts"
    exit 1
  fi
done
