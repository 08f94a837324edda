#!/usr/bin/env bash
# GDS of a level: the routed DEF merged with the cells', the SRAM's and, at
# the top, the partition's own GDS
set -euo pipefail

level_dir=$LEVEL_DIR
cells="$KIT_DIR/gds/sg13g2_stdcell.gds $KIT_DIR/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lefs="$KIT_DIR/lef/sg13g2_stdcell.lef $KIT_DIR/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
if [ "$LEVEL" = skathi_bcr ]; then
  cells="$cells $BUILD_DIR/bcr_quad/final.gds"
  lefs="$lefs $BUILD_DIR/bcr_quad/abstract/bcr_quad.lef"
fi

# The technology's LEF paths count from the DEF's folder, so the DEF, its
# technology file and the LEF copies sit together.
mkdir -p "$level_dir/gds"
cp "$KIT_DIR/lef/sg13g2_tech.lef" "$level_dir/gds/tech.lef"
$PYTHON_EXE "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$KIT_DIR/sg13g2.lyt" --output "$level_dir/gds/$LEVEL.lyt" \
  --lef-files "$level_dir/gds/tech.lef" $lefs \
  --reference-dir "$level_dir" --map-files "$KIT_DIR/sg13g2.map"

# SRAM bit-cell views are empty in the kit's GDS
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
klayout -zz -rd design_name="$LEVEL" -rd in_def="$level_dir/final.def" -rd in_files="$cells" \
  -rd seal_file="" -rd out_file="$level_dir/final.gds" -rd tech_file="$level_dir/gds/$LEVEL.lyt" \
  -rd layer_map="$KIT_DIR/sg13g2.map" -r "$FLOW_HOME/util/def2stream.py"
test -s "$level_dir/final.gds"
echo "gds: $level_dir/final.gds"
