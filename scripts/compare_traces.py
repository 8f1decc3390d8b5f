"""Compare the core-side input traces of two bench revisions, run by run."""

import argparse
import json
import pathlib
import re
import sys

# Every bench runs this many core cycles after its test returns, before it finishes
TRAILER_EDGES = 50


def run_names(design):
    """Runs of a design file, named as the sign-off command names them."""
    plusargs = json.loads(pathlib.Path(design).read_text())["bench"]["plusargs"]
    return [",".join(word.lstrip("+") for word in entry.split()) for entry in plusargs]


def read_trace(path):
    changes = []
    end = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2 or not words[0].isdigit():
            raise ValueError(f"{path}:{number}: unreadable line {line!r}")
        if words[1] == "end":
            end = int(words[0])
        else:
            changes.append((int(words[0]), words[1]))
    if end is None:
        raise ValueError(f"{path}: no end line, so the run did not finish")
    return changes, end


def bench_verdict(path):
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", path.read_text(errors="replace"), re.MULTILINE)
    return verdicts[-1] if verdicts else "no verdict"


def compare(locked, draft):
    """Returns (passed, text) for one run."""
    locked_changes, locked_end = locked
    draft_changes, draft_end = draft
    if draft_end < locked_end:
        return False, f"the draft ends at edge {draft_end}, before the locked run's {locked_end}"

    # A longer draft run adds checks after the locked test returned, so its last cycles are
    # compared only up to that return.
    limit = locked_end if draft_end == locked_end else locked_end - TRAILER_EDGES
    before = [change for change in locked_changes if change[0] <= limit]
    after = [change for change in draft_changes if change[0] <= limit]
    for index in range(max(len(before), len(after))):
        old = before[index] if index < len(before) else None
        new = after[index] if index < len(after) else None
        if old != new:
            edge = min(change[0] for change in (old, new) if change is not None)
            return False, (f"first difference at edge {edge}: locked {value_at(before, edge)}, "
                           f"draft {value_at(after, edge)}")
    if draft_end == locked_end:
        return True, f"equal on all {locked_end} edges"
    return True, (f"equal on edges 1 to {limit}, where the locked test returns; "
                  f"the draft adds {draft_end - locked_end} edges")


def value_at(changes, edge):
    value = "none"
    for change_edge, change_value in changes:
        if change_edge > edge:
            break
        value = change_value
    return value


parser = argparse.ArgumentParser()
parser.add_argument("folder", type=pathlib.Path, nargs="?", help="holds locked/RUN.trace, draft/RUN.trace and their .log")
parser.add_argument("--design", help="design file whose runs are compared")
parser.add_argument("--runs", nargs="*", default=[], help="run names, in place of --design")
parser.add_argument("--list", action="store_true", help="print the design's run names and stop")
arguments = parser.parse_args()

runs = run_names(arguments.design) if arguments.design else arguments.runs
if arguments.list:
    print(" ".join(runs))
    sys.exit(0)
if not runs or arguments.folder is None:
    sys.exit("compare_traces: no runs or no folder to compare")

failed = 0
for run in runs:
    try:
        for side in ("locked", "draft"):
            verdict = bench_verdict(arguments.folder / side / f"{run}.log")
            if verdict != "PASS":
                raise ValueError(f"the {side} bench gives {verdict}")
        passed, text = compare(read_trace(arguments.folder / "locked" / f"{run}.trace"),
                               read_trace(arguments.folder / "draft" / f"{run}.trace"))
    except (OSError, ValueError) as error:
        passed, text = False, str(error)
    print(f"{'PASS' if passed else 'FAIL'}  {run}: {text}")
    failed += not passed
print(f"{len(runs) - failed} of {len(runs)} runs drive the same core-side inputs on the same edges")
sys.exit(1 if failed else 0)
