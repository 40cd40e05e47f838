#!/usr/bin/env python3
"""Upset injection at the top level: target lists, injector tables, plans, runs and the campaign."""

import argparse
import csv
import hashlib
import json
import math
import os
import random
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = Path(os.environ.get("UPSET_BUILD", ROOT / "build" / "upsets"))
UNITS = "common sensor tapcorr linebuf matcher median warp sdram phase link spw seq top".split()
MEMORIES = ROOT / "tb" / "top" / "upset_memories.csv"
KINDS = ROOT / "tb" / "top" / "upset_kinds.csv"
CLOCK_MHZ = {"clk_core": 125.0, "clk_sys": 100.0, "clk_sdr": 100.0, "clk_io": 75.0, "eclk_io": 150.0,
             "clk_sensor": 75.0}
TOP = "tb_top.u_dut"

FLOP_TYPES = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce",
              "$dffsr", "$dffsre"}
PASS_TYPES = {"$mux", "$tribuf", "$not", "$pos", "$buf", "ODDRX1F", "ODDRX2F", "BB", "OB", "OBZ"}
TMR = re.compile(r"\.g_tmr\[(\d)\]")

# Unprotected datapath state sampled by the spoil cases and the datapath
# run: at least one control register of every datapath unit, its top and
# bottom bit (state machines, row and column counters, FIFO pointers, burst
# counts, DMA addresses and the matcher's loader).
SAMPLES = [
    "u_sensor.u_datapath.u_deframe.expect_row", "u_sensor.u_datapath.u_unpack.px_col",
    "u_tapcorr.scrub_addr",
    "u_linebuf.cur_rows", "u_linebuf.writer.c0_cmd_addr", "u_linebuf.writer.outstanding",
    "u_linebuf.prefetch.c1_cmd_addr",
    "u_matcher.prefill_count", "u_matcher.ref_rd_row", "u_matcher.refine.copy_address", "u_matcher.refine.state",
    "u_median.state", "u_median.line_count",
    "u_warp.wr_rows", "u_warp.u_writer.wr_ptr", "u_warp.u_writer.rd_ptr", "u_warp.u_writer.c2_cmd_addr",
    "u_warp.u_writer.outstanding",
    "u_phase.read_row", "u_phase.c3_cmd_addr", "u_phase.outstanding", "u_phase.fifo_wr",
    "u_link.u_framer.state", "u_link.u_framer.row",
    "u_sdram.u_port2.reserved",
]


def fail(message):
    sys.exit(f"upsets: {message}")


def rtl_files(root):
    files, seen = [], set()
    for unit in UNITS:
        for line in (root / "rtl" / unit / "files.f").read_text().split():
            if line not in seen:
                seen.add(line)
                files.append(str(root / line))
    return files


# ELABORATION
# The simulation view (SYNTHESIS undefined) is read, with the device
# primitives as black boxes, so every name is one that Verilator also has.
def elaborate(rows, root):
    BUILD.mkdir(parents=True, exist_ok=True)
    netlist = BUILD / f"elaborated_rows{rows}.json"
    script = BUILD / "elaborate.ys"
    script.write_text(
        f"read_slang --best-effort-hierarchy -U SYNTHESIS --top tof_top -G IMAGE_ROWS={rows} "
        f"{root}/rtl/common/ecp5_blackboxes.sv {' '.join(rtl_files(root))}\n"
        "hierarchy -top tof_top\nproc\n"
        f"write_json {BUILD}/hierarchy_rows{rows}.json\n"
        "setattr -mod -unset keep_hierarchy\n"
        f"flatten\nwrite_json {netlist}\n")
    log = BUILD / "elaborate.log"
    env = dict(os.environ, TMPDIR="/tmp")
    code = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], env=env,
                          stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode
    if code != 0 or not netlist.is_file():
        fail(f"yosys elaboration failed, see {log}")
    hierarchy = json.loads((BUILD / f"hierarchy_rows{rows}.json").read_text())
    types = {}
    for name in hierarchy["modules"]:
        if "$tof_top." in name:
            kind, path = name.split("$tof_top.", 1)
            types[path] = kind
    return json.loads(netlist.read_text())["modules"]["tof_top"], types


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, position, width))
    return names


def scope_of(cell_name):
    text = cell_name.replace("$flatten\\", "").replace("\\", "")
    if ".$driver$" in text:
        scope, signal = text.split(".$driver$", 1)
        return scope, signal
    if text.startswith("$driver$"):
        return "", text[len("$driver$"):]
    return None, None


def clock_name(bit, names):
    if not isinstance(bit, int):
        return None
    candidates = sorted((name for name, _, _ in names.get(bit, [])), key=lambda n: (n.count("."), len(n)))
    return candidates[0] if candidates else None


def unit_types(path, types):
    parts, found = path.split("."), []
    # generate scopes hold dots of their own, so every prefix is tried
    for end in range(1, len(parts) + 1):
        prefix = ".".join(parts[:end])
        if prefix in types:
            found.append(types[prefix])
    return found


def classify(path, types):
    match = TMR.search(path)
    if match:
        return "tmr", int(match.group(1))
    kinds = unit_types(path, types)
    if "reset_sync" in kinds:
        return "reset", -1
    if "reset_ctrl" in kinds:
        return "monitor", -1
    return None, -1


def list_flops(module, types):
    names = bit_names(module)
    flops, seen = [], set()

    def add(kind, copy, signal, width, position, clock, cell, word=None):
        key = (signal, word, position)
        if key in seen:
            return
        seen.add(key)
        flops.append({"kind": kind, "copy": copy, "signal": signal, "width": width, "bit": position,
                      "word": word, "clock": clock, "cell": cell})

    # registers
    drivers = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in FLOP_TYPES:
            continue
        scope, signal = scope_of(cell_name)
        clock = clock_name(cell["connections"].get("CLK", [None])[0], names)
        for bit in cell["connections"]["Q"]:
            if not isinstance(bit, int):
                continue
            drivers[bit] = (cell_name, clock)
            choices = names.get(bit, [])
            wanted = f"{scope}.{signal}" if scope else signal
            exact = [c for c in choices if c[0] == wanted]
            if not exact:
                exact = sorted(choices, key=lambda c: -c[0].count("."))[:1]
            if not exact:
                continue
            name, position, width = exact[0]
            kind, copy = classify(name, types)
            if not kind and name in SAMPLES and position in (0, width - 1):
                kind = "sample"
            if kind:
                add(kind, copy, name, width, position, clock, cell_name)

    # register arrays that Yosys keeps as memories
    memories = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] == "$memwr_v2":
            memid = cell["parameters"]["MEMID"].lstrip("\\")
            memories.setdefault(memid, cell["connections"]["CLK"][0])
    for memid, clock_bit in memories.items():
        kind, copy = classify(memid, types)
        if not kind:
            continue
        info = module.get("memories", {}).get("\\" + memid) or module.get("memories", {}).get(memid)
        if not info:
            fail(f"register array {memid} has no size in the netlist")
        width, size, offset = int(info["width"]), int(info["size"]), int(info.get("start_offset", 0))
        clock = clock_name(clock_bit, names)
        for word in range(offset, offset + size):
            for position in range(width):
                add(kind, copy, memid, width, position, clock, memid, word)
    return flops, drivers, names


def list_io_registers(module, drivers, names):
    # Every register that reaches a pin through I/O primitives, tristate
    # buffers, inverters or one multiplexer is a single register after a voter.
    outputs = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output" or port in ("Y", "Q", "O"):
                for bit in bits:
                    if isinstance(bit, int):
                        outputs[bit] = cell_name
    found, array_words = {}, {}
    for port, info in module["ports"].items():
        if info["direction"] == "input":
            continue
        stack = [(bit, 0) for bit in info["bits"] if isinstance(bit, int)]
        visited = set()
        while stack:
            bit, depth = stack.pop()
            if bit in visited:
                continue
            visited.add(bit)
            if bit in drivers:
                found[bit] = port
                continue
            cell_name = outputs.get(bit)
            if cell_name is None:
                continue
            cell = module["cells"][cell_name]
            if cell["type"] == "$memrd_v2" and cell["parameters"]["CLK_ENABLE"].strip("0") == "":
                address = cell["connections"]["ADDR"]
                if all(b in ("0", "1") for b in address):
                    word = int("".join(reversed(address)), 2)
                    position = cell["connections"]["DATA"].index(bit)
                    array_words[(cell["parameters"]["MEMID"].lstrip("\\"), word, position)] = port
                continue
            if cell["type"] not in PASS_TYPES:
                continue
            step = depth + (1 if cell["type"] == "$mux" else 0)
            if step > 1:
                continue
            directions = cell.get("port_directions", {})
            for name, bits in cell["connections"].items():
                if directions.get(name, "input") == "input" and name not in ("CLK", "SCLK", "ECLK", "RST", "S"):
                    stack.extend((b, step) for b in bits if isinstance(b, int))
    registers = []
    for bit, port in sorted(found.items()):
        cell_name, clock = drivers[bit]
        scope, signal = scope_of(cell_name)
        wanted = f"{scope}.{signal}" if scope else signal
        choices = [c for c in names.get(bit, []) if c[0] == wanted] or \
            sorted(names.get(bit, []), key=lambda c: -c[0].count("."))[:1]
        if not choices:
            continue
        name, position, width = choices[0]
        registers.append({"kind": "io", "copy": -1, "signal": name, "width": width, "bit": position,
                          "word": None, "clock": clock, "cell": cell_name, "pin": port})
    clocks = {}
    for cell in module["cells"].values():
        if cell["type"] == "$memwr_v2":
            clocks.setdefault(cell["parameters"]["MEMID"].lstrip("\\"), clock_name(cell["connections"]["CLK"][0], names))
    for (memid, word, position), port in sorted(array_words.items()):
        width = next(int(c["parameters"]["WIDTH"], 2) for c in module["cells"].values()
                     if c["type"] == "$memrd_v2" and c["parameters"]["MEMID"].lstrip("\\") == memid)
        registers.append({"kind": "io", "copy": -1, "signal": memid, "width": width, "bit": position,
                          "word": word, "clock": clocks.get(memid), "cell": memid, "pin": port})
    return registers


# MEMORY LIST
def read_memories():
    rows = list(csv.DictReader(MEMORIES.open()))
    if not rows:
        fail(f"{MEMORIES} lists no memory")
    return rows


def expand(pattern):
    match = re.search(r"\{([^}]+)\}", pattern)
    if not match:
        return [pattern]
    text = match.group(1)
    if "|" in text:
        values = text.split("|")
    else:
        first, last = text.split("-")
        values = [str(v) for v in range(int(first), int(last) + 1)]
    result = []
    for value in values:
        result.extend(expand(pattern[:match.start()] + value + pattern[match.end():]))
    return result


def check_memories(module, types):
    # Every listed instance must exist in the design with the listed shape.
    problems, instances = [], []
    memory_cells, memory_clocks = {}, {}
    names = bit_names(module)
    for cell in module["cells"].values():
        if cell["type"] == "$memwr_v2":
            memid = cell["parameters"]["MEMID"].lstrip("\\")
            memory_cells[memid] = int(cell["parameters"]["WIDTH"], 2)
            memory_clocks[memid] = clock_name(cell["connections"]["CLK"][0], names)
    for row in read_memories():
        if row["where"] == "model":
            for instance in expand(row["instance"]):
                instances.append((row, instance))
            continue
        for instance in expand(row["instance"]):
            path = f"{instance}.{row['array']}"
            width = memory_cells.get(path)
            if width is None:
                problems.append(f"{row['memory']}: {path} is not a memory of the design")
            elif width != int(row["width"]):
                problems.append(f"{row['memory']}: {path} is {width} bits wide, listed {row['width']}")
            elif memory_clocks[path] != row["clock"]:
                problems.append(f"{row['memory']}: {path} is clocked by {memory_clocks[path]}, listed {row['clock']}")
            instances.append((row, instance))
    listed = {f"{i}.{r['array']}" for r, i in instances if r["where"] == "rtl"}
    others = sorted(m for m, w in memory_cells.items() if w in (18, 22, 40, 72) and m not in listed
                    and m.endswith(".mem"))
    return problems, instances, others


# AGREEMENT BOUNDS
# Each triplicated bit takes the bound of the last row of the kind table
# that matches its name, with the copy index written as *.
def read_kinds():
    rows = list(csv.DictReader(KINDS.open()))
    for number, row in enumerate(rows, 2):
        kind = row["kind"]
        try:
            row["pattern"] = re.compile(row["match"])
        except re.error as error:
            fail(f"{KINDS} line {number}: {error}")
        if kind == "sync":
            if not row["refill"].isdigit() or (int(row["refill"]) > 0 and row["refill_clock"] not in CLOCK_MHZ):
                fail(f"{KINDS} line {number}: a synchronizer chain needs refill cycles and, if any, their clock")
        elif kind in ("plain", "swept"):
            if not row["cycles"].isdigit():
                fail(f"{KINDS} line {number}: {kind} needs its bound in cycles")
        else:
            fail(f"{KINDS} line {number}: no kind {kind}")
    if not rows or rows[0]["match"] != ".*" or rows[0]["kind"] != "plain":
        fail(f"{KINDS} must begin with the plain row for every bit")
    return rows


def agreement(flop, kinds, types):
    # A chain of N stages passes an upset out in N cycles, and the copy takes
    # the vote in the next. State that the chain's output resets in its own
    # copy then refills on its own clock, counted here in cycles of the chain's.
    name = TMR.sub(".g_tmr[*]", flop["signal"])
    row = [r for r in kinds if r["pattern"].search(name)][-1]
    chain = {"reset_sync", "sync_bit"} & set(unit_types(flop["signal"], types))
    if chain and row["kind"] != "sync":
        return None, None
    flop["kind_row"] = kinds.index(row)
    if row["kind"] != "sync":
        return row["kind"], int(row["cycles"])
    refill = int(row["refill"])
    ratio = CLOCK_MHZ[flop["clock"]] / CLOCK_MHZ[row["refill_clock"]] if refill else 0.0
    return "sync", flop["width"] + 1 + math.ceil(refill * ratio - 1e-9)


# LIST
def command_list(args):
    module, types = elaborate(args.rows, Path(args.root).resolve())
    flops, drivers, names = list_flops(module, types)
    listed = {(f["signal"], f["word"], f["bit"]) for f in flops}
    flops += [f for f in list_io_registers(module, drivers, names) if (f["signal"], f["word"], f["bit"]) not in listed]
    problems, instances, others = check_memories(module, types)
    kinds = read_kinds()

    # every triplicated bit needs its twins in the two other copies
    twins = {}
    for index, flop in enumerate(flops):
        if flop["kind"] == "tmr":
            key = (TMR.sub(".g_tmr[*]", flop["signal"]), flop["word"], flop["bit"])
            twins.setdefault(key, {})[flop["copy"]] = index
    for key, copies in twins.items():
        if sorted(copies) != [0, 1, 2]:
            problems.append(f"{key[0]} bit {key[2]} has copies {sorted(copies)} only")
    for index, flop in enumerate(flops):
        flop["index"] = index
        flop["group"] = TMR.sub(".g_tmr", flop["signal"]).split(".g_tmr")[0] + ".g_tmr" \
            if flop["kind"] == "tmr" else flop["signal"]
        if flop["kind"] == "tmr":
            copies = twins[(TMR.sub(".g_tmr[*]", flop["signal"]), flop["word"], flop["bit"])]
            flop["twins"] = [copies.get(c, -1) for c in range(3)]
            flop["agree"], flop["bound"] = agreement(flop, kinds, types)
            if flop["agree"] is None:
                problems.append(f"synchronizer {flop['signal']} has no row in {KINDS.name}")
        if not flop["clock"]:
            problems.append(f"{flop['signal']} has no clock")

    missing = sorted(set(SAMPLES) - {f["signal"] for f in flops if f["kind"] == "sample"})
    for name in missing:
        print(f"upsets: note: sample {name} is not a register of the design")
    counts = {}
    for flop in flops:
        counts[flop["kind"]] = counts.get(flop["kind"], 0) + 1
    groups = sorted({f["group"] for f in flops if f["kind"] == "tmr"})
    out = BUILD / f"targets_rows{args.rows}.json"
    out.write_text(json.dumps({"rows": args.rows, "flops": flops, "groups": groups,
                               "memories": [{"memory": r["memory"], "instance": i} for r, i in instances]},
                              indent=0))
    with (BUILD / f"flops_rows{args.rows}.txt").open("w") as handle:
        for flop in flops:
            word = "" if flop["word"] is None else f"[{flop['word']}]"
            agree = f" {flop['agree']} {flop['bound']}" if flop["kind"] == "tmr" else ""
            handle.write(f"{flop['index']} {flop['kind']} {flop['clock']} {flop['signal']}{word} bit {flop['bit']}{agree}\n")
    print(f"upsets: {len(flops)} flop bits: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))
    print(f"upsets: {len(groups)} triplicated units: {' '.join(groups) if groups else 'none'}")
    bounds = {}
    for flop in flops:
        if flop["kind"] == "tmr" and flop["agree"]:
            bounds.setdefault((flop["agree"], flop["bound"]), []).append(flop)
    for (agree, bound), members in sorted(bounds.items()):
        print(f"upsets: {len(members)} triplicated bits of kind {agree}, bound {bound} cycles")
    print(f"upsets: {len(instances)} memory instances in {len(read_memories())} memories")
    # every protected scope of synthesis must hold a listed unit
    scopes = [line.strip() for line in Path(args.scopes).read_text().splitlines()
              if line.strip() and not line.startswith("#")]
    for scope in scopes:
        found = [g for g in groups if re.search(scope, g.replace(".g_tmr", ".g_tmr[*]"))]
        if not found:
            problems.append(f"protected scope {scope} of {args.scopes} holds no listed unit")
        else:
            print(f"upsets: {scope}: {len(found)} units")
    if not scopes:
        problems.append(f"{args.scopes} names no protected scope")
    for memory in others:
        print(f"upsets: note: {memory} has a codeword width and is not listed")
    for problem in problems:
        print(f"upsets: ERROR: {problem}")
    if counts.get("tmr", 0) == 0:
        print("upsets: ERROR: no flop lies under a g_tmr scope")
        return 1
    return 1 if problems else 0


def load_targets(rows):
    path = BUILD / f"targets_rows{rows}.json"
    if not path.is_file():
        fail(f"{path} missing, run 'upsets.py list' first")
    return json.loads(path.read_text())


# INJECTOR TABLES
def reference(flop):
    word = "" if flop["word"] is None else f"[{flop['word']}]"
    return f"{TOP}.{flop['signal']}{word}"


def command_gen(args):
    targets = load_targets(args.rows)
    flops = targets["flops"]
    memory_rows = {r["memory"]: r for r in read_memories()}
    clocks = sorted({f["clock"] for f in flops} | {r["clock"] for r in memory_rows.values()})
    lines = ["// Generated by scripts/upsets.py from the elaborated design, not edited by hand.",
             f"localparam int FLOP_COUNT = {len(flops)};",
             f"localparam int CLOCK_COUNT = {len(clocks)};", ""]

    # One read and one write entry per register or array word. The bits and
    # their relations go to a table that the injector reads at time zero,
    # because a case entry per bit took Verilator past 13 GB.
    signals = sorted({(f["signal"], f["word"], f["width"]) for f in flops},
                     key=lambda k: (k[0], -1 if k[1] is None else k[1]))
    number_of = {(name, word): n for n, (name, word, _) in enumerate(signals)}
    widest = max(width for _, _, width in signals)
    lines.append(f"localparam int SIGNAL_COUNT = {len(signals)};")
    lines.append(f"localparam int SIGNAL_WIDTH = {widest};")
    lines.append(f"localparam string FLOP_TABLE = \"{BUILD / f'rows{args.rows}' / 'flops.tab'}\";")
    lines.append("")
    lines.append("function automatic logic [SIGNAL_WIDTH-1:0] signal_read(input int number);")
    lines.append("  case (number)")
    for n, (name, word, width) in enumerate(signals):
        ref = reference({"signal": name, "word": word})
        lines.append(f"    {n}: return SIGNAL_WIDTH'({width}'({ref}));")
    lines += ["    default: return '0;", "  endcase", "endfunction", ""]
    lines.append("task automatic signal_write(input int number, input logic [SIGNAL_WIDTH-1:0] value);")
    lines.append("  case (number)")
    for n, (name, word, width) in enumerate(signals):
        ref = reference({"signal": name, "word": word})
        lines.append(f"    {n}: begin logic [{width - 1}:0] v; v = value[{width - 1}:0]; {ref} = type({ref})'(v); end")
    lines += ["    default: $fatal(1, \"upset: no register %0d\", number);", "  endcase", "endtask", ""]

    kinds = {"tmr": 0, "reset": 1, "monitor": 2, "io": 3, "sample": 4}
    groups = targets["groups"]
    bounds = [f["bound"] for f in flops if f["kind"] == "tmr"]
    if any(b is None for b in bounds):
        fail("a triplicated bit has no agreement bound, run 'upsets.py list' again")
    table = []
    for f in flops:
        twins = f.get("twins", [-1, -1, -1])
        group = groups.index(f["group"]) if f["kind"] == "tmr" else -1
        word = "" if f["word"] is None else f"[{f['word']}]"
        row = [f["index"], kinds[f["kind"]], f["copy"], clocks.index(f["clock"])] + twins + \
            [group, number_of[(f["signal"], f["word"])], f["bit"], f.get("bound", -1)]
        label = f"{f['kind']}/{f['agree']}" if f["kind"] == "tmr" else f["kind"]
        table.append(" ".join(str(v) for v in row) + f" {f['signal']}{word}[{f['bit']}] {label}")
    table_path = BUILD / f"rows{args.rows}" / "flops.tab"
    table_path.parent.mkdir(parents=True, exist_ok=True)
    table_path.write_text("\n".join(table) + "\n")

    lines.append("task automatic clock_edge(input int clock);")
    lines.append("  case (clock)")
    for number, clock in enumerate(clocks):
        lines.append(f"    {number}: @(posedge {TOP}.{clock});")
    lines += ["    default: $fatal(1, \"upset: no clock %0d\", clock);", "  endcase", "endtask", ""]
    lines.append("task automatic clock_fall(input int clock);")
    lines.append("  case (clock)")
    for number, clock in enumerate(clocks):
        lines.append(f"    {number}: @(negedge {TOP}.{clock});")
    lines += ["    default: $fatal(1, \"upset: no clock %0d\", clock);", "  endcase", "endtask", ""]

    lines.append(f"localparam int GROUP_COUNT = {len(groups)};")
    lines.append("function automatic string group_name(input int group);")
    lines.append("  case (group)")
    for number, group in enumerate(groups):
        lines.append(f"    {number}: return \"{group}\";")
    lines += ["    default: return \"?\";", "  endcase", "endfunction", ""]

    # memories
    instances = targets["memories"]
    lines.append(f"localparam int MEMORY_COUNT = {len(instances)};")
    lines.append("function automatic string memory_name(input int instance_index);")
    lines.append("  case (instance_index)")
    for number, item in enumerate(instances):
        lines.append(f"    {number}: return \"{item['memory']} {item['instance']}\";")
    lines += ["    default: return \"?\";", "  endcase", "endfunction", ""]
    lines.append("task automatic memory_flip(input int instance_index, input int address, input logic [79:0] mask);")
    lines.append("  case (instance_index)")
    for number, item in enumerate(instances):
        row = memory_rows[item["memory"]]
        if row["where"] != "rtl":
            continue
        ref = f"{TOP}.{item['instance']}.{row['array']}[address]"
        width = int(row["width"])
        lines.append(f"    {number}: {ref} = {ref} ^ mask[{width - 1}:0];")
    lines += ["    default: $fatal(1, \"upset: memory %0d has no backdoor\", instance_index);", "  endcase",
              "endtask", ""]
    lines.append("function automatic logic [79:0] memory_peek(input int instance_index, input int address);")
    lines.append("  case (instance_index)")
    for number, item in enumerate(instances):
        row = memory_rows[item["memory"]]
        if row["where"] != "rtl":
            continue
        lines.append(f"    {number}: return 80'({TOP}.{item['instance']}.{row['array']}[address]);")
    lines += ["    default: return '0;", "  endcase", "endfunction", ""]
    lines.append("function automatic int memory_find(input string instance_name);")
    for number, item in enumerate(instances):
        lines.append(f"  if (instance_name == \"{item['instance']}\") return {number};")
    lines += ["  return -1;", "endfunction", ""]

    kinds = {"tap_table": 0, "line_current": 1, "line_band": 1, "reorder": 2, "delay": 3, "wiggle_table": 4,
             "sdram_a": 5, "sdram_b": 5}
    lines.append("function automatic int memory_kind(input int instance_index);")
    lines.append("  // 0 tap table, 1 line buffer, 2 reorder buffer, 3 delay buffer, 4 wiggling table, 5 SDRAM")
    lines.append("  case (instance_index)")
    for number, item in enumerate(instances):
        if item["memory"] not in kinds:
            fail(f"{item['memory']} has no kind in the injector")
        lines.append(f"    {number}: return {kinds[item['memory']]};")
    lines += ["    default: return -1;", "  endcase", "endfunction", ""]
    lines.append("function automatic int memory_clock(input int instance_index);")
    lines.append("  case (instance_index)")
    for number, item in enumerate(instances):
        lines.append(f"    {number}: return {clocks.index(memory_rows[item['memory']]['clock'])};")
    lines += ["    default: return -1;", "  endcase", "endfunction", ""]
    lines.append("function automatic bit memory_written(input int instance_index, input int address);")
    lines.append("  case (instance_index)")
    for number, item in enumerate(instances):
        row = memory_rows[item["memory"]]
        if row["where"] != "rtl" or not row["write_enable"]:
            continue
        scope = f"{TOP}.{item['instance']}"
        enable = re.sub(r"\b([a-z_]+)\b", lambda m: f"{scope}.{m.group(1)}", row["write_enable"])
        lines.append(f"    {number}: return ({enable}) && int'({scope}.{row['write_address']}) == address;")
    lines += ["    default: return 1'b0;", "  endcase", "endfunction", ""]

    out = BUILD / f"rows{args.rows}" / "upset_targets.svh"
    out.parent.mkdir(parents=True, exist_ok=True)
    text = "\n".join(lines) + "\n"
    if not out.is_file() or out.read_text() != text:
        out.write_text(text)
    print(f"upsets: wrote {out}, {len(flops)} flops, {len(groups)} units, {len(instances)} memory instances")
    return 0


# BUILD
def testbench_dir(rows):
    return Path(os.environ.get("UPSET_TB_DIR", ROOT / "build" / "tbenv" / "top" / f"upset_rows{rows}"))


# The flags are those of tb/top/Makefile, with the injector defined in and
# two build jobs.
def command_build(args):
    include = BUILD / f"rows{args.rows}"
    if not (include / "upset_targets.svh").is_file():
        fail(f"{include}/upset_targets.svh missing, run 'upsets.py gen' first")
    out = testbench_dir(args.rows)
    out.mkdir(parents=True, exist_ok=True)
    models = [ROOT / "tb" / "models" / n for n in ("line_code_pkg.sv", "sdr_sdram.sv", "link_rx.sv", "sensor_drv.sv",
                                                    "spw_host.sv")]
    design, seen, root = [], set(), Path(args.root).resolve()
    for listing in sorted((root / "rtl").glob("*/files.f")):
        for line in listing.read_text().split():
            if line not in seen:
                seen.add(line)
                design.append(str(root / line))
    tb = [ROOT / "tb" / "top" / n for n in ("monitor.sv", "reset_check.sv", "upset.sv", "tb_top.sv")]
    sources = [str(p) for p in models] + design + [str(p) for p in tb]
    binary = out / "tb_top"
    digest = hashlib.sha256()
    for path in sources + [str(include / "upset_targets.svh"), str(include / "flops.tab")]:
        digest.update(Path(path).read_bytes())
    stamp = out / "sources.sha256"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"upsets: {binary} is up to date")
        return 0
    stamp.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "--x-assign", "fast", "--x-initial", "0", "--x-initial-edge",
               "-Wno-BLKSEQ", "-Wno-ZERODLY", "-Wno-PROCASSINIT", "--top-module", "tb_top",
               f"-GIMAGE_ROWS={args.rows}", "+define+TB_UPSET", f"+incdir+{include}", "-O3",
               "-j", str(args.jobs), "-CFLAGS", "-O2", "-Mdir", str(out), "-o", "tb_top"] + sources
    log = out / "build.log"
    with log.open("w") as handle:
        code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if code != 0:
        print(log.read_text()[-4000:])
        fail(f"the testbench build failed, see {log}")
    stamp.write_text(digest.hexdigest())
    print(f"upsets: built {binary}")
    return 0


# ONE RUN
MODEL = ROOT / "build" / "model" / "bin" / "scene_gen"


def case_rows(case):
    for line in (case / "scene.cfg").read_text().splitlines():
        match = re.match(r"\s*rows\s*=\s*(\d+)", line)
        if match:
            return int(match.group(1))
    fail(f"{case}/scene.cfg gives no rows")


def model_files(case, run):
    run.mkdir(parents=True, exist_ok=True)
    if subprocess.run(["make", "-s", "-C", str(ROOT / "model"), str(MODEL)], stdout=subprocess.DEVNULL).returncode:
        fail("the model does not build")
    with (run / "model.log").open("w") as handle:
        if subprocess.run([str(MODEL), str(case / "scene.cfg"), str(run)], stdout=handle,
                          stderr=subprocess.STDOUT).returncode:
            fail(f"the model failed on {case}, see {run / 'model.log'}")


def judge(log_text, planned, code):
    # A run passes when the checker passed, the plan was carried out to its
    # end and the injector counted no error.
    reasons = []
    if code != 0:
        reasons.append(f"simulator exit {code}")
    if "tb_top: PASS" not in log_text:
        fatal = [l for l in log_text.splitlines() if "%Fatal" in l or "tb_top: FAIL" in l]
        reasons.append("checker: " + (fatal[0].strip() if fatal else "no PASS line"))
    if planned and "upset: plan done" not in log_text:
        reasons.append("the plan did not finish")
    summary = re.search(r"upset: summary: (\d+) errors", log_text)
    if summary is None:
        reasons.append("no injector summary")
    elif int(summary.group(1)) != 0:
        reasons.append(f"injector: {summary.group(1)} errors")
    return reasons


def run_case(case, plan, name, rows, timeout_us=None, binary=None):
    run = BUILD / "run" / name
    model_files(case, run)
    binary = binary or testbench_dir(rows) / "tb_top"
    command = [str(binary), f"+scene={case / 'scene.cfg'}", f"+lanes={run / 'lanes.txt'}",
               f"+packets={run / 'packets.txt'}", f"+tables={run / 'tables.txt'}",
               f"+link_rx_file={run / 'received.txt'}"]
    if plan:
        command.append(f"+upsets={plan}")
    if timeout_us is None:
        # A hang is caught 10 ms after the sensor stream ends rather than the
        # checker's 26 ms, because the runs that end in one are many.
        slots = 0
        for line in (run / "lanes.txt").read_text().splitlines():
            if line.startswith("idle "):
                slots += int(line.split()[1])
            elif line and not line.startswith("#"):
                slots += 1
        timeout_us = slots * 0.04 + 10000.0
    command.append(f"+timeout_us={timeout_us:.1f}")
    start = time.time()
    log = run / "sim.log"
    with log.open("w") as handle:
        code = subprocess.run(command, cwd=run, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    return {"name": name, "log": str(log), "seconds": time.time() - start, "reasons": judge(text, bool(plan), code),
            "text": text}


def command_run(args):
    case = Path(args.case).resolve()
    rows = case_rows(case)
    plan = Path(args.plan).resolve() if args.plan else (case / "plan.txt" if (case / "plan.txt").is_file() else None)
    result = run_case(case, plan, args.name or case.name, rows, timeout_us=args.timeout_us)
    for line in result["text"].splitlines():
        if line.startswith("upset: ERROR") or line.startswith("upset: summary") or "tb_top: PASS" in line:
            print(line)
    verdict = "PASS" if not result["reasons"] else "FAIL: " + "; ".join(result["reasons"])
    print(f"upsets: {case.name}: {verdict} ({result['seconds']:.0f} s, {result['log']})")
    return 0 if not result["reasons"] else 1


# PLANS
def plan_file(path, lines, start_us, spacing_us):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(f"start_us {start_us}\nspacing_us {spacing_us}\n" + "\n".join(lines) + "\n")
    return path


def copy_bits(targets, group, copy):
    return [f["index"] for f in targets["flops"] if f["kind"] == "tmr" and f["group"] == group and f["copy"] == copy]


# A fixed sample of every triplicated unit (first, middle and last bit of each
# copy) and of every memory that the model does not predict, data and check
# bits, both tap-table banks and both line-buffer stores.
SAMPLE_MEMORY = [
    "memory now u_tapcorr.g_ram[1].u_ram 200 3",
    "memory now u_tapcorr.g_ram[6].u_ram 321 14",
    "memory written u_linebuf.current.g_bank[2].ram 325 9",
    "memory written u_linebuf.band.g_bank[3].ram 700 68",
    "memory written u_phase.g_rob[1].u_rob 100 40",
    "memory written u_phase.g_rob[3].u_rob 300 66",
    "memory now u_phase.g_wig[1].u_table 200 4",
]


def sample_plan(targets, path):
    # Words of register arrays inside copies are outvoted on every read but
    # stay apart until rewritten, unless a sweep rewrites them. Unswept words
    # miss their bound, so the campaign flips them and records that miss,
    # and the sample takes only array words of the swept kind. Every row of
    # the kind table gives the sample its first bit as well.
    flops = targets["flops"]
    unswept = {f["index"] for f in flops if f.get("word") is not None and f.get("agree") != "swept"}
    chosen = set()
    for group in targets["groups"]:
        for copy in range(3):
            bits = [b for b in copy_bits(targets, group, copy) if b not in unswept]
            if bits:
                chosen |= {bits[0], bits[len(bits) // 2], bits[-1]}
    rows = {}
    for flop in flops:
        if flop["kind"] == "tmr" and flop["index"] not in unswept:
            rows.setdefault(flop["kind_row"], flop["index"])
    chosen |= set(rows.values())
    return plan_file(path, [f"flop {i}" for i in sorted(chosen)] + SAMPLE_MEMORY, 2500.0, 5.0)


# The datapath samples, one I/O register and one reset stage, flipped one at
# a time in upset_datapath. The back end's registers go first, from 6.35 ms
# on, while the phase unit and the link send frame 0, and the front end's
# from 7.5 ms on, in frame 1. The window must close no earlier than REACH_US
# after the last flip and before frame 2's first sensor line, so frame 2 must
# match the model exactly.
BACK_END = ("u_phase.", "u_link.u_framer.")
BACK_END_START_US = 6350.0
BACK_END_SPACING_US = 15.0
FRONT_END_START_US = 7500.0
FRONT_END_SPACING_US = 40.0


def datapath_plan(targets, case, path):
    flops = targets["flops"]
    chosen = [f for f in flops if f["kind"] == "sample"]
    chosen += [next(f for f in flops if f["kind"] == kind) for kind in ("io", "reset")]
    front = [f for f in chosen if not f["signal"].startswith(BACK_END)]
    # The phase unit goes before the framer, whose flips can cut the frame.
    back = sorted((f for f in chosen if f["signal"].startswith(BACK_END)),
                  key=lambda f: not f["signal"].startswith(BACK_END[0]))
    text = (case / "scene.cfg").read_text()
    window = re.search(r"^tb_spoil_us\s*=\s*([0-9.]+)\s+([0-9.]+)\s*$", text, re.M)
    back_last = BACK_END_START_US + (len(back) - 1) * BACK_END_SPACING_US
    front_last = FRONT_END_START_US + (len(front) - 1) * FRONT_END_SPACING_US
    if back_last >= FRONT_END_START_US:
        fail(f"{len(back)} back-end flips do not end before {FRONT_END_START_US:.0f} us")
    if not window or float(window.group(1)) >= BACK_END_START_US or float(window.group(2)) < front_last + REACH_US:
        fail(f"{case}/scene.cfg needs tb_spoil_us from before {BACK_END_START_US:.0f} to at least "
             f"{front_last + REACH_US:.0f} us for {len(chosen)} flips")
    lines = [f"flop {f['signal']}[{f['bit']}]" for f in back]
    lines += [f"start_us {FRONT_END_START_US}", f"spacing_us {FRONT_END_SPACING_US}"]
    lines += [f"flop {f['signal']}[{f['bit']}]" for f in front]
    return plan_file(path, lines, BACK_END_START_US, BACK_END_SPACING_US)


def memory_plans(targets):
    # Every instance of the memories that the model does not predict, once
    # with a data bit and once with a check bit.
    rows = {r["memory"]: r for r in read_memories()}
    lines = []
    for item in targets["memories"]:
        row = rows[item["memory"]]
        if row["model"] != "none":
            continue
        data_top = int(row["data"].split(":")[0])
        check_top, check_low = (int(v) for v in row["check"].split(":"))
        depth = 1024 if "tapcorr" in item["instance"] or "band" in item["instance"] else 512
        number = len(lines)
        address = (97 * number + 40) % depth
        mode = "now" if row["write_enable"].startswith("b_en") else "written"
        lines.append(f"memory {mode} {item['instance']} {address} {(5 * number) % (data_top + 1)}")
        lines.append(f"memory {mode} {item['instance']} {(address + 13) % depth} "
                     f"{check_low + number % (check_top - check_low + 1)}")
    # an entry of the wiggling-table bank that is not in use, which nothing scrubs
    lines.append("memory now u_phase.g_wig[1].u_table 200 4")

    # Runs of at most 12 ms of settling, from the injector's own settle times
    # and a little for the write that each waits for.
    plans, current, used = [], [], 0.0
    for line in lines:
        cost = 0.9 if "tapcorr" in line else 1.8 if "linebuf" in line else 0.6
        if current and used + cost > 12.0:
            plans.append(current)
            current, used = [], 0.0
        current.append(line)
        used += cost
    plans.append(current)
    return plans


def delay_slot(frame, subframe, row, rows):
    return (rows * (8 * frame + subframe) + row) % 60


def memory_faults(rows, frames, seed):
    # Fault lines that the model predicts: every delay-buffer block of both
    # banks and both taps, every wiggling table, and SDRAM words on both
    # channels in both difference buffers, with data and check bits.
    generator = random.Random(seed)
    faults, bits = [], []
    places = [(bank, tap, block) for bank in (0, 1) for tap in "ab" for block in range(19)]
    for number, (bank, tap, block) in enumerate(places):
        for attempt in range(5000):
            frame, subframe = generator.randrange(frames), generator.randrange(1, 8)
            row, column = generator.randrange(2, rows - 2), generator.randrange(8, 632)
            slot = delay_slot(frame, subframe, row, rows)
            if slot % 2 == bank and ((slot // 2) * 640 + column) >> 10 == block:
                break
        else:
            continue
        kind = "double" if number % 9 == 4 else "single"
        faults.append(f"delay {kind} {frame} {subframe} {tap} {row} {column}")
        if number % 2:
            bits.append((len(faults) - 1, [12 + number % 6] if kind == "single" else [3, 16]))
    for number in range(8):
        frequency, parity = ("f1", "f2")[number // 4 % 2], number % 2
        entry = 2 * generator.randrange(128) + parity
        kind = "double" if number in (3, 6) else "single"
        faults.append(f"wiggle {kind} {min(frames - 1, 1 + number % 2)} {frequency} {entry}")
        if number % 2:
            bits.append((len(faults) - 1, [16 + number % 6] if kind == "single" else [2, 20]))
    for number in range(16):
        frame = number % min(frames, 2) if number < 8 else frames - 1
        channel_pixel = (0, 1, 2, 3)[number % 4]
        column = 4 * generator.randrange(160) + channel_pixel
        kind = "double" if number in (5, 10, 15) else "single"
        faults.append(f"sdram {kind} {frame} {generator.randrange(8)} {generator.randrange(rows // 2, rows - 2)} {column}")
        if number % 2:
            bits.append((len(faults) - 1, [32 + number % 8] if kind == "single" else [7, 38]))
    lines = [f"fault = {f}" for f in faults] + [f"tb_fault_bits = {n} {' '.join(str(b) for b in bb)}" for n, bb in bits]
    return lines


# RUNS SIDE BY SIDE
def summarize_log(text):
    flops = {"masked": 0, "unmasked": [], "single": []}
    memories = {"done": 0, "failed": []}
    for line in text.splitlines():
        if line.startswith("upset: ERROR"):
            if "flipped" in line:
                flops["unmasked"].append(line[len("upset: ERROR: "):])
            else:
                memories["failed"].append(line[len("upset: ERROR: "):])
        elif line.startswith("upset: ") and "copies agree after" in line:
            flops["masked"] += 1
        elif line.startswith("upset: ") and "a single register" in line:
            flops["single"].append(line.split("flipped ", 1)[1].split(",")[0])
        elif re.match(r"upset: \S+ word \d+: ", line):
            memories["done"] += 1
        elif re.match(r"upset: [0-9.]+ us: fault \d+", line):
            memories["done"] += 1
    return flops, memories


# No run starts after this time (seconds since the epoch), so a campaign can
# be given a fixed length. Runs left over are reported as not run.
START_LIMIT = [None]


def run_job(job):
    case, plan, name, rows = job[:4]
    options = job[4] if len(job) > 4 else {}
    if START_LIMIT[0] is not None and time.time() > START_LIMIT[0]:
        print(f"upsets: {name}: not run, the campaign's start limit has passed", flush=True)
        return {"name": name, "log": "", "seconds": 0.0, "reasons": ["not run"], "skipped": True,
                "flops": {"masked": 0, "unmasked": [], "single": []}, "memories": {"done": 0, "failed": []}}
    result = run_case(case, plan, name, rows, **options)
    flops, memories = summarize_log(result["text"])
    result.update(flops=flops, memories=memories)
    verdict = "PASS" if not result["reasons"] else "FAIL: " + "; ".join(result["reasons"])
    print(f"upsets: {name}: {verdict} ({result['seconds']:.0f} s)", flush=True)
    del result["text"]
    return result


# SINGLE REGISTERS
# Single registers are flipped 50 us apart from 2.5 ms to at most 10.5 ms in
# the three frames of the upset_flops scene. Each flip opens a disturbance window
# (tb_spoil_us) of REACH_US, in which the partner models ride through what
# they see, so a flip reaches every frame that is in flight then: from its
# first sensor line to its trailer. The windows of one run overlap, and their
# union ends REACH_US after the last flip. Every later frame must match the
# model exactly, so each register of a passing run either was masked or
# spoiled only frames that it reached.
SINGLE_START_US = 2500.0
SINGLE_LAST_US = 10500.0
REACH_US = 500.0
DRIFT_US = 5.0                           # a flip waits for an edge of its clock


def single_case(rows, name, last_us):
    # Frame 2's sensor lines begin at 13.3 ms, after every window.
    case = BUILD / "campaign" / name
    case.mkdir(parents=True, exist_ok=True)
    text = (ROOT / "tests" / "cases" / "upset_flops" / "scene.cfg").read_text()
    if not re.search(r"^frames\s*=\s*3\s*$", text, re.M):
        fail("the single-register runs need the three frames of upset_flops")
    (case / "scene.cfg").write_text(text + "\n# generated by scripts/upsets.py\n"
                                    f"tb_spoil_us = {SINGLE_START_US - 1.0:.0f} {last_us + REACH_US + DRIFT_US:.0f}\n")
    return case


def flip_times(text):
    return [float(m.group(1)) for m in re.finditer(r"^upset: ([0-9.]+) us: flipped .* a single register", text, re.M)]


def stop_time_us(text):
    stop = re.search(r"\[(\d+)\] %Fatal", text)
    return int(stop.group(1)) * 1.0e-6 if stop else None


def read_packets(path):
    if not path.is_file():
        return []
    return [bytes.fromhex(line.strip()) for line in path.read_text().splitlines() if line.strip()]


def split_frames(packets):
    frames = []
    for packet in packets:
        if packet[0] == 0x01 or not frames:
            frames.append([])
        frames[-1].append(packet)
    return frames


def same_frame(want, got):
    # The frame number, and the header and trailer CRCs that cover it, may
    # run behind the model's after a frame was lost.
    if len(want) != len(got):
        return False
    for a, b in zip(want, got):
        if len(a) != len(b):
            return False
        if a[0] != 0x02:
            a = a[:1] + a[3:-4]
            b = b[:1] + b[3:-4]
        if a != b:
            return False
    return True


def frame_outcomes(run, text):
    # Every model frame with the span it was in flight and whether it came
    # exact, spoiled or not at all.
    model = split_frames(read_packets(run / "packets.txt"))
    received = split_frames(read_packets(run / "received.txt"))
    starts = {int(m.group(1)): float(m.group(2))
              for m in re.finditer(r"^upset: frame (\d+) \(sensor \w+\): sensor lines ([0-9.]+)", text, re.M)}
    trailers = [float(m.group(1)) for m in re.finditer(r"^upset: received frame \d+: header [0-9.]+ us, trailer ([0-9.]+)",
                                                        text, re.M)]
    outcomes, next_received = [], 0
    for number, frame in enumerate(model):
        sensor = frame[0][11]
        found = next((k for k in range(next_received, len(received)) if received[k][0][11] == sensor), None)
        outcome = {"frame": number, "from": starts.get(number, float("inf")), "to": float("inf"), "result": "missing"}
        if found is not None:
            next_received = found + 1
            outcome["result"] = "exact" if same_frame(frame, received[found]) else "spoiled"
            if found < len(trailers):
                outcome["to"] = trailers[found]
        outcomes.append(outcome)
    return outcomes


def reached(outcomes, time_us):
    return [o for o in outcomes if o["from"] < time_us + REACH_US and o["to"] > time_us]


def single_chain(rows, singles, name, spacing_us, max_runs):
    # Batches run in order. A run that stops within one spacing of a flip is
    # laid on that register, and the registers flipped before it go back in
    # the queue, since their recovery was never seen. A run that fails after
    # its plan is split in halves down to single registers. A stop in the
    # SDRAM model is its own verdict, since the model ends the run at an
    # illegal command and so hides whether the camera recovers.
    capacity = int((SINGLE_LAST_US - SINGLE_START_US) / spacing_us) + 1
    queue, verdicts, runs = [list(singles)], {}, []
    while queue and len(runs) < max_runs:
        batch = queue.pop(0)
        chosen, rest = batch[:capacity], batch[capacity:]
        if rest:
            queue.insert(0, rest)
        run_name = f"{name}_{len(runs) + 1}"
        case = single_case(rows, run_name, SINGLE_START_US + (len(chosen) - 1) * spacing_us)
        plan = plan_file(case / "plan.txt", [f"flop {i}" for i in chosen], SINGLE_START_US, spacing_us)
        result = run_job((case, plan, run_name, rows))
        if result.get("skipped"):
            queue.insert(0, chosen)
            break
        text = Path(result["log"]).read_text(errors="replace")
        times, stop = flip_times(text), stop_time_us(text)
        outcomes = frame_outcomes(Path(result["log"]).parent, text)
        runs.append({"name": run_name, "planned": chosen, "flipped": len(times), "reasons": result["reasons"],
                     "frames": re.findall(r"tb_top: (\d+ frames exact, \d+ spoiled, \d+ missing)", text),
                     "outcomes": outcomes})
        if not result["reasons"]:
            for index, time_us in zip(chosen, times):
                hit = reached(outcomes, time_us)
                bad = [o["frame"] for o in hit if o["result"] != "exact"]
                if not bad:
                    verdicts[index] = ("masked", run_name, f"frames {', '.join(str(o['frame']) for o in hit)} exact")
                else:
                    verdicts[index] = ("recovered", run_name, f"reached frames {', '.join(str(o['frame']) for o in hit)}, "
                                                              f"{', '.join(str(f) for f in bad)} spoiled or lost, later frames exact")
            continue
        reason = ([r for r in result["reasons"] if r.startswith("checker")] or result["reasons"])[0]
        model_stop = re.search(r"sdr_sdram \S+: .* violation at [0-9.]+ ns: .*", text)
        if len(times) < len(chosen):
            # the run stopped while the plan went on
            queue.insert(0, chosen[len(times):])
            flipped = chosen[:len(times)]
            if not flipped:
                queue.pop(0)
                for index in chosen:
                    verdicts[index] = ("unresolved", run_name, "the run stopped before its first flip: " + reason)
            elif stop is not None and stop - times[-1] <= spacing_us:
                verdicts[flipped[-1]] = ("blocked" if model_stop else "failed", run_name,
                                         model_stop.group(0) if model_stop else reason)
                if len(flipped) > 1:
                    queue.append(flipped[:-1])
            elif len(flipped) == 1:
                verdicts[flipped[0]] = ("failed", run_name, reason)
            else:
                queue[0:0] = [flipped[:len(flipped) // 2], flipped[len(flipped) // 2:]]
            continue
        if len(chosen) == 1:
            verdicts[chosen[0]] = ("failed", run_name, reason)
        else:
            queue[0:0] = [chosen[:len(chosen) // 2], chosen[len(chosen) // 2:]]
    for batch in queue:
        for index in batch:
            verdicts.setdefault(index, ("unresolved", "", "the chain reached its run limit"))
    record = {"name": name, "spacing_us": spacing_us, "runs": runs,
              "verdicts": {str(k): v for k, v in verdicts.items()}, "singles": list(singles)}
    (BUILD / "campaign" / f"{name}.json").write_text(json.dumps(record, indent=1))
    return record


def command_campaign(args):
    targets = load_targets(args.rows)
    flops = targets["flops"]
    base = ROOT / "tests" / "cases"
    out = BUILD / "campaign"
    out.mkdir(parents=True, exist_ok=True)
    jobs = []

    # every triplicated bit, in runs of at most args.chunk flips
    tmr = [f["index"] for f in flops if f["kind"] == "tmr"]
    for number, start in enumerate(range(0, len(tmr), args.chunk)):
        plan = plan_file(out / f"flops_{number}.txt", [f"flop {i}" for i in tmr[start:start + args.chunk]],
                         2500.0, args.spacing)
        jobs.append((base / "upset_flops", plan, f"flops_{number}", args.rows))

    # memories that the model predicts, from generated fault lines
    for number in range(args.memory_runs):
        case = out / f"memory_faults_{number}"
        case.mkdir(parents=True, exist_ok=True)
        text = (base / "upset_memory" / "scene.cfg").read_text()
        frames = int(re.search(r"^frames\s*=\s*(\d+)", text, re.M).group(1))
        (case / "scene.cfg").write_text(text + "\n# generated by scripts/upsets.py\n" +
                                        "\n".join(memory_faults(args.rows, frames, 100 + number)) + "\n")
        jobs.append((case, None, f"memory_faults_{number}", args.rows))

    # memories that the model does not predict, from plans
    for number, lines in enumerate(memory_plans(targets)):
        plan = plan_file(out / f"memory_plan_{number}.txt", lines, 2500.0, 5.0)
        jobs.append((base / "upset_flops", plan, f"memory_plan_{number}", args.rows))

    # the unprotected samples, which need the checker's spoil window
    spoil = sorted(base.glob("upset_spoil_*"))
    spoil_supported = "tb_spoil_us" in (ROOT / "tb" / "top" / "tb_top.sv").read_text()
    if spoil_supported:
        jobs += [(case, case / "plan.txt", case.name, args.rows) for case in spoil]

    # Bit 0 of every register first, then bit 1 and so on. The SDRAM command
    # and mask pins have a chain of their own, since the SDRAM model stops at
    # a broken command even in a window, and the other I/O registers are
    # split over two chains, so the chains go side by side.
    ordered = sorted(flops, key=lambda f: (f["bit"], -1 if f["word"] is None else f["word"], f["index"]))
    singles = {kind: [f["index"] for f in ordered if f["kind"] == kind] for kind in ("reset", "monitor", "io", "sample")}
    command = [f["index"] for f in ordered if f["kind"] == "io" and f["signal"].endswith(".out_q") and f["bit"] >= 15]
    others = [i for i in singles["io"] if i not in command]
    chains = [("singles_reset", singles["reset"] + singles["monitor"]), ("singles_datapath", singles["sample"]),
              ("singles_io_a", others[0::2]), ("singles_io_b", others[1::2]), ("singles_command", command)]

    if args.only == "singles":
        jobs = []
    if args.skip_singles:
        chains = []
    if args.chains:
        chains = [c for c in chains if c[0] in args.chains.split(",")]
    # the runs that reach the most places first, for a campaign with a start limit
    order = ["flops", "memory_faults", "upset_spoil_memory", "upset_spoil", "memory_plan"]
    jobs.sort(key=lambda j: next(n for n, prefix in enumerate(order) if j[2].startswith(prefix)))
    if args.hours:
        START_LIMIT[0] = time.time() + args.hours * 3600.0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(single_chain, args.rows, chosen, name, args.single_spacing, args.max_runs)
                   for name, chosen in chains if chosen]
        futures += [pool.submit(run_job, job) for job in jobs]
        for future in futures:
            future.result()
    return write_report(targets, [job[2] for job in jobs], [name for name, chosen in chains if chosen],
                        spoil if not spoil_supported else [])


# REPORT
def bits_of(mask):
    return [b for b in range(mask.bit_length()) if mask >> b & 1]


def memory_coverage(texts):
    rows = {r["memory"]: r for r in read_memories()}
    seen = {name: {"instances": set(), "data": 0, "check": 0, "single": 0, "double": 0, "places": set()}
            for name in rows}
    for text in texts:
        flips = []
        for m in re.finditer(r"word (\d+) of (\S+) (\S+), ([0-9a-f]+) -> ([0-9a-f]+)", text):
            flips.append((m.group(2), m.group(3), int(m.group(4), 16) ^ int(m.group(5), 16), int(m.group(1))))
        for m in re.finditer(r"sdr_sdram tb_top\.u_sdram_([ab]): upset ([0-9a-f]+) applied to word ([0-9a-f]+)", text):
            flips.append((f"sdram_{m.group(1)}", f"u_sdram_{m.group(1)}", int(m.group(2), 16), int(m.group(3), 16)))
        for memory, instance, mask, address in flips:
            if memory not in seen:
                continue
            entry, row = seen[memory], rows[memory]
            data_top = int(row["data"].split(":")[0])
            entry["instances"].add(instance)
            for position in bits_of(mask):
                entry["data" if position <= data_top else "check"] += 1
            entry["single" if len(bits_of(mask)) == 1 else "double"] += 1
            if memory.startswith("sdram"):
                entry["places"].add(f"buffer {address // 0x100000 - 1}")
            elif memory == "wiggle_table":
                entry["places"].add(f"bank {address >> 7}")
            elif memory == "delay":
                entry["places"].add(f"bank {instance.split('g_bank[')[1][0]}")
            elif memory == "tap_table":
                entry["places"].add(f"bank {int(instance.split('g_ram[')[1].split(']')[0]) >> 2}")
    return rows, seen


def chain_record(name):
    path = BUILD / "campaign" / f"{name}.json"
    if not path.is_file():
        return None
    return json.loads(path.read_text())


def write_report(targets, run_names, chain_names, not_run):
    flops = targets["flops"]
    names = {f["index"]: f"{f['signal']}{'' if f['word'] is None else '[%d]' % f['word']}[{f['bit']}]" for f in flops}
    lines, failed, texts = [], False, []
    lines.append(f"# Upset campaign: {len(flops)} listed flop bits, {len(targets['memories'])} memory instances\n")
    lines.append("| Run | Result | Flops masked | Vote changed | Copies apart, vote held | Memory upsets | Memory failures |")
    lines.append("|---|---|---|---|---|---|---|")
    details, tmr_flipped = [], 0
    for name in run_names:
        log = BUILD / "run" / name / "sim.log"
        if not log.is_file():
            lines.append(f"| {name} | not run | | | | | |")
            failed = True
            continue
        text = log.read_text(errors="replace")
        texts.append(text)
        flop_result, memory_result = summarize_log(text)
        reasons = judge(text, (BUILD / "campaign" / f"{name}.txt").is_file() or name.startswith("upset_spoil"),
                        0 if "tb_top: PASS" in text else 1)
        failed |= bool(reasons)
        if name.startswith("flops"):
            tmr_flipped += flop_result["masked"] + len(flop_result["unmasked"])
        verdict = "pass" if not reasons else "FAIL: " + "; ".join(reasons)
        verdict += "".join(f", {m}" for m in re.findall(r"tb_top: (\d+ frames exact, \d+ spoiled, \d+ missing)", text))
        changed = sum(1 for t in flop_result["unmasked"] if "the vote changed" in t)
        lines.append(f"| {name} | {verdict} | {flop_result['masked']} | {changed} | "
                     f"{len(flop_result['unmasked']) - changed} | {memory_result['done']} | {len(memory_result['failed'])} |")
        details += [f"- {name}: {t}" for t in flop_result["unmasked"] + memory_result["failed"]]
    lines += [""] + details
    tmr = sum(1 for f in flops if f["kind"] == "tmr")
    lines.append(f"\nTriplicated bits flipped: {tmr_flipped} of {tmr}.")
    failed |= tmr_flipped < tmr

    # A register is recovered when a run that flipped it passed, failed when
    # a run stopped at it or failed with it alone, and unresolved otherwise.
    final, reasons_of, runs_of = {}, {}, {}
    for name in chain_names:
        record = chain_record(name)
        if record is None:
            failed = True
            lines.append(f"\nChain {name} has no record, so it was not run.")
            continue
        runs_of[name] = len(record["runs"])
        for run in record["runs"]:
            log = BUILD / "run" / run["name"] / "sim.log"
            if log.is_file():
                texts.append(log.read_text(errors="replace"))
        for index, (verdict, run, reason) in record["verdicts"].items():
            final[int(index)] = verdict
            reasons_of[int(index)] = f"{run}: {reason}" if run else reason
    outcomes = ("masked", "recovered", "failed", "blocked", "unresolved")
    for label, kinds in (("Reset synchronizers and clock monitor", ("reset", "monitor")), ("I/O registers", ("io",)),
                         ("Datapath samples", ("sample",))):
        listed = [f["index"] for f in flops if f["kind"] in kinds]
        count = {v: sum(1 for i in listed if final.get(i) == v) for v in outcomes}
        flipped = sum(count.values())
        failed |= flipped < len(listed) or any(count[v] for v in ("failed", "blocked", "unresolved"))
        lines.append(f"\n## {label}: {flipped} of {len(listed)} flipped, {count['masked']} masked, "
                     f"{count['recovered']} recovered with only the frames they reach spoiled, {count['failed']} failed, "
                     f"{count['blocked']} blocked by the SDRAM model, {count['unresolved']} unresolved\n")
        lines += [f"- {names[i]}: {final[i]}, {reasons_of[i]}" for i in listed
                  if final.get(i) in ("failed", "blocked", "unresolved")]
        missing = [i for i in listed if i not in final]
        if missing:
            lines.append(f"- not flipped: {', '.join(names[i] for i in missing[:30])}")
    lines.append("\nRuns per chain: " + ", ".join(f"{n} {r}" for n, r in runs_of.items()))
    for name in chain_names:
        record = chain_record(name)
        for run in record["runs"] if record else []:
            verdict = "pass" if not run["reasons"] else "FAIL: " + "; ".join(run["reasons"])
            lines.append(f"- {run['name']}: {run['flipped']} of {len(run['planned'])} flipped, "
                         f"{', '.join(run['frames']) or 'no frame count'}, {verdict}")

    rows, seen = memory_coverage(texts)
    lines.append("\n## Memory coverage\n")
    lines.append("| Memory | Instances flipped | Data bits | Check bits | Single | Double | Places |")
    lines.append("|---|---|---|---|---|---|---|")
    for memory, entry in seen.items():
        listed = len(expand(rows[memory]["instance"]))
        lines.append(f"| {memory} | {len(entry['instances'])} of {listed} | {entry['data']} | {entry['check']} | "
                     f"{entry['single']} | {entry['double']} | {', '.join(sorted(entry['places']))} |")
        failed |= len(entry["instances"]) < listed or entry["data"] == 0 or entry["check"] == 0
    if not_run:
        failed = True
        lines.append(f"\nNot run, because tb_top has no tb_spoil_us window: {', '.join(c.name for c in not_run)}.")
    lines.append(f"\nCampaign: {'FAIL' if failed else 'PASS'}")
    summary = BUILD / "campaign" / "summary.md"
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def command_report(args):
    targets = load_targets(args.rows)
    runs = sorted(p.name for p in (BUILD / "run").iterdir()
                  if re.match(r"(flops|memory_faults|memory_plan|upset_spoil)_", p.name))
    spoil = sorted((ROOT / "tests" / "cases").glob("upset_spoil_*"))
    not_run = [] if "tb_spoil_us" in (ROOT / "tb" / "top" / "tb_top.sv").read_text() else spoil
    chains = ["singles_reset", "singles_datapath", "singles_io_a", "singles_io_b", "singles_command"]
    return write_report(targets, runs, chains, not_run)


def fail_plan(targets):
    # Two copies of one bit flipped together outvote the third, so the vote
    # changes, and a bit given a bound of no cycles agrees too late. The
    # check must report both.
    flops = [f for f in targets["flops"] if f["kind"] == "tmr"]
    first, other = flops[0], next(f for f in flops if f["group"] != flops[0]["group"])
    return plan_file(BUILD / "fail" / "plan.txt", [f"flop {first['twins'][0]} {first['twins'][1]}", "bound_cycles 0",
                                                   f"flop {other['index']}", "stop"], 2500.0, 5.0)


def reported_unmasked(result):
    unmasked = result["flops"]["unmasked"]
    changed = any("the vote changed" in t for t in unmasked)
    late = any("the vote changed" not in t and re.search(r"agree after \d+ cycles, bound 0", t) for t in unmasked)
    return changed and late and any(r.startswith("injector") for r in result["reasons"])


def command_sample(args):
    targets = load_targets(args.rows)
    plan = sample_plan(targets, BUILD / "sample" / "plan.txt")
    cases = ROOT / "tests" / "cases"
    datapath = datapath_plan(targets, cases / "upset_datapath", BUILD / "sample" / "datapath.txt")
    jobs = [(cases / "upset_sample", plan, "upset_sample", args.rows), (cases / "r2_faults", None, "r2_faults", args.rows),
            (cases / "upset_datapath", datapath, "upset_datapath", args.rows),
            (cases / "upset_flops", fail_plan(targets), "upset_fail", args.rows)]
    with ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        results = list(pool.map(run_job, jobs))
    passed = 0
    for result in results:
        print(f"upsets: {result['name']}: {result['flops']['masked']} flop upsets masked, "
              f"{len(result['flops']['unmasked'])} unmasked, {result['memories']['done']} memory upsets, "
              f"{len(result['memories']['failed'])} failed, log {result['log']}")
        for text in result["flops"]["unmasked"] + result["memories"]["failed"]:
            print("upsets:", text)
        if result["name"] == "upset_fail":
            good = reported_unmasked(result)
            print(f"upsets: upset_fail: the two-copy upset and the late bit were "
                  f"{'reported, as they must be' if good else 'NOT both reported'}")
        else:
            good = not result["reasons"]
            for reason in result["reasons"]:
                print(f"upsets: {result['name']}: FAIL: {reason}")
        passed += 1 if good else 0
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


def command_fail(args):
    targets = load_targets(args.rows)
    result = run_job((ROOT / "tests" / "cases" / "upset_flops", fail_plan(targets), "upset_fail", args.rows))
    print("\n".join(f"upsets: {t}" for t in result["flops"]["unmasked"]))
    if reported_unmasked(result):
        print("upsets: the two-copy upset and the late bit were reported, as they must be")
        return 0
    print("upsets: ERROR: the two-copy upset or the late bit was not reported")
    return 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    for name in ("list", "gen", "build"):
        p = sub.add_parser(name)
        p.add_argument("--rows", type=int, default=64)
        p.add_argument("--jobs", type=int, default=2)
        p.add_argument("--root", default=str(ROOT), help="tree whose RTL is listed")
        p.add_argument("--scopes", default=str(ROOT / "syn" / "protected_scopes.txt"))
    for name in ("sample", "fail", "report"):
        p = sub.add_parser(name)
        p.add_argument("--rows", type=int, default=64)
    p = sub.add_parser("campaign")
    p.add_argument("--rows", type=int, default=64)
    p.add_argument("--jobs", type=int, default=2)
    p.add_argument("--chunk", type=int, default=2000)
    p.add_argument("--spacing", type=float, default=4.0)
    p.add_argument("--single-spacing", type=float, default=50.0)
    p.add_argument("--max-runs", type=int, default=30)
    p.add_argument("--only", choices=["singles"], help="run the single-register chains alone")
    p.add_argument("--skip-singles", action="store_true", help="leave the single-register chains out")
    p.add_argument("--chains", help="run only these single-register chains, separated by commas")
    p.add_argument("--memory-runs", type=int, default=2)
    p.add_argument("--hours", type=float, help="start no run after this many hours")
    p = sub.add_parser("run")
    p.add_argument("case")
    p.add_argument("--plan")
    p.add_argument("--name")
    p.add_argument("--timeout-us", type=float)
    args = parser.parse_args()
    commands = {"list": command_list, "gen": command_gen, "build": command_build, "run": command_run,
                "sample": command_sample, "fail": command_fail, "campaign": command_campaign,
                "report": command_report}
    return commands[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
