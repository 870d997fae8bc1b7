#!/usr/bin/env python3
"""Run the steps of make signoff side by side within the machine's memory.

Each step is a make target, run as `make -j1 STEP FLAT_TOP=routed
SIGNOFF_CORES=N` in a process session of its own, with its output in
OUT/STEP.log. The steps, what each waits for, and the planning figures of
its peak memory and its cores come from a table (flow/signoff_steps.tsv).

A step starts once every step that it waits for has passed, and only while
  - the planning figures of the running steps and its own add up to no more
    than the memory that was available when the run started, less a reserve,
  - the memory available now, less what the running steps may still take up
    to their planning figures, leaves its own figure (this guards against
    memory that other work on the machine holds), and
  - the running steps' cores and its own fit into the machine's cores.
With nothing running, the first ready step starts in any case, so a step
whose figure is larger than the whole budget runs alone. Ready steps are
taken in the table's order.

Every few seconds the proportional set size of each running step's
processes (its process session and every descendant) is summed, and the
step's peak is kept. OUT/steps.tsv gets a row for each step: when it started, its time,
its sampled peak, its planning figure and its result. A step that fails
leaves the steps that wait for it unrun; the others go on. The exit status
is 0 only if every step passed.

This is the project's own scheduler; the checks themselves are sign-off's.
"""

import argparse
import os
import signal
import subprocess
import sys
import time

GIB = 1024 ** 3


def read_meminfo():
    """Return MemTotal and MemAvailable in bytes."""
    values = {}
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            key, rest = line.split(":", 1)
            values[key] = int(rest.split()[0]) * 1024
    if "MemAvailable" not in values or "MemTotal" not in values:
        raise SystemExit("signoff_schedule: /proc/meminfo has no MemAvailable or MemTotal")
    return values["MemTotal"], values["MemAvailable"]


def read_table(path):
    """Steps in the table's order: name -> (waits_for, peak_gb, cores)."""
    steps = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 4:
                raise SystemExit(f"signoff_schedule: {path}:{number}: expected 4 fields, got {len(fields)}")
            name, waits, peak, cores = fields
            try:
                peak_gb = float(peak)
                core_count = int(cores)
            except ValueError:
                raise SystemExit(f"signoff_schedule: {path}:{number}: unreadable figure in '{text}'")
            if peak_gb <= 0 or core_count <= 0:
                raise SystemExit(f"signoff_schedule: {path}:{number}: figures must be positive")
            if name in steps:
                raise SystemExit(f"signoff_schedule: {path}:{number}: step {name} listed twice")
            deps = [] if waits == "-" else waits.split(",")
            steps[name] = (deps, peak_gb, core_count)
    if not steps:
        raise SystemExit(f"signoff_schedule: {path} lists no step")
    for name, (deps, _, _) in steps.items():
        for dep in deps:
            if dep not in steps:
                raise SystemExit(f"signoff_schedule: step {name} waits for {dep}, which is not listed")
    # Every step must be reachable: no cycles.
    done, stack = set(), set()

    def visit(name):
        if name in done:
            return
        if name in stack:
            raise SystemExit(f"signoff_schedule: the steps wait for each other around {name}")
        stack.add(name)
        for dep in steps[name][0]:
            visit(dep)
        stack.discard(name)
        done.add(name)

    for name in steps:
        visit(name)
    return steps


def process_table():
    """pid -> (ppid, sid) for every process that can be read."""
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                text = stat.read()
        except OSError:
            continue
        # The command name may hold spaces: the fields follow its last ')'.
        fields = text[text.rfind(")") + 2:].split()
        table[int(entry)] = (int(fields[1]), int(fields[3]))
    return table


def proportional_size(pid):
    """Proportional set size in bytes, which shares a page among its users."""
    try:
        with open(f"/proc/{pid}/smaps_rollup") as rollup:
            for line in rollup:
                if line.startswith("Pss:"):
                    return int(line.split()[1]) * 1024
    except OSError:
        pass
    return 0


def tree_memory(root, table):
    """Summed memory of the root's session and descendants.

    Forked workers share their parent's pages, so resident sizes would count
    those pages once for each worker; the proportional size counts them once.
    """
    children = {}
    for pid, (ppid, _) in table.items():
        children.setdefault(ppid, []).append(pid)
    members = {pid for pid, (_, sid) in table.items() if sid == root}
    todo = [root]
    while todo:
        pid = todo.pop()
        members.add(pid)
        todo.extend(child for child in children.get(pid, []) if child not in members)
    return sum(proportional_size(pid) for pid in members if pid in table)


def stamp():
    return time.strftime("%H:%M:%S", time.gmtime())


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--table", required=True, help="steps table")
    parser.add_argument("--out", required=True, help="folder for each step's log and steps.tsv")
    parser.add_argument("--reserve-gb", type=float, default=4.0, help="memory left unplanned")
    parser.add_argument("--budget-gb", type=float, default=None,
                        help="plan against this much memory instead of what is available at the start")
    parser.add_argument("--cores", type=int, default=os.cpu_count(), help="cores to plan with")
    parser.add_argument("--poll", type=float, default=5.0, help="seconds between samples")
    parser.add_argument("--make", default=os.environ.get("MAKE", "make"))
    parser.add_argument("make_args", nargs="*", help="further make arguments for every step")
    args = parser.parse_args()

    steps = read_table(args.table)
    os.makedirs(args.out, exist_ok=True)
    total, available = read_meminfo()
    budget = available - args.reserve_gb * GIB
    if args.budget_gb is not None:
        budget = min(budget, args.budget_gb * GIB)
    if budget <= 0:
        raise SystemExit(f"signoff_schedule: {available / GIB:.1f} GB available leaves nothing above "
                         f"the {args.reserve_gb:.1f} GB reserve")
    print(f"signoff_schedule: {total / GIB:.1f} GB in the machine, {available / GIB:.1f} GB available "
          f"at the start, {budget / GIB:.1f} GB planned with {args.reserve_gb:.1f} GB kept back, "
          f"{args.cores} cores", flush=True)
    for name, (_, peak_gb, _) in steps.items():
        if peak_gb * GIB > budget:
            print(f"signoff_schedule: {name} is planned at {peak_gb:.0f} GB, over the budget: "
                  "it will run alone", flush=True)

    state = {name: "waiting" for name in steps}
    running = {}   # name -> (Popen, start time, log file)
    result = {}    # name -> (start, seconds, peak bytes, verdict)
    peaks = {name: 0 for name in steps}
    lowest_available = available
    run_start = time.time()

    def stop_all(signum, frame):
        for proc, _, _ in running.values():
            try:
                os.killpg(proc.pid, signal.SIGTERM)
            except ProcessLookupError:
                pass
        raise SystemExit(f"signoff_schedule: stopped by signal {signum}")

    signal.signal(signal.SIGTERM, stop_all)
    signal.signal(signal.SIGINT, stop_all)

    while True:
        # Steps whose prerequisite failed or was not run are not run either.
        changed = True
        while changed:
            changed = False
            for name, (deps, _, _) in steps.items():
                if state[name] == "waiting" and any(state[d] in ("failed", "not run") for d in deps):
                    state[name] = "not run"
                    result[name] = (None, 0, 0, "not run")
                    print(f"==== signoff step {name} not run: a step it waits for did not pass", flush=True)
                    changed = True

        # Samples of the running steps.
        table = process_table()
        _, available_now = read_meminfo()
        lowest_available = min(lowest_available, available_now)
        current = {}
        for name, (proc, _, _) in running.items():
            current[name] = tree_memory(proc.pid, table)
            peaks[name] = max(peaks[name], current[name])

        # Ended steps.
        for name in list(running):
            proc, start, log = running[name]
            code = proc.poll()
            if code is None:
                continue
            log.close()
            seconds = time.time() - start
            del running[name]
            verdict = "passed" if code == 0 else f"failed (exit {code})"
            state[name] = "passed" if code == 0 else "failed"
            result[name] = (start, seconds, peaks[name], verdict)
            print(f"==== signoff step {name} {verdict} in {seconds:.0f} s, "
                  f"peak {peaks[name] / GIB:.1f} GB", flush=True)
            if code != 0:
                with open(os.path.join(args.out, f"{name}.log"), errors="replace") as text:
                    tail = text.readlines()[-15:]
                sys.stdout.write("".join(tail))
                sys.stdout.flush()

        # New starts, in the table's order.
        planned = sum(steps[name][1] * GIB for name in running)
        cores = sum(steps[name][2] for name in running)
        still_to_take = sum(max(0.0, steps[name][1] * GIB - current.get(name, 0)) for name in running)
        for name, (deps, peak_gb, core_count) in steps.items():
            if state[name] != "waiting" or any(state[d] != "passed" for d in deps):
                continue
            need = peak_gb * GIB
            # With nothing running, the first ready step starts whatever
            # the figures say, so that the run can't stall.
            alone = not running
            fits = (planned + need <= budget
                    and available_now - still_to_take >= need
                    and cores + core_count <= args.cores)
            if not (fits or alone):
                continue
            log = open(os.path.join(args.out, f"{name}.log"), "w")
            command = [args.make, "-j1", "--no-print-directory", name, "FLAT_TOP=routed",
                       f"SIGNOFF_CORES={core_count}"] + args.make_args
            proc = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
            running[name] = (proc, time.time(), log)
            state[name] = "running"
            planned += need
            cores += core_count
            still_to_take += need
            print(f"==== signoff step {name} started at {stamp()} (planned {peak_gb:.0f} GB, "
                  f"{core_count} cores; {planned / GIB:.0f} GB and {cores} cores planned now, "
                  f"{available_now / GIB:.1f} GB available)", flush=True)

        if not running:
            # Nothing runs and nothing started: every step has ended or
            # waits for one that did not pass, which the next round marks.
            if any(state[name] == "waiting" for name in steps):
                continue
            break
        time.sleep(args.poll)

    elapsed = time.time() - run_start
    with open(os.path.join(args.out, "steps.tsv"), "w") as tsv:
        tsv.write("# written by scripts/signoff_schedule.py\n")
        tsv.write(f"# machine {total / GIB:.1f} GB, {available / GIB:.1f} GB available at the start, "
                  f"lowest available {lowest_available / GIB:.1f} GB, {args.cores} cores planned, "
                  f"{elapsed:.0f} s in all\n")
        tsv.write("step\tstarted_utc\tseconds\tpeak_gb\tplanned_gb\tcores\tresult\n")
        for name, (deps, peak_gb, core_count) in steps.items():
            start, seconds, peak, verdict = result.get(name, (None, 0, 0, "not run"))
            started = time.strftime("%H:%M:%S", time.gmtime(start)) if start else "-"
            tsv.write(f"{name}\t{started}\t{seconds:.0f}\t{peak / GIB:.1f}\t{peak_gb:.0f}\t{core_count}\t{verdict}\n")
    print(f"signoff_schedule: {elapsed:.0f} s in all; lowest available memory "
          f"{lowest_available / GIB:.1f} GB; table in {os.path.join(args.out, 'steps.tsv')}", flush=True)
    return 0 if all(state[name] == "passed" for name in steps) else 1


if __name__ == "__main__":
    sys.exit(main())
