#!/bin/bash
# Patch rows of the RTL at NCOL = 3, 5 and 6 against the reference model
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
threads=4
passed=0
failed=0

# Only N = 5 has zeroed columns, which dead_columns needs
tests_for() {
  if [ "$1" -eq 5 ]; then echo "single dead_columns"; else echo "single"; fi
}

for ncol in 3 5 6; do
  out=build/ncol/$ncol
  rm -rf "$out"
  mkdir -p "$out"

  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j "$threads" \
      --top-module tpe_ncol_tb -GNCOL="$ncol" --Mdir "$out/obj" -o sim \
      tests/ncol/tpe_ncol_tb.sv tb/tpe_bench.sv tb/fakeram_256x128.sv \
      tb/models/ICGx1_ASAP7_75t_L.sv rtl/*.sv > "$out/build.log" 2>&1; then
    echo "NCOL=$ncol: FAIL, build failed (see $out/build.log)"
    failed=$((failed + $(tests_for "$ncol" | wc -w)))
    continue
  fi

  for test in $(tests_for "$ncol"); do
    # dead_columns carries a weight stream of its own, so each test has its own folder.
    cases=$out/cases_$test
    if ! python3 model/gen_cases.py --ncol "$ncol" --tests "$test" --out "$cases" \
        > "$out/$test.cases.log" 2>&1; then
      echo "NCOL=$ncol $test: FAIL, case generation failed (see $out/$test.cases.log)"
      failed=$((failed + 1))
      continue
    fi

    # The simulator's own report lines start with "- " and follow the bench's last line.
    "$out/obj/sim" +test="$test" +cases="$cases" > "$out/$test.log" 2>&1
    last=$(grep -v '^- ' "$out/$test.log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ]; then
      echo "NCOL=$ncol $test: PASS ($(grep -o 'cycles=[0-9]*' "$out/$test.log"))"
      passed=$((passed + 1))
    else
      echo "NCOL=$ncol $test: FAIL"
      grep -E 'MISMATCH|ERROR|BENCH' "$out/$test.log" | head -n 8
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
