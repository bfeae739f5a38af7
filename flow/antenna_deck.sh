#!/usr/bin/env bash
# flow/antenna_deck.sh KIT_DECK OUTPUT
#
# A stricter copy of the kit's antenna deck. The kit's deck looks for a
# protecting diffusion (over 0.16 um2) on the whole net, so a driver that only
# a higher metal joins protects the gate already while the lower metals are
# built. This copy looks for it on each layer's partial net, as the charge
# builds up layer by layer: a gate with diffusion on that partial net reads a
# ratio of 0, every other gate is held to the limit without diode (200), and
# no net counts as protected for the rules with diode. The copy also points
# the deck's script folder at the kit's, so that its included files are found.
set -euo pipefail
deck=$1
output=$2
folder=$(cd "$(dirname "$deck")" && pwd)
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$folder'|" "$deck" > "$output.new"
# each of the four edits must have taken, or the kit's deck has changed
changed=$(diff "$deck" "$output.new" | grep -c '^>' || true)
if [ "$changed" -ne 4 ]; then
    echo "ANTENNA FAIL: the strict deck differs from $deck in $changed lines, not 4"
    exit 1
fi
grep -q "put('has_diode', 0)" "$output.new" || { echo "ANTENNA FAIL: has_diode edit missing"; exit 1; }
grep -q '"d" => diode, var =>' "$output.new" || { echo "ANTENNA FAIL: ratio edit missing"; exit 1; }
mv "$output.new" "$output"
