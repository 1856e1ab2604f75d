#!/usr/bin/env python3
"""Workload switching activity from the testbench VCD"""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

TILES = 8


def fail(message):
    print(f"activity: {message}")
    print("activity: FAIL")
    sys.exit(1)


def read_window(log_path):
    text = Path(log_path).read_text()
    window = {}
    for name in ("workload_start_ns", "workload_end_ns"):
        match = re.search(rf"^FIGURE {name} (\d+)$", text, re.MULTILINE)
        if not match:
            fail(f"{log_path} has no FIGURE {name}")
        window[name] = int(match.group(1))
    if "BENCH PASS" not in text:
        fail(f"{log_path} does not end in BENCH PASS")
    return window["workload_start_ns"], window["workload_end_ns"]


def bit_indices(width, range_text):
    match = re.fullmatch(r"\[(\d+):(\d+)\]", range_text or "")
    if match:
        msb, lsb = int(match.group(1)), int(match.group(2))
    elif width == 1:
        return [None]
    else:
        msb, lsb = width - 1, 0
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("bench_log")
    parser.add_argument("out_dir")
    parser.add_argument("--scope", default="ir_trace.bench.dut")
    args = parser.parse_args()

    start_ns, end_ns = read_window(args.bench_log)
    if end_ns <= start_ns:
        fail(f"empty workload window {start_ns} to {end_ns} ns")
    print(f"activity: workload window {start_ns} to {end_ns} ns")

    # Read the variables under the design's scope
    scope_path = args.scope.split(".")
    stack = []
    variables = {}
    timescale_ps = None
    with open(args.vcd, "rb") as vcd:
        for raw in vcd:
            line = raw.decode().strip()
            if line.startswith("$timescale"):
                match = re.search(r"(\d+)\s*(ps|ns|fs)", line)
                if not match:
                    fail(f"unknown timescale '{line}'")
                factor = {"fs": 1e-3, "ps": 1.0, "ns": 1e3}[match.group(2)]
                timescale_ps = int(match.group(1)) * factor
            elif line.startswith("$scope"):
                stack.append(line.split()[2])
            elif line.startswith("$upscope"):
                stack.pop()
            elif line.startswith("$var"):
                fields = line.split()
                if fields[1] not in ("wire", "reg", "logic"):
                    continue
                if stack[:len(scope_path)] != scope_path:
                    continue
                width, code, name = int(fields[2]), fields[3], fields[4]
                range_text = fields[5] if fields[5] != "$end" else None
                path = stack[len(scope_path):]
                variables.setdefault(code, []).append((path, name, width, range_text))
            elif line.startswith("$enddefinitions"):
                break
        if timescale_ps is None:
            fail("no timescale in the VCD")
        if not variables:
            fail(f"no variables under {args.scope}")

        # Count toggles and high time per bit inside the window
        widths = {code: entries[0][2] for code, entries in variables.items()}
        values = {code: np.zeros(width, dtype=np.uint8) for code, width in widths.items()}
        toggles = {code: np.zeros(width, dtype=np.int64) for code, width in widths.items()}
        high = {code: np.zeros(width, dtype=np.float64) for code, width in widths.items()}
        last = {}
        window_start = start_ns * 1000.0 / timescale_ps
        window_end = end_ns * 1000.0 / timescale_ps
        time = 0.0
        opened = False
        changes = 0

        def open_window():
            for code in widths:
                last[code] = window_start

        for raw in vcd:
            if raw[0] == 35:
                time = float(raw[1:])
                if not opened and time >= window_start:
                    open_window()
                    opened = True
                if time > window_end:
                    break
                continue
            if raw[0] == 98:
                bits, code = raw[1:].split()
                code = code.decode()
            elif raw[0] in (48, 49, 120, 122):
                bits, code = raw[0:1], raw[1:].strip().decode()
            else:
                continue
            if code not in values:
                continue
            width = widths[code]
            new = (np.frombuffer(bits, dtype=np.uint8) == 49).astype(np.uint8)
            if new.size < width:
                new = np.concatenate([np.zeros(width - new.size, dtype=np.uint8), new])
            if opened:
                old = values[code]
                high[code] += (time - last[code]) * old
                toggles[code] += new != old
                last[code] = time
                changes += 1
            values[code] = new
        if not opened:
            fail(f"the VCD ends before {start_ns} ns")
        if time < window_end:
            fail(f"the VCD ends at {time * timescale_ps / 1000:.0f} ns, before {end_ns} ns")
        for code in widths:
            high[code] += (window_end - last[code]) * values[code]

    # Write key, density (transitions per second) and duty per bit, one file a level
    seconds = (window_end - window_start) * timescale_ps * 1e-12
    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    files = {"top": open(out_dir / "top.act", "w")}
    for tile in range(TILES):
        files[f"u_tile{tile}"] = open(out_dir / f"u_tile{tile}.act", "w")
    counts = dict.fromkeys(files, 0)
    for code, entries in variables.items():
        density = toggles[code] / seconds
        duty = high[code] / (window_end - window_start)
        for path, name, width, range_text in entries:
            level = path[0] if path and path[0] in files else "top"
            if level == "top" and path and re.fullmatch(r"u_tile\d+", path[0]):
                continue
            local = path[1:] if level != "top" else path
            stem = ".".join(local + [name])
            for position, index in enumerate(bit_indices(width, range_text)):
                key = stem if index is None else f"{stem}[{index}]"
                files[level].write(f"{key} {density[position]:.6e} {duty[position]:.4f}\n")
                counts[level] += 1
    for level, handle in files.items():
        handle.close()
        if counts[level] == 0:
            fail(f"no activity for {level}")
    print(f"activity: {changes} value changes, {len(variables)} signals, "
          f"{counts['u_tile0']} bits in u_tile0, {counts['top']} in the top")
    print("activity: PASS")


if __name__ == "__main__":
    main()
