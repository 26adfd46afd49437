#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation of a routed level
# ============================================================================
# usage: scan_shift.sh LEVEL OUT_DIR [SCAN_CHAINS_FILE]
# LEVEL_NETLIST, if set, replaces the level's own routed netlist.
set -euo pipefail

level=$1
out=$2
build=${BUILD:-build}
seed=${SEED:-1}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
mkdir -p "$out"

fail() {
  echo "RESULT scan_shift FAIL $*"
  exit 1
}

# Netlists and chain lengths
# At the top, chains 0 to 31 run through the partitions in order, four
# each, and the top's own chains follow. An ECO level gives the name of its
# design and the package of its patched sources.
design=${DESIGN:-$level}
package=${PACKAGE:-rtl/common/pce_pkg.sv}
sector_chains=${3:-$build/pce_sector/scan_chains.txt}
level_netlist=${LEVEL_NETLIST:-$build/$level/6_final.v}
netlists=()
case $design in
  pce_sector)
    netlists+=("$level_netlist")
    chains=4
    dut=pce_sector
    grep '^chain ' "$sector_chains" | awk '{print $2, $3}' > "$out/lengths.txt" \
      || fail "no chains in $sector_chains"
    ;;
  pce_top)
    [[ -f $package ]] || fail "missing $package"
    top_own=$(sed -n 's/^ *localparam int TOP_SCAN_CHAINS = \([0-9]*\);/\1/p' "$package")
    [[ -n $top_own ]] || fail "no TOP_SCAN_CHAINS in the package"
    chains=$((32 + top_own))
    dut=pce_top
    top_chains=$build/$level/scan_chains.txt
    [[ -f $top_chains ]] || fail "missing $top_chains"
    netlists+=("$build/pce_sector/6_final.v" "$level_netlist")
    : > "$out/lengths.txt"
    for sector in 0 1 2 3 4 5 6 7; do
      grep '^chain ' "$sector_chains" | awk -v base=$((sector * 4)) '{print base + $2, $3}' >> "$out/lengths.txt"
    done
    grep '^chain ' "$top_chains" | awk '{print $2, $3}' >> "$out/lengths.txt"
    ;;
  *)
    fail "unknown design $design"
    ;;
esac
for file in "${netlists[@]}" "$sector_chains"; do
  [[ -f $file ]] || fail "missing $file"
done
count=$(wc -l < "$out/lengths.txt")
[[ $count -eq $chains ]] || fail "$count chain lengths for $chains chains"

# Chain balance
# A pattern shifts for as many cycles as the longest chain has flops, so no
# chain may be longer than 1.5 times the mean.
awk -v level=$level '
  { length_of[$1] = $2; total += $2; if ($2 > longest) { longest = $2; chain = $1 } }
  END {
    mean = total / NR
    printf "FIGURE scan_chains %s %d chains, mean %.1f, longest %d (chain %d), %.2f times the mean\n", level, NR, mean, longest, chain, longest / mean
    if (longest > 1.5 * mean) {
      printf "RESULT scan_shift FAIL chain %d of %d flops is longer than 1.5 times the mean of %.1f\n", chain, longest, mean
      exit 1
    }
  }' "$out/lengths.txt" || exit 1

# Chain cover
# Every scan flop of the level's own netlist (a cell with an SI pin) is on a
# chain of the layout's record. Spare flops are excepted by their prefix
# alone, since they stay tied off and off the chains for a metal-only change.
record=$build/$level/scan_chains.txt
[[ -f $record ]] || fail "missing $record"
awk '/^ *[^ .(]+ [^ ]+ \(/ { name = $2; sub(/^\\/, "", name) } /\.SI\(/ { print name }' "$level_netlist" \
  | LC_ALL=C sort -u > "$out/scan_flops.txt"
sed -n 's/^[[:space:]]\+\([^[:space:]]\+\)[[:space:]]*$/\1/p' "$record" | LC_ALL=C sort -u > "$out/recorded.txt"
grep -E '^spare_' "$out/scan_flops.txt" > "$out/spare_flops.txt" || true
grep -vE '^spare_' "$out/scan_flops.txt" | LC_ALL=C comm -23 - "$out/recorded.txt" > "$out/off_chains.txt" || true
LC_ALL=C comm -12 "$out/spare_flops.txt" "$out/recorded.txt" > "$out/spares_on_chains.txt"
flops=$(($(wc -l < "$out/scan_flops.txt") - $(wc -l < "$out/spare_flops.txt")))
off=$(wc -l < "$out/off_chains.txt")
spares_on=$(wc -l < "$out/spares_on_chains.txt")
echo "FIGURE scan_cover $level $((flops - off)) of $flops scan flops on the chains, $(wc -l < "$out/spare_flops.txt") spare flops excepted"
[[ $flops -gt 0 ]] || fail "no scan flops in $level_netlist"
if [[ $off -gt 0 || $spares_on -gt 0 ]]; then
  echo "RESULT scan_cover $level FAIL $off scan flops on no chain ($(head -n 3 "$out/off_chains.txt" | paste -sd' ')), $spares_on spare flops on a chain"
  exit 1
fi
echo "RESULT scan_cover $level PASS"

# Netlists without fill, decap and tap cells
# These cells have no pins, and at the top they are two thirds of the
# instances, which the simulator's build would otherwise spend its time on.
mkdir -p "$out/netlists"
stripped=()
for file in "${netlists[@]}"; do
  copy="$out/netlists/$(basename "$(dirname "$file")").v"
  grep -vE '^ *(FILLER|DECAP|TAPCELL)[A-Za-z0-9_]* [A-Za-z0-9_]+ \(\);$' "$file" > "$copy" \
    || fail "netlist $file not copied"
  stripped+=("$copy")
done

# Cell models at run time
python3 tests/signoff/cell_models.py "$kit/stdcell" "$out/cells/asap7_cells.v" \
  || fail "cell models not written"

# Simulation
# The simulator command comes from the tool set-up. It runs from an all-X
# start, so a chain that loses a bit shows X at its output.
simulate=${SCAN_SIM:-}
[[ -n $simulate ]] || fail "SCAN_SIM names no simulator command"
printf '%s\n' "$out/cells/asap7_cells.v" "$kit/fakeram_256x128.v" "${stripped[@]}" \
  tests/signoff/scan_shift_tb.sv > "$out/files.f"
if ! timeout 1800 "$simulate" "$dut" "$chains" "$out/files.f" "$out/lengths.txt" "$seed" \
    > "$out/run.log" 2>&1; then
  grep -E '^(FIGURE|RESULT)' "$out/run.log" || tail -n 20 "$out/run.log"
  grep -q '^RESULT' "$out/run.log" || fail "simulation ended without a result"
  exit 1
fi
grep -E '^(FIGURE|RESULT)' "$out/run.log"
grep -q '^RESULT scan_shift PASS' "$out/run.log" || fail "no pass line"
