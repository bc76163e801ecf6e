#!/usr/bin/env python3
"""Four-state reset check of the wbm RTL in Icarus."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

NAME = "own_fourstate"
NOTES = Path("build/checks/NOTES.txt")
NOTES_BEGIN = "-- Icarus compile status (written by check-fourstate) --"
NOTES_END = "-- end of compile status --"


def verdict(passed, figure, detail, status=1):
    print(f"CHECK {NAME} {'PASS' if passed else 'FAIL'} {figure} {detail}")
    sys.exit(0 if passed else status)


def read_list(path):
    return [line.split("//")[0].strip() for line in Path(path).read_text().splitlines()
            if line.split("//")[0].strip()]


# Replace the compile status section of the notes, keeping the rest
def note_compile(lines):
    NOTES.parent.mkdir(parents=True, exist_ok=True)
    text = NOTES.read_text() if NOTES.exists() else ""
    section = "\n".join([NOTES_BEGIN, *lines, NOTES_END])
    if NOTES_BEGIN in text and NOTES_END in text:
        head, rest = text.split(NOTES_BEGIN, 1)
        tail = rest.split(NOTES_END, 1)[1]
        text = head + section + tail
    else:
        text = text.rstrip("\n") + ("\n\n" if text else "") + section + "\n"
    NOTES.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lists", nargs="+", default=["rtl/files.f", "rtl/models.f"])
    parser.add_argument("--harness", default="scripts/fourstate_tb.sv")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--out", default="build/checks/fourstate")
    parser.add_argument("--notes", action="store_true", help="record compile errors in the notes")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Sources, with any module swapped for a copy
    swaps = dict(item.split("=", 1) for item in args.replace)
    sources = []
    for listing in args.lists:
        if not Path(listing).is_file():
            verdict(False, "-", f"file list {listing} is missing", 2)
        sources += [swaps.pop(path, path) for path in read_list(listing)]
    if swaps:
        verdict(False, "-", f"not in the file lists: {' '.join(swaps)}", 2)
    sources.append(args.harness)
    missing = [path for path in sources if not Path(path).is_file()]
    if missing:
        verdict(False, "-", f"missing source {' '.join(missing)}", 2)

    # Compile. Icarus cannot elaborate an immediate assertion that indexes by a loop variable
    # (wbm_land's clear queue check), so assertions are left to the Verilator bench.
    image = out / "fourstate.vvp"
    command = ["iverilog", "-g2012", "-gno-assertions", "-o", str(image), "-s", "fourstate_tb", *sources]
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        verdict(False, "-", f"iverilog did not run: {error}", 2)
    log = compiled.stdout + compiled.stderr
    (out / "compile.log").write_text(log)
    errors = [line for line in log.splitlines()
              if re.match(r"^\S+:\d+:", line) and "sorry:" not in line and "warning:" not in line]
    if compiled.returncode != 0:
        places = sorted({m.group(0) for line in errors for m in [re.match(r"^\S+:\d+", line)] if m})
        if args.notes:
            note_compile(["Icarus (iverilog -g2012 -gno-assertions) cannot compile the RTL:", *errors[:40]])
        verdict(False, "-", f"iverilog cannot compile the RTL at {' '.join(places[:8]) or 'unknown place'} "
                f"(see {out}/compile.log)", 2)
    if args.notes:
        version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()[0]
        sorry = sum("sorry:" in line for line in log.splitlines())
        note_compile([f"{version}: the RTL compiles, with {sorry} 'sorry' notes on constant selects "
                      "in always_* processes (sensitivity only)."])

    # Run
    command = ["vvp", "-n", str(image), *[f"+{item}" for item in args.plusarg]]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        verdict(False, "-", f"vvp did not finish: {error}", 2)
    log = run.stdout + run.stderr
    (out / "run.log").write_text(log)

    summary = re.search(r"^FOURSTATE samples (\d+) unknown (\d+) completions (\d+) bursts (\d+)(?: cycles (\d+))?",
                        log, re.M)
    if run.returncode != 0 or not summary:
        verdict(False, "-", f"the simulation gave no summary (see {out}/run.log)", 2)
    samples, unknown, completions, bursts = (int(value) for value in summary.groups()[:4])
    cycles = summary.group(5) or "?"
    first = re.search(r"^FOURSTATE first unknown: (.*)$", log, re.M)
    timeout = re.search(r"^FOURSTATE timeout in phase (.*) at", log, re.M)

    if unknown:
        verdict(False, unknown, f"of {samples} samples had an unknown control output, first {first.group(1)}")
    if timeout:
        verdict(False, unknown, f"the traffic stalled in phase '{timeout.group(1)}' ({completions} completions)")
    if samples == 0 or completions < 2:
        verdict(False, unknown, f"the harness ran no traffic ({samples} samples, {completions} completions)")
    verdict(True, unknown, f"of {samples} samples had an unknown control output "
            f"({cycles} core_clk cycles, {completions} completions, {bursts} bursts)")


if __name__ == "__main__":
    main()
