#!/usr/bin/env python3
"""Sources of an ECO: the base copied and patched."""

import argparse
import fcntl
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# What the patches may change: copied whole from the base
COPIED = ["rtl", "model", "tb", "tests/gen_cases.py"]
CASES = "tests/cases"
DESIGNS = ["design.json", "design_1200.json"]
MAX_RUNS = 12

# A metal revision's patches stand in eco/NAME/*.patch. Its bench runs are
# the base's and those that eco/NAME/runs names, one a line, each reading a
# case that the patched generator writes.
def chain(eco):
    return [eco]


def new_runs(eco):
    listed = ROOT / "eco" / eco / "runs"
    if not listed.is_file():
        return []
    return [line.strip() for line in listed.read_text().splitlines() if line.strip() and not line.startswith("#")]


def fail(message):
    sys.exit(f"apply: {message}")


def files_under(folder):
    return sorted(path.relative_to(folder) for path in folder.rglob("*")
                  if path.is_file() and "__pycache__" not in path.parts)


def copy_base(stage):
    for name in COPIED:
        source = ROOT / name
        if source.is_dir():
            for relative in files_under(source):
                target = stage / name / relative
                target.parent.mkdir(parents=True, exist_ok=True)
                shutil.copyfile(source / relative, target)
                shutil.copymode(source / relative, target)
        elif source.is_file():
            (stage / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(source, stage / name)
            shutil.copymode(source, stage / name)
        else:
            fail(f"{name} is missing")


def patched_paths(patch):
    paths = []
    for line in patch.read_text().splitlines():
        if line.startswith("+++ "):
            path = line[4:].split("\t")[0].strip()
            if path == "/dev/null" or not path.startswith("b/"):
                fail(f"{patch.name}: '{line}' is not a change of a file b/PATH")
            paths.append(path[2:])
    if not paths:
        fail(f"{patch.name} changes no file")
    return paths


def apply_patches(eco, stage):
    patches = []
    for revision in chain(eco):
        found = sorted((ROOT / "eco" / revision).glob("*.patch"))
        if not found:
            fail(f"eco/{revision} holds no patch")
        patches += found
    for patch in patches:
        for path in patched_paths(patch):
            if not any(path == name or path.startswith(name + "/") for name in COPIED):
                fail(f"{patch.name} changes {path}, which is not among the copied {', '.join(COPIED)}")
            if not (stage / path).is_file():
                fail(f"{patch.name} changes {path}, which the base does not have")
        done = subprocess.run(["patch", "-p1", "--fuzz=0", "--batch", "--forward", "--no-backup-if-mismatch",
                               "--reject-file=-", "-d", str(stage), "-i", str(patch)],
                              capture_output=True, text=True)
        report = done.stdout + done.stderr
        inexact = [line for line in report.splitlines()
                   if re.search(r"offset|fuzz|FAILED|reversed|Reversed|Skipping|ignored|malformed|rejects", line)]
        if done.returncode != 0 or inexact:
            fail(f"{patch.relative_to(ROOT)} does not apply cleanly (exit {done.returncode}):\n{report.rstrip()}")
        print(f"apply: {patch.relative_to(ROOT)} applied: "
              + ", ".join(line.split()[-1] for line in report.splitlines() if line.startswith("patching file")))


def generate_cases(eco, stage):
    environment = dict(os.environ, PYTHONDONTWRITEBYTECODE="1")
    command = [sys.executable, "-B", str(stage / "tests" / "gen_cases.py"), "--model", str(stage / "model"),
               "--out", str(stage / CASES)]
    added = [dict(word[1:].split("=", 1) for word in entry.split() if "=" in word)["test"] for entry in new_runs(eco)]
    written = []
    for names in ([], added) if added else ([],):
        done = subprocess.run(command + names, cwd=ROOT, capture_output=True, text=True, env=environment)
        if done.returncode != 0:
            fail(f"the case generator failed:\n{(done.stdout + done.stderr).rstrip()}")
        written += [line.split(":")[0] for line in done.stdout.splitlines() if "ingress beats" in line]
    print(f"apply: {len(written)} cases generated from the patched model: {', '.join(written)}")


def relocate(value, source):
    """A path of the base in the ECO's source folder, if it is one of the copied ones."""
    if value == CASES or value.startswith(CASES + "/"):
        return f"{source}/{value}"
    if any(value == name or value.startswith(name + "/") for name in COPIED):
        return f"{source}/{value}"
    return value


def design(eco, name, source, stage):
    stated = json.loads((ROOT / name).read_text())
    where = Path(source)

    def moved(value):
        new = relocate(value, source)
        if new != value and not (stage / Path(new).relative_to(where)).exists():
            fail(f"{name}: {value} has no counterpart in {source}")
        return new

    stated["files"] = [moved(path) for path in stated["files"]]
    stated["inc"] = [moved(path) for path in stated.get("inc") or []]
    stated["model"] = moved(stated["model"])
    bench = stated["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc") or []]
    bench["data"] = [moved(path) for path in bench.get("data") or []]
    if bench["data"] != [f"{source}/{CASES}"]:
        fail(f"{name}: the bench's data is {bench['data']}, not the one case folder {CASES}")

    # Every run reads its case from the ECO's folder
    runs = []
    for entry in bench["plusargs"] + new_runs(eco):
        if not isinstance(entry, str) or "+cases=" in entry:
            fail(f"{name}: the run {entry!r} is not a plain string without +cases")
        runs.append(f"{entry} +cases={source}/{CASES}")
        words = dict(word[1:].split("=", 1) for word in entry.split() if "=" in word)
        case = words["test"] + (f"_{words['seed']}" if "seed" in words else "")
        for suffix in (".in.hex", ".out.hex"):
            if not (stage / CASES / (case + suffix)).is_file():
                fail(f"{name}: the run {entry!r} has no case {case}{suffix}")
    if len(runs) > MAX_RUNS:
        fail(f"{name}: {len(runs)} bench runs, more than sign-off's {MAX_RUNS}")
    bench["plusargs"] = runs

    # The paths that stay in the base must not be among the copied ones
    for path in [stated["spec"], stated["flow"]["config"], *stated["flow"]["sdc"]]:
        if relocate(path, source) != path:
            fail(f"{name}: {path} would be copied but is left in the base")
    return json.dumps(stated, indent=2) + "\n"


def same(one, other):
    return one.is_file() and other.is_file() and one.read_bytes() == other.read_bytes()


def synchronise(stage, out):
    """Make out hold what stage holds: write the files that differ, remove those that are gone."""
    written, removed = [], []
    wanted = set(files_under(stage))
    for relative in sorted(wanted):
        source, target = stage / relative, out / relative
        if same(source, target) and (source.stat().st_mode & 0o777) == (target.stat().st_mode & 0o777):
            continue
        target.parent.mkdir(parents=True, exist_ok=True)
        temporary = target.with_name(f".{target.name}.apply")
        shutil.copyfile(source, temporary)
        shutil.copymode(source, temporary)
        os.replace(temporary, target)
        written.append(str(relative))
    if (out / "src").is_dir():
        for relative in files_under(out / "src"):
            if Path("src") / relative not in wanted:
                (out / "src" / relative).unlink()
                removed.append(str(Path("src") / relative))
        for folder in sorted((path for path in (out / "src").rglob("*") if path.is_dir()), reverse=True):
            if not any(folder.iterdir()):
                folder.rmdir()
    return written, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("eco", help="name of the ECO, a folder of eco/")
    parser.add_argument("out", type=Path, help="build folder, e.g. build/eco1")
    options = parser.parse_args()

    if not list((ROOT / "eco" / options.eco).glob("*.patch")):
        fail(f"unknown ECO {options.eco}")
    # Paths stay as written (build/ may be a link out of the checkout), since
    # sign-off reads the design files' paths from the project's root
    out = Path(os.path.normpath(options.out if options.out.is_absolute() else ROOT / options.out))
    source = os.path.relpath(out / "src", ROOT)
    if source.startswith(".."):
        fail(f"{options.out} is not inside the project, whose design files name paths from its root")

    # Hold the folder while writing it, because both grades' builds make the
    # same sources at once
    out.mkdir(parents=True, exist_ok=True)
    lock = open(out / ".apply.lock", "w")
    fcntl.flock(lock, fcntl.LOCK_EX)
    with tempfile.TemporaryDirectory(prefix=".apply.", dir=out) as scratch:
        stage = Path(scratch)
        copy_base(stage / "src")
        apply_patches(options.eco, stage / "src")
        generate_cases(options.eco, stage / "src")
        for name in DESIGNS:
            (stage / name).write_text(design(options.eco, name, source, stage / "src"))
        written, removed = synchronise(stage, out)

    print(f"apply: {options.eco} in {os.path.relpath(out, ROOT)}: "
          f"{len(written)} files written, {len(removed)} removed")
    for name in written:
        print(f"apply:   written {name}")
    for name in removed:
        print(f"apply:   removed {name}")


if __name__ == "__main__":
    main()
