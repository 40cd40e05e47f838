#!/usr/bin/env python3
"""Write the X checks of every copy register for the Icarus power-on run."""

import json
import sys
from pathlib import Path

TOP = "tb_power_on.u_dut"
DOMAINS = {"clk_sys": "sys", "clk_core": "core", "clk_io": "io", "clk_sensor": "sensor"}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: four_state.py TARGETS_JSON OUT_SV")
    targets = json.loads(Path(sys.argv[1]).read_text())
    flops = [f for f in targets["flops"] if f["kind"] == "tmr"]
    if not flops:
        sys.exit(f"four_state: no copy registers in {sys.argv[1]}")

    # one check per register or register-array word, grouped by clock and copy
    groups, names = {}, []
    seen = set()
    for flop in flops:
        if flop["clock"] not in DOMAINS:
            sys.exit(f"four_state: {flop['signal']} is clocked by {flop['clock']}, which has no domain reset")
        if not 0 <= flop["copy"] <= 2:
            sys.exit(f"four_state: {flop['signal']} has no copy number")
        word = "" if flop["word"] is None else f"[{flop['word']}]"
        name = f"{flop['signal']}{word}"
        if name in seen:
            continue
        seen.add(name)
        groups.setdefault((flop["clock"], flop["copy"]), []).append(len(names))
        names.append(name)

    lines = ["`timescale 1ns/1ps", "module x_checks;",
             f"  localparam int REGISTERS = {len(names)};",
             "  int errors = 0;",
             "  bit flagged [REGISTERS];",
             f"  longint edges [{len(groups)}];",
             "",
             "  task automatic flag(input int index, input string name);",
             "    if (flagged[index]) return;",
             "    flagged[index] = 1'b1;",
             "    errors++;",
             "    if (errors <= 50) $display(\"x_checks: FAIL X in %s at %0.3f us, after its reset\", name, $realtime * 1.0e-3);",
             "  endtask",
             ""]
    for number, ((clock, copy), members) in enumerate(sorted(groups.items())):
        reset = f"{TOP}.rst_{DOMAINS[clock]}_copy[{copy}]"
        lines += [f"  always @(posedge {TOP}.{clock}) if ({reset} === 1'b0) begin",
                  f"    edges[{number}]++;"]
        for index in members:
            path = f"{TOP}.{names[index]}"
            lines.append(f"    if (^{path} === 1'bx) flag({index}, \"{names[index]}\");")
        lines += ["  end", ""]

    lines += ["  function automatic void summary();",
              "    longint fewest;",
              "    fewest = edges[0];",
              "    foreach (edges[i]) if (edges[i] < fewest) fewest = edges[i];",
              "    $display(\"x_checks: %0d of %0d copy registers and register-array words showed X after their reset, %0d clock and copy groups, at least %0d checked edges each\",",
              f"             errors, REGISTERS, {len(groups)}, fewest);",
              "    if (fewest == 0) begin",
              "      errors++;",
              "      $display(\"x_checks: FAIL a clock and copy group was never checked\");",
              "    end",
              "  endfunction",
              "endmodule", ""]
    Path(sys.argv[2]).write_text("\n".join(lines))
    print(f"four_state: {len(names)} copy registers and words in {len(groups)} clock and copy groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
