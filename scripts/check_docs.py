#!/usr/bin/env python3
"""Parse reStructuredText files and fail on any warning."""

import sys

import docutils.core
import docutils.utils


def main(paths):
    bad = 0
    for path in paths:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
        try:
            docutils.core.publish_doctree(
                text,
                source_path=path,
                settings_overrides={"halt_level": 2, "report_level": 2, "file_insertion_enabled": False},
            )
        except docutils.utils.SystemMessage as error:
            print(f"docs: {path}: {error}")
            bad += 1
            continue
        print(f"docs: {path}: ok")
    if not paths:
        print("docs: no files given")
        return 1
    print(f"docs: {len(paths) - bad} passed, {bad} failed")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
