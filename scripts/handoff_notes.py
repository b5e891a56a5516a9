#!/usr/bin/env python3
"""Notes of the hand-off folder"""

import argparse
import datetime
import hashlib
import pathlib
import subprocess
import sys
import textwrap

SECTION = "Hand-off views"


def section(path):
    """Body of the hand-off section of the integration notes, up to the next heading of its level."""
    lines = pathlib.Path(path).read_text().splitlines()
    for start in range(len(lines) - 1):
        if lines[start] == SECTION and set(lines[start + 1]) == {"-"}:
            break
    else:
        return None
    body = []
    for index in range(start + 2, len(lines)):
        following = lines[index + 1] if index + 1 < len(lines) else ""
        if lines[index] and following and set(following) == {"-"} and len(following) >= len(lines[index]):
            break
        body.append(lines[index])
    return "\n".join(body).strip()


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    text += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return "\n".join(text + [rule])


def revision():
    head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout
    return f"{head or 'unknown'}{' with local changes' if changed.strip() else ''}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--title", default="Bandama-ARB hand-off views")
    parser.add_argument("--about", help="paragraph that opens the notes, ahead of the section")
    parser.add_argument("--change-list", help="an ECO's change list, given whole after the files")
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.folder)
    notes = folder / "NOTES.rst"

    body = section(arguments.doc)
    if not body:
        print(f"notes: FAIL {arguments.doc} has no section {SECTION}")
        return 1

    # List every file with its size and hash
    rows = [("file", "bytes", "SHA-256")]
    for path in sorted(folder.rglob("*")):
        if path.is_file() and path != notes:
            digest = hashlib.sha256(path.read_bytes()).hexdigest()
            rows.append((str(path.relative_to(folder)), str(path.stat().st_size), digest))

    # Take the read-back lines in the order the sessions ran
    logs = sorted((log for log in pathlib.Path(arguments.logs).glob("*.log") if not log.name.startswith("bad_")),
                  key=lambda log: log.stat().st_mtime)
    lines = [line for log in logs for line in log.read_text().splitlines() if line.startswith("readback:")]
    if not lines:
        print(f"notes: FAIL no read-back lines in {arguments.logs}")
        return 1
    failed = [line for line in lines if "FAIL" in line]
    if failed:
        print(f"notes: FAIL the read-back logs hold failures: {failed[0]}")
        return 1

    changes = None
    if arguments.change_list:
        try:
            changes = pathlib.Path(arguments.change_list).read_text().splitlines()
        except OSError as error:
            print(f"notes: FAIL cannot read the change list: {error}")
            return 1
        if not any(line.startswith("Spares used") for line in changes):
            print(f"notes: FAIL {arguments.change_list} lists no spares")
            return 1

    stamp = datetime.datetime.now().strftime("%Y-%m-%d %H:%M")
    title = arguments.title
    text = [title, "=" * len(title), ""]
    if arguments.about:
        text += [textwrap.fill(" ".join(arguments.about.split()), 78), ""]
    text += [body, "", "Files", "-----", "",
            f"Built by make handoff on {stamp} from revision {revision()}.", "", table(rows), "",
            "Read-back", "---------", "", "The read-back sessions of that run printed these lines.", "", "::", ""]
    text += [f"  {line}" for line in lines]
    if changes:
        text += ["", "Change list", "-----------", "", "The ECO's stage wrote this change list of the tile.", "", "::", ""]
        text += [f"  {line}" if line else "" for line in changes]
    notes.write_text("\n".join(text) + "\n")
    print(f"notes: wrote {notes}, {len(rows) - 1} files, {len(lines)} read-back lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
