#!/usr/bin/env python3
import os
import subprocess
import sys

build = sys.argv[1]

SDRAM = os.path.join(build, "sdram", "sdram_test")
SDRAM_TRC = os.path.join(build, "sdram_trc", "sdram_test")
LINK = os.path.join(build, "link", "link_test")
SENSOR = os.path.join(build, "sensor", "sensor_test")

# (binary, scenario, text the run must print; a good run must also exit 0)
CASES = [
    (SDRAM, "good", "sdram_test good: PASS"),
    (SDRAM, "tolerated", "sdram_test tolerated: PASS"),
    (SDRAM, "powerup", "not initialised violation"),
    (SDRAM, "uninitialised", "not initialised violation"),
    (SDRAM, "trcd", "tRCD violation"),
    (SDRAM, "tras", "tRAS violation"),
    (SDRAM, "trp", "tRP violation"),
    (SDRAM_TRC, "trc", "tRC violation"),
    (SDRAM, "trc", "finished without a violation"),
    (SDRAM, "trrd", "tRRD violation"),
    (SDRAM, "trfc", "tRFC violation"),
    (SDRAM, "twr", "tWR violation"),
    (SDRAM, "tmrd", "tMRD violation"),
    (SDRAM, "refresh_interval", "refresh interval violation"),
    (SDRAM, "read_closed", "closed bank violation"),
    (SDRAM, "write_closed", "closed bank violation"),
    (SDRAM, "activate_open", "activate open bank violation"),
    (SDRAM, "refresh_open", "refresh open bank violation"),
    (SDRAM, "contention", "bus contention violation"),
    (SDRAM, "mode", "mode violation"),
    (SDRAM, "command_setup", "command setup violation"),
    (SDRAM, "command_hold", "command hold violation"),
    (SDRAM, "data_setup", "data setup violation"),
    (SDRAM, "data_hold", "data hold violation"),
    (LINK, "good", "link_test good: PASS"),
    (LINK, "mismatch", "packet mismatch"),
    (LINK, "disparity", "8b/10b disparity error"),
    (LINK, "code", "8b/10b code error"),
    (LINK, "crc", "CRC error"),
    (LINK, "credit", "credits granted"),
    (LINK, "protocol", "line packet before a header"),
    (LINK, "sampling", "before its sampling point"),
    (SENSOR, "good", "sensor_test good: PASS"),
    (SENSOR, "stop", "sensor_test stop: PASS"),
    (SENSOR, "malformed", "unknown record"),
    (SENSOR, "wrongword", "lane 4 word 7: expected"),
]

passed = failed = 0
for binary, scenario, text in CASES:
    good = text.endswith(": PASS")
    args = [binary, "+scenario=" + scenario]
    if binary == SENSOR:
        args.append("+lanes=" + os.path.join(build, "sensor", "lanes_" + scenario + ".txt"))
    name = "%s %s" % (os.path.basename(os.path.dirname(binary)), scenario)
    try:
        run = subprocess.run(args, capture_output=True, text=True, timeout=120)
        output = run.stdout + run.stderr
        code = run.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output, code = str(error), None
    if code is None:
        ok = False
    elif good:
        ok = code == 0 and text in output
    else:
        ok = code != 0 and text in output
    if ok:
        passed += 1
        print("PASS %s" % name)
    else:
        failed += 1
        print("FAIL %s (exit %s, expected %s '%s')" % (name, code, "success and" if good else "failure with", text))
        print("\n".join("  " + line for line in output.splitlines()[-8:]))

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
