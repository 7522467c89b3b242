#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# antenna_strict.sh: the kit's antenna rules on a GDS, each driver and diode
# counted only from the metal that joins it
# -----------------------------------------------------------------------------
# The kit's antenna deck marks a net as protected on every layer once any
# diffusion joins it, even where only a higher metal makes the join, and
# check_antennas reads no metal or gate inside a hardened block. This copy of
# the deck, made at run time from the kit's own, counts a diffusion region of
# over 0.16 um2 only on the layers whose metal joins it to the gate, so that
# a wire into a hardened block or from an input port is judged as the layers
# are made. Any marker fails, as does a deck that no longer takes the three
# edits, a run that does not finish, or a report that is not read.
#
#   antenna_strict.sh GDS TOPCELL OUT_DIR [ODB]
#
# The report is OUT_DIR/antenna_strict_TOPCELL.txt. ANTENNA_THREADS (default
# 4) and ANTENNA_TIMEOUT in seconds (default 7200) bound the run.
set -euo pipefail

gds=${1:?GDS}
top=${2:?top cell}
out=${3:?output folder}
odb=${4:-}
threads=${ANTENNA_THREADS:-4}
limit=${ANTENNA_TIMEOUT:-7200}
here=$(cd "$(dirname "$0")" && pwd)

fail() { echo "antenna_strict $top: FAIL, $*"; exit 1; }

command -v klayout >/dev/null || fail "klayout not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "no kit deck at $decks/antenna.drc"
[ -f "$gds" ] || fail "layout $gds not found"
mkdir -p "$out"
# klayout reads relative paths from elsewhere than the working folder
gds=$(realpath "$gds")
out=$(realpath "$out")
deck=$out/antenna_strict.drc
lyrdb=$out/antenna_strict_$top.lyrdb
log=$out/antenna_strict_$top.log
rm -f "$lyrdb" "$log"

# The deck: the diode flag is held at 0, so that the limit without a diode
# applies everywhere, and each layer's ratio is 0 where diffusion of over
# 0.16 um2 is joined to the gate through that layer and the ones below.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck"
grep -q "put('has_diode', 0)" "$deck" || fail "the kit deck's diode flag did not take the edit"
grep -q '{ "d" => diode, var =>' "$deck" || fail "the kit deck's layer ratios did not take the diode input"
grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" "$deck" || fail "the kit deck's layer ratios did not take the edit"
grep -q "^script_dir = '$decks'" "$deck" || fail "the kit deck's script_dir did not take the edit"

start=$(date +%s)
status=0
timeout "$limit" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$lyrdb" \
    -rd threads="$threads" > "$log" 2>&1 || status=$?
[ "$status" -eq 124 ] && fail "deck stopped at its time-out of $limit s (log $log)"
[ "$status" -eq 0 ] || fail "klayout exited with $status (log $log)"
grep -q "Executing rule Ant.i" "$log" || fail "the deck did not reach its last rule (log $log)"
[ -s "$lyrdb" ] || fail "no report database $lyrdb"
echo "antenna_strict $top: deck ran in $(( $(date +%s) - start )) s on $threads threads"

report=$out/antenna_strict_$top.txt
if [ -n "$odb" ]; then
  openroad -python -exit -no_init -no_splash "$here/antenna_strict.py" \
    --lyrdb "$lyrdb" --report "$report" --label "$gds ($top)" --odb "$odb"
else
  python3 "$here/antenna_strict.py" --lyrdb "$lyrdb" --report "$report" --label "$gds ($top)"
fi
