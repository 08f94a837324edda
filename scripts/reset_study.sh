#!/usr/bin/env bash
# Reset study of skathi_bcr in Verilator, every early or late resolution of the core release

set -u
cd "$(dirname "$0")/.."

src=.
lag=0
out=
selftest=0
while [ $# -gt 0 ]; do
  case $1 in
    --src|--lag|--out)
      if [ $# -lt 2 ]; then
        echo "reset-study: FAIL ($1 needs a value)"
        exit 2
      fi
      case $1 in
        --src) src=$2 ;;
        --lag) lag=$2 ;;
        *) out=$2 ;;
      esac
      shift 2
      ;;
    --selftest)
      selftest=1
      shift
      ;;
    *)
      echo "usage: scripts/reset_study.sh [--src DIR] [--lag N] [--out DIR] | --selftest"
      echo "reset-study: FAIL (unknown option $1)"
      exit 2
      ;;
  esac
done

# Short name of a synchronizer, as the bench prints it
short_name() {
  sed -e 's/^reset_study_tb\.dut\.//' -e 's/\.u_reset_sync\.u_sync$//' -e 's/\.u_sync$//'
}

# Builds the bench from one copy of the sources. Returns 0 when it built.
build_bench() {
  local source=$1 work=$2
  local sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  local files=() list file

  for tool in verilator python3 timeout; do
    if ! command -v $tool > /dev/null; then
      echo "reset-study: FAIL ($tool is not on PATH)"
      return 1
    fi
  done
  for file in "$source/tb/bcr_model.sv" tb/sim_cells.sv tb/reset_study_bind.sv tb/reset_study_tb.sv \
      "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    if [ ! -f "$file" ]; then
      echo "reset-study: FAIL (missing $file)"
      return 1
    fi
  done

  # design files in the order of the design's file list, rtl/ from the copy under test
  list=$(python3 -c "import json; print('\n'.join(json.load(open('designs/skathi_bcr.json'))['files']))") || {
    echo "reset-study: FAIL (cannot read the file list of skathi_bcr)"
    return 1
  }
  while read -r file; do
    case $file in
      rtl/*) file=$source/rtl/${file#rtl/} ;;
    esac
    if [ ! -f "$file" ]; then
      echo "reset-study: FAIL (missing $file)"
      return 1
    fi
    files+=("$file")
  done <<< "$list"

  rm -rf "$work/obj"
  mkdir -p "$work" || { echo "reset-study: FAIL (cannot make $work)"; return 1; }
  if ! verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style --top-module reset_study_tb \
      -Mdir "$work/obj" -o reset_study +define+FUNCTIONAL tb/sim_cells.sv \
      "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      "${files[@]}" "$source/tb/bcr_model.sv" tb/reset_study_bind.sv tb/reset_study_tb.sv > "$work/build.log" 2>&1 \
      || [ ! -x "$work/obj/reset_study" ]; then
    grep -m 10 "%Error" "$work/build.log"
    echo "reset-study: FAIL (Verilator cannot build the bench, see $work/build.log)"
    return 1
  fi
  return 0
}

# Runs one pattern. Prints its line and returns 0 on a pass.
run_pattern() {
  local work=$1 pattern=$2 near=$3
  local log=$work/pattern_$pattern.log status late verdict found first

  timeout 60 "$work/obj/reset_study" +pattern="$pattern" +lag="$lag" > "$log" 2>&1
  status=$?
  late=$(sed -n 's/^reset-study: near [0-9]* \([^ ]*\) late .*/\1/p' "$log" | short_name | sort | tr '\n' ' ')
  late=${late% }
  verdict=$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -n 1)
  found=$(sed -n 's/^reset-study: near instances \([0-9]*\)$/\1/p' "$log" | head -n 1)

  if [ $status -eq 124 ]; then
    echo "reset-study pattern $pattern (late: ${late:-none}): FAIL (timed out, see $log)"
    return 1
  fi
  if [ -z "$verdict" ] || ! grep -q "^reset-study: pattern $pattern lag $lag near instances" "$log"; then
    echo "reset-study pattern $pattern (late: ${late:-none}): FAIL (status $status and no summary line, see $log)"
    return 1
  fi
  if [ "$found" != "$near" ]; then
    echo "reset-study pattern $pattern (late: ${late:-none}): FAIL (${found:-no} near instances, the first pattern found $near)"
    return 1
  fi
  if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
    first=$(grep -m 1 "^reset-study: MISMATCH" "$log" | sed 's/^reset-study: MISMATCH pattern [0-9]* //')
    echo "reset-study pattern $pattern (late: ${late:-none}): FAIL (${first:-status $status}, see $log)"
    return 1
  fi
  echo "reset-study pattern $pattern (late: ${late:-none}): pass"
  return 0
}

# Runs every pattern of one copy. Writes one line per pattern to
# $work/results.txt. Returns 0 when all passed, 1 when a pattern failed and
# 2 when the study cannot run.
run_study() {
  local source=$1 work=$2
  local near patterns passed=0 failed=0 pattern line

  case $lag in
    ''|*[!0-9]*)
      echo "reset-study: FAIL (--lag takes a whole number, not $lag)"
      return 2
      ;;
  esac
  if [ ! -d "$source/rtl" ]; then
    echo "reset-study: FAIL (no rtl folder under $source)"
    return 2
  fi
  build_bench "$source" "$work" || return 2
  : > "$work/results.txt"

  # the first pattern tells how many synchronizers see the release near an edge
  timeout 60 "$work/obj/reset_study" +pattern=0 +lag="$lag" > "$work/pattern_0.log" 2>&1
  near=$(sed -n 's/^reset-study: near instances \([0-9]*\)$/\1/p' "$work/pattern_0.log" | head -n 1)
  if [ -z "$near" ] || [ "$near" -eq 0 ] || [ "$near" -gt 12 ]; then
    echo "reset-study: FAIL (the first pattern found ${near:-no} near instances, see $work/pattern_0.log)"
    return 2
  fi
  patterns=$((1 << near))
  echo "reset-study: $source, lag $lag, $near near instances, $patterns patterns"

  for ((pattern = 0; pattern < patterns; pattern++)); do
    if line=$(run_pattern "$work" $pattern "$near"); then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    echo "$line"
    echo "$line" >> "$work/results.txt"
  done
  echo "reset-study: $passed patterns passed, $failed failed"
  [ $failed -eq 0 ] || return 1
}

if [ $selftest -eq 0 ]; then
  run_study "$src" "${out:-build/reset_study/run}"
  status=$?
  if [ $status -eq 2 ]; then
    echo "reset-study: 0 patterns passed, 1 failed"
  fi
  [ $status -eq 0 ] || exit 1
  exit 0
fi

# Self-test on release 1.0's reset wiring, which the patch in tests/cases puts
# back into a copy. Both uniform patterns must pass and at least one split
# must fail, and every failure must be a split.
work=${out:-build/reset_study/selftest}
lag=0
copy=$work/src
rm -rf "$copy"
mkdir -p "$copy"
if ! cp -r rtl tb "$copy"/ || ! patch -s -d "$copy" -p1 < tests/cases/reset_study/release_1_0.patch; then
  echo "reset-study-selftest: FAIL (cannot make the release 1.0 copy)"
  exit 1
fi
run_study "$copy" "$work" > "$work.txt" 2>&1
status=$?
cat "$work.txt"
if [ ! -s "$work/results.txt" ]; then
  echo "reset-study-selftest: FAIL (the study did not run)"
  exit 1
fi

near=$(sed -n 's/^reset-study: .*, \([0-9]*\) near instances, .*/\1/p' "$work.txt" | head -n 1)
last=$(((1 << ${near:-0}) - 1))
problems=""
grep -q "^reset-study pattern 0 (.*): pass$" "$work/results.txt" || problems="$problems, all-early pattern 0 did not pass"
grep -q "^reset-study pattern $last (.*): pass$" "$work/results.txt" || problems="$problems, all-late pattern $last did not pass"
splits=$(grep -c ": FAIL" "$work/results.txt")
if [ "$splits" -eq 0 ]; then
  problems="$problems, no split pattern failed"
fi
if [ $status -eq 0 ]; then
  problems="$problems, the study passed"
fi

# what the ports showed on each failing pattern
with_ports=0
echo "reset-study-selftest: ports on the failing patterns"
while read -r line; do
  pattern=$(echo "$line" | sed -n 's/^reset-study pattern \([0-9]*\) .*/\1/p')
  late=$(echo "$line" | sed -n 's/.*(late: \([^)]*\)).*/\1/p')
  ports=$(grep "^reset-study: MISMATCH pattern $pattern cycle [-0-9]* port " "$work/pattern_$pattern.log" \
    | sed 's/^reset-study: MISMATCH pattern [0-9]* //')
  if [ -z "$ports" ]; then
    echo "  pattern $pattern (late: $late): no port differed"
    continue
  fi
  with_ports=$((with_ports + 1))

  # one line per partition, with the first cycle and values of each port
  echo "$ports" | awk -v head="  pattern $pattern (late: $late):" '
    { part = $6; note = $4
      for (i = 7; i <= NF; i++) if ($i == "lane" || $i == "dut" || $i == "model") note = note " " $i " " $(i + 1)
      note = note " at cycle " $2
      if (!(part in seen)) { order[++count] = part; seen[part] = note } else seen[part] = seen[part] ", " note }
    END { for (i = 1; i <= count; i++) print head, order[i], seen[order[i]] }'
done < <(grep ": FAIL" "$work/results.txt")
if [ $with_ports -eq 0 ]; then
  problems="$problems, no failing pattern showed a port mismatch"
fi

echo "reset-study-selftest: $splits of $((last + 1)) patterns failed under a split"
if [ -n "$problems" ]; then
  echo "reset-study-selftest: FAIL (${problems#, })"
  exit 1
fi
echo "reset-study-selftest: PASS"
exit 0
