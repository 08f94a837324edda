#!/usr/bin/env bash
# Reset crossing simulation in Icarus: a reset may not change a register that
# the other clock domain samples, or a pin of an SRAM macro, while it can be
# sampled. Case A sweeps a ring reset across the core half's take of a write,
# with wire delays on the crossing fields, and a core reset across the
# acknowledge's crossing; case B sweeps a core reset across a log write, with
# the macros' clock ahead of the logic's and their windows checked.

set -u
cd "$(dirname "$0")/.."

rtl_dir=rtl
out=build/reset_crossing
selftest=0
while [ $# -gt 0 ]; do
  case $1 in
    --rtl|--out)
      if [ $# -lt 2 ]; then
        echo "reset-crossing: FAIL ($1 needs a folder)"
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
      echo "usage: scripts/reset_crossing.sh [--rtl DIR] [--out DIR] [--selftest]"
      echo "reset-crossing: FAIL (unknown option $1)"
      exit 2
      ;;
  esac
done

# simulations at once, and the longest one may take
JOBS=4
SIM_SECONDS=300

RING_RTL=(bcr_pkg.sv bcr_sync.sv bcr_clock_gate.sv bcr_reg_node.sv bcr_top_regs.sv
          bcr_ring_serial.sv bcr_ring_core.sv bcr_ring.sv)
RING_TB=(tb/sim_cells.sv tb/reset_crossing_ring.sv tb/reset_crossing_ring_tb.sv)
LOG_RTL=(bcr_pkg.sv bcr_log_sram.sv bcr_log.sv)
LOG_TB=(tb/reset_crossing_sram.sv tb/reset_crossing_log_tb.sv)

# the simulations of one copy: name, bench, plusargs
PARTS=(a1-first a1-rest a2 b)
part_bench() {
  case $1 in
    b) echo log ;;
    *) echo ring ;;
  esac
}
part_args() {
  case $1 in
    a1-first) echo +part=1 ;;
    a1-rest) echo +part=2 ;;
    a2) echo +part=3 ;;
    *) echo ;;
  esac
}
part_tag() {
  case $1 in
    a1-*) echo A1 ;;
    a2) echo A2 ;;
    *) echo B ;;
  esac
}

check_tools() {
  local tool
  for tool in iverilog vvp timeout "$@"; do
    if ! command -v "$tool" > /dev/null; then
      echo "reset-crossing: FAIL ($tool is not on PATH)"
      return 2
    fi
  done
}

# Builds both benches of one copy of rtl/ into work. Returns 0 when built.
build() {
  local rtl=$1 work=$2 file
  local ring=() log=()

  mkdir -p "$work" || { echo "reset-crossing: FAIL (cannot make $work)"; return 2; }
  for file in "${RING_RTL[@]}"; do ring+=("$rtl/$file"); done
  for file in "${LOG_RTL[@]}"; do log+=("$rtl/$file"); done
  for file in "${ring[@]}" "${log[@]}" "${RING_TB[@]}" "${LOG_TB[@]}"; do
    if [ ! -f "$file" ]; then
      echo "reset-crossing: FAIL (missing $file)"
      return 2
    fi
  done
  rm -f "$work"/*.vvp "$work"/*.log "$work"/*.status "$work"/*.ms
  if ! iverilog -g2012 -s reset_crossing_ring_tb -o "$work/ring.vvp" \
      "${RING_TB[0]}" "${ring[@]}" "${RING_TB[@]:1}" > "$work/build_ring.log" 2>&1; then
    grep -i "error" "$work/build_ring.log" | head -n 10
    echo "reset-crossing: FAIL (Icarus cannot build the ring bench, see $work/build_ring.log)"
    return 2
  fi
  if ! iverilog -g2012 -s reset_crossing_log_tb -o "$work/log.vvp" \
      "${log[@]}" "${LOG_TB[@]}" > "$work/build_log.log" 2>&1; then
    grep -i "error" "$work/build_log.log" | head -n 10
    echo "reset-crossing: FAIL (Icarus cannot build the log bench, see $work/build_log.log)"
    return 2
  fi
  return 0
}

# One simulation, in the background: its log, exit status and milliseconds.
run_part() {
  local work=$1 part=$2 begin status
  begin=$(date +%s%N)
  # shellcheck disable=SC2046
  timeout $SIM_SECONDS vvp -n "$work/$(part_bench "$part").vvp" $(part_args "$part") > "$work/$part.log" 2>&1
  status=$?
  echo $status > "$work/$part.status"
  echo $((($(date +%s%N) - begin) / 1000000)) > "$work/$part.ms"
}

# milliseconds as seconds with one decimal
seconds() {
  printf '%d.%d s' $(($1 / 1000)) $(($1 % 1000 / 100))
}

# Starts every simulation of the given copies, at most JOBS at once, and
# waits for all of them.
run_parts() {
  local work part
  for work in "$@"; do
    for part in "${PARTS[@]}"; do
      while [ "$(jobs -rp | wc -l)" -ge $JOBS ]; do
        wait -n
      done
      run_part "$work" "$part" &
    done
  done
  wait
}

# Judges the simulations of one copy. Prints their lines and a verdict per
# case. Returns 0 when both cases pass, 1 when one fails and 2 when a
# simulation gave no verdict.
judge() {
  local work=$1 part tag status verdict ms counts
  local a_state=pass b_state=pass a_ms=0 b_ms=0 broken=0
  local -A trials=([A1]=0 [A2]=0 [B]=0) failures=([A1]=0 [A2]=0 [B]=0)

  for part in "${PARTS[@]}"; do
    tag=$(part_tag "$part")
    grep "^reset-crossing: " "$work/$part.log" 2>/dev/null | grep -v "^reset-crossing: $tag \(PASS\|FAIL\) ("
    status=$(cat "$work/$part.status" 2>/dev/null || echo none)
    ms=$(cat "$work/$part.ms" 2>/dev/null || echo 0)
    verdict=$(grep "^reset-crossing: $tag \(PASS\|FAIL\) (" "$work/$part.log" 2>/dev/null | tail -n 1)
    if [ "$status" != 0 ] || [ -z "$verdict" ]; then
      echo "reset-crossing: FAIL (simulation $part ended with status $status and no verdict, see $work/$part.log)"
      broken=1
      verdict="reset-crossing: $tag FAIL (no verdict)"
    fi
    echo "$verdict, $part in $(seconds "$ms")"
    counts=$(echo "$verdict" | sed -n 's/.*(\([0-9]*\) trials, \([0-9]*\) failed).*/\1 \2/p')
    if [ -n "$counts" ]; then
      trials[$tag]=$((trials[$tag] + ${counts% *}))
      failures[$tag]=$((failures[$tag] + ${counts#* }))
    fi
    case $verdict in
      *" $tag PASS "*) ;;
      *) if [ "$tag" = B ]; then b_state=fail; else a_state=fail; fi ;;
    esac
    # the parts run side by side, so a case takes as long as its longest part
    if [ "$tag" = B ]; then
      b_ms=$ms
    elif [ "$ms" -gt $a_ms ]; then
      a_ms=$ms
    fi
  done

  echo "reset-crossing: case A: ${a_state^^} (A1 ${trials[A1]} trials, ${failures[A1]} failed;" \
    "A2 ${trials[A2]} trials, ${failures[A2]} failed; $(seconds $a_ms))"
  echo "reset-crossing: case B: ${b_state^^} (${trials[B]} trials, ${failures[B]} failed; $(seconds $b_ms))"
  if [ $broken -ne 0 ]; then
    return 2
  fi
  if [ $a_state = pass ] && [ $b_state = pass ]; then
    return 0
  fi
  return 1
}

if [ $selftest -eq 0 ]; then
  begin=$(date +%s%N)
  check_tools || exit 2
  if [ ! -d "$rtl_dir" ]; then
    echo "reset-crossing: FAIL (no folder $rtl_dir)"
    exit 2
  fi
  build "$rtl_dir" "$out/run" || exit 2
  run_parts "$out/run"
  judge "$out/run" > "$out/run/result.txt"
  status=$?
  cat "$out/run/result.txt"
  passed=$(grep -c "^reset-crossing: case [AB]: PASS" "$out/run/result.txt")
  echo "reset-crossing: $passed passed, $((2 - passed)) failed"
  elapsed=$(seconds $((($(date +%s%N) - begin) / 1000000)))
  if [ $status -eq 0 ]; then
    echo "reset-crossing: PASS ($rtl_dir, $elapsed)"
  else
    echo "reset-crossing: FAIL ($rtl_dir, $elapsed)"
  fi
  exit $status
fi

# Self-test. The unpatched copy must pass both cases. Each patch in
# tests/cases/reset_crossing puts back one file's part of the old RTL; its
# copy must fail, print a line that each of its Expect and Alone lines
# matches, and pass the cases that its Pass line names. All patches together
# give the old RTL of the three files, which must fail both cases and print a
# line for every Expect line of every patch.
begin=$(date +%s%N)
check_tools patch || exit 2
cases=(tests/cases/reset_crossing/*.patch)
if [ ! -f "${cases[0]}" ]; then
  echo "reset-crossing-selftest: FAIL (no cases in tests/cases/reset_crossing)"
  exit 2
fi

passed=0
failed=0
rm -rf "$out/selftest"
mkdir -p "$out/selftest"
works=()
names=()
problems=()

# the copies: clean, one per patch, and all patches together
add_copy() {
  local name=$1 work=$out/selftest/$1
  shift
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  local patch_file
  for patch_file in "$@"; do
    if ! patch --batch --silent -p1 -d "$work" < "$patch_file" > "$work/patch.log" 2>&1; then
      problems+=("$name: $patch_file does not apply")
      return 1
    fi
  done
  if ! build "$work/rtl" "$work" > "$work/build.txt"; then
    problems+=("$name: $(tail -n 1 "$work/build.txt")")
    return 1
  fi
  works+=("$work")
  names+=("$name")
}

for case_file in "${cases[@]}"; do
  # a patch may put back only the three files that the mends changed
  if grep "^+++ " "$case_file" | grep -qvE "^\+\+\+ b/rtl/(bcr_ring_serial|bcr_ring_core|bcr_log)\.sv"; then
    problems+=("$(basename "$case_file"): changes a file other than bcr_ring_serial.sv, bcr_ring_core.sv or bcr_log.sv")
  fi
  if ! grep -q "^Expect: " "$case_file"; then
    problems+=("$(basename "$case_file"): no Expect line")
  fi
done

add_copy clean
for case_file in "${cases[@]}"; do
  add_copy "$(basename "$case_file" .patch)" "$case_file"
done
add_copy old-rtl "${cases[@]}"

run_parts "${works[@]}"

for i in "${!works[@]}"; do
  work=${works[$i]}
  name=${names[$i]}
  judge "$work" > "$work/result.txt"
  status=$?
  sed "s/^/  /" "$work/result.txt"
  missing=""
  case $name in
    clean)
      expected=()
      must_pass=(A B)
      want_status=0
      ;;
    old-rtl)
      mapfile -t expected < <(sed -n 's/^Expect: //p' "${cases[@]}")
      must_pass=()
      want_status=1
      for case_name in A B; do
        grep -q "^reset-crossing: case $case_name: FAIL" "$work/result.txt" || missing="$missing; case $case_name did not fail"
      done
      ;;
    *)
      mapfile -t expected < <(sed -n 's/^\(Expect\|Alone\): //p' "tests/cases/reset_crossing/$name.patch")
      read -r -a must_pass <<< "$(sed -n 's/^Pass: //p' "tests/cases/reset_crossing/$name.patch")"
      want_status=1
      ;;
  esac
  for pattern in "${expected[@]}"; do
    grep -qE -- "$pattern" "$work/result.txt" || missing="$missing; no line matches $pattern"
  done
  for case_name in "${must_pass[@]}"; do
    grep -q "^reset-crossing: case $case_name: PASS" "$work/result.txt" || missing="$missing; case $case_name did not pass"
  done
  if [ $status -eq $want_status ] && [ -z "$missing" ]; then
    passed=$((passed + 1))
    echo "reset-crossing-selftest $name: pass"
  else
    failed=$((failed + 1))
    echo "reset-crossing-selftest $name: FAIL (status $status, expected $want_status${missing})"
  fi
done

for problem in "${problems[@]}"; do
  failed=$((failed + 1))
  echo "reset-crossing-selftest: FAIL ($problem)"
done

echo "reset-crossing-selftest: $passed passed, $failed failed"
if [ $failed -ne 0 ] || [ $passed -eq 0 ]; then
  echo "reset-crossing-selftest: FAIL ($(seconds $((($(date +%s%N) - begin) / 1000000))))"
  exit 1
fi
echo "reset-crossing-selftest: PASS ($(seconds $((($(date +%s%N) - begin) / 1000000))))"
