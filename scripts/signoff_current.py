#!/usr/bin/env python3
"""Checks that a sign-off run's folder judged the files given, as they are now.

    signoff_current.py FOLDER FILE...

FOLDER/report.json lists the SHA-256 of every input of the run under "inputs", keyed by the path as the run read
it (for example build/cse/6_final.odb). Each FILE must be listed there and must still have that digest. The
project's own checks that take the top's netlist, parasitics or power from a sign-off folder (flat timing, the
drop at 1.25 times the heavier load) call this first, so that they never judge the files of an earlier database:
a sign-off run that is still going, or one made before the last final stage, fails here.

Exit 0 when every file matches; 1 when the report is missing, unreadable or has no inputs section, or a file is
missing, unlisted or changed; 2 on a usage error.
"""
import hashlib
import json
import pathlib
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip().splitlines()[2].strip(), file=sys.stderr)
        return 2
    folder = pathlib.Path(argv[1])
    report = folder / "report.json"
    try:
        data = json.loads(report.read_text())
    except FileNotFoundError:
        print(f"signoff_current: FAIL, no {report}: no sign-off run there, or it has not finished")
        return 1
    except (OSError, json.JSONDecodeError) as error:
        print(f"signoff_current: FAIL, {report} can't be read: {error}")
        return 1
    inputs = data.get("inputs") if isinstance(data, dict) else None
    if not isinstance(inputs, dict) or not inputs:
        print(f"signoff_current: FAIL, {report} has no inputs section")
        return 1
    for name in argv[2:]:
        if name not in inputs:
            print(f"signoff_current: FAIL, {report} does not list {name} among its inputs")
            return 1
        try:
            now = digest(name)
        except OSError as error:
            print(f"signoff_current: FAIL, {name} can't be read: {error}")
            return 1
        if now != inputs[name]:
            print(f"signoff_current: FAIL, {name} has changed since the sign-off run in {folder}")
            return 1
    print(f"signoff_current: the sign-off run in {folder} judged the current {', '.join(argv[2:])}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
