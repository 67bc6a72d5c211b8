# Simulation run and verdict for the test scripts

import os
import re
import shlex
import subprocess
import time


def write_command_file(path, libraries, sources, plusargs=()):
    with open(path, "w") as target:
        target.write("+define+FUNCTIONAL\n")
        for library in libraries:
            target.write(f"-v {os.path.abspath(library)}\n")
        for source in sources:
            target.write(f"{os.path.abspath(source)}\n")
        for plusarg in plusargs:
            target.write(f"{plusarg}\n")


def run(name, command, work, expected, expect_failure):
    # A broken input counts as caught only when the testbench itself reports failed steps, so that
    # a crash or a compile error never passes.
    log_path = os.path.join(work, f"{name}.log")
    summary = None
    start = time.time()
    print(f"{name}: running {command}", flush=True)
    with open(log_path, "w") as log:
        process = subprocess.Popen(shlex.split(command), cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(f"{name}:") or re.search(r"\berror\b", line, re.I):
                print(line, end="", flush=True)
            match = re.search(rf"{name}: (\d+) passed, (\d+) failed", line)
            if match:
                summary = (int(match.group(1)), int(match.group(2)))
        status = process.wait()
    print(f"{name}: simulation ended with status {status} after {time.time() - start:.0f} s, log {log_path}")

    good = status == 0 and summary == (expected, 0)
    if expect_failure:
        if status != 0 and summary is not None and summary[1] > 0:
            print(f"{name}: the broken input failed as it must ({summary[1]} failed)")
            return 0
        print(f"{name}: the broken input was not caught" if good else f"{name}: the run ended without a verdict")
        return 1
    if not good:
        print(f"{name}: FAILED")
        return 1
    print(f"{name}: all {expected} passed")
    return 0
