#!/usr/bin/env python3
"""Checks of scripts/signoff_schedule.py on short stand-in steps.

1. A table whose planning figures let only one of two 0.6 GB steps run at a
   time under a 1 GB budget: the two must not overlap, a step must start
   only after the steps it waits for, the steps behind a failing step must
   be left unrun, the exit status must be 1, and the sampled peak of a step
   that holds 200 MB must be at least 150 MB.
2. The same table under a 2 GB budget, where the two steps may overlap: the
   overlap assertion of case 1 must then fire, which shows that it can fail.
3. Tables with a cycle, an unknown step and a bad figure must be refused.
Prints SCHEDULE CHECK PASS or the first failure, and exits 1 on a failure.
"""
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
SCHEDULER = os.path.join(ROOT, "scripts", "signoff_schedule.py")
FAKE_MAKE = os.path.join(HERE, "fake_make.py")

TABLE = """# step  waits_for  peak_gb  cores
big_a   -          0.6      1
big_b   -          0.6      1
after_a big_a      0.1      1
bad     -          0.1      1
behind  bad        0.1      1
"""


def run(work, table_text, budget_gb):
    table = os.path.join(work, "table.tsv")
    with open(table, "w") as handle:
        handle.write(table_text)
    events = os.path.join(work, "events.txt")
    if os.path.exists(events):
        os.remove(events)
    out = os.path.join(work, "out")
    env = dict(os.environ, SCHEDULE_EVENTS=events, MEMORY_MB="200", SLEEP_S="1.5")
    proc = subprocess.run([sys.executable, SCHEDULER, "--table", table, "--out", out,
                           "--budget-gb", str(budget_gb), "--reserve-gb", "0", "--cores", "8",
                           "--poll", "0.2", "--make", FAKE_MAKE],
                          env=env, capture_output=True, text=True, timeout=120)
    spans = {}
    if os.path.exists(events):
        for line in open(events):
            kind, step, when, _ = line.split()
            spans.setdefault(step, [None, None])[0 if kind == "start" else 1] = float(when)
    rows = {}
    tsv = os.path.join(out, "steps.tsv")
    if os.path.exists(tsv):
        for line in open(tsv):
            if line.startswith("#") or line.startswith("step\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            rows[fields[0]] = fields
    return proc, spans, rows


def judge(proc, spans, rows):
    """The first broken expectation of case 1, or None."""
    if proc.returncode != 1:
        return f"exit status {proc.returncode}, expected 1 for the failing step"
    for step in ("big_a", "big_b", "after_a"):
        if step not in spans or None in spans[step]:
            return f"step {step} did not run to its end"
    a, b = spans["big_a"], spans["big_b"]
    if a[0] < b[1] and b[0] < a[1]:
        return "big_a and big_b overlapped against the memory plan"
    if spans["after_a"][0] < spans["big_a"][1]:
        return "after_a started before big_a ended"
    if "behind" in spans:
        return "behind ran although bad failed"
    if rows.get("behind", [None] * 7)[6] != "not run":
        return "steps.tsv does not give behind as not run"
    if not rows.get("bad", [None] * 7)[6].startswith("failed"):
        return "steps.tsv does not give bad as failed"
    if float(rows["big_a"][3]) < 150 / 1024:
        return f"sampled peak of big_a {rows['big_a'][3]} GB, below the 200 MB it held"
    return None


def main():
    with tempfile.TemporaryDirectory() as work:
        proc, spans, rows = run(work, TABLE, 1.0)
        failure = judge(proc, spans, rows)
        if failure:
            print(proc.stdout + proc.stderr)
            print(f"SCHEDULE CHECK FAIL plan: {failure}")
            return 1
        print(f"plan: big_a {spans['big_a'][0]:.1f}-{spans['big_a'][1]:.1f}, "
              f"big_b {spans['big_b'][0]:.1f}-{spans['big_b'][1]:.1f}; behind not run; "
              f"big_a peak {rows['big_a'][3]} GB")

        proc, spans, rows = run(work, TABLE, 2.0)
        failure = judge(proc, spans, rows)
        if failure != "big_a and big_b overlapped against the memory plan":
            print(proc.stdout + proc.stderr)
            print(f"SCHEDULE CHECK FAIL damaged plan: expected the overlap to be caught, got {failure}")
            return 1
        print(f"damaged plan (2 GB budget): caught: {failure}")

        for name, text, says in (
                ("cycle", "x y 1 1\ny x 1 1\n", "wait for each other"),
                ("unknown", "x nowhere 1 1\n", "which is not listed"),
                ("figure", "x - lots 1\n", "unreadable figure")):
            proc, _, _ = run(work, text, 1.0)
            if proc.returncode == 0 or says not in proc.stdout + proc.stderr:
                print(proc.stdout + proc.stderr)
                print(f"SCHEDULE CHECK FAIL table {name}: not refused with '{says}'")
                return 1
            print(f"table {name}: refused")
    print("SCHEDULE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
