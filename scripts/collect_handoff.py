#!/usr/bin/env python3
# Hand-off views of each level

import argparse
import hashlib
import shutil
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def views_of(design, folder):
    """(kind, built file, hand-off name, text that the file must hold) of one level."""
    views = [
        ("GDS", folder / "final.gds", f"{design}.gds", None),
        ("LEF", folder / "views" / f"{design}.lef", f"{design}.lef", f"MACRO {design}"),
        ("netlist", folder / "final.v", f"{design}.v", f"module {design}"),
        ("SPEF", folder / "final.spef", f"{design}.spef", f'*DESIGN "{design}"'),
    ]
    views += [(f"Liberty {corner}", folder / "views" / f"{design}_{corner}.lib", f"{design}_{corner}.lib",
               f'cell ("{design}")') for corner in CORNERS]
    views += [(f"SDC {mode}", folder / "views" / f"{design}_{mode}.sdc", f"{design}_{mode}.sdc", "create_clock")
              for mode in MODES]
    return views


def problem_of(path, text, layout):
    """Why a built view can't be handed off, or None."""
    if not path.is_file():
        return "missing"
    if path.stat().st_size == 0:
        return "empty"
    if layout.is_file() and path.stat().st_mtime < layout.stat().st_mtime:
        return f"older than {layout}"
    if text is not None:
        with open(path, errors="replace") as stream:
            if not any(text in line for line in stream):
                return f"holds no '{text}'"
    return None


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Copy the built hand-off views of each level into one folder.")
    parser.add_argument("--out", required=True, help="hand-off folder, replaced as a whole")
    parser.add_argument("--level", action="append", required=True, metavar="DESIGN=FOLDER",
                        help="a level's design name and build folder")
    options = parser.parse_args()

    # Check every view of every level before copying any
    levels = []
    failed = 0
    for entry in options.level:
        design, _, folder = entry.partition("=")
        if not design or not folder:
            print(f"FAIL handoff: '{entry}' is not DESIGN=FOLDER")
            return 1
        folder = Path(folder)
        views = views_of(design, folder)
        for kind, path, _, text in views:
            problem = problem_of(path, text, folder / "final.def")
            if problem:
                print(f"FAIL handoff: {design} {kind}: {path} is {problem}")
                failed += 1
        levels.append((design, views))
    if failed:
        print(f"FAIL handoff: {failed} views can't be handed off; nothing was copied")
        return 1

    # Copy them into a fresh folder, one subfolder a level, with a manifest
    out = Path(options.out)
    staging = out.with_name(out.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    manifest = []
    for design, views in levels:
        (staging / design).mkdir(parents=True)
        for kind, path, name, _ in views:
            target = staging / design / name
            shutil.copyfile(path, target)
            manifest.append(f"{digest(target)}  {design}/{name}  {kind}, from {path}")
            print(f"handoff: {design}/{name} ({kind})")
    (staging / "MANIFEST").write_text("\n".join(manifest) + "\n")
    shutil.rmtree(out, ignore_errors=True)
    staging.rename(out)
    print(f"PASS handoff: {len(manifest)} views of {', '.join(design for design, _ in levels)} in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
