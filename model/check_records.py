#!/usr/bin/env python3
# ============================================================
# check_records.py : bench record lines against the model
# ============================================================
"""Check the REC lines of a testbench run log against the reference model.

Only the workload run has a prediction.  Its order, sequence numbers,
trigger cycles, word counts and status are checked, together with the
FIGURE lines that can be recomputed from the records.  Any other run, a
missing or unparsed line, or a mismatch fails.
"""

import argparse
import re
import sys
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import smw_model as model  # noqa: E402

# ------------------------------------------------------------
# Workload, as the testbench drives it
# ------------------------------------------------------------

WORKLOAD_LENGTH   = 31
WORKLOAD_PRETRIG  = 64
WORKLOAD_ROUNDS   = 48
WORKLOAD_SPACING  = 130
RUN_LEAD          = 180
FIRST_ROUND       = 9
MEASURED_ROUNDS   = 40
SEGMENT_LIMIT     = 130.0

# The delays and trigger positions are random in the bench, so the status
# is predicted at their extremes and must agree across all of them.
DELAY_CASES    = (0, 511)
POSITION_CASES = (0, 15)

REC_PATTERN = re.compile(
    r"REC port=(\d+) ch=(\d+) seq=(\d+) trig_cycle=(-?\d+) hdr_cycle=(-?\d+) "
    r"first_cycle=(-?\d+) last_cycle=(-?\d+) words=(\d+) status=(\d+)\s*$")
FIGURE_PATTERN = re.compile(r"FIGURE (\w+) (-?[0-9.]+)\s*$")
TEST_PATTERN = re.compile(r"TEST (\w+) seed (\d+)\s*$")


@dataclass
class Line:
    port: int
    channel: int
    sequence: int
    trigger: int
    header: int
    first: int
    last: int
    words: int
    status: int


def parse(path: Path):
    test = None
    lines = []
    figures = {}
    problems = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        if text.startswith("REC"):
            match = REC_PATTERN.match(text)
            if not match:
                problems.append(f"line {number}: unparsed record line: {text}")
                continue
            lines.append(Line(*(int(value) for value in match.groups())))
        elif text.startswith("FIGURE"):
            match = FIGURE_PATTERN.match(text)
            if not match:
                problems.append(f"line {number}: unparsed figure line: {text}")
                continue
            figures[match.group(1)] = float(match.group(2))
        elif text.startswith("TEST"):
            match = TEST_PATTERN.match(text)
            if not match:
                problems.append(f"line {number}: unparsed test line: {text}")
                continue
            test = match.group(1)
    return test, lines, figures, problems


# ------------------------------------------------------------
# Workload prediction
# ------------------------------------------------------------

def workload_status(first: int) -> dict[tuple[int, int], int]:
    """Status of each (channel, round), the same for every extreme case."""
    predicted: dict[tuple[int, int], set[int]] = {}
    for delay in DELAY_CASES:
        for position in POSITION_CASES:
            triggers_of = [model.Trigger(first + WORKLOAD_SPACING * k, channel, position)
                           for k in range(WORKLOAD_ROUNDS) for channel in range(model.CHANNELS)]
            stimulus = model.Stimulus(
                delays=(delay,) * model.BANDS,
                configs={c: [(0, model.Config(WORKLOAD_LENGTH, WORKLOAD_PRETRIG))] for c in range(model.CHANNELS)},
                runs={c: [model.Run(first - RUN_LEAD)] for c in range(model.CHANNELS)},
                triggers=triggers_of,
            )
            for port in model.records(stimulus).values():
                for record in port:
                    round_index = (record.trigger.cycle - first) // WORKLOAD_SPACING
                    predicted.setdefault((record.channel, round_index), set()).add(record.status)
    status = {}
    for key, values in predicted.items():
        if len(values) != 1:
            raise RuntimeError(f"model gives no single status for channel {key[0]} round {key[1] + 1}")
        status[key] = values.pop()
    return status


def check_workload(lines: list[Line], figures: dict[str, float]) -> list[str]:
    problems = []
    if not lines:
        return ["no record lines"]
    first = min(line.trigger for line in lines)
    status = workload_status(first)
    words = WORKLOAD_LENGTH + 1

    for port in range(2):
        seen = [line for line in lines if line.port == port]
        expected = [(channel, k % 256, first + WORKLOAD_SPACING * k)
                    for k in range(WORKLOAD_ROUNDS) for channel in (2 * port, 2 * port + 1)]
        if len(seen) != len(expected):
            problems.append(f"port {port}: {len(seen)} records, expected {len(expected)}")
        for index, (line, (channel, sequence, trigger)) in enumerate(zip(seen, expected)):
            where = f"port {port} record {index + 1}"
            if (line.channel, line.sequence, line.trigger) != (channel, sequence, trigger):
                problems.append(f"{where}: order, seen ch {line.channel} seq {line.sequence} trig {line.trigger}, "
                                f"expected ch {channel} seq {sequence} trig {trigger}")
                continue
            if line.words != words:
                problems.append(f"{where}: {line.words} words per band, expected {words}")
            round_index = (trigger - first) // WORKLOAD_SPACING
            if line.status != status[(channel, round_index)]:
                problems.append(f"{where}: status {line.status}, expected {status[(channel, round_index)]}")
            if not line.trigger < line.header < line.first <= line.last:
                problems.append(f"{where}: cycles out of order, trig {line.trigger} header {line.header} "
                                f"first {line.first} last {line.last}")
            if line.last - line.first + 1 < 2 * words:
                problems.append(f"{where}: {2 * words} data beats in {line.last - line.first + 1} cycles")
        for before, after in zip(seen, seen[1:]):
            if after.header <= before.last:
                problems.append(f"port {port}: record of ch {after.channel} trig {after.trigger} starts "
                                f"before the previous record ends")

    # figures recomputed from the records
    figure = 0.0
    for port in range(2):
        seen = [line for line in lines if line.port == port]
        start = [line.header for line in seen if line.trigger == first + WORKLOAD_SPACING * (FIRST_ROUND - 1)]
        end = [line.last for line in seen if line.trigger == first + WORKLOAD_SPACING * (WORKLOAD_ROUNDS - 1)]
        if not start or not end:
            problems.append(f"port {port}: round {FIRST_ROUND} or {WORKLOAD_ROUNDS} missing, no segment figure")
            continue
        figure = max(figure, (max(end) - min(start) + 1) / MEASURED_ROUNDS)
    if "segment_cycles" not in figures:
        problems.append("FIGURE segment_cycles missing")
    elif abs(figures["segment_cycles"] - figure) > 0.0015:
        problems.append(f"FIGURE segment_cycles {figures['segment_cycles']:.3f}, records give {figure:.3f}")
    if figure > SEGMENT_LIMIT:
        problems.append(f"segment_cycles {figure:.3f} above the limit of {SEGMENT_LIMIT:.0f}")
    overruns = sum(1 for line in lines if line.status & 2)
    if "overruns" not in figures:
        problems.append("FIGURE overruns missing")
    elif figures["overruns"] != overruns:
        problems.append(f"FIGURE overruns {figures['overruns']:.0f}, records give {overruns}")
    return problems


CHECKS = {"workload": check_workload}


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", type=Path)
    arguments = parser.parse_args()

    test, lines, figures, problems = parse(arguments.log)
    if test is None:
        problems.append("no TEST line, run unknown")
    elif test not in CHECKS:
        problems.append(f"no model prediction for run '{test}'")
    else:
        problems += CHECKS[test](lines, figures)

    for problem in problems:
        print(f"ERROR {problem}")
    print(f"{len(lines)} records read, {len(problems)} problems")
    print("RECORDS PASS" if not problems else "RECORDS FAIL")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
