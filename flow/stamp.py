#!/usr/bin/env python3
"""Content stamp of a build stage."""
import hashlib
import pathlib
import sys


def main(argv):
    # Sum the files' contents and the settings after "--", and rewrite the stamp
    # only when the sum changes, so that make redoes a stage only then
    stamp = pathlib.Path(argv[1])
    words = argv[2:]
    files, settings = words, []
    if "--" in words:
        at = words.index("--")
        files, settings = words[:at], words[at + 1:]
    digest = hashlib.sha256()
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: {name} is missing")
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    for setting in settings:
        digest.update(b"setting\0" + setting.encode() + b"\0")
    value = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main(sys.argv)
