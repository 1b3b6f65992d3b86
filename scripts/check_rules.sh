#!/usr/bin/env bash
# ============================================================================
# check_rules.sh : manufacturability rule checks on any database
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
pdk_root=${PDK_ROOT:-/opt/pdk}

usage() {
  cat <<EOF
Usage: scripts/check_rules.sh [options]

Runs the reserved-track, trunk-layer and signal-layer, and padding checks of
Guarana-NSD on a database or DEF and ends with one line CHECK rules PASS or
CHECK rules FAIL. The exit status is 0 only on PASS.

Design (one of):
  --db FILE.odb          OpenROAD database (default build/guarana_nsd/6_final.odb)
  --def FILE.def         DEF, read with the LEF files of --lef
  --lef FILE             LEF file, technology LEF first; may be repeated.
                         Default with --def: the flow's sky130hd technology
                         and cell LEFs and the kit's two SRAM LEFs

Checks:
  --checks LIST          comma-separated from tracks, layers, padding (default all)

Block inside a chip database:
  --scope GLOB           instance names of the block's cells, for example 'u_nsd/*'
  --outline "X0 Y0 X1 Y1"  block outline in um in the chip's coordinates,
                         needed by the track check with --scope
  --trunk-cells GLOB     trunk buffers and delay cells (default clock_trunk_*,
                         give the block's prefix in a chip database)
  --trunk-nets GLOB      further trunk nets by name

Other:
  --hooks DIR            folder with the flow's padding.tcl (default flow/scripts)
  -h, --help             this text
EOF
}

fail() {
  echo "CHECK rules FAIL: $*"
  exit 1
}

# ---------------------------------------------------------------- options

db=""
def=""
lefs=()
checks="tracks,layers,padding"
scope=""
outline=""
trunk_cells=""
trunk_nets=""
hooks="$root/flow/scripts"

while [[ $# -gt 0 ]]; do
  option=$1
  if [[ $option == -h || $option == --help ]]; then
    usage
    exit 0
  fi
  if [[ $# -lt 2 ]]; then
    fail "option $option needs a value"
  fi
  case $option in
    --db)          db=$2 ;;
    --def)         def=$2 ;;
    --lef)         lefs+=("$2") ;;
    --checks)      checks=$2 ;;
    --scope)       scope=$2 ;;
    --outline)     outline=$2 ;;
    --trunk-cells) trunk_cells=$2 ;;
    --trunk-nets)  trunk_nets=$2 ;;
    --hooks)       hooks=$2 ;;
    *)             fail "unknown option $option (see --help)" ;;
  esac
  shift 2
done

# ---------------------------------------------------------------- design

if [[ -n $db && -n $def ]]; then
  fail "give --db or --def, not both"
fi
if [[ -z $def ]]; then
  db=${db:-$root/build/guarana_nsd/6_final.odb}
  [[ -r $db ]] || fail "missing database '$db'"
else
  [[ -r $def ]] || fail "missing DEF '$def'"
  if [[ ${#lefs[@]} -eq 0 ]]; then
    lefs=("$flow_home/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"
          "$flow_home/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"
          "$pdk_root/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
          "$pdk_root/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef")
  fi
  for lef in "${lefs[@]}"; do
    [[ -r $lef ]] || fail "missing LEF '$lef'"
  done
fi
if [[ -n $outline && -z $scope ]]; then
  fail "--outline is given without --scope"
fi
[[ -r $hooks/padding.tcl ]] || fail "no padding.tcl in '$hooks'"
command -v openroad > /dev/null || fail "openroad not found"

names=()
IFS=, read -r -a names <<< "$checks"
[[ ${#names[@]} -gt 0 ]] || fail "no check named in --checks"
for name in "${names[@]}"; do
  case $name in
    tracks|layers|padding) ;;
    *) fail "unknown check '$name'" ;;
  esac
done

# ---------------------------------------------------------------- checks

export NSD_DB=$db NSD_DEF=$def NSD_LEFS="${lefs[*]}" NSD_HOOKS=$hooks
export NSD_SCOPE="${scope:-*}" NSD_OUTLINE="$outline"
[[ -n $trunk_cells ]] && export NSD_TRUNK_CELLS=$trunk_cells
[[ -n $trunk_nets ]] && export NSD_TRUNK_NETS=$trunk_nets

output=$(mktemp)
trap 'rm -f "$output"' EXIT

failures=()
for name in "${names[@]}"; do
  openroad -no_init -threads 4 -exit "$root/scripts/check_$name.tcl" 2>&1 | tee "$output"
  status=${PIPESTATUS[0]}
  verdict=$(grep "^CHECK $name " "$output" | tail -n 1)
  if [[ $status -eq 0 && $verdict == "CHECK $name PASS" ]]; then
    continue
  fi
  if [[ $verdict == "CHECK $name FAIL: "* ]]; then
    failures+=("$name: ${verdict#CHECK $name FAIL: }")
  else
    failures+=("$name: ended with status $status and no verdict")
  fi
done

# ---------------------------------------------------------------- verdict

if [[ ${#failures[@]} -gt 0 ]]; then
  summary=$(printf '%s | ' "${failures[@]}")
  fail "${#failures[@]} of ${#names[@]} checks: ${summary% | }"
fi
echo "CHECK rules PASS"
