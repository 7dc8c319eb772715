#!/usr/bin/env python3
"""Name the layout stage that stopped in a layout folder and the cause that its log gives.

The failed stage is the first one whose log and input stamp lie in the folder without its database.
Exit status 0 when a stage and its cause are named, 2 when the folder holds no failed stage or a log
cannot be read.
"""

import argparse
import re
import sys
from pathlib import Path

CRASH = re.compile(r"Signal \d+ received|Segmentation fault|core dumped|\bSIG(?:SEGV|ABRT|BUS|ILL|FPE|KILL)\b"
                   r"|^Aborted\b|terminate called")
STATUS = re.compile(r"^stage exit status (\d+)$")
MESSAGE = re.compile(r"\[ERROR (\w+-\d+)\]\s*(.*)")
ERROR = re.compile(r"^\s*(?:Error|ERROR)\b|\berror:")


def failed_stage(folder):
    stages = []
    for log in folder.glob("*.log"):
        number = re.match(r"(\d+)_", log.name)
        if number and log.with_suffix(".inputs").is_file():
            stages.append((int(number.group(1)), log))
    for _, log in sorted(stages):
        if not log.with_suffix(".odb").is_file():
            return log
    return None


def cause(log):
    lines = log.read_text(errors="replace").splitlines()
    status = None
    for line in lines:
        match = STATUS.match(line)
        if match:
            status = int(match.group(1))

    for number, line in enumerate(lines, 1):
        if CRASH.search(line):
            code = f", exit status {status}" if status is not None else ""
            return f"crashed{code}, line {number}: {line.strip()}"
    if status is not None and status > 128:
        return f"crashed, exit status {status} (signal {status - 128})"

    # a router error that names congestion or overflow stops the global route
    for number, line in enumerate(lines, 1):
        match = MESSAGE.search(line)
        if match and match.group(1).startswith("GRT-") and re.search(r"congestion|overflow", line, re.I):
            return f"stopped in global route, {match.group(1)} at line {number}: {match.group(2).strip()}"

    for number, line in enumerate(lines, 1):
        match = MESSAGE.search(line)
        if match:
            return f"another error, {match.group(1)} at line {number}: {match.group(2).strip()}"
        if ERROR.search(line):
            return f"another error at line {number}: {line.strip()}"
    code = f"exit status {status}" if status is not None else "no exit status"
    text = [line.strip() for line in lines if line.strip() and not STATUS.match(line)]
    last = text[-1] if text else "(empty log)"
    return f"stopped without an error line, {code}, last line: {last}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="layout folder of a trial or revision")
    args = parser.parse_args()

    folder = Path(args.folder)
    if not folder.is_dir():
        print(f"stage_cause: no folder {folder}")
        return 2
    log = failed_stage(folder)
    if log is None:
        print(f"stage_cause: every layout stage in {folder} has its database, so the stop came before or "
              "outside the layout stages")
        return 2
    try:
        text = cause(log)
    except OSError as error:
        print(f"stage_cause: cannot read {log}: {error.strerror}")
        return 2
    print(f"{log.stem} {text} ({log})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
