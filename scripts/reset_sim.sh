#!/usr/bin/env bash
# Four-state reset simulation of skathi_bcr in Icarus

set -u
cd "$(dirname "$0")/.."

rtl_dir=rtl
out=build/reset_sim
selftest=0
while [ $# -gt 0 ]; do
  case $1 in
    --rtl|--out)
      if [ $# -lt 2 ]; then
        echo "reset-sim: FAIL ($1 needs a folder)"
        exit 2
      fi
      if [ "$1" = --rtl ]; then rtl_dir=$2; else out=$2; fi
      shift 2
      ;;
    --selftest)
      selftest=1
      shift
      ;;
    *)
      echo "usage: scripts/reset_sim.sh [--rtl DIR] [--out DIR] [--selftest]"
      echo "reset-sim: FAIL (unknown option $1)"
      exit 2
      ;;
  esac
done

# Returns 0 on a pass, 1 when an output fails and 2 when the bench cannot run.
run_check() {
  local rtl=$1 work=$2
  local sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  local files=() list file status

  mkdir -p "$work" || { echo "reset-sim: FAIL (cannot make $work)"; return 2; }
  for tool in iverilog vvp python3; do
    if ! command -v $tool > /dev/null; then
      echo "reset-sim: FAIL ($tool is not on PATH)"
      return 2
    fi
  done
  if [ ! -f "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" ]; then
    echo "reset-sim: FAIL (no SRAM model under PDK_ROOT)"
    return 2
  fi

  # design files, with rtl/ taken from the folder under test
  list=$(python3 -c "import json; print('\n'.join(json.load(open('designs/skathi_bcr.json'))['files']))") || {
    echo "reset-sim: FAIL (cannot read the file list of skathi_bcr)"
    return 2
  }
  while read -r file; do
    case $file in
      rtl/*) files+=("$rtl/${file#rtl/}") ;;
      *) files+=("$file") ;;
    esac
  done <<< "$list"

  # build
  if ! iverilog -g2012 -DFUNCTIONAL -s skathi_bcr_reset_tb -o "$work/reset_tb.vvp" \
      tb/sim_cells.sv "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      "${files[@]}" tests/reset_sim/skathi_bcr_reset_tb.sv > "$work/build.log" 2>&1; then
    grep -i "error" "$work/build.log" | head -n 10
    echo "reset-sim: FAIL (Icarus cannot build the bench, see $work/build.log)"
    return 2
  fi

  # run
  timeout 600 vvp -n "$work/reset_tb.vvp" > "$work/sim.log" 2>&1
  status=$?
  grep "^reset-sim: " "$work/sim.log"
  if [ $status -eq 0 ] && [ "$(grep "^reset-sim: " "$work/sim.log" | tail -n 1)" = "reset-sim: PASS" ]; then
    return 0
  fi
  if grep -q "^reset-sim: FAIL$" "$work/sim.log"; then
    return 1
  fi
  echo "reset-sim: FAIL (the simulation ended with status $status and no verdict, see $work/sim.log)"
  return 2
}

if [ $selftest -eq 0 ]; then
  run_check "$rtl_dir" "$out"
  exit $?
fi

# Self-test. The unpatched copy must pass, and every patched copy must fail
# and name each output that its Expect line lists.
cases=(tests/cases/reset_sim/*.patch)
if [ ! -f "${cases[0]}" ]; then
  echo "reset-sim-selftest: FAIL (no cases in tests/cases/reset_sim)"
  exit 2
fi

passed=0
failed=0
rm -rf "$out/selftest"
mkdir -p "$out/selftest/clean"
cp -r rtl "$out/selftest/clean/rtl"
if run_check "$out/selftest/clean/rtl" "$out/selftest/clean" > "$out/selftest/clean/result.txt"; then
  passed=$((passed + 1))
  echo "reset-sim-selftest clean: pass"
else
  failed=$((failed + 1))
  echo "reset-sim-selftest clean: FAIL"
  cat "$out/selftest/clean/result.txt"
fi

for case_file in "${cases[@]}"; do
  name=$(basename "$case_file" .patch)
  work=$out/selftest/$name
  expected=$(sed -n 's/^Expect: //p' "$case_file")
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  if [ -z "$expected" ] || ! patch --batch --silent -p1 -d "$work" < "$case_file"; then
    failed=$((failed + 1))
    echo "reset-sim-selftest $name: FAIL (no Expect line, or the patch does not apply)"
    continue
  fi

  run_check "$work/rtl" "$work" > "$work/result.txt"
  status=$?
  cat "$work/result.txt"
  missing=""
  for output in $expected; do
    grep -q "^reset-sim: $output " "$work/result.txt" || missing="$missing $output"
  done
  if [ $status -eq 1 ] && [ -z "$missing" ]; then
    passed=$((passed + 1))
    echo "reset-sim-selftest $name: pass"
  else
    failed=$((failed + 1))
    echo "reset-sim-selftest $name: FAIL (status $status, not named:${missing:- none})"
  fi
done

echo "reset-sim-selftest: $passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  echo "reset-sim-selftest: FAIL"
  exit 1
fi
echo "reset-sim-selftest: PASS"
