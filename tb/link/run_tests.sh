#!/usr/bin/env bash
# Build the link testbenches and run the 8b/10b test and every link case.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/backend/tb_link}
mkdir -p "$out"
passed=0
failed=0

pass_or_fail() {
  local name=$1 log=$2
  if grep -qx PASS "$log" && ! grep -q FAIL "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    grep -m 12 -i "fail\|error\|fatal" "$log"
    echo "FAIL $name (log $log)"
    failed=$((failed + 1))
  fi
}

common=$(sed "s|^|$root/|" "$root/rtl/common/files.f")
link=$(sed "s|^|$root/|" "$root/rtl/link/files.f")
sim="$root/rtl/sim/IDDRX2F.sv $root/rtl/sim/ODDRX2F.sv $root/rtl/sim/CLKDIVF.sv"

if iverilog -g2012 -s tb_8b10b -o "$out/tb_8b10b.vvp" "$root/rtl/link/link_enc8b10b.sv" \
     "$root/rtl/link/link_dec8b10b.sv" "$root/tb/link/tb_8b10b.sv" > "$out/build_8b10b.log" 2>&1; then
  timeout 120 vvp -n "$out/tb_8b10b.vvp" > "$out/8b10b.log" 2>&1
  pass_or_fail 8b10b "$out/8b10b.log"
else
  cat "$out/build_8b10b.log"; echo "FAIL 8b10b build"; failed=$((failed + 1))
fi

# The receiver model needs Verilator's timing support.
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 ${COVERAGE:+--coverage-line} --top-module tb_link \
     -Mdir "$out/obj" -o tb_link $common $sim $link "$root/tb/models/line_code_pkg.sv" "$root/tb/models/link_rx.sv" \
     "$root/tb/link/tb_link.sv" > "$out/build.log" 2>&1; then
  grep -m 20 -i error "$out/build.log"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi
[ -z "${COVERAGE:-}" ] || python3 "$root/scripts/coverage.py" wrap "$out/obj/tb_link" || exit 1

for name in ${CASES:-normal credit cut loss return ioreset sysreset}; do
  if ! python3 "$root/tb/link/link_golden.py" "$name" "$out/$name" > "$out/$name.gen.log" 2>&1; then
    cat "$out/$name.gen.log"; echo "FAIL $name: golden"; failed=$((failed + 1)); continue
  fi
  # model faults are counted by the testbench, so they must not stop the run
  timeout 900 "$out/obj/tb_link" +verilator+error+limit+100 +case="$out/$name" +name="$name" > "$out/$name.log" 2>&1
  pass_or_fail "$name" "$out/$name.log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
