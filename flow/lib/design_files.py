import json
import pathlib
import sys

level = sys.argv[1]
candidates = [pathlib.Path("designs") / f"{level}.json", pathlib.Path("design.json")]
for path in candidates:
    if path.is_file():
        design = json.loads(path.read_text())
        if design.get("top") == level:
            break
else:
    sys.exit(f"design_files: no design file names {level} as its top")

missing = [name for name in design["files"] if not pathlib.Path(name).is_file()]
if missing:
    sys.exit(f"design_files: {path} lists missing files: {' '.join(missing)}")
print(" ".join(design["files"]))
