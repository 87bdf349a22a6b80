#!/bin/sh
# the port register step after the mend: the mended database's extraction in a session of its own
# (eco/extract.tcl), then eco/skew.tcl once a corner, each session starting from the swaps and refusals
# of the ones before; its output is skew/swaps.txt, which eco/finish.tcl applies. OPENROAD names the
# command
set -u
round=$ECO_DIR
dir=$round/skew
logs=$round/logs
mkdir -p "$dir" "$logs"
rm -f "$dir/swaps.txt" "$dir/refused.txt" "$dir"/status_*.txt
ECO_DIR=$dir ECO_START=$round/mended.odb $OPENROAD eco/extract.tcl > "$logs/skew_extract.log" 2>&1 \
  || { tail -n 30 "$logs/skew_extract.log"; exit 1; }
mv "$dir/frozen.spef" "$dir/mended.spef"
# two sweeps of the three corners, since a swap kept at one corner can take slack at another, where the
# next sweep mends it or takes it back; a third sweep only checks, so that the last swaps are checked
# at every corner too
for sweep in 1 2 3; do
  passes=$([ "$sweep" -eq 3 ] && echo 0 || true)
  for corner in SS TT FF; do
    log=$logs/skew_${sweep}_$corner.log
    SKEW_CORNER=$corner SKEW_PASSES=$passes $OPENROAD eco/skew.tcl > "$log" 2>&1 \
      || { tail -n 30 "$log"; exit 1; }
    grep '^skew: ' "$log"
  done
done
touch "$dir/swaps.txt"
