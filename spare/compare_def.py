import argparse
import collections
import re
import sys

FILLER = re.compile(r"^sg13g2_fill_\d+$")
SPARE = "spare_"


def components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        sys.exit(f"compare_def: no COMPONENTS in {path}")
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$", re.S)
    cells = {}
    for statement in section.group(1).split(";"):
        match = placement.match(statement)
        if not match:
            continue
        name, master, rest = match.groups()
        where = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        cells[name] = (master, where.groups() if where else None)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="final DEF of the release before")
    parser.add_argument("after", help="final DEF with the spare cells")
    parser.add_argument("--releases", nargs=2, default=["1.1", "1.2"], metavar=("BEFORE", "AFTER"))
    args = parser.parse_args()
    old, new = args.releases
    before = components(args.before)
    after = components(args.after)

    missing = collections.Counter(before[name][0] for name in before if name not in after)
    changed = [name for name in before if name in after and before[name] != after[name]]
    changed_kept = [name for name in changed if not FILLER.match(before[name][0])]
    added = collections.Counter(after[name][0] for name in after if name not in before)
    strangers = [name for name in after if name not in before
                 and not (name.startswith(SPARE) or FILLER.match(after[name][0]))]

    print(f"compare_def: release {old} {len(before)} components, release {new} {len(after)}")
    print(f"compare_def: {old} components missing in {new}: "
          + (", ".join(f"{count} {master}" for master, count in sorted(missing.items())) or "none"))
    print(f"compare_def: {old} components of the same name with another master or place: {len(changed)},"
          f" {len(changed_kept)} of them not filler")
    print(f"compare_def: components new in {new}: "
          + ", ".join(f"{count} {master}" for master, count in sorted(added.items())))
    bad = [master for master in missing if not FILLER.match(master)]
    if bad or changed_kept or strangers:
        print(f"compare_def: FAIL: missing cells that are not filler {bad}, changed {changed_kept[:10]},"
              f" new cells neither spare nor filler {strangers[:10]}")
        sys.exit(1)
    print(f"compare_def: PASS, the only {old} cells missing or changed are filler cells")


main()
