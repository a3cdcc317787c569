#!/usr/bin/env python3
"""Build identification of the sources: the commit and whether the image sources differ from it."""
import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
IMAGE_SOURCES = ["rtl", "constraints"]


def git(*arguments):
    result = subprocess.run(["git", "-C", ROOT] + list(arguments), capture_output=True, text=True)
    if result.returncode != 0:
        return None
    return result.stdout


def source_id():
    """(commit, modified): the first 32 bits of the commit, and 1 when the image sources differ from it.

    Outside a git checkout the image carries commit 0 with the modified bit set.
    """
    head = git("rev-parse", "--verify", "HEAD")
    if head is None:
        return 0, 1
    changes = git("status", "--porcelain", "--", *IMAGE_SOURCES)
    if changes is None:
        return 0, 1
    return int(head.strip()[:8], 16), 1 if changes.strip() else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--update", metavar="FILE",
                        help="write the identification to FILE, only when it changed")
    args = parser.parse_args()
    commit, modified = source_id()
    text = "%08x %d\n" % (commit, modified)
    if args.update:
        if not os.path.isfile(args.update) or open(args.update).read() != text:
            os.makedirs(os.path.dirname(os.path.abspath(args.update)), exist_ok=True)
            with open(args.update, "w") as handle:
                handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
