#!/usr/bin/env python3
"""Decide by content which flow stages must be redone.

ORFS redoes a stage when a file it depends on is newer than the stage's database, so a fresh
checkout would redo everything, and a hook edited back to its old text would still count as
changed. We keep, beside each stage's database, a digest of the files that the stage reads
(its hooks and its part of the settings).

  stage_inputs.py check RESULTS STAGE=FILE,FILE ...   before the flow runs
  stage_inputs.py record RESULTS STAGE=FILE,FILE ...  after it ran

check removes the database of every stage whose files changed since it was recorded, and
then touches the remaining results in their present order, so that the flow's date checks
see them as newer than any source. It also keeps the digests it computed, and record writes
those, not the files' content at record time: a file edited while the flow runs then counts
as changed at the next check. A database without a digest is taken as it is and gets one at
the next record.

A file named with a leading @ is a database that another target builds, such as the slice's
last ECO round for the first kit round. Its content counts, read when the check or the record
runs, since the dates of results in other folders say nothing once a check has touched them.
"""
import hashlib
import os
import sys
import time


def digest(files):
    total = hashlib.sha256()
    for name in files:
        if name.startswith("@"):
            continue
        with open(name, "rb") as handle:
            total.update(name.encode() + b"\0" + handle.read() + b"\0")
    return total.hexdigest()


def upstream(files):
    names = [name[1:] for name in files if name.startswith("@")]
    if not names:
        return ""
    total = hashlib.sha256()
    for name in names:
        total.update(name.encode() + b"\0")
        if not os.path.exists(name):
            total.update(b"missing\0")
            continue
        with open(name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 24), b""):
                total.update(block)
        total.update(b"\0")
    return " " + total.hexdigest()


def parse(arguments):
    stages = []
    for argument in arguments:
        stage, _, files = argument.partition("=")
        stages.append((stage, [name for name in files.split(",") if name]))
    return stages


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("check", "record"):
        sys.exit(__doc__)
    action, results = sys.argv[1], sys.argv[2]
    stages = parse(sys.argv[3:])
    if not os.path.isdir(results):
        return

    for stage, files in stages:
        database = os.path.join(results, stage)
        stamp = database + ".inputs"
        pending = database + ".pending"
        if action == "record":
            if os.path.exists(pending):
                with open(pending) as handle:
                    current = handle.read().strip()
                os.remove(pending)
            else:
                current = digest(files)
            if os.path.exists(database):
                with open(stamp, "w") as handle:
                    handle.write(current + upstream(files) + "\n")
            continue
        current = digest(files)
        with open(pending, "w") as handle:
            handle.write(current + "\n")
        current += upstream(files)
        if not os.path.exists(database) or not os.path.exists(stamp):
            continue
        with open(stamp) as handle:
            recorded = handle.read().strip()
        if recorded != current:
            print(f"stage_inputs: the inputs of {stage} changed, so it is redone")
            os.remove(database)
            os.remove(stamp)

    if action == "check":
        names = [os.path.join(results, name) for name in os.listdir(results)]
        files = sorted((os.path.getmtime(name), name) for name in names if os.path.isfile(name))
        now = time.time()
        for index, (_, name) in enumerate(files):
            moment = now + index * 0.001
            os.utime(name, (moment, moment))


if __name__ == "__main__":
    main()
