#!/usr/bin/env python3
"""Stand-in for make in tests/schedule/check_schedule.py.

Called as the scheduler calls make: -j1 --no-print-directory STEP VAR=VALUE...
A step named bad* exits 1. Every other step holds MEMORY_MB of memory (from
the environment, default 200) for SLEEP_S seconds (default 1.5). Each start
and end is appended to the file named by SCHEDULE_EVENTS.
"""
import os
import sys
import time

step = [arg for arg in sys.argv[1:] if not arg.startswith("-") and "=" not in arg][0]
cores = [arg.split("=", 1)[1] for arg in sys.argv[1:] if arg.startswith("SIGNOFF_CORES=")]
events = os.environ["SCHEDULE_EVENTS"]
with open(events, "a") as log:
    log.write(f"start {step} {time.time():.3f} {cores[0] if cores else '-'}\n")
if step.startswith("bad"):
    print(f"{step}: failing on purpose")
    sys.exit(1)
block = bytearray(int(os.environ.get("MEMORY_MB", "200")) * 1024 * 1024)
for index in range(0, len(block), 4096):
    block[index] = 1
time.sleep(float(os.environ.get("SLEEP_S", "1.5")))
with open(events, "a") as log:
    log.write(f"end {step} {time.time():.3f} -\n")
