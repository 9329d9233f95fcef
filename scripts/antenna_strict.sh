#!/bin/bash
# STRICT ANTENNA CHECK OF A GDS
# The kit's antenna deck decides per net whether a diode or a driver's
# diffusion protects its gates, after every metal layer is joined, so it
# passes a gate that gathers lower metal before a higher metal reaches the
# diffusion. The sign-off command's antenna check runs check_antennas on the
# routed wires, which sees an SRAM pin through its LEF figures and not the
# metal and gates inside the macro. This check runs a copy of the kit's deck,
# written into the output folder at run time, in which each layer's metal
# counts only where no diffusion of over 0.16 um2 is joined to the gate on
# that layer or below; the limits are the kit's. Its report is then read
# by scripts/antenna_report.py.
#
# Usage: antenna_strict.sh GDS TOPCELL OUT_DIR THREADS
set -euo pipefail
gds=$1
topcell=$2
out=$3
threads=$4
decks="$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
test -f "$gds" || { echo "antenna_strict: no layout $gds"; exit 1; }
test -f "$decks/antenna.drc" || { echo "antenna_strict: no deck $decks/antenna.drc"; exit 1; }
mkdir -p "$out"
# KLayout resolves the report's path from elsewhere, so both paths are made
# absolute.
gds=$(realpath "$gds")
out=$(realpath "$out")
rm -f "$out/antenna.lyrdb" "$out/strict.drc"

# Each of the three edits must take exactly once, or the copy is not the
# check described above.
for pattern in 'area(d) > 0.16 ? 1 : 0' '{ var =>' 'area(#{var})' ; do
  count=$(grep -cF "$pattern" "$decks/antenna.drc" || true)
  if [ "$count" != 1 ]; then
    echo "antenna_strict: the kit's deck holds '$pattern' $count times, not once"
    exit 1
  fi
done
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
grep -qF "put('has_diode', 0)" "$out/strict.drc" || { echo "antenna_strict: diode flag not cleared"; exit 1; }
grep -qF '{ "d" => diode, var =>' "$out/strict.drc" || { echo "antenna_strict: diode not joined per layer"; exit 1; }
grep -qF 'area(d) > 0.16 ? 0 : area(#{var})' "$out/strict.drc" || { echo "antenna_strict: layer ratio not guarded"; exit 1; }
grep -qF "script_dir = '$decks'" "$out/strict.drc" || { echo "antenna_strict: script folder not set"; exit 1; }

start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" -rd log="$out/deck.log" \
  > "$out/klayout.log" 2>&1 || { tail -20 "$out/klayout.log"; echo "antenna_strict: the deck failed"; exit 1; }
echo "antenna_strict: deck ran in $(( $(date +%s) - start )) s on $gds"
test -s "$out/antenna.lyrdb" || { echo "antenna_strict: the deck wrote no report"; exit 1; }
grep -q "Ant.b_Metal1" "$out/klayout.log" || { echo "antenna_strict: the deck's log shows no Ant.b step"; exit 1; }
