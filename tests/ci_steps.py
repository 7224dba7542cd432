#!/usr/bin/env python3
# ============================================================================
#  ci_steps.py   Run the landing steps and count the results
# ============================================================================
import subprocess
import sys
import time

passed = 0
failed = 0

for step in sys.argv[1:]:
    name, command = step.split("=", 1)
    start = time.time()
    print(f"=== {name}: {command}", flush=True)
    result = subprocess.run(command, shell=True)
    minutes = (time.time() - start) / 60
    if result.returncode == 0:
        passed += 1
        print(f"=== {name}: passed in {minutes:.1f} min", flush=True)
    else:
        failed += 1
        print(f"=== {name}: FAILED (exit {result.returncode}) after {minutes:.1f} min", flush=True)

if passed + failed == 0:
    print("ci: no step given")
    sys.exit(1)

print(f"ci: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
