#!/usr/bin/env python3
# ============================================================
# spare_list.py : spare cells and clusters of a layout
# ============================================================

import argparse
import csv
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import spare_cells  # noqa: E402
from check_floorplan import DefError, Design, Library, box, layout_spares  # noqa: E402

REGISTER = re.compile(r"(DFF|SDF|ICG)")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")


class SpareError(Exception):
    pass


# ------------------------------------------------------------
# Cluster mix
# ------------------------------------------------------------

def read_mix(paths):
    """Kinds of a cluster and their masters, from the flow's settings
    files sourced in order (spare_mix as {KIND MASTER} pairs and
    spare_tie as {MASTER PIN})."""
    # tclsh reading its script from standard input goes on after an
    # error, so the script exits on one itself.
    body = "".join(f"source {{{Path(path).resolve()}}}\n" for path in paths)
    body += 'puts "tie [lindex $spare_tie 0]"\nforeach entry $spare_mix {puts "kind [join $entry]"}\n'
    script = f"if {{[catch {{\n{body}}} message]}} {{\n  puts stderr $message\n  exit 1\n}}\nexit 0\n"
    try:
        done = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise SpareError(f"settings {', '.join(paths)}: {error}")
    if done.returncode != 0:
        last = (done.stderr.strip().splitlines() or ["no message"])[0]
        raise SpareError(f"settings {', '.join(paths)}: {last}")
    found = {}
    for line in done.stdout.splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "tie":
            found[spare_cells.TIE_KIND] = words[1]
        elif len(words) == 3 and words[0] == "kind" and words[1] not in found:
            found[words[1]] = words[2]
        else:
            raise SpareError(f"settings {', '.join(paths)}: cannot read the mix entry '{line[5:]}'")
    return found


def layout_mix(spares):
    """Kinds of a cluster and their masters, as the clusters hold them.
    One kind must have one master throughout."""
    masters = defaultdict(set)
    for spare in spares:
        masters[spare.kind].add(spare.master)
    faults = [f"kind {kind} is {' and '.join(sorted(found))}" for kind, found in sorted(masters.items())
              if len(found) > 1]
    if faults:
        raise SpareError("; ".join(faults))
    return {kind: found.pop() for kind, found in masters.items()}


def cluster_faults(clusters, mix):
    faults = []
    for cluster, members in sorted(clusters.items()):
        kinds = Counter(spare.kind for spare in members)
        missing = sorted(set(mix) - set(kinds))
        doubled = sorted(kind for kind, count in kinds.items() if count > 1)
        foreign = sorted(set(kinds) - set(mix))
        wrong = sorted(f"{spare.kind} is {spare.master}" for spare in members
                       if spare.kind in mix and spare.master != mix[spare.kind])
        for label, items in (("lacks", missing), ("holds two of", doubled), ("holds kinds outside the mix:", foreign),
                             ("holds another cell:", wrong)):
            if items:
                faults.append(f"cluster {cluster} {label} {', '.join(items)}")
    return faults


# ------------------------------------------------------------
# Figures
# ------------------------------------------------------------

def centre(design, library, name):
    x0, y0, x1, y1 = box(design, library, name)
    return (x0 + x1) / 2, (y0 + y1) / 2


def reach(design, library, sites, spare_names):
    """The register or clock gate furthest from its nearest
    cluster: (distance, register, cluster)."""
    worst = (0.0, None, None)
    count = 0
    for name, entry in sorted(design.components.items()):
        if name in spare_names or not REGISTER.match(entry["master"]):
            continue
        if entry["at"] is None:
            raise SpareError(f"register {name} is not placed")
        x, y = centre(design, library, name)
        count += 1
        distance, cluster = min((abs(x - sx) + abs(y - sy), cluster) for cluster, (sx, sy) in sites.items())
        if distance > worst[0]:
            worst = (distance, name, cluster)
    return worst, count


def area(library, master):
    width, height = library.macros[master]["size"]
    return width * height


def write_figures(path, level, layout, mix, mix_source, spares, complete, clusters_used, kind_reach, sites, areas,
                  reached):
    (distance, register, cluster), registers = reached
    by_cell = defaultdict(lambda: [0, 0, 0, 0.0])
    for spare in spares:
        row = by_cell[spare.master]
        row[0] += 1
        row[1] += spare.state == spare_cells.UNUSED
        row[2] += spare.state == spare_cells.USED
        row[3] += areas[spare.name] if spare.state == spare_cells.UNUSED else 0.0
    used_area = sum(areas[spare.name] for spare in spares if spare.state == spare_cells.USED)
    kinds = [f"{kind} {master}" for kind, master in sorted(mix.items()) if kind != spare_cells.TIE_KIND]

    lines = [f"Spare cells of {level}", "",
             f"{'layout':20}{layout}",
             f"{'cluster':20}{len(mix) - 1} cells and the tie cell {mix[spare_cells.TIE_KIND]} ({mix_source})"]
    lines += [f"{'':20}{', '.join(kinds[start:start + 3])}" for start in range(0, len(kinds), 3)]
    lines += ["",
             "Spare cells by type", "",
             f"{'cell':26}{'spares':>8}{'unused':>8}{'used':>8}{'unused um2':>12}"]
    for master, (count, unused, used, cell_area) in sorted(by_cell.items()):
        lines.append(f"{master:26}{count:>8}{unused:>8}{used:>8}{cell_area:>12.3f}")
    total = [sum(row[column] for row in by_cell.values()) for column in range(4)]
    lines.append(f"{'all':26}{total[0]:>8}{total[1]:>8}{total[2]:>8}{total[3]:>12.3f}")

    standard = areas["standard cells"]
    lines += ["", "Area", "",
              f"{'spare cells':20}{total[3]:>12.3f} um2",
              f"{'standard cells':20}{standard:>12.3f} um2, every cell but fill, decap, taps and macros",
              f"{'share':20}{100.0 * total[3] / standard:>12.3f} %"]
    if total[2]:
        lines += [f"{'used spares':20}{used_area:>12.3f} um2 in {total[2]} cells, counted as standard cells"]

    centre_x, centre_y = sites[cluster]
    lines += ["", "Clusters", "",
              f"{'clusters':20}{len(complete):>12}",
              f"{'with a used cell':20}{len(clusters_used):>12}",
              f"{'reach':20}{distance:>12.1f} um, from {register}",
              f"{'':20}to {cluster}, centred at {centre_x:.2f}, {centre_y:.2f} um"]
    for kind, ((kind_distance, kind_register, kind_cluster), left) in sorted(kind_reach.items()):
        lines += [f"{'reach, unused ' + kind:20}{kind_distance:>12.1f} um, from {kind_register}",
                  f"{'':20}to {kind_cluster}, over the {left} clusters whose {kind} is unused"]
    lines += ["",
              f"The reach is the largest Manhattan distance from any of the level's {registers} registers and",
              "clock gates (DFF*, SDF*, ICG*), spare cells left out, to the centre of the nearest cluster,",
              "which is the mean of its cells' centres. A kind that a change has used somewhere is",
              "measured again over the clusters where it is still unused. Used spares count as standard",
              "cells, not as spare area. x and y in the list are each cell's placed origin as the layout",
              "gives it."]
    Path(path).write_text("\n".join(lines) + "\n")
    return lines


def write_list(path, design, spares):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "x_um", "y_um", "orientation", "cluster", "state"])
        for spare in spares:
            entry = design.components[spare.name]
            writer.writerow([spare.name, spare.master, f"{entry['at'][0]:.3f}", f"{entry['at'][1]:.3f}",
                             entry["orient"], spare.cluster, spare.state])


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a layout and give their figures.")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, macro and partition LEF")
    parser.add_argument("--settings", action="append", default=[],
                        help="flow settings, sourced in order, that set spare_mix and spare_tie; "
                             "without them the mix that the clusters hold is taken")
    parser.add_argument("--out", required=True, help="folder for LEVEL_spares.csv and LEVEL_spares.txt")
    args = parser.parse_args()

    out = Path(args.out)
    try:
        library = Library()
        for path in args.lef:
            if not Path(path).is_file():
                raise SpareError(f"no LEF {path}")
            library.read(path)
        if not Path(args.def_file).is_file():
            raise SpareError(f"no DEF {args.def_file}")
        design = Design(args.def_file, strict=True)
        level = design.name
        if not level:
            raise SpareError(f"{args.def_file}: no DESIGN statement")
        unknown = sorted({entry["master"] for entry in design.components.values()} - set(library.macros))
        if unknown:
            raise SpareError(f"no LEF for {len(unknown)} cells, such as {', '.join(unknown[:3])}")
        missing_size = sorted({entry["master"] for entry in design.components.values()
                               if library.macros[entry["master"]]["size"] is None})
        if missing_size:
            raise SpareError(f"no SIZE in the LEF of {', '.join(missing_size[:3])}")

        spares = layout_spares(design, library)
        if not spares:
            raise SpareError(f"{args.def_file} has no spare cells")
        faults = [spare.fault for spare in spares if spare.fault]
        faults += [f"{spare.name} is not placed" for spare in spares if design.components[spare.name]["at"] is None]
        if args.settings:
            mix, mix_source = read_mix(args.settings), f"as set in {args.settings[-1]}"
        else:
            mix, mix_source = layout_mix(spares), "as the clusters hold them"
        if spare_cells.TIE_KIND not in mix:
            raise SpareError(f"the cluster mix has no {spare_cells.TIE_KIND}")
        clusters = defaultdict(list)
        for spare in spares:
            clusters[spare.cluster].append(spare)
        faults += cluster_faults(clusters, mix)
        if faults:
            raise SpareError("\n".join(faults))

        complete = sorted(clusters)
        clusters_used = sorted(cluster for cluster, members in clusters.items()
                               if any(spare.state == spare_cells.USED for spare in members))
        sites = {}
        for cluster in complete:
            points = [centre(design, library, spare.name) for spare in clusters[cluster]]
            sites[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        names = {spare.name for spare in spares}
        areas = {spare.name: area(library, spare.master) for spare in spares}
        areas["standard cells"] = sum(area(library, entry["master"]) for entry in design.components.values()
                                      if library.macros[entry["master"]]["class"] != "BLOCK"
                                      and not PHYSICAL.match(entry["master"]))
        reached = reach(design, library, sites, names)
        if reached[0][1] is None:
            raise SpareError(f"{args.def_file} has no register or clock gate outside the spares")

        # A kind used in some clusters is measured again over the
        # clusters where it is still unused.
        kind_reach = {}
        for kind in sorted({spare.kind for spare in spares if spare.state == spare_cells.USED}):
            left = {cluster: sites[cluster] for cluster, members in clusters.items()
                    if any(spare.kind == kind and spare.state == spare_cells.UNUSED for spare in members)}
            if not left:
                raise SpareError(f"every {kind} spare is used")
            kind_reach[kind] = (reach(design, library, left, names)[0], len(left))
    except (SpareError, DefError, OSError) as error:
        for line in str(error).splitlines():
            print(f"SPARES FAIL {line}")
        return 1

    out.mkdir(parents=True, exist_ok=True)
    write_list(out / f"{level}_spares.csv", design, spares)
    lines = write_figures(out / f"{level}_spares.txt", level, args.def_file, mix, mix_source, spares, complete,
                          clusters_used, kind_reach, sites, areas, reached)
    print("\n".join(lines))
    used = sum(spare.state == spare_cells.USED for spare in spares)
    print(f"SPARES PASS {len(spares)} cells in {len(clusters)} clusters, {used} used, "
          f"list in {out / (level + '_spares.csv')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
