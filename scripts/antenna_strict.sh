#!/usr/bin/env bash
# Cumulative antenna ratios on a layout's GDS, with the gates and metal inside the SRAMs
# usage: scripts/antenna_strict.sh [GDS]
#
# Sign-off's antenna check and the router's check_antennas read the SRAMs'
# LEF abstracts, so the metal that an SRAM input carries inside the macro is
# not counted. The kit's KLayout antenna deck reads the GDS, but it counts a
# net as protected when any diffusion lies on it, even one that only a
# higher metal joins. This check makes a run-time copy of that deck (in the
# check's own folder, outside the repository) in which
#  - a layer's area counts unless the net, as joined up to that layer, has a
#    diode or a driver of more than 0.16 um2;
#  - every gate is held to the ratio without a protection diode (200).
# A ratio up to 10% over its limit may stand (220 against the cumulative
# metal limit of 200); a higher ratio fails, as does any marker of a rule
# without a ratio. Every gate with a marker is listed with its worst ratio
# and the instance that holds it (scripts/antenna_report.py).
check_name=antenna_strict
source "$(dirname "$0")/check_common.sh"

# By default the GDS beside the level's newest database, in the order of
# newest_database, as make checks takes it.
if [[ -n ${1:-} ]]; then
  gds=$1
else
  database=$(newest_database)
  [[ -n $database ]] || fail "no stage database in $stages"
  gds=${database%.odb}.gds
fi
def=${gds%.gds}.def
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
lefs=("$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef" "$kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"
      "$kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef")
need klayout python3 "$gds" "$def" "$decks/antenna.drc" "${lefs[@]}"
# KLayout takes the report's path from the input's folder, so it is absolute.
work=$(realpath -m $checks/antenna_strict)
rm -rf $work
mkdir -p $work

# The three edits of the deck; each must change the copy, or the check fails.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" $decks/antenna.drc > $work/strict.drc
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  grep -qF "$edit" $work/strict.drc || fail "the kit's antenna deck changed: the strict copy lacks \"$edit\""
done

threads=${ANTENNA_THREADS:-4}
timeout 5400 klayout -b -r $work/strict.drc -rd input=$gds -rd topcell=crx -rd threads=$threads \
  -rd report=$work/antenna.lyrdb > $work/klayout.log 2>&1 \
  || fail "klayout ended with status $?, see $work/klayout.log"
[[ -s $work/antenna.lyrdb ]] || fail "klayout wrote no report, see $work/klayout.log"
python3 scripts/antenna_report.py $work/antenna.lyrdb $def 1.1 "${lefs[@]}" > $work/report.txt 2>&1
status=$?
cat $work/report.txt
[[ $status -eq 0 ]] || fail "$(tail -1 $work/report.txt)"
pass "$(tail -1 $work/report.txt)"
