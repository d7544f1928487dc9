import glob
import json
import os
import sys

design, target = sys.argv[1], sys.argv[2]
folder = sys.argv[3] if len(sys.argv) > 3 else ""

# the memories' models are for simulation only, since synthesis keeps the memories as black boxes
def synthesized(path):
    return not path.startswith(("rtl/models/", "tb/", "tests/"))

config = f"designs/{design}.json"
if folder:
    files = sorted(glob.glob(f"{folder}/*.sv"))
elif os.path.exists(config):
    with open(config) as handle:
        files = json.load(handle)["files"]
else:
    folders = ["rtl/common", "rtl/lane"] + (["rtl/top"] if design == "dtu_top" else [])
    files = sorted(path for name in folders for path in glob.glob(f"{name}/*.sv"))
files = [path for path in files if synthesized(path)]
files = sorted(files, key=lambda path: not path.endswith("_pkg.sv"))
if not files:
    sys.exit(f"{design}: no RTL found")
for path in files:
    if not os.path.exists(path):
        sys.exit(f"{design}: {path} is listed but missing")

text = "".join(f"{path}\n" for path in files)
if not os.path.exists(target) or open(target).read() != text:
    with open(target, "w") as handle:
        handle.write(text)
