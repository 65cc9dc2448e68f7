#!/usr/bin/env python3
"""File lists of the speed grades' design files."""

import argparse
import json
import sys

LISTS = (("files",), ("inc",), ("bench", "files"), ("bench", "inc"), ("bench", "data"))


def entry(design, keys):
    for key in keys:
        design = design.get(key) if isinstance(design, dict) else None
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="design.json of the release grade")
    parser.add_argument("others", nargs="+", help="design files of the other grades")
    parser.add_argument("--body", action="append", default=[], metavar="FILE=OTHER",
                        help="the other design files list OTHER in place of FILE, and the reference never lists OTHER")
    args = parser.parse_args()
    bodies = dict(pair.split("=", 1) for pair in args.body)

    # Read every design file
    designs = {}
    for path in [args.reference] + args.others:
        try:
            with open(path) as stream:
                designs[path] = json.load(stream)
        except (OSError, ValueError) as error:
            print(f"DESIGNS FAIL: {path} not read ({error})")
            return 1
    reference = designs[args.reference]
    if not entry(reference, ("files",)):
        print(f"DESIGNS FAIL: {args.reference} lists no RTL")
        return 1

    # Check that the reference compiles no other body
    differences = 0
    for other in bodies.values():
        if other in (entry(reference, ("files",)) or []):
            differences += 1
            print(f"designs: {args.reference} lists {other}, which only the other design files may compile")

    # Compare each file list with the reference's, each other body in its file's place
    reference_lists = {keys: entry(reference, keys) for keys in LISTS}
    if bodies:
        files = reference_lists[("files",)]
        reference_lists[("files",)] = [bodies.get(name, name) for name in files]
        for name, other in bodies.items():
            print(f"designs: {other} in place of {name}")
    for path in args.others:
        for keys in LISTS:
            name = ".".join(keys)
            expected, found = reference_lists[keys], entry(designs[path], keys)
            if found == expected:
                print(f"designs: {path} {name}: {len(expected or [])} entries, as in {args.reference}")
                continue
            differences += 1
            expected, found = expected or [], found or []
            print(f"designs: {path} {name} differs from {args.reference}")
            for item in expected:
                if item not in found:
                    print(f"designs:   missing {item}")
            for item in found:
                if item not in expected:
                    print(f"designs:   extra {item}")
            if sorted(map(str, expected)) == sorted(map(str, found)):
                print("designs:   same entries in another order")
    if differences:
        print(f"DESIGNS FAIL: {differences} file lists differ")
        return 1
    print(f"DESIGNS PASS: {len(args.others) + 1} design files with the same file lists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
