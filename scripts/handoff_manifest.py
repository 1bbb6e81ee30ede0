#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="the hand-off folder; view paths are relative to it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--view", action="append", required=True, help="LEVEL|VIEW|PATH|SOURCE")
    args = parser.parse_args()

    rows = []
    misses = []
    for entry in args.view:
        fields = entry.split("|")
        if len(fields) != 4:
            misses.append(f"cannot read the view entry '{entry}'")
            continue
        level, view, name, source = fields
        path = Path(args.dir) / name
        if not path.is_file():
            misses.append(f"{level} {view}: {path} is missing")
            continue
        size = path.stat().st_size
        if size == 0:
            misses.append(f"{level} {view}: {path} is empty")
            continue
        # A flat timing report ends with its verdict, which goes beside its source.
        if path.name.endswith(".paths.rpt"):
            lines = path.read_text().rstrip().splitlines()
            source = f"{source} ({lines[-1]})"
        rows.append((level, view, name, f"{size:,}", digest(path), source))

    out = Path(args.out)
    if misses:
        out.unlink(missing_ok=True)
        for text in misses:
            print(f"MISS: {text}")
        print(f"handoff_manifest: FAILED with {len(misses)} missing or empty views")
        sys.exit(1)

    levels = list(dict.fromkeys(row[0] for row in rows))
    rows.sort(key=lambda row: levels.index(row[0]))
    header = ("level", "view", "file", "bytes", "sha256", "source")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(5)]
    lines = [f"Hand-off views of Matelica-MRE in {args.dir}, written by make handoff.", ""]
    for row in [header] + rows:
        lines.append("  ".join(field.ljust(width) for field, width in zip(row, widths)) + "  " + row[5])
    out.write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(rows)} views listed in {out}")


if __name__ == "__main__":
    main()
