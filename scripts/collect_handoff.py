#!/usr/bin/env python3
# Hand-off views of each level

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
# Supply and temperature of each corner, as the timing views must state them
CONDITIONS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
GENERATOR = "scripts/collect_handoff.py"
RECORD_LINE = re.compile(r"^([0-9a-f]{64})  (.+)$")


class HandoffError(Exception):
    pass


class View:
    """One file of a level: what it is, where it is built, its hand-off name, the text that it must
    hold, the input record of the session that wrote it, and sources that no record lists."""

    def __init__(self, kind, path, name, text=None, record=None, sources=()):
        self.kind = kind
        self.path = path
        self.name = name
        self.text = text
        self.record = record
        self.sources = list(sources)


def views_of(design, folder, grades):
    views = [
        View("GDS", folder / "final.gds", f"{design}.gds", sources=["scripts/stream_gds.py"]),
        View("LEF", folder / "views" / f"{design}.lef", f"{design}.lef", f"MACRO {design}", folder / "abstract_SS.sum"),
        View("netlist", folder / "final.v", f"{design}.v", f"module {design}"),
        View("SPEF", folder / "final.spef", f"{design}.spef", f'*DESIGN "{design}"'),
    ]
    views += [View(f"Liberty {corner}", folder / "views" / f"{design}_{corner}.lib", f"{design}_{corner}.lib",
                   f"library ({design}_{corner})", folder / f"abstract_{corner}.sum") for corner in CORNERS]
    views += [View(f"SDC {grade} {mode}", folder / "views" / f"{design}_{grade}_{mode}.sdc", f"{design}_{grade}_{mode}.sdc",
                   "create_clock", folder / f"sdc_{grade}_{mode}.sum") for grade in grades for mode in MODES]
    return views


class Records:
    """The input records (.sum) that make writes before each step: a command line, then the
    SHA-256 and path of every input. They chain the built files back to their sources."""

    def __init__(self, build):
        self.build = build.resolve()
        self.hashes = {}
        self.parsed = {}

    def digest(self, path):
        key = os.path.realpath(path)
        if key not in self.hashes:
            sha = hashlib.sha256()
            with open(path, "rb") as stream:
                for block in iter(lambda: stream.read(1 << 22), b""):
                    sha.update(block)
            self.hashes[key] = sha.hexdigest()
        return self.hashes[key]

    def read(self, record):
        if record not in self.parsed:
            try:
                lines = record.read_text().splitlines()
            except OSError:
                raise HandoffError(f"{record} is missing, so what the file was built from is unknown")
            inputs = []
            for line in lines[1:]:
                match = RECORD_LINE.match(line)
                if not match:
                    raise HandoffError(f"{record}: unreadable line '{line[:60]}'")
                inputs.append((match[1], Path(match[2])))
            if not lines or not inputs:
                raise HandoffError(f"{record} lists no inputs")
            self.parsed[record] = (lines[0], inputs)
        return self.parsed[record]

    def is_built(self, path):
        return str(path.resolve()).startswith(str(self.build) + os.sep)

    @staticmethod
    def record_of(path):
        """The record of the step that wrote a built file, or None where the file comes with another
        one of its step (a stage's DEF, netlist and extraction come with its database)."""
        folder = path.parent
        if path.suffix == ".odb" or path.name == "synth.v":
            return path.with_suffix(".sum")
        if path.name in ("dont_use.txt", "excluded.txt"):
            return folder / "inputs.sum"
        if folder.name == "views":
            stem = path.stem
            for corner in CORNERS:
                if path.suffix == ".lib" and stem.endswith(f"_{corner}"):
                    return folder.parent / f"abstract_{corner}.sum"
            for mode in MODES:
                if path.suffix == ".sdc" and stem.endswith(f"_{mode}"):
                    grade = stem[:-len(mode) - 1].rpartition("_")[2]
                    return folder.parent / f"sdc_{grade}_{mode}.sum"
            if path.suffix == ".lef":
                return folder.parent / "abstract_SS.sum"
        return None

    def trace(self, record, product):
        """Sources behind a record, and the faults that make its product stale: (file, fault, record)."""
        sources = set()
        faults = []
        pending = [(record, product)]
        seen = set()
        while pending:
            record, product = pending.pop()
            if record in seen:
                continue
            seen.add(record)
            _, inputs = self.read(record)
            if product is not None and product.exists() and product.stat().st_mtime < record.stat().st_mtime:
                faults.append((product, "is older than its input record", record))
            for recorded, path in inputs:
                if not path.is_file():
                    faults.append((path, "is missing, an input of", record))
                    continue
                if self.digest(path) != recorded:
                    faults.append((path, "changed after it was recorded in", record))
                if path.is_absolute() and not self.is_built(path):
                    continue
                if self.is_built(path):
                    inner = self.record_of(path)
                    if inner is not None:
                        pending.append((inner, path))
                else:
                    sources.add(path)
        return sources, faults


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(arguments[:2])} failed: {result.stderr.strip()[:200]}")
    return result.stdout


def source_commit(sources):
    """The last commit that changed any of the sources, and the sources that differ from it."""
    names = sorted(str(path) for path in sources)
    if not names:
        raise HandoffError("no source file is recorded")
    tracked = set(git("ls-files", "--", *names).split("\n"))
    untracked = [name for name in names if name not in tracked]
    changed = [line[3:] for line in git("status", "--porcelain", "--", *names).splitlines()]
    commit = git("log", "-1", "--format=%H", "--", *names).strip()
    if not commit:
        raise HandoffError(f"no commit holds {names[0]}")
    return commit, sorted(set(untracked + changed))


def mode_of(command, key):
    """The value that the last assignment of an environment variable gives it on a command line."""
    values = re.findall(rf"(?:^|\s){key}=(\S+)", command)
    return values[-1] if values else None


def check_text(path, text):
    with open(path, errors="replace") as stream:
        if not any(text in line for line in stream):
            raise HandoffError(f"{path} holds no '{text}'")


def check_liberty(view, corner, records):
    """The timing view states its corner and was written in its own session without input drivers."""
    with open(view.path, errors="replace") as stream:
        head = stream.read(4096)
    for key, expected in zip(("nom_voltage", "nom_temperature"), CONDITIONS[corner]):
        found = re.search(rf"\b{key}\s*:\s*([-\d.]+)", head)
        if not found or abs(float(found[1]) - expected) > 1e-6:
            raise HandoffError(f"{view.path} gives {key} {found[1] if found else 'none'}, not {expected} of {corner}")
    command, _ = records.read(view.record)
    if mode_of(command, "CORNER") != corner or len(re.findall(r"(?:^|\s)CORNER=", command)) != 1:
        raise HandoffError(f"{view.record} is not a session of the {corner} corner alone")
    constraints = view.record.parent / f"abstract_{corner}.sdc"
    if not constraints.is_file():
        raise HandoffError(f"{constraints}, the constraints that {view.path} was written with, is missing")
    if "set_driving_cell" in constraints.read_text(errors="replace"):
        raise HandoffError(f"{constraints}, which {view.path} was written with, drives the inputs")
    return mode_of(command, "SIGNOFF_MODE")


def gds_fingerprint(layout, cell):
    """Bounding box, own shapes by layer and instances of a cell, which differ between layouts."""
    shapes = tuple(sorted((str(layout.get_info(index)), cell.shapes(index).size())
                          for index in layout.layer_indexes() if cell.shapes(index).size()))
    return str(cell.bbox()), shapes, cell.child_instances()


def check_gds(levels):
    """Each GDS has its design as its one top cell, and a level placed in another is its own layout."""
    import klayout.db as db
    layouts = {}
    for design, views in levels:
        path = next(view.path for view in views if view.kind == "GDS")
        layout = db.Layout()
        try:
            layout.read(str(path))
        except RuntimeError as error:
            raise HandoffError(f"{path} can't be read: {str(error)[:120]}")
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [design]:
            raise HandoffError(f"{path} has the top cells {', '.join(tops) or 'none'}, not {design} alone")
        layouts[design] = (path, layout)
    notes = []
    for design, (path, layout) in layouts.items():
        for other, (other_path, other_layout) in layouts.items():
            placed = layout.cell(other) if other != design else None
            if placed is None:
                continue
            if gds_fingerprint(layout, placed) != gds_fingerprint(other_layout, other_layout.cell(other)):
                raise HandoffError(f"the {other} cell in {path} is not the layout in {other_path}")
            notes.append(f"{path} holds the layout of {other} from {other_path}")
    return notes


def header_line(view, design, commit, changed, target="commit-views"):
    """The first line of a committed view: its generator and the commit of the sources it was built from."""
    text = f"Generated by make {target} ({GENERATOR}) from the routed {design} of commit {commit}"
    if changed:
        text += " with uncommitted changes"
    return f"# {text}" if view.kind == "LEF" else f"/* {text} */"


def headed_copy(view, design, commit, changed, target="commit-views"):
    """The view with its writer's own first comment line, which names the writer's version, replaced by the header."""
    lines = view.path.read_text().splitlines(keepends=True)
    first = lines[0].strip() if lines else ""
    if first.startswith("#") or (first.startswith("/*") and first.endswith("*/")):
        lines = lines[1:]
    return header_line(view, design, commit, changed, target) + "\n" + "".join(lines)


def write_if_changed(path, text):
    if path.is_file() and path.read_text() == text:
        return False
    path.parent.mkdir(parents=True, exist_ok=True)
    staging = path.with_name(path.name + ".new")
    staging.write_text(text)
    staging.rename(path)
    return True


def summary(design, found):
    """One line for each file and fault, naming the views it touches and one of the records."""
    grouped = {}
    for kind, (path, fault, record) in found:
        kinds, where = grouped.setdefault((path, fault), ([], set()))
        if kind not in kinds:
            kinds.append(kind)
        where.add(record)
    lines = []
    for (path, fault), (kinds, where) in grouped.items():
        first = sorted(where)[0]
        more = f" and {len(where) - 1} more" if len(where) > 1 else ""
        lines.append(f"{design} {', '.join(kinds)}: {path} {fault} {first}{more}")
    return lines


def trace_level(design, folder, records, grades, kinds=None):
    """Faults of each view of a level, and the sources of each; kinds keeps views whose kind starts so."""
    views = [view for view in views_of(design, folder, grades) if kinds is None or view.kind.startswith(kinds)]
    faults = []
    stale = []
    traced = {}
    layout_sources = None
    layout_record = folder / "abstract_SS.sum"
    for view in views:
        problem = None
        if not view.path.is_file():
            problem = "is missing"
        elif view.path.stat().st_size == 0:
            problem = "is empty"
        if problem:
            faults.append(f"{design} {view.kind}: {view.path} {problem}")
            continue
        try:
            if view.text:
                check_text(view.path, view.text)
            if view.record is None:
                # A file with no record of its own comes from the layout that the abstract was written from
                if layout_sources is None:
                    _, inputs = records.read(layout_record)
                    databases = [path for _, path in inputs if path.suffix == ".odb" and path.parent == folder]
                    if len(databases) != 1:
                        raise HandoffError(f"{layout_record} names {len(databases)} databases of {folder}")
                    database_record = records.record_of(databases[0])
                    layout_sources, found = records.trace(database_record, databases[0])
                    stale.extend(("layout", fault) for fault in found)
                if view.path.stat().st_mtime < database_record.stat().st_mtime:
                    faults.append(f"{design} {view.kind}: {view.path} is older than {database_record}")
                if view.kind == "GDS" and view.path.stat().st_mtime < (folder / "final.def").stat().st_mtime:
                    faults.append(f"{design} GDS: {view.path} is older than {folder / 'final.def'}")
                sources = set(layout_sources) | {Path(source) for source in view.sources}
            else:
                sources, found = records.trace(view.record, view.path)
                stale.extend((view.kind, fault) for fault in found)
            traced[view.name] = (view, sources)
        except (HandoffError, OSError) as error:
            faults.append(f"{design} {view.kind}: {error}")
    return views, traced, faults + summary(design, stale)


def main():
    parser = argparse.ArgumentParser(description="Collect the built views of each level for chip integration, "
                                                 "or head the abstracts and timing views for committing.")
    parser.add_argument("--level", action="append", required=True, metavar="DESIGN=FOLDER",
                        help="a level's design name and build folder")
    parser.add_argument("--grade", action="append", default=[], metavar="GRADE=PS",
                        help="a speed grade and its core period in ps, whose constraints are handed off")
    parser.add_argument("--build", default="build", help="the build area, whose files are traced by their records")
    parser.add_argument("--out", help="hand-off folder, replaced as a whole")
    parser.add_argument("--cells", help="folder of the excluded cell list, handed off with the list's script")
    parser.add_argument("--cell-script", default="scripts/cell_list.py", help="the script that derives the list")
    parser.add_argument("--views", help="write the headed abstracts and timing views into this folder")
    parser.add_argument("--commit-to", help="also copy the headed views here, refusing uncommitted sources")
    parser.add_argument("--target", default="commit-views", help="the make target that the views' header names")
    options = parser.parse_args()
    if not options.out and not options.views:
        parser.error("give --out, --views or both")
    grades = {}
    for entry in options.grade:
        grade, _, period = entry.partition("=")
        if not grade or not period.isdigit():
            parser.error(f"'{entry}' is not GRADE=PS")
        grades[grade] = period
    if options.out and not grades:
        parser.error("give each speed grade with --grade, since the constraints are handed off for each")

    records = Records(Path(options.build))
    levels = []
    faults = []
    for entry in options.level:
        design, _, folder = entry.partition("=")
        if not design or not folder:
            print(f"FAIL handoff: '{entry}' is not DESIGN=FOLDER")
            return 1
        print(f"handoff: tracing the views of {design} in {folder}")
        views, traced, found = trace_level(design, Path(folder), records, grades,
                                           None if options.out else ("LEF", "Liberty"))
        faults += found
        levels.append((design, views, traced))

    # Name the commit of each file's sources, and check the timing views
    commits = {}
    modes = {}
    try:
        for design, views, traced in levels:
            for name, (view, sources) in traced.items():
                commit, changed = source_commit(sources)
                commits[(design, name)] = (commit, changed)
                if view.kind.startswith("Liberty"):
                    modes[(design, name)] = check_liberty(view, view.kind.split()[1], records)
                if view.kind.startswith("SDC"):
                    _, grade, mode = view.kind.split()
                    command, _ = records.read(view.record)
                    if mode_of(command, "SIGNOFF_MODE") != mode:
                        raise HandoffError(f"{view.path} was written in mode {mode_of(command, 'SIGNOFF_MODE')}")
                    periods = re.findall(r"(?:^|\s)CORE_PERIOD_PS=(\S+)", command)
                    if periods != [grades[grade]]:
                        found = " and ".join(f"{period} ps" for period in periods) or "no core period"
                        raise HandoffError(f"{view.path} was written at {found}, not {grades[grade]} ps of the {grade} grade")
    except HandoffError as error:
        faults.append(str(error))
    if faults:
        for fault in faults:
            print(f"FAIL handoff: {fault}")
        print(f"FAIL handoff: {len(faults)} faults; nothing was written")
        return 1

    # Head the abstracts and timing views, which are committed
    headed = {}
    for design, views, traced in levels:
        for name, (view, _) in traced.items():
            if view.kind == "LEF" or view.kind.startswith("Liberty"):
                commit, changed = commits[(design, name)]
                headed[(design, name)] = headed_copy(view, design, commit, changed, options.target)
    if options.views:
        for (design, name), text in headed.items():
            path = Path(options.views) / name
            state = "wrote" if write_if_changed(path, text) else "kept"
            print(f"views: {state} {path}, {text.splitlines()[0]}")
    if options.commit_to:
        refused = [(design, name, changed) for (design, name), (_, changed) in commits.items()
                   if changed and (design, name) in headed]
        for design, name, changed in refused:
            print(f"FAIL views: {design} {name} is built from uncommitted changes to {', '.join(changed[:4])}")
        if refused:
            return 1
        for (design, name), text in headed.items():
            path = Path(options.commit_to) / name
            write_if_changed(path, text)
            print(f"views: copied {path} for committing")
        print(f"PASS views: {len(headed)} views in {options.commit_to}; commit them by name")
    if not options.out:
        return 0

    # Refuse a hand-off built from uncommitted sources, whose commit can't be named
    changed = sorted({name for (commit, names) in commits.values() for name in names})
    if changed:
        print(f"FAIL handoff: the views are built from uncommitted changes to {', '.join(changed[:6])}")
        return 1
    try:
        notes = check_gds([(design, views) for design, views, _ in levels])
    except HandoffError as error:
        print(f"FAIL handoff: {error}")
        return 1

    # Copy the views into a fresh folder, one subfolder a level, then the cell list
    out = Path(options.out)
    staging = out.with_name(out.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    rows = []
    for design, views, traced in levels:
        (staging / design).mkdir(parents=True)
        for view in views:
            target = staging / design / view.name
            if (design, view.name) in headed:
                target.write_text(headed[(design, view.name)])
            else:
                shutil.copyfile(view.path, target)
            kind = view.kind
            if (design, view.name) in modes:
                kind += f", mode {modes[(design, view.name)]}"
            rows.append((target, design, commits[(design, view.name)][0], f"{kind}, from {view.path}"))
            print(f"handoff: {design}/{view.name} ({view.kind})")
    if options.cells:
        cells = Path(options.cells)
        try:
            sources, found = records.trace(cells / "inputs.sum", cells / "excluded.txt")
            script = Path(options.cell_script)
            if found or script not in sources:
                raise HandoffError("; ".join(found) or f"{cells / 'inputs.sum'} does not list {script}")
            commit, changed = source_commit(sources)
            if changed:
                raise HandoffError(f"the cell list is built from uncommitted changes to {', '.join(changed)}")
        except HandoffError as error:
            print(f"FAIL handoff: cell list: {error}")
            shutil.rmtree(staging, ignore_errors=True)
            return 1
        (staging / "cells").mkdir()
        for source, name, kind in ((cells / "excluded.txt", "excluded.txt", "excluded cell list"),
                                   (script, script.name, "script that derives the excluded cell list")):
            shutil.copyfile(source, staging / "cells" / name)
            rows.append((staging / "cells" / name, "both", commit, f"{kind}, from {source}"))
            print(f"handoff: cells/{name} ({kind})")

    # Write the manifest
    head = git("rev-parse", "HEAD").strip()
    lines = [
        f"# Hand-off manifest of {', '.join(design for design, _, _ in levels)}, generated by {GENERATOR} "
        "(make handoff). Do not edit.",
        f"# Collected in the checkout of commit {head}. The commit of each file is the last commit that",
        "# changed a source file it was built from, as the build's input records list them.",
        "# SPEF: the ASAP7 platform has one extraction rule set (rcx_patterns.rules), so each level has one",
        "# SPEF, which serves every timing corner.",
        "# Liberty: each corner was written in a session of its own, from constraints without input drivers.",
        "# SDC: each speed grade's constraints in each mode, at its core period ("
        + ", ".join(f"{grade} {period} ps" for grade, period in grades.items()) + ").",
        "# GDS: a level that another places is merged into that level's GDS. The SRAM fakeram_256x64 is an",
        "# empty cell, because the platform has no layout of it.",
    ]
    lines += [f"# {note}" for note in notes]
    lines.append(f"# {'file':<28} {'level':<10} {'bytes':>11}  {'sha256':<64}  {'commit':<40}  kind")
    for target, level, commit, kind in rows:
        name = str(target.relative_to(staging))
        lines.append(f"{name:<30} {level:<10} {target.stat().st_size:>11}  {records.digest(target)}  {commit}  {kind}")
    (staging / "MANIFEST").write_text("\n".join(lines) + "\n")
    shutil.rmtree(out, ignore_errors=True)
    staging.rename(out)
    print(f"PASS handoff: {len(rows)} files of {', '.join(design for design, _, _ in levels)} in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
