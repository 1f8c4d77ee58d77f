#!/usr/bin/env python3
"""Access duty of each macro clock pin from the DUTY lines of tests/power/access_duty_tb.sv."""
import re
import sys

PINS = [
    ("u_remap/u_remap_tag clk", 2),
    ("u_remap/u_remap_loc0 clk", 3),
    ("u_remap/u_remap_loc1 clk", 4),
    ("u_linebuf/u_linebuf0..3 wclk", 5),
    ("u_linebuf/u_linebuf0..3 rclk", 6),
]


def main():
    samples = []
    window = {}
    with open(sys.argv[1]) as log:
        for line in log:
            if line.startswith("DUTY "):
                fields = line.split()
                if len(fields) != 8:
                    sys.exit(f"DUTY FAIL: unparsed line: {line.strip()}")
                samples.append([float(fields[1])] + [int(value) for value in fields[2:]])
                continue
            match = re.match(r"FIGURE power_window_(start|end)_ns ([0-9.]+)$", line.strip())
            if match:
                window[match.group(1)] = float(match.group(2))
    if not samples:
        sys.exit("DUTY FAIL: no DUTY lines in the log")
    if set(window) != {"start", "end"}:
        sys.exit("DUTY FAIL: the log has no power window")

    def at(time_ns):
        before = [sample for sample in samples if sample[0] <= time_ns]
        return before[-1] if before else [0.0] + [0] * 6

    first = at(window["start"])
    last = at(window["end"])
    whole = samples[-1]
    print(f"workload: {whole[1]} clk_mc cycles to {whole[0]:.1f} ns; power window {window['start']:.1f} to "
          f"{window['end']:.1f} ns, {last[1] - first[1]} cycles")
    print(f"{'pin':32} {'run cycles':>10} {'run duty':>9} {'window cycles':>13} {'window duty':>11}")
    for name, column in PINS:
        run_cycles = whole[column]
        window_cycles = last[column] - first[column]
        print(f"{name:32} {run_cycles:10d} {100.0 * run_cycles / whole[1]:8.1f}% {window_cycles:13d} "
              f"{100.0 * window_cycles / (last[1] - first[1]):10.1f}%")


if __name__ == "__main__":
    main()
