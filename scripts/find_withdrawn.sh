#!/usr/bin/env bash
# Instances of the withdrawn 1024x64 SRAM in the netlists that make builds
#
#   scripts/find_withdrawn.sh [NETLIST ...]
#
# With no argument it searches the synthesized and final netlists of both
# levels and the netlists of the hand-off views.
# A missing or empty netlist fails, as does any instance of the macro.
set -uo pipefail

withdrawn=RM_IHPSG13_1P_1024x64_c2_bm_bist
if [ $# -gt 0 ]; then
  netlists=("$@")
else
  netlists=(build/bcr_quad/synth.v build/bcr_quad/final.v build/views/bcr_quad/bcr_quad.v
            build/skathi_bcr/synth.v build/skathi_bcr/final.v build/views/skathi_bcr/skathi_bcr.v)
fi

misses=0
for netlist in "${netlists[@]}"; do
  if [ ! -s "$netlist" ]; then
    echo "MISS $netlist: missing or empty"
    misses=$((misses + 1))
    continue
  fi
  if ! grep -q '^ *module ' "$netlist"; then
    echo "MISS $netlist: holds no module"
    misses=$((misses + 1))
    continue
  fi
  instances=$(grep -Ec "^ *\\\\?$withdrawn( |$)" "$netlist")
  if [ "$instances" -gt 0 ]; then
    echo "MISS $netlist: $instances instances of $withdrawn, first line $(grep -Enm1 "^ *\\\\?$withdrawn( |$)" "$netlist" | cut -d: -f1)"
    misses=$((misses + 1))
  else
    echo "ok   $netlist: no instance of $withdrawn"
  fi
done

echo "withdrawn macro: ${#netlists[@]} netlists searched, $misses misses"
[ $misses -eq 0 ]
