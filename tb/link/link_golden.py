#!/usr/bin/env python3
"""Pixel frames and the expected link packets of one link_tx case."""

import argparse
import random
import zlib
from pathlib import Path

WIDTH = 64            # short lines for simulation, the framer's WIDTH parameter
ROWS = 3

CASES = {
    # name: frames, seed, line packets sent in frame 0 before a cut (None: no cut)
    "normal": (2, 11, None),
    "credit": (2, 12, None),
    "cut": (2, 13, 2),
    "loss": (2, 14, None),
    "return": (2, 15, None),
    "ioreset": (2, 16, None),
    "sysreset": (2, 17, None),
}


def le(value, size):
    return list(value.to_bytes(size, "little"))


def with_crc(body):
    return body + le(zlib.crc32(bytes(body)) & 0xFFFFFFFF, 4)


def header(number, frame):
    body = [0x01] + le(number, 2) + le(WIDTH, 2) + le(ROWS, 2) + le(frame["ur1"], 2) \
        + le(frame["ur2"], 2) + [frame["sensor"]] + [0, 0, 0, 0]
    return with_crc(body)


def line(y, pixels, status):
    body = [0x02] + le(y, 2)
    for rng, conf in pixels:
        body += le(rng, 2) + [conf]
    return with_crc(body + [status])


def trailer(number, frame, sent, cut):
    statuses = frame["status"][:sent]
    line_error = frame["line_errors"] != 0
    memory_error = frame["double"] != 0
    valid = (not cut) and all(s & 1 for s in statuses) and not memory_error
    status = int(valid) | (int(cut) << 1) | (int(line_error) << 2) | (int(memory_error) << 3)
    body = [0x03] + le(number, 2) + [status] + le(sent, 2) + le(frame["line_errors"], 2) \
        + le(frame["single"], 2) + le(frame["double"], 2) + [0, 0, 0, 0]
    return with_crc(body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    count, seed, cut_after = CASES[args.case]
    rng = random.Random(seed)
    args.out.mkdir(parents=True, exist_ok=True)

    frames = []
    for f in range(count):
        frame = {"ur1": rng.randrange(65536), "ur2": rng.randrange(65536),
                 "sensor": rng.randrange(256), "line_errors": rng.choice([0, 0, 3]),
                 "single": rng.randrange(65536), "double": rng.choice([0, 0, 1]),
                 "status": [], "pixels": []}
        for _ in range(ROWS):
            frame["pixels"].append([(rng.randrange(65536), rng.randrange(256)) for _ in range(WIDTH)])
            frame["status"].append(rng.choice([1, 1, 1, 0, 2, 4, 6]))
        if f == 0 and args.case == "normal":
            frame["status"] = [1] * ROWS
            frame["line_errors"] = 0
            frame["double"] = 0
        frames.append(frame)

    # stimulus: one frame per block, fields then pixels
    stimulus = []
    for number, frame in enumerate(frames):
        stimulus.append(f"{number:04x}{frame['ur1']:04x}{frame['ur2']:04x}{frame['sensor']:02x}"
                        f"{frame['line_errors']:04x}{frame['single']:04x}{frame['double']:04x}")
        for y in range(ROWS):
            for x, (r, c) in enumerate(frame["pixels"][y]):
                stimulus.append(f"{r:04x}{c:02x}{frame['status'][y]:x}")
    (args.out / "frames.hex").write_text("\n".join(stimulus) + "\n")

    expected = []
    for number, frame in enumerate(frames):
        cut = number == 0 and cut_after is not None
        sent = cut_after if cut else ROWS
        packets = [header(number, frame)]
        packets += [line(y, frame["pixels"][y], frame["status"][y]) for y in range(sent)]
        packets.append(trailer(number, frame, sent, cut))
        expected += [f"{number} " + "".join(f"{b:02x}" for b in p) for p in packets]
    (args.out / "expected.txt").write_text("\n".join(expected) + "\n")
    (args.out / "params.txt").write_text(f"{count} {ROWS} {WIDTH} {cut_after or 0}\n")


if __name__ == "__main__":
    main()
