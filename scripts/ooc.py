#!/usr/bin/env python3
"""Out-of-context timing of one unit, seeds side by side."""

import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Each unit is timed a third above its own clock
UNITS = {
    "tapcorr": ("tap_correct", "tapcorr", 167),
    "linebuf": ("line_buffers", "linebuf", 167),
    "matcher": ("block_matcher", "matcher", 167),
    "median": ("vector_median", "median", 167),
    "warp": ("delay_warp", "warp", 167),
    "phase": ("phase_unit", "phase", 133),
    "spw": ("spw_rmap", "spw", 133),
    "sensor": ("sensor_datapath", "sensor", 100),
}

# SPACEWIRE
# The receiver's clocks are timed a third above theirs as well. IDDRX2F needs a
# pad, so a fabric stand-in takes its place, and the copies keep their
# hierarchy through synthesis as in the whole-design flow.
CLOCKS = {
    "spw": {"clk_sys": 133, "clk_io": 100, "eclk_io": 200},
    "sensor": {"clk_sensor": 100, "clk_core": 167},
}
HIERARCHY = {"spw", "sensor"}
STAND_INS = {"spw": ["tb/spw/ooc_primitives.sv"]}
EXTRA = {name: ["reset_sync.sv", "async_fifo.sv", "tmr_vote.sv"] for name in ("spw", "sensor")}

COMMON = ["sync_bit.sv", "bram_tdp.sv", "bram_sdp.sv", "secded_enc.sv", "secded_dec.sv"]


def sources(unit, folder):
    files = [ROOT / name for name in STAND_INS.get(unit, ["rtl/common/ecp5_blackboxes.sv"])]
    files += [ROOT / "rtl/common" / name for name in COMMON + EXTRA.get(unit, [])]
    files += [ROOT / line.strip() for line in (ROOT / "rtl" / folder / "files.f").read_text().split()]
    return " ".join(str(path) for path in files)


def place(out, seed, freq, clocks):
    log = out / f"nextpnr_seed{seed}.log"
    report = out / f"report_seed{seed}.json"
    report.unlink(missing_ok=True)
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
               "--out-of-context", "--placer", "static", "--seed", str(seed), "--freq", str(freq),
               "--json", str(out / "synth.json"), "--report", str(report), "--log", str(log),
               "--write", str(out / f"routed_seed{seed}.json")]
    if clocks:
        command += ["--pre-pack", str(out / "clocks.py")]
    # nextpnr exits non-zero on a missed frequency, so the report decides
    subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    return seed, log, report


def summary(seed, log, report, freq):
    if not report.exists():
        return False, f"seed {seed}: no report, see {log}"
    fmax = json.loads(report.read_text()).get("fmax", {})
    if "clk" not in fmax:
        return False, f"seed {seed}: clock clk not in the report"
    achieved = fmax["clk"]["achieved"]
    text = log.read_text()
    split = re.findall(r"Info: ([\d.]+) ns logic, ([\d.]+) ns routing", text)
    path = re.search(r"Critical path report for clock 'clk'.*?\n(.*?)\nInfo: [\d.]+ ns logic", text, re.S)
    if not split or not path:
        return False, f"seed {seed}: no critical path in {log}"
    lines = [line for line in path.group(1).splitlines() if "Source" in line or "Sink" in line]
    verdict = "PASS" if achieved >= freq else "FAIL"
    head = f"seed {seed}: {verdict} {achieved:.2f} MHz at {freq} MHz, " \
           f"{split[-1][0]} ns logic, {split[-1][1]} ns routing"
    ends = [lines[0], lines[-1]] if lines else []
    return verdict == "PASS", "\n".join([head] + [f"  {line.strip()}" for line in ends])


def summary_clocks(seed, log, report, clocks):
    if not report.exists():
        return False, f"seed {seed}: no report, see {log}"
    fmax = json.loads(report.read_text()).get("fmax", {})
    text = log.read_text()
    passed, lines = True, []
    for clock, freq in clocks.items():
        if clock not in fmax:
            passed = False
            lines.append(f"seed {seed}: FAIL clock {clock} not in the report")
            continue
        achieved = fmax[clock]["achieved"]
        path = re.search(rf"Critical path report for clock '{clock}' .*?\n(.*?)\n"
                         r"Info: ([\d.]+) ns logic, ([\d.]+) ns routing", text, re.S)
        if not path:
            passed = False
            lines.append(f"seed {seed}: FAIL no critical path of {clock} in {log}")
            continue
        verdict = "PASS" if achieved >= freq else "FAIL"
        passed = passed and verdict == "PASS"
        ends = [line.strip() for line in path.group(1).splitlines() if "Source" in line or "Sink" in line]
        lines.append(f"seed {seed}: {verdict} {clock} {achieved:.2f} MHz at {freq} MHz, "
                     f"{path.group(2)} ns logic, {path.group(3)} ns routing")
        lines += [f"  {line}" for line in ends[:1] + ends[-1:]]
    return passed, "\n".join(lines)


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in UNITS:
        raise SystemExit(f"usage: ooc.py UNIT OUT SEED... (UNIT one of {', '.join(UNITS)})")
    unit, out, seeds = sys.argv[1], Path(sys.argv[2]), sys.argv[3:]
    top, folder, freq = UNITS[unit]
    clocks = CLOCKS.get(unit)
    out.mkdir(parents=True, exist_ok=True)

    if unit in HIERARCHY:
        script = (f"read_slang --best-effort-hierarchy -D SYNTHESIS {sources(unit, folder)} --top {top}; "
                  f"synth_ecp5 -nowidelut -top {top}; tee -o {out}/stat.txt stat; "
                  f"setattr -mod -unset keep_hierarchy; flatten; delete t:$scopeinfo; "
                  f"write_json {out}/synth.json")
    else:
        script = (f"read_slang -D SYNTHESIS {sources(unit, folder)} --top {top}; "
                  f"synth_ecp5 -nowidelut -top {top} -json {out}/synth.json; tee -o {out}/stat.txt stat")
    synth = subprocess.run(["yosys", "-q", "-l", str(out / "yosys.log"), "-p", script],
                           stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if synth.returncode != 0:
        raise SystemExit(f"synthesis failed, see {out}/yosys.log")

    if clocks:
        (out / "clocks.py").write_text("".join(f'ctx.addClock("{name}", {mhz})\n' for name, mhz in clocks.items()))

    with ThreadPoolExecutor(max_workers=2) as pool:
        runs = list(pool.map(lambda seed: place(out, seed, freq, clocks), seeds))
    failed = 0
    for seed, log, report in runs:
        passed, text = summary_clocks(seed, log, report, clocks) if clocks else summary(seed, log, report, freq)
        failed += not passed
        print(text)
    print(f"{unit}: {len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
