#!/usr/bin/env python3
# Patched copy of the sources for a metal-only change

import argparse
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path


def digest(paths):
    """Hash of the files' names and contents, in order."""
    total = hashlib.sha256()
    for path in paths:
        total.update(str(path).encode())
        total.update(Path(path).read_bytes())
    return total.hexdigest()


def source_files(folders):
    return sorted(path for folder in folders for path in Path(folder).rglob("*") if path.is_file())


def prefixed(value, prefix):
    """Give a design description's relative paths the copy's folder."""
    if isinstance(value, str):
        return f"{prefix}/{value}"
    return [f"{prefix}/{item}" for item in value]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("--design", required=True, help="the level's design description")
    parser.add_argument("--design-out", required=True, help="the copy's description, with paths into the copy")
    parser.add_argument("folders", nargs="+", help="source folders to copy")
    args = parser.parse_args()

    out = Path(args.out)
    stamp = out.parent / (out.name + ".digest")
    files = source_files(args.folders)
    wanted = digest([Path(args.patch)] + files)
    if out.is_dir() and stamp.exists() and stamp.read_text().strip() == wanted and Path(args.design_out).exists():
        print(f"eco copy: {out} is up to date")
        return 0

    # copy the sources and apply the patch; any reject stops the change
    if out.exists():
        shutil.rmtree(out)
    for path in files:
        target = out / path
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(path, target)
    print(f"eco copy: {len(files)} files copied into {out}")
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-r", "-",
                             "-d", str(out), "-i", str(Path(args.patch).resolve())],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="", file=sys.stderr)
        print(f"eco copy: FAIL {args.patch} does not apply", file=sys.stderr)
        shutil.rmtree(out)
        return 1

    # point the copy's description at the copy, the specification aside
    design = json.loads((out / args.design).read_text())
    design["files"] = prefixed(design["files"], out)
    design["inc"] = prefixed(design["inc"], out)
    bench = design["bench"]
    bench["files"] = prefixed(bench["files"], out)
    bench["inc"] = prefixed(bench["inc"], out)
    bench["data"] = prefixed(bench["data"], out)
    design["model"] = prefixed(design["model"], out)
    design["flow"]["sdc"] = prefixed(design["flow"]["sdc"], out)
    Path(args.design_out).write_text(json.dumps(design, indent=2) + "\n")
    stamp.write_text(wanted + "\n")
    print(f"eco copy: {args.patch} applied; description in {args.design_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
