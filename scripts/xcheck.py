#!/usr/bin/env python3
"""Four-state simulation of the top in Icarus: no control output may be unknown after reset."""

import json
import pathlib
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent
out = root / "build" / "xcheck"
out.mkdir(parents=True, exist_ok=True)

# collect the RTL, the macro models and the bench
design = json.loads((root / "design.json").read_text())
sources = [root / name for name in design["files"]]
sources += sorted((root / "models").glob("*.sv"))
sources += [root / "tests/xcheck/icg_model.v", root / "tests/xcheck/xcheck_tb.sv"]
missing = [str(path) for path in sources if not path.exists()]
if missing:
    sys.exit("xcheck: missing sources: " + ", ".join(missing))

# compile
print("xcheck: compiling %d files with iverilog" % len(sources), flush=True)
binary = out / "xcheck.vvp"
compile_cmd = ["iverilog", "-g2012", "-s", "xcheck_tb", "-o", str(binary)] + [str(path) for path in sources]
result = subprocess.run(compile_cmd, cwd=root, capture_output=True, text=True)
(out / "compile.log").write_text(result.stdout + result.stderr)
if result.returncode != 0:
    print(result.stdout + result.stderr)
    sys.exit("xcheck: iverilog failed")

# simulate
print("xcheck: running vvp", flush=True)
try:
    result = subprocess.run(["vvp", "-n", str(binary)], cwd=root, capture_output=True, text=True, timeout=600)
except subprocess.TimeoutExpired:
    sys.exit("xcheck: simulation timed out")
log = result.stdout + result.stderr
(out / "sim.log").write_text(log)
print(log.strip())
if result.returncode != 0 or "XCHECK PASS" not in log.splitlines():
    sys.exit("xcheck: FAIL")
print("xcheck: PASS")
