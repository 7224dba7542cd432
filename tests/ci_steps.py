#!/usr/bin/env python3
# ============================================================================
#  ci_steps.py   Run the landing steps and count the results
# ============================================================================
# Usage: ci_steps.py [--cores N] [--logs DIR] [--threads N] [--after NAME] NAME=COMMAND ...
# --threads and --after apply to the step that follows them. A step without
# --threads holds every core, so plain steps run one after another.

import os
import re
import signal
import subprocess
import sys
import time

TAIL_LINES = 40
HEARTBEAT_S = 300
STOP_SIGNALS = {signal.SIGINT, signal.SIGTERM, signal.SIGHUP}


class Step:
    def __init__(self, number, name, command, threads, after):
        self.number = number
        self.name = name
        self.command = command
        self.threads = threads
        self.after = after
        self.pinned = threads is not None
        self.process = None
        self.log = None
        self.log_path = None
        self.slots = []
        self.start = None
        self.minutes = None
        self.result = None


class Stop(Exception):
    pass


def read_arguments(arguments):
    cores = None
    logs = None
    steps = []
    threads = None
    after = []
    words = list(arguments)
    while words:
        word = words.pop(0)
        if word in ("--cores", "--logs", "--threads", "--after"):
            if not words:
                raise ValueError(f"{word} needs a value")
            value = words.pop(0)
            if word == "--logs":
                logs = value
            elif word == "--after":
                after.append(value)
            else:
                if not value.isdigit() or int(value) < 1:
                    raise ValueError(f"{word} {value} is not a count")
                if word == "--cores":
                    cores = int(value)
                else:
                    threads = int(value)
        elif "=" in word and not word.startswith("-"):
            name, command = word.split("=", 1)
            steps.append(Step(len(steps) + 1, name.strip(), command.strip(), threads, after))
            threads = None
            after = []
        else:
            raise ValueError(f"cannot read argument '{word}'")
    if threads is not None or after:
        raise ValueError("--threads or --after with no step after it")
    return cores, logs, steps


def log_name(step):
    slug = re.sub(r"[^a-z0-9]+", "_", step.name.lower()).strip("_")
    return f"{step.number:02d}_{slug or 'step'}.log"


def tail(path):
    try:
        with open(path, errors="replace") as handle:
            lines = handle.readlines()[-TAIL_LINES:]
    except OSError as error:
        return [f"(log unreadable: {error})\n"]
    return lines


class Runner:
    def __init__(self, steps, cores, logs):
        self.steps = steps
        self.logs = logs
        self.cpus = sorted(os.sched_getaffinity(0))
        self.budget = cores or len(self.cpus)
        self.free = list(range(self.budget))
        self.began = time.time()
        self.pinned = True
        try:
            os.sched_setaffinity(0, set(self.cpus))
        except OSError as error:
            self.pinned = False
            print(f"ci: steps run without CPU pinning ({error})", flush=True)

    def elapsed(self):
        return (time.time() - self.began) / 60

    def running(self):
        return [step for step in self.steps if step.process is not None and step.result is None]

    def not_started(self, step, reason):
        step.result = "FAILED"
        step.minutes = 0.0
        print(f"=== {step.name}: FAILED, not started: {reason}", flush=True)

    def check(self):
        earlier = {}
        for step in self.steps:
            if step.threads is None:
                step.threads = self.budget
            if step.name in earlier:
                self.not_started(step, "another step has this name")
                continue
            missing = [name for name in step.after if name not in earlier]
            if missing:
                self.not_started(step, f"no earlier step named '{missing[0]}'")
            elif step.threads > self.budget:
                self.not_started(step, f"needs {step.threads} cores, the budget is {self.budget}")
            earlier[step.name] = step

    def launch(self, step):
        step.slots = self.free[:step.threads]
        del self.free[:step.threads]
        cpus = {self.cpus[slot % len(self.cpus)] for slot in step.slots}
        environment = dict(os.environ)
        if step.pinned:
            environment["OMP_NUM_THREADS"] = str(step.threads)
        where = f", log {step.log_path}" if self.logs else ""
        cores = f"{step.threads} core" + ("s" if step.threads > 1 else "")
        print(f"=== {step.name}: {step.command}  ({cores}{where})", flush=True)
        pinned = self.pinned

        def prepare():
            signal.pthread_sigmask(signal.SIG_UNBLOCK, STOP_SIGNALS)
            if pinned:
                os.sched_setaffinity(0, cpus)

        # A stop that lands between the fork and the bookkeeping would leave
        # the step unseen, so stop signals wait until it is recorded.
        signal.pthread_sigmask(signal.SIG_BLOCK, STOP_SIGNALS)
        step.start = time.time()
        try:
            if self.logs:
                step.log = open(step.log_path, "w")
            step.process = subprocess.Popen(
                step.command, shell=True, env=environment, stdin=subprocess.DEVNULL,
                stdout=step.log, stderr=subprocess.STDOUT if step.log else None,
                start_new_session=True, preexec_fn=prepare)
        except (OSError, subprocess.SubprocessError) as error:
            self.release(step)
            self.not_started(step, str(error))
        finally:
            signal.pthread_sigmask(signal.SIG_UNBLOCK, STOP_SIGNALS)

    def release(self, step):
        if step.log:
            step.log.close()
            step.log = None
        self.free = sorted(self.free + step.slots)
        step.slots = []

    def finish(self, step, code):
        self.release(step)
        step.minutes = (time.time() - step.start) / 60
        if code == 0:
            step.result = "passed"
            print(f"=== {step.name}: passed in {step.minutes:.1f} min", flush=True)
            return
        step.result = "FAILED"
        print(f"=== {step.name}: FAILED (exit {code}) after {step.minutes:.1f} min", flush=True)
        if self.logs:
            print(f"--- last {TAIL_LINES} lines of {step.log_path}")
            sys.stdout.writelines(tail(step.log_path))
            print(f"--- end of {step.log_path}", flush=True)

    def ready(self, step):
        depends = [other for other in self.steps if other.name in step.after and other.number < step.number]
        failed = [other.name for other in depends if other.result == "FAILED"]
        if failed:
            self.not_started(step, f"{failed[0]} failed")
            return False
        if any(other.result is None for other in depends):
            return False
        return step.threads <= len(self.free)

    def run(self):
        if self.logs:
            os.makedirs(self.logs, exist_ok=True)
            for name in os.listdir(self.logs):
                if re.fullmatch(r"\d\d_.*\.log", name):
                    os.remove(os.path.join(self.logs, name))
            for step in self.steps:
                step.log_path = os.path.join(self.logs, log_name(step))
        self.check()
        heartbeat = time.time()
        while any(step.result is None for step in self.steps):
            for step in self.steps:
                if step.result is None and step.process is None and self.ready(step):
                    self.launch(step)
            for step in self.running():
                code = step.process.poll()
                if code is not None:
                    self.finish(step, code)
            if time.time() - heartbeat >= HEARTBEAT_S:
                heartbeat = time.time()
                names = ", ".join(step.name for step in self.running())
                print(f"ci: {self.elapsed():.1f} min, running: {names or 'nothing'}", flush=True)
            time.sleep(0.5)

    # Every step stands in its own session, so a stop must reach each group.
    def stop(self, reason):
        running = self.running()
        for step in running:
            try:
                os.killpg(step.process.pid, signal.SIGTERM)
            except OSError:
                pass
        deadline = time.time() + 10
        for step in running:
            try:
                step.process.wait(max(0.1, deadline - time.time()))
            except subprocess.TimeoutExpired:
                try:
                    os.killpg(step.process.pid, signal.SIGKILL)
                except OSError:
                    pass
                step.process.wait()
            self.finish(step, step.process.returncode)
        for step in self.steps:
            if step.result is None:
                self.not_started(step, reason)

    def report(self):
        print()
        print(f"{'step':32s} {'result':7s} {'start':>7s} {'minutes':>8s} {'cores':>6s}")
        for step in self.steps:
            start = f"{(step.start - self.began) / 60:7.1f}" if step.start else f"{'-':>7s}"
            print(f"{step.name:32s} {step.result:7s} {start} {step.minutes:8.1f} {step.threads:6d}")
        passed = sum(step.result == "passed" for step in self.steps)
        failed = len(self.steps) - passed
        print(f"ci: {self.elapsed():.1f} min on {self.budget} cores")
        print(f"ci: {passed} passed, {failed} failed", flush=True)
        return failed


def main():
    try:
        cores, logs, steps = read_arguments(sys.argv[1:])
    except ValueError as error:
        print(f"ci: {error}")
        return 1
    if not steps:
        print("ci: no step given")
        return 1

    def interrupt(number, frame):
        raise Stop(signal.Signals(number).name)

    for number in STOP_SIGNALS:
        signal.signal(number, interrupt)

    runner = Runner(steps, cores, logs)
    try:
        runner.run()
    except Stop as stop:
        print(f"ci: stopped by {stop}", flush=True)
        for number in STOP_SIGNALS:
            signal.signal(number, signal.SIG_IGN)
        runner.stop(f"the run was stopped by {stop}")
    except OSError as error:
        print(f"ci: {error}", flush=True)
        runner.stop(str(error))
    return 1 if runner.report() else 0


if __name__ == "__main__":
    sys.exit(main())
