#!/bin/bash
# usage: PNR="..." scripts/grade_report.sh LAYOUT_DIR OUT_DIR [SDC_DIR]
# PNR is the place-and-route command of tools/tools.mk, with its thread count
set -euo pipefail

build=$1
out=$2
sdc_dir=${3:-constraints}
pnr=${PNR:?grade report: PNR is not set}
python=${PYTHON:-python3}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib
rc_tcl=${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd/setRC.tcl
tech_lef=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
rc_rules=${PDK_ROOT:-/opt/pdk}/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
macros="$build/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib $build/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
here=$(dirname "$0")

# GRADE_MARGIN=N also classes the final layout's endpoints within N ns of setup
margin=${GRADE_MARGIN:-0}

for file in $macros $build/{place,cts,route,eco,final}/benguela_sga.odb \
    $build/final/benguela_sga.def $sdc_dir/func.sdc $sdc_dir/shift.sdc; do
  test -s "$file" || { echo "grade report: $file is missing" >&2; exit 1; }
done
mkdir -p "$out"

# run NAME STAGE MODE CORNER CHECK PARASITICS CLOCKS [dump]
run() {
  local name=$1 stage=$2 mode=$3 corner=$4 check=$5 parasitics=$6 clocks=$7 dump=${8:-}
  if [ "$parasitics" = spef ]; then
    parasitics=$build/$stage/parasitics/benguela_sga.$corner.spef
    test -s "$parasitics" || { echo "grade report: $parasitics is missing (make parasitics)" >&2; exit 1; }
  fi
  env GRADE_LIBS="$cells/sky130_fd_sc_hd__$corner.lib $macros" GRADE_ODB=$build/$stage/benguela_sga.odb \
    GRADE_PARASITICS=$parasitics GRADE_RC_TCL=$rc_tcl GRADE_TECH_LEF=$tech_lef GRADE_RC_RULES=$rc_rules GRADE_SDC=$sdc_dir/$mode.sdc GRADE_CLOCKS=$clocks \
    GRADE_CHECK=$check GRADE_SLACK_LIMIT=$margin GRADE_OUT=$out/$name ${dump:+GRADE_LAYOUT_DUMP=$out/layout.tsv} \
    $pnr -log "$out/$name.log" "$here/grade_paths.tcl" > /dev/null \
    || { tail -n 5 "$out/$name.log" >&2; exit 1; }
  rm -f "$out/$name/extracted.spef"
  grep -h '^grade paths' "$out/$name.log" | sed "s/^/$name: /"
}

run place_func_setup place func ss_100C_1v60 max placement ideal
run cts_func_setup cts func ss_100C_1v60 max placement propagated

# the routed stages on the flow's own extraction at the slow corner
run route_func_setup route func ss_100C_1v60 max extract propagated
run eco_func_setup eco func ss_100C_1v60 max extract propagated
run final_func_setup final func ss_100C_1v60 max spef propagated dump
run final_shift_setup final shift ss_100C_1v60 max spef propagated
run final_func_hold_ss final func ss_100C_1v60 min spef propagated
run final_func_hold final func ff_n40C_1v95 min spef propagated
run final_shift_hold final shift ff_n40C_1v95 min spef propagated

for stage in place cts route eco; do
  $python "$here/grade_classes.py" "$out/${stage}_func_setup" --title "$stage stage" > "$out/$stage.classes.txt"
done
$python "$here/grade_classes.py" "$out/final_func_setup" --layout "$out/layout.tsv" --def "$build/final/benguela_sga.def" \
  --title "final layout, sign-off parasitics" --margin "$margin" --json "$out/final.classes.json" > "$out/final.classes.txt"
echo "grade report: $out"
