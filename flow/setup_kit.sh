#!/usr/bin/env bash
# Run-time copy of the ihp-sg13g2 platform without the withdrawn 1024x64 SRAM
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=$FLOW_HOME/platforms/ihp-sg13g2
kit_dir=${KIT_DIR:-$root/build/kit/ihp-sg13g2}
withdrawn=RM_IHPSG13_1P_1024x64_c2_bm_bist

rm -rf "$kit_dir"
mkdir -p "$(dirname "$kit_dir")"
cp -a "$source_dir" "$kit_dir"

# every view of the withdrawn macro
find "$kit_dir" -name "*${withdrawn}*" -print -delete

# the platform's refresh script would copy it back from the PDK
sed -i "/\"${withdrawn}\"/d" "$kit_dir/sg13g2_update.py"

left=$(grep -rl "$withdrawn" "$kit_dir" || true)
if [ -n "$left" ] || [ -n "$(find "$kit_dir" -name "*${withdrawn}*")" ]; then
  echo "setup_kit: $withdrawn is still named in: $left" >&2
  exit 1
fi

# The platform's copies of the SRAM Liberty give the outputs a capacitance limit
# of 6.4e-14 in pF, which stops repair_design (RSZ-0169). The PDK's own views
# say 0.064 pF, and we restore that.
sed -i 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' "$kit_dir"/lib/RM_IHPSG13_*.lib

# the stages compare this against their stamps
{
  (cd "$source_dir" && find . -type f | LC_ALL=C sort | xargs sha256sum)
  sha256sum <"$0"
} | sha256sum | cut -d' ' -f1 >"$kit_dir/kit.stamp"
echo "setup_kit: $kit_dir ($(ls "$kit_dir/lef" | wc -l) LEFs, $(ls "$kit_dir/lib" | wc -l) Liberty files)"
