# Common settings and functions of the check scripts

cd "$(dirname "${BASH_SOURCE[0]}")/.."

# Layout, results, sign-off output and sources default to the base's. Metal
# revision 1 points them at its own build, its own sign-off run and the
# patched copy. The compact layout does the same and also sets
# FLOORPLAN_LAYOUT, for its own outline, start utilization and regions.
stages=${CHECK_BUILD:-build/crx}
checks=${CHECK_OUT:-build/checks}
signoff_out=${CHECK_SIGNOFF:-build/signoff/crx}
design_json=${CHECK_DESIGN:-design.json}
signoff_config=${CHECK_CONFIG:-signoff/crx.toml}
floorplan_layout=${FLOORPLAN_LAYOUT:-base}
func_sdc=${CHECK_SDC:-constraints/crx_func.sdc}
clk_period=$(awk '$1 == "set" && $2 == "clk_period" { print $3 }' $func_sdc 2>/dev/null)
export FUNC_SDC=$func_sdc
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cell_models=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
cell_primitives=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
sram_models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
)

# verdict lines
check_name=${check_name:-check}
pass() {
  echo "PASS $check_name: $*"
  exit 0
}
fail() {
  echo "FAIL $check_name: $*"
  exit 1
}

need_layout() {
  [[ $floorplan_layout == base || $floorplan_layout == compact || $floorplan_layout == crx_150 ]] \
    || fail "FLOORPLAN_LAYOUT is $floorplan_layout, expected base, compact or crx_150"
}

need() {
  for item in "$@"; do
    if [[ $item == */* || $item == *.* ]]; then
      [[ -f $item ]] || fail "missing file $item"
    else
      command -v "$item" > /dev/null || fail "missing tool $item"
    fi
  done
}

# newest stage database, the final one first (the base's final stage is its
# antenna repair)
newest_database() {
  for stage in antenna finish route cts place; do
    if [[ -f $stages/$stage/crx.odb ]]; then
      echo "$stages/$stage/crx.odb"
      return
    fi
  done
}

# newest netlist, the final one first
newest_netlist() {
  for netlist in $stages/antenna/crx.v $stages/finish/crx.v $stages/synth/crx.v; do
    if [[ -f $netlist ]]; then
      echo "$netlist"
      return
    fi
  done
}

# Run-time copy of the kit's cell models for Icarus with a 100 ps delay on
# every flip-flop and latch output. The zero-delay models otherwise let a
# flop behind a longer clock tree (or a clock gate) sample the new value of
# a flop that its own edge has just updated.
delayed_cell_models() {
  delayed_models=$checks/models/sg13g2_stdcell_q_delay.v
  local copy=$delayed_models
  need "$cell_models"
  mkdir -p $checks/models
  if [[ ! -f $copy || $cell_models -nt $copy ]]; then
    awk '
      /^module / { sequential = ($2 ~ /^sg13g2_(s?df|dl[hl])/) }
      sequential && /^[ \t]*buf \(Q(_N)?, / { sub(/buf \(/, "buf #0.1 (") }
      { print }
    ' "$cell_models" > $copy.tmp && mv $copy.tmp $copy
  fi
  grep -q 'buf #0.1 (Q, ' $copy || fail "no flip-flop output found to delay in $cell_models"
}

# Slow-corner SPEF: the one given, else sign-off's if there is one. The Tcl
# side refuses a SPEF whose nets and pins differ from the database's.
slow_spef() {
  if [[ -n ${1:-} ]]; then
    echo "$1"
  elif [[ -f $signoff_out/parasitics/slow_1p08V_125C.spef ]]; then
    echo $signoff_out/parasitics/slow_1p08V_125C.spef
  fi
}

# RTL or bench files of the design JSON. Its paths are relative to the
# project root, as sign-off reads them, so a patched copy names its own files.
design_files() {
  python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
files = design["files"] if sys.argv[2] == "rtl" else design["bench"]["files"]
print(" ".join(files))' "$design_json" "$1"
}

# first error in a tool's log, without the script and line that raised it
first_error() {
  grep -m1 '^Error' "$1" | sed -E 's/^Error: [^ ]+, [0-9]+ //'
}
