#!/usr/bin/env python3
"""The GDS digest must see two writes of one layout as equal, and a moved shape or a cut stream as not."""
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
script = Path(__file__).resolve().parents[3] / "scripts" / "gds_digest.py"


def write(path, left):
    layout = db.Layout()
    cell = layout.create_cell("case")
    cell.shapes(layout.layer(8, 0)).insert(db.Box(left, 0, left + 1000, 500))
    layout.write(str(path))


def digest(path):
    result = subprocess.run([sys.executable, str(script), str(path)], capture_output=True, text=True)
    return result.returncode, result.stdout.split()[0] if result.returncode == 0 else result.stderr.strip()


write(out / "first.gds", 0)
time.sleep(1.1)
write(out / "second.gds", 0)
write(out / "moved.gds", 10)
data = (out / "first.gds").read_bytes()
(out / "cut.gds").write_bytes(data[:len(data) - 8])

failures = []
if (out / "first.gds").read_bytes() == (out / "second.gds").read_bytes():
    failures.append("the two writes have equal bytes, so the dates were not tested")
first, second, moved, cut = (digest(out / name) for name in ("first.gds", "second.gds", "moved.gds", "cut.gds"))
if first != second or first[0] != 0:
    failures.append(f"two writes of one layout differ: {first} {second}")
if moved == first:
    failures.append("a moved shape gives the same digest")
if cut[0] == 0:
    failures.append("a cut stream gives a digest")
for line in failures:
    print(f"gds_digest case: {line}")
print("gds_digest case: " + ("FAIL" if failures else "the digest ignores dates and sees a moved shape and a cut stream"))
sys.exit(1 if failures else 0)
