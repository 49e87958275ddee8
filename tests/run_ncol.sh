#!/bin/bash
# One patch row of the RTL at NCOL = 3, 5 and 6 against the reference model
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
threads=4
passed=0
failed=0

for ncol in 3 5 6; do
  out=build/ncol/$ncol
  rm -rf "$out"
  mkdir -p "$out"

  if ! python3 model/gen_cases.py --ncol "$ncol" --tests single --out "$out/cases" > "$out/cases.log" 2>&1; then
    echo "NCOL=$ncol: FAIL, case generation failed (see $out/cases.log)"
    failed=$((failed + 1))
    continue
  fi

  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j "$threads" \
      --top-module tpe_ncol_tb -GNCOL="$ncol" --Mdir "$out/obj" -o sim \
      tests/ncol/tpe_ncol_tb.sv tb/tpe_bench.sv tb/fakeram_256x128.sv \
      tb/models/ICGx1_ASAP7_75t_L.sv rtl/*.sv > "$out/build.log" 2>&1; then
    echo "NCOL=$ncol: FAIL, build failed (see $out/build.log)"
    failed=$((failed + 1))
    continue
  fi

  # The simulator's own report lines start with "- " and follow the bench's last line.
  "$out/obj/sim" +test=single +cases="$out/cases" > "$out/run.log" 2>&1
  last=$(grep -v '^- ' "$out/run.log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ]; then
    echo "NCOL=$ncol: PASS ($(grep -o 'cycles=[0-9]*' "$out/run.log"))"
    passed=$((passed + 1))
  else
    echo "NCOL=$ncol: FAIL"
    grep -E 'MISMATCH|ERROR|BENCH' "$out/run.log" | head -n 8
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
