#!/usr/bin/env python3
import os
import subprocess
import sys

root, build, run = sys.argv[1], sys.argv[2], sys.argv[3]
simulator = os.path.join(build, "stub_rows64", "tb_top")
scene = os.path.join(root, "tests", "cases", "ci_short", "scene.cfg")
work = os.path.join(build, "selftest")
os.makedirs(work, exist_ok=True)

packets = open(os.path.join(run, "packets.txt")).read().split()
frames = [i for i, p in enumerate(packets) if p.startswith("03")]

def write(name, lines):
    path = os.path.join(work, name)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return path

flipped = list(packets)
flipped[5] = flipped[5][:40] + ("0" if flipped[5][40] != "0" else "1") + flipped[5][41:]
byte_file = write("byte.txt", flipped)
missing_file = write("missing.txt", packets + [packets[-1]])
extra_file = write("extra.txt", packets[: frames[-2] + 1])
wrong_rows = write("rows.cfg", ["rows = 32"])

# Frame-tolerant comparison: the stand-in sends its own packets, which may
# differ from the expected ones, under a scene with disturbance windows.
headers = [i for i, p in enumerate(packets) if p.startswith("01")]
frame_of = lambda k: packets[headers[k]: frames[k] + 1]
scene_text = open(scene).read().splitlines()
early_window = write("early.cfg", scene_text + ["tb_spoil_us = 3000 3500"])
late_window = write("late.cfg", scene_text + ["tb_spoil_us = 20000 20100"])
all_window = write("all.cfg", scene_text + ["tb_spoil_us = 0 30000"])
no_frame_1 = write("no_frame_1.txt", frame_of(0) + frame_of(2))
repeated = write("repeated.txt", frame_of(0) + frame_of(0) + frame_of(1) + frame_of(2))
frame_1 = frame_of(1)
lost_line = write("lost_line.txt", frame_of(0) + frame_1[:11] + frame_1[12:] + frame_of(2))
original = os.path.join(run, "packets.txt")

base = ["+lanes=" + os.path.join(run, "lanes.txt"), "+tables=" + os.path.join(run, "tables.txt")]
CASES = [
    ("good", [scene, os.path.join(run, "packets.txt")], [], "tb_top: PASS"),
    ("byte", [scene, byte_file], [], "packet 5 (line 4, pixel 5), byte 20: expected 10, got 00"),
    ("missing", [scene, missing_file], ["+timeout_us=8000"], "time-out"),
    ("extra", [scene, extra_file], [], "extra packets"),
    ("rows", [wrong_rows, os.path.join(run, "packets.txt")], [], "built with IMAGE_ROWS = 64"),
    ("crc", [scene, os.path.join(run, "packets.txt")], ["+stub_bad_crc"], "CRC error"),
    ("refresh", [scene, os.path.join(run, "packets.txt")], ["+stub_skip_refresh"], "refresh interval violation"),
    ("deadline", [scene, os.path.join(run, "packets.txt")], ["+stub_hold_us=26000"], "misses the 20.0 ms deadline"),
    ("window_missing", [all_window, original], ["+stub_packets=" + no_frame_1], "tb_top: PASS"),
    ("window_byte", [early_window, byte_file], [],
     "frame 0 (sensor fe): packet 5 (line 4, pixel 5), byte 20: expected 10, got 00"),
    ("outside_missing", [late_window, original], ["+stub_packets=" + no_frame_1],
     "frame 1 (sensor ff) is missing, and no window covers"),
    ("window_repeated", [early_window, original], ["+stub_packets=" + repeated], "which the model does not have next"),
    ("window_lost_line", [all_window, original], ["+stub_packets=" + lost_line], "a line lost or repeated"),
]

passed = failed = 0
for name, (scene_path, packet_path), extra, text in CASES:
    if not any(word.startswith("+stub_packets=") for word in extra):
        extra = extra + ["+stub_packets=" + original]
    args = [simulator, "+scene=" + scene_path, "+packets=" + packet_path] + base + extra
    try:
        result = subprocess.run(args, capture_output=True, text=True, timeout=600, cwd=work)
        output, code = result.stdout + result.stderr, result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output, code = str(error), None
    good = text == "tb_top: PASS"
    ok = code is not None and (code == 0) == good and text in output
    passed += ok
    failed += not ok
    print("%s %s" % ("PASS" if ok else "FAIL", name))
    if not ok:
        print("\n".join("  " + line for line in output.splitlines()[-8:]))

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
