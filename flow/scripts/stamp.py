#!/usr/bin/env python3
"""Writes the sha256 of a stage's inputs to its stamp file, only when it changed.

A stage's target depends on its stamp, so make redoes the stage when the
content of an input changes, not when its date does.
usage: stamp.py [--build DIR] STAMP [--value TEXT ...] FILE ...

Each file counts by its content and its name: relative to the build folder
(--build) for a file in it, relative to the checkout for another file of the
checkout, and absolute otherwise (the kit's files). The checkout is the folder
that holds flow/scripts/stamp.py. Values count as given, with the build
folder's and the checkout's absolute paths in them replaced likewise. Another
checkout, or another build folder, thus gives the same stamp for the same
inputs. Paths are taken as written, links unresolved, as make's abspath does.
"""

import hashlib
import os
import pathlib
import sys

CHECKOUT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))


def inside(path, folder):
    return path == folder or path.startswith(folder.rstrip(os.sep) + os.sep)


def name_of(item, build):
    """The name by which a file counts in the stamp."""
    path = os.path.abspath(item)
    if build and inside(path, build):
        return "build:" + os.path.relpath(path, build)
    if inside(path, CHECKOUT):
        return "checkout:" + os.path.relpath(path, CHECKOUT)
    return path


def plain_value(text, build):
    """A value with the build folder's and the checkout's paths made relative."""
    if build:
        text = text.replace(build.rstrip(os.sep) + os.sep, "build:").replace(build, "build:")
    return text.replace(CHECKOUT + os.sep, "checkout:").replace(CHECKOUT, "checkout:")


def stamp_digest(args):
    """The stamp file and the sha256 of the inputs that the arguments name."""
    args = list(args)
    build = None
    if "--build" in args:
        at = args.index("--build")
        build = os.path.abspath(args[at + 1])
        del args[at:at + 2]
    stamp = args.pop(0)
    digest = hashlib.sha256()
    while args:
        item = args.pop(0)
        if item == "--value":
            digest.update(b"value\0" + plain_value(args.pop(0), build).encode() + b"\0")
            continue
        path = pathlib.Path(item)
        if not path.is_file():
            sys.exit(f"stamp.py: input {item} is missing")
        digest.update(b"file\0" + name_of(item, build).encode() + b"\0" + path.read_bytes() + b"\0")
    return pathlib.Path(stamp), digest.hexdigest()


def main():
    args = sys.argv[1:]
    if not args:
        sys.exit(__doc__)
    stamp, digest = stamp_digest(args)
    line = digest + "\n"
    if not stamp.exists() or stamp.read_text() != line:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(line)


if __name__ == "__main__":
    main()
