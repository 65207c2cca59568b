import argparse
import collections
import os
import re
import sys

STANDARD_ROLES = ("buffer", "tie", "logic")


class ListError(Exception):
    pass


def read_list(path):
    if not os.path.isfile(path):
        raise ListError(f"no instance list {path}")
    instances = {}
    closed = None
    database = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if closed is not None:
                raise ListError(f"{path}:{number}: line after the closing count")
            if len(fields) == 3 and fields[0] == "end" and fields[1].isdigit():
                closed = int(fields[1])
                database = fields[2]
                continue
            if len(fields) != 5 or fields[4] not in ("0", "1"):
                raise ListError(f"{path}:{number}: unreadable line: {line.strip()}")
            name, master, area, role, used = fields
            try:
                area = float(area)
            except ValueError:
                raise ListError(f"{path}:{number}: unreadable area {area}")
            instances[name] = (master, area, role, used == "1")
    if closed is None:
        raise ListError(f"{path}: no closing count, so the list is cut short")
    if closed != len(instances):
        raise ListError(f"{path}: {len(instances)} instances against a closing count of {closed}")
    return instances, database


def name_prefix(name):
    return re.sub(r"[0-9].*", "", name) + "*"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True)
    parser.add_argument("--stage", nargs=3, action="append", default=[], metavar=("NAME", "BEFORE", "AFTER"))
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not arguments.stage:
        print("FAIL: no stage to count")
        return 1

    try:
        final, final_database = read_list(arguments.final)
        stages = [(name, read_list(before)[0], read_list(after)[0]) for name, before, after in arguments.stage]
    except ListError as error:
        print(f"FAIL: {error}")
        return 1

    # STANDARD-CELL AREA
    # Every instance but macros and fill, decap and tap cells, as in the cell check
    cells = [final[name] for name in final if final[name][2] in STANDARD_ROLES]
    cell_area = sum(area for master, area, role, used in cells)
    if not cells:
        print(f"FAIL: no standard cells in {arguments.final}")
        return 1

    # ADDED INSTANCES
    # An instance counts when a stage added it, it is a buffer in use in the stage's own database, and it
    # stands in the final database, whose master gives its area. An instance that two stages appear to add
    # counts once, at the first. Fill, decap and tap cells are left out of what a stage adds and removes.
    os.makedirs(arguments.out, exist_ok=True)
    counted = {}
    rows = []
    for stage, before, after in stages:
        added = [name for name in after if name not in before and after[name][2] in STANDARD_ROLES]
        removed = [name for name in before if name not in after and before[name][2] in STANDARD_ROLES]
        gone = [name for name in added if name not in final]
        spare_buffers = 0
        stage_counted = []
        with open(os.path.join(arguments.out, f"{stage}.txt"), "w") as listing:
            listing.write("instance master_after master_final area_um2 role counted\n")
            for name in sorted(added):
                master, area, role, used = after[name]
                final_master, final_area = final[name][:2] if name in final else ("-", 0.0)
                if role == "buffer" and not used:
                    spare_buffers += 1
                take = role == "buffer" and used and name in final and name not in counted
                if take:
                    counted[name] = (stage, final_master, final_area)
                    stage_counted.append(name)
                role_text = role if role != "buffer" or used else "buffer_unused"
                counted_text = "yes" if take else "no"
                listing.write(f"{name} {master} {final_master} {final_area:.5f} {role_text} {counted_text}\n")
        roles = collections.Counter(after[name][2] for name in added)
        rows.append((stage, len(added), len(removed), len(gone), spare_buffers, roles, stage_counted,
                     sum(final[name][1] for name in added if name in final)))

    # SUMMARY
    hold_area = sum(area for stage, master, area in counted.values())
    share = 100.0 * hold_area / cell_area
    print(f"{'stage':<16} {'added':>7} {'removed':>8} {'gone later':>10} {'counted':>8} {'area um2':>9}  "
          f"{'added um2':>9}  added by role")
    for stage, added, removed, gone, spare_buffers, roles, stage_counted, added_area in rows:
        area = sum(counted[name][2] for name in stage_counted)
        role_text = ", ".join(f"{role} {count}" for role, count in sorted(roles.items()))
        print(f"{stage:<16} {added:>7} {removed:>8} {gone:>10} {len(stage_counted):>8} {area:>9.1f}  "
              f"{added_area:>9.1f}  {role_text or '-'}")
    spares = sum(row[4] for row in rows)
    if spares:
        print(f"not counted, with a tied input or no load (spares): {spares} added buffers")
    prefixes = collections.Counter(name_prefix(name) for name in counted)
    prefix_area = collections.Counter()
    for name, (stage, master, area) in counted.items():
        prefix_area[name_prefix(name)] += area
    by_name = [f"{prefix} {count} ({prefix_area[prefix]:.1f} um2)" for prefix, count in prefixes.most_common()]
    print(f"counted buffers by their names: {', '.join(by_name) or 'none'}")
    print(f"standard cells {len(cells)}, {cell_area:.1f} um2 in {final_database}, without macros, fill, decap "
          f"and tap cells")
    print(f"buffers added by the hold-repair stages {len(counted)}, {hold_area:.1f} um2, {share:.2f}% of "
          f"standard-cell area (limit {arguments.limit:g}%)")
    with open(os.path.join(arguments.out, "counted.txt"), "w") as listing:
        listing.write("instance stage master area_um2\n")
        for name in sorted(counted):
            stage, master, area = counted[name]
            listing.write(f"{name} {stage} {master} {area:.5f}\n")
    if share >= arguments.limit:
        print(f"FAIL: buffers added by the hold-repair stages take {share:.2f}% of standard-cell area, at or "
              f"above {arguments.limit:g}%")
        return 1
    print("hold_count: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
