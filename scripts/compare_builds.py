#!/usr/bin/env python3
"""Compare two build folders stage by stage and name the first stage of each level that differs."""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

STAGES = {
    "mre_slice": ["1_synth.v", "2_floorplan.odb", "3_pdn.odb", "4_place.odb", "5_cts.odb", "5_grt.odb",
                  "6_route.odb", "6_final.odb", "6_final.def", "6_final.gds"],
    "mre_lookup": ["1_synth.v", "2_floorplan.odb", "3_pdn.odb", "4_place.odb", "5_cts.odb", "5_grt.odb",
                   "6_route.odb", "6_final.odb", "6_final.def", "6_final.gds"],
    "mre_top": ["1_synth.v", "2_floorplan.odb", "3_pdn.odb", "4_place.odb", "5_cts.odb", "6_grt.odb",
                "6_route.odb", "6_eco.odb", "6_final.odb", "6_final.def", "6_final.gds"],
}

# GDS RECORDS
# BGNLIB and BGNSTR carry the dates of writing, which differ between any two
# builds, so their data is left out of the digest.
DATED_RECORDS = {0x0102, 0x0502}


def gds_digest(path):
    digest = hashlib.sha256()
    data = path.read_bytes()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        digest.update(data[offset:offset + 4])
        if kind not in DATED_RECORDS:
            digest.update(data[offset + 4:offset + length])
        offset += length
        if kind == 0x0400:
            break
    return digest.hexdigest()


def file_digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path)
    parser.add_argument("--levels", nargs="*", default=list(STAGES))
    args = parser.parse_args()

    differing = 0
    for level in args.levels:
        first_difference = None
        for stage in STAGES[level]:
            files = [folder / level / stage for folder in (args.first, args.second)]
            missing = [str(path) for path in files if not path.is_file()]
            if missing:
                print(f"MISS: {level} {stage}: {', '.join(missing)} missing")
                differing += 1
                first_difference = first_difference or stage
                continue
            digests = [file_digest(path) for path in files]
            verdict = "same" if digests[0] == digests[1] else "DIFFERS"
            print(f"{level:11s} {stage:16s} {verdict:8s} {digests[0][:16]} {digests[1][:16]}")
            if verdict != "same":
                differing += 1
                first_difference = first_difference or stage
        if first_difference:
            print(f"{level}: first stage that differs: {first_difference}")
        else:
            print(f"{level}: every stage the same")

    if differing:
        print(f"compare_builds: {differing} stage files differ or are missing")
        return 1
    print("compare_builds: the two builds are the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
