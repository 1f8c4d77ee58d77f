#!/usr/bin/env python3
"""Copy the RTL and testbench to OUT, apply the ECO patches in order, and write OUT/design.json with the copies' paths."""
import json
import shutil
import subprocess
import sys
from pathlib import Path

out = Path(sys.argv[1])
patches = [Path(name).resolve() for name in sys.argv[2:]]
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for folder in ("rtl", "tb"):
    shutil.copytree(folder, out / folder)

for patch in patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-i", str(patch)],
                            cwd=out, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "FAILED" in result.stdout or "fuzz" in result.stdout:
        sys.exit(f"eco source: {patch.name} does not apply cleanly\n{result.stderr}")

design = json.load(open("design.json"))
prefix = out.as_posix() + "/"
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["model"] = prefix + design["model"]

# bench files and runs that the patches add
extra = Path("eco/bench.json")
if extra.exists():
    added = json.load(open(extra))
    design["bench"]["files"] += [prefix + name for name in added.get("files", [])]
    design["bench"]["plusargs"] += added.get("plusargs", [])
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"eco source: {len(patches)} patches applied in {out}")
