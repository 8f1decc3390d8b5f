#!/usr/bin/env python3
"""Run make steps side by side, each after the steps it needs, within a budget of cores."""

import argparse
import os
import re
import signal
import subprocess
import sys
import time


def parse_step(text):
    # NAME[:NEED+NEED...][@POOL][%CORES][^THREADS]
    match = re.fullmatch(r"([^:@%^]+)(?::([^@%^]*))?(?:@([^%^]+))?(?:%(\d+))?(?:\^(\d+))?", text)
    if not match:
        sys.exit(f"run_steps: cannot read the step '{text}'")
    name, needs, pool, cores, threads = match.groups()
    return {
        "name": name,
        "needs": [need for need in (needs or "").split("+") if need],
        "pool": pool,
        "cores": int(cores) if cores else None,
        "threads": int(threads) if threads else None,
    }


def make_environment():
    # The steps are makes of their own, so the caller's job server is left out of their flags.
    environment = dict(os.environ)
    flags = environment.get("MAKEFLAGS", "")
    kept = [word for word in flags.split(" ") if not re.match(r"-j\d*$|--jobserver-(auth|fds)=", word)]
    environment["MAKEFLAGS"] = " ".join(kept).strip()
    environment.pop("MFLAGS", None)
    return environment


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cores", type=int, required=True, help="cores that running steps may take together")
    parser.add_argument("--threads", type=int, required=True, help="threads of a step that names none")
    parser.add_argument("--pool", action="append", default=[], help="NAME=N: at most N running steps of that pool")
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--make", default="make")
    parser.add_argument("--make-arg", action="append", default=[])
    parser.add_argument("steps", nargs="+")
    options = parser.parse_args()

    steps = [parse_step(text) for text in options.steps]
    names = [step["name"] for step in steps]
    if len(set(names)) != len(names):
        sys.exit("run_steps: a step is listed twice")
    for step in steps:
        for need in step["needs"]:
            if need not in names:
                sys.exit(f"run_steps: {step['name']} needs {need}, which is not a step of this run")
    pools = {}
    for text in options.pool:
        name, _, count = text.partition("=")
        pools[name] = int(count)

    os.makedirs(options.log_dir, exist_ok=True)
    environment = make_environment()
    start = time.time()
    waiting = list(steps)
    running = {}
    results = {}

    # A stopped run stops its steps too, each with the tools that it started.
    def stop(number, frame):
        for pid in running:
            try:
                os.killpg(pid, signal.SIGTERM)
            except ProcessLookupError:
                pass
        sys.exit(f"run_steps: stopped by signal {number}")

    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)

    def cores_of(step):
        return step["cores"] or step["threads"] or options.threads

    while waiting or running:
        # Steps whose needs failed do not run, and count as failed.
        for step in list(waiting):
            failed = [need for need in step["needs"] if results.get(need, {}).get("passed") is False]
            if failed:
                waiting.remove(step)
                results[step["name"]] = {"passed": False, "seconds": 0, "peak_mb": 0, "note": f"not run: {failed[0]} failed"}
                print(f"=== {step['name']} FAILED, not run because {failed[0]} failed", flush=True)

        used = sum(cores_of(entry["step"]) for entry in running.values())
        for step in list(waiting):
            if any(results.get(need, {}).get("passed") is not True for need in step["needs"]):
                continue
            pool = step["pool"]
            if pool and sum(1 for entry in running.values() if entry["step"]["pool"] == pool) >= pools.get(pool, 1):
                continue
            # A ready step that does not fit waits for cores, and so do the steps after it, so
            # that short steps never keep a long one from starting.
            if running and used + cores_of(step) > options.cores:
                break
            command = [options.make, "--no-print-directory"] + options.make_arg
            if step["threads"]:
                command.append(f"THREADS={step['threads']}")
            command.append(step["name"])
            log = open(os.path.join(options.log_dir, step["name"] + ".log"), "w")
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                       start_new_session=True)
            running[process.pid] = {"step": step, "start": time.time(), "log": log, "process": process}
            waiting.remove(step)
            used += cores_of(step)
            print(f"=== {step['name']} started at {time.time() - start:.0f} s", flush=True)

        if not running:
            if waiting:
                sys.exit(f"run_steps: {waiting[0]['name']} waits on a step that can never run")
            continue
        pid, status, usage = os.wait4(-1, 0)
        entry = running.pop(pid, None)
        if entry is None:
            continue
        entry["log"].close()
        entry["process"].returncode = os.waitstatus_to_exitcode(status)
        name = entry["step"]["name"]
        seconds = time.time() - entry["start"]
        passed = os.waitstatus_to_exitcode(status) == 0
        results[name] = {"passed": passed, "seconds": seconds, "peak_mb": usage.ru_maxrss / 1024}
        print(f"=== {name} {'passed' if passed else 'FAILED'} in {seconds:.0f} s", flush=True)
        if not passed:
            with open(os.path.join(options.log_dir, name + ".log")) as log:
                for line in log.readlines()[-25:]:
                    print(f"    {line.rstrip()}")

    wall = time.time() - start
    passed = sum(1 for result in results.values() if result["passed"])
    failed = len(results) - passed
    summary = os.path.join(options.log_dir, "summary.txt")
    with open(summary, "w") as channel:
        channel.write("step,result,seconds,peak_mb\n")
        for name in names:
            result = results[name]
            verdict = "passed" if result["passed"] else result.get("note", "failed")
            channel.write(f"{name},{verdict},{result['seconds']:.0f},{result['peak_mb']:.0f}\n")
    print(f"steps: {len(results)} in {wall:.0f} s wall time, at most {options.cores} cores, "
          f"{options.threads} threads a step unless named; times in {summary}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
