# Floorplan regions for nextpnr-ecp5

# nextpnr runs this file with --pre-place (or --run, which packs first and
# stops after the check). FLOORPLAN_REPORT names the summary to write,
# FLOORPLAN_MAX_FILL the highest fill a region may reach,
# FLOORPLAN_CHECK_ONLY=1 checks the plan without constraining any cell,
# FLOORPLAN_MODE=sites binds only the EBR, the multipliers and the pool
# reset copies to sites of their regions (regions, the default, constrains
# every cell), FLOORPLAN_HALO widens the logic rectangles by that many tiles
# for the placer, and
# FLOORPLAN_TABLE names a file with another REGIONS table and
# FLOORPLAN_ASSIGNMENT a JSON file that receives every region's rectangles
# and sites and every constrained cell's region. Run by python3 with
# --verify, it checks that a placed design kept each cell in its region.

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict


class FloorplanError(Exception):
    pass


# Regions on the LFE5U-85F grid, where x 2 to 124 and y 2 to 93 hold
# slices. EBR sites sit in rows 22, 46, 70 and 82 and multiplier sites in
# rows 10, 34 and 58, so every region names its logic rectangles and,
# apart from them, the rectangles where it may take EBR and multiplier
# sites. Regions take their sites in the order of the table, nearest to the
# centre of their logic first, EBR one by one and multipliers in whole DSP
# blocks, until their cells are served.
ENGINE_COLUMNS = [(24, 37), (38, 51), (52, 65), (66, 79), (80, 93), (94, 107), (108, 121)]
# Engines 12 and 13 have four multipliers, one DSP block each, so they take
# the first column, which holds one DSP block in each multiplier row.
ENGINE_ORDER = [(12, 13), (0, 6), (1, 7), (2, 8), (3, 9), (4, 10), (5, 11)]


def engine_regions():
    regions = []
    for (x0, x1), (top, bottom) in zip(ENGINE_COLUMNS, ENGINE_ORDER):
        regions.append((f"engine{top}", [f"pool.g_engine[{top}]."], [(x0, 5, x1, 33)],
                        [(x0, 22, x1, 22), (x0, 46, x1, 46)], [(x0, 10, x1, 10), (x0, 34, x1, 34)]))
        regions.append((f"engine{bottom}", [f"pool.g_engine[{bottom}]."], [(x0, 35, x1, 63)],
                        [(x0, 46, x1, 46), (x0, 22, x1, 22)], [(x0, 58, x1, 58), (x0, 34, x1, 34)]))
    return regions


# Copies of the pool reset's last stage go with the units they reset (ring
# controllers, network, and the scheduler with the staging buffers and
# acquisition records). The copy of the PPS output has no region.
POOL_RESET_COPIES = "clocks.pool_reset.g_copy["
POOL_RESET_COPY = POOL_RESET_COPIES + "{}]."

# The loop processor's and the scheduler's multipliers have no register, so
# they can take any DSP block that is left.
ANY_DSP_ROW = [(2, 58, 121, 58), (2, 34, 121, 34), (2, 10, 121, 10)]

REGIONS = [
    # name, instance prefixes, logic rectangles, EBR rectangles, multiplier rectangles
    ("chan", ["chan."], [(2, 31, 23, 63)], [(2, 46, 29, 46)],
     [(2, 34, 23, 34), (2, 58, 23, 58), (2, 10, 23, 10)]),
    ("net", ["net.", POOL_RESET_COPY.format(3)], [(2, 2, 23, 30)], [(2, 22, 23, 22)], []),
    *engine_regions(),
    ("ring_a", ["ring_a.", POOL_RESET_COPY.format(1)], [(24, 2, 121, 4)], [], []),
    ("ring_b", ["ring_b.", POOL_RESET_COPY.format(2)], [(122, 2, 124, 93)], [], []),
    ("capture", ["capture."], [(2, 64, 10, 93)], [(2, 70, 12, 70)], []),
    ("loops", ["loops."], [(11, 64, 33, 93)], [(10, 70, 33, 70), (10, 82, 33, 82)], ANY_DSP_ROW),
    ("time_base", ["time_base."], [(34, 64, 45, 93)], [], []),
    ("acquisition_records", ["acquisition_records."], [(46, 64, 49, 93)],
     [(40, 70, 60, 70), (40, 82, 60, 82)], []),
    ("sched", ["sched.", POOL_RESET_COPY.format(5)], [(50, 64, 82, 93)], [(2, 82, 124, 82), (2, 70, 124, 70)],
     ANY_DSP_ROW),
    ("tracking", ["pool.tracking."], [(109, 64, 121, 93)], [(2, 70, 124, 70), (2, 82, 124, 82)], []),
    ("buffers", ["buffers."], [(83, 64, 85, 93)],
     [(2, 46, 124, 46), (2, 22, 124, 22), (2, 70, 124, 70)], []),
    ("acquisition", ["pool.acquisition."], [(86, 64, 108, 93)], [], []),
]


def load_table(path):
    """Replace REGIONS by the table of another file."""
    global REGIONS
    scope = {}
    with open(path) as handle:
        exec(compile(handle.read(), path, "exec"), scope)
    if "REGIONS" not in scope:
        raise FloorplanError(f"{path} defines no REGIONS")
    REGIONS = scope["REGIONS"]


COMB, FF, RAMW, EBR, MULT = "TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"
LOGIC_TYPES = (COMB, FF, RAMW)
CONSTANT_PINS = ("CE0", "CE1", "RST0", "CLK1")
CLOCK_SELECTS = ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK")


def inside(rectangles, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rectangles)


def parameter(cell, name, default):
    try:
        return str(cell.params[name])
    except KeyError:
        return default


def multiplier_clock(cell):
    """Net on the clock pin that the multiplier's registers select, or None."""
    clocks = set()
    for select in CLOCK_SELECTS:
        pin = parameter(cell, select, "NONE")
        if pin == "NONE":
            continue
        try:
            net = cell.ports[pin].net
        except KeyError:
            net = None
        if net is None:
            raise FloorplanError(f"multiplier {cell.name} selects {pin} for {select}, which is unconnected")
        clocks.add(net.name)
    if len(clocks) > 1:
        raise FloorplanError(f"multiplier {cell.name} uses two clocks: {', '.join(sorted(clocks))}")
    return clocks.pop() if clocks else None


def constant_nets(cell):
    return tuple(cell.ports[pin].net.name if cell.ports[pin].net else "" for pin in CONSTANT_PINS)


def dsp_block(x, z):
    """A DSP block holds two DSP slices and shares four clocks, so it is named by its first column."""
    return x - z


def centre(rectangles):
    area = sum((x1 - x0 + 1) * (y1 - y0 + 1) for x0, y0, x1, y1 in rectangles)
    x = sum((x0 + x1) / 2 * (x1 - x0 + 1) * (y1 - y0 + 1) for x0, y0, x1, y1 in rectangles) / area
    y = sum((y0 + y1) / 2 * (x1 - x0 + 1) * (y1 - y0 + 1) for x0, y0, x1, y1 in rectangles) / area
    return x, y


def grow(rectangles, margin):
    return [(x0 - margin, y0 - margin, x1 + margin, y1 + margin) for x0, y0, x1, y1 in rectangles]


def region_bels(context, demand, block_need, halo=0):
    """Return {region: [bel]}, {region: Counter of site types} and {region: [DSP block]}."""
    owner = {}
    bels = defaultdict(list)
    capacity = defaultdict(Counter)
    sites = {EBR: [], MULT: []}
    for bel in context.getBels():
        kind = context.getBelType(bel)
        location = context.getBelLocation(bel)
        if kind in sites:
            sites[kind].append((bel, location.x, location.y, location.z))
            continue
        if kind not in LOGIC_TYPES:
            continue
        for name, _, logic, *_ in REGIONS:
            if inside(logic, location.x, location.y):
                if bel in owner:
                    raise FloorplanError(f"regions {owner[bel]} and {name} overlap at X{location.x}/Y{location.y}")
                owner[bel] = name
                bels[name].append(bel)
                capacity[name][kind] += 1
            elif halo and inside(grow(logic, halo), location.x, location.y):
                bels[name].append(bel)

    # Claim EBR sites region by region, nearest first. Multipliers are
    # claimed in whole DSP blocks, so that no block holds two regions and so
    # never two clocks.
    claimed = set()
    blocks = defaultdict(list)
    for name, _, logic, rams, multipliers in REGIONS:
        x_centre, y_centre = centre(logic)
        candidates = sorted((abs(x - x_centre) + abs(y - y_centre), x, y, z, bel)
                            for bel, x, y, z in sites[EBR] if bel not in claimed and inside(rams, x, y))
        capacity[name][EBR] = len(candidates)
        for *_, bel in candidates[:demand[name][EBR]]:
            claimed.add(bel)
            bels[name].append(bel)

        free_blocks = defaultdict(list)
        for bel, x, y, z in sites[MULT]:
            if inside(multipliers, x, y) and (dsp_block(x, z), y) not in claimed:
                free_blocks[(dsp_block(x, z), y)].append(bel)
        ranked = sorted(free_blocks, key=lambda block: (abs(block[0] + 3 - x_centre) + abs(block[1] - y_centre), block))
        capacity[name][MULT] = sum(len(free_blocks[block]) for block in ranked)
        taken = 0
        for block in ranked:
            if taken >= demand[name][MULT] and len(blocks[name]) >= block_need[name]:
                break
            claimed.add(block)
            blocks[name].append(block)
            bels[name].extend(free_blocks[block])
            taken += len(free_blocks[block])
    return bels, capacity, blocks


def blocks_needed(groups):
    """DSP blocks for multiplier groups that share local constant nets.

    A block takes four multipliers and four distinct nets on each of its
    clock, enable and reset pin sets. Every group of multipliers brings its
    own constant nets (one and zero), so a block takes at most two groups.
    """
    pieces = sorted((min(4, size - start) for size in groups for start in range(0, size, 4)), reverse=True)
    bins = []
    for piece in pieces:
        for entry in bins:
            if entry[0] + piece <= 4 and entry[1] < 2:
                entry[0] += piece
                entry[1] += 1
                break
        else:
            bins.append([piece, 1])
    return len(bins)


def assign_cells(context):
    """Return {cell name: region} by instance path prefix, and the match count of every prefix."""
    prefixes = [(prefix, name) for name, prefixes, *_ in REGIONS for prefix in prefixes]
    matched = Counter()
    region_of = {}
    for cell_name, cell in list(context.cells):
        if cell.type not in LOGIC_TYPES and cell.type not in (EBR, MULT):
            continue
        owners = [(prefix, name) for prefix, name in prefixes if cell_name.startswith(prefix)]
        if len(owners) > 1:
            raise FloorplanError(f"cell {cell_name} matches {', '.join(prefix for prefix, _ in owners)}")
        if owners:
            matched[owners[0][0]] += 1
            region_of[cell_name] = owners[0][1]
    return region_of, matched


def follow_paired_luts(context, region_of):
    """Give a flip-flop the region of the LUT that alone drives it, because the packer may pair the two."""
    moved = 0
    for cell_name, cell in list(context.cells):
        if cell.type != FF:
            continue
        try:
            net = cell.ports["DI"].net
        except KeyError:
            continue
        if net is None or net.driver.cell is None or net.driver.cell.type != COMB or len(net.users) != 1:
            continue
        driver = net.driver.cell.name
        if region_of.get(driver) != region_of.get(cell_name):
            if driver in region_of:
                region_of[cell_name] = region_of[driver]
            else:
                region_of.pop(cell_name, None)
            moved += 1
    return moved


def check(context, max_fill, halo=0):
    region_of, matched = assign_cells(context)
    moved = follow_paired_luts(context, region_of)
    cells = {name: cell for name, cell in list(context.cells)}
    errors = []

    for name, prefixes, *_ in REGIONS:
        for prefix in prefixes:
            if matched[prefix] == 0:
                errors.append(f"region {name}: prefix {prefix} matches no cell")

    demand = defaultdict(Counter)
    clocks = defaultdict(set)
    for cell_name, name in region_of.items():
        cell = cells[cell_name]
        demand[name][cell.type] += 1
        if cell.type == MULT and (clock := multiplier_clock(cell)) is not None:
            clocks[name].add(clock)
    for cell_name, cell in cells.items():
        if cell.type == MULT and cell_name not in region_of and multiplier_clock(cell) is not None:
            errors.append(f"clocked multiplier {cell_name} is in no region, "
                          "so its DSP block cannot be kept to one clock")
    region_clocks = {}
    for name, found in clocks.items():
        if len(found) > 1:
            errors.append(f"region {name} holds multipliers of {', '.join(sorted(found))}")
        region_clocks[name] = min(found)

    groups = defaultdict(Counter)
    for cell_name, name in region_of.items():
        cell = cells[cell_name]
        if cell.type == MULT:
            groups[name][constant_nets(cell)] += 1
    block_need = defaultdict(int, {name: blocks_needed(list(found.values())) for name, found in groups.items()})

    bels, capacity, blocks = region_bels(context, demand, block_need, halo)

    rows = []
    for name, *_ in REGIONS:
        need, have = demand[name], capacity[name]
        # A distributed RAM write port takes the place of two LUTs
        logic_need = need[COMB] + 2 * need[RAMW]
        fill_comb = logic_need / have[COMB] if have[COMB] else float("inf") if logic_need else 0.0
        fill_ff = need[FF] / have[FF] if have[FF] else float("inf") if need[FF] else 0.0
        fill = max(fill_comb, fill_ff)
        rows.append((name, logic_need, need[FF], have[COMB] // 2, fill, need[EBR], have[EBR], need[MULT],
                     have[MULT], len(blocks[name])))
        if fill > max_fill:
            errors.append(f"region {name} is overfilled: {fill:.0%} of its slices against at most {max_fill:.0%}")
        for kind in (EBR, MULT):
            if need[kind] > have[kind]:
                errors.append(f"region {name} needs {need[kind]} {kind} and can take {have[kind]}")
        if len(blocks[name]) < block_need[name]:
            errors.append(f"region {name} needs {block_need[name]} DSP blocks and can take {len(blocks[name])}")

    # Keep multipliers of different clocks out of one DSP block, because
    # nextpnr-ecp5 then moves one clock to another CLK pin and still times
    # every multiplier register against CLK0.
    block_users = defaultdict(set)
    for name, found in blocks.items():
        for block in found:
            if name in region_clocks:
                block_users[block].add((region_clocks[name], name))
    for (x, y), users in sorted(block_users.items()):
        if len({clock for clock, _ in users}) > 1:
            errors.append(f"DSP block X{x}/Y{y} takes multipliers of "
                          + ", ".join(f"{clock} ({name})" for clock, name in sorted(users)))
    return rows, errors, bels, region_of, moved


def report(rows, errors, moved, max_fill):
    lines = ["# Floorplan", "",
             "| Region | Logic cells | FF | Slices | Fill | EBR | EBR sites open | MULT | MULT sites open "
             "| DSP blocks |",
             "|---|---|---|---|---|---|---|---|---|---|"]
    for name, logic, flops, slices, fill, ebr, ebr_sites, mult, mult_sites, dsp_blocks in rows:
        lines.append(f"| {name} | {logic} | {flops} | {slices} | {fill:.0%} | {ebr} | {ebr_sites} | "
                     f"{mult} | {mult_sites} | {dsp_blocks} |")
    lines += ["", "Open sites are those of the region's rows that no earlier region took. "
              f"Fill is the larger of the logic-cell and flip-flop shares of the region's slices "
              f"(at most {max_fill:.0%}). {moved} flip-flops follow the region of the LUT that alone drives them.",
              "", "Result: " + ("floorplan checks met" if not errors else "FAILED")]
    lines += [f"- {error}" for error in errors]
    return "\n".join(lines) + "\n"


def write_assignment(context, path, bels, region_of, halo=0):
    """Write each region's rectangles and sites and each constrained cell's region."""
    regions = {}
    for name, _, logic, *_ in REGIONS:
        sites = defaultdict(list)
        for bel in bels.get(name, []):
            kind = context.getBelType(bel)
            if kind in (EBR, MULT):
                location = context.getBelLocation(bel)
                sites[kind].append([location.x, location.y])
        regions[name] = {"logic": [list(rectangle) for rectangle in grow(logic, halo)], "sites": sites}
    with open(path, "w") as handle:
        json.dump({"regions": regions, "cells": region_of}, handle, indent=1, sort_keys=True)


def apply(context, bels, region_of):
    for name, *_ in REGIONS:
        # An inverted rectangle creates the region with no site, and the
        # sites are then added one by one.
        context.createRectangularRegion(name, 1, 1, 0, 0)
        for bel in bels[name]:
            context.addBelToRegion(name, bel)
    for cell_name, name in region_of.items():
        context.constrainCellToRegion(cell_name, name)


def fix_sites(context, bels, region_of):
    """Bind each region's EBR and multipliers to its own sites.

    The static placer leaves region constraints to its legalizer, so macros
    bound before placement pull the analytic placement of their region's
    logic towards the region. A STRONG binding still lets the refinement swap
    them within the region. Multipliers that share local constant nets go
    into one DSP block together, largest group first, because a block takes
    at most two such groups.
    """
    by_region = defaultdict(lambda: defaultdict(list))
    for cell_name, name in region_of.items():
        kind = context.cells[cell_name].type
        if kind in (EBR, MULT):
            by_region[name][kind].append(cell_name)
    fixed = 0
    for name, kinds in by_region.items():
        sites = defaultdict(list)
        for bel in bels[name]:
            kind = context.getBelType(bel)
            if kind in (EBR, MULT):
                location = context.getBelLocation(bel)
                sites[kind].append(((location.y, location.x, location.z), bel))
        for site_list in sites.values():
            site_list.sort()

        for cell_name, (_, bel) in zip(sorted(kinds[EBR]), sites[EBR]):
            context.bindBel(bel, context.cells[cell_name], STRENGTH_STRONG)  # noqa: F821
            fixed += 1

        groups = defaultdict(list)
        for cell_name in kinds[MULT]:
            cell = context.cells[cell_name]
            groups[constant_nets(cell)].append(cell_name)
        blocks = defaultdict(list)
        for (y, x, z), bel in sites[MULT]:
            blocks[(dsp_block(x, z), y)].append(bel)
        groups_in = Counter()
        for members in sorted(groups.values(), key=lambda members: (-len(members), sorted(members))):
            members = sorted(members)
            while members:
                piece = members[:4]
                fitting = [block for block, free in blocks.items()
                           if len(free) >= len(piece) and groups_in[block] < 2]
                if not fitting:
                    raise FloorplanError(f"no DSP block of region {name} is left for {piece[0]}")
                block = min(fitting, key=lambda block: (len(blocks[block]), block))
                for cell_name in piece:
                    bel = blocks[block].pop(0)
                    context.bindBel(bel, context.cells[cell_name], STRENGTH_STRONG)  # noqa: F821
                    if not context.isBelLocationValid(bel, False):
                        raise FloorplanError(f"{cell_name} is not legal at {bel}")
                    fixed += 1
                groups_in[block] += 1
                members = members[4:]
    return fixed


def bind_reset_copies(context, region_of):
    """Bind each pool reset copy to the free flip-flop site nearest its region's centre.

    Left free, the static placer puts every copy next to the first stage they
    share, because a driver anywhere inside its net's box costs no wire. A
    region constraint on them stalls its strict legalisation, as on all
    logic, so they are bound to sites like the EBR.
    """
    copies = sorted(cell_name for cell_name in region_of
                    if cell_name.startswith(POOL_RESET_COPIES) and context.cells[cell_name].type == FF)
    if not copies:
        return 0
    logic = {name: rectangles for name, _, rectangles, *_ in REGIONS}
    sites = []
    for bel in context.getBels():
        if context.getBelType(bel) == FF:
            location = context.getBelLocation(bel)
            sites.append((location.x, location.y, location.z, bel))
    for cell_name in copies:
        name = region_of[cell_name]
        x_centre, y_centre = centre(logic[name])
        candidates = sorted((abs(x - x_centre) + abs(y - y_centre), x, y, z, bel)
                            for x, y, z, bel in sites if inside(logic[name], x, y))
        for *_, bel in candidates:
            if not context.checkBelAvail(bel):
                continue
            context.bindBel(bel, context.cells[cell_name], STRENGTH_STRONG)  # noqa: F821
            if context.isBelLocationValid(bel, False):
                break
            context.unbindBel(bel)
        else:
            raise FloorplanError(f"no flip-flop site of region {name} takes {cell_name}")
    return len(copies)


def main(context):
    if os.environ.get("FLOORPLAN_TABLE"):
        load_table(os.environ["FLOORPLAN_TABLE"])
    max_fill = float(os.environ.get("FLOORPLAN_MAX_FILL", "0.9"))
    check_only = os.environ.get("FLOORPLAN_CHECK_ONLY") == "1"
    halo = int(os.environ.get("FLOORPLAN_HALO", "0"))
    output = os.environ.get("FLOORPLAN_REPORT")
    if check_only and not any(cell.type == COMB for _, cell in list(context.cells)):
        context.pack()
    print("floorplan: checking regions")
    try:
        rows, errors, bels, region_of, moved = check(context, max_fill, halo)
    except FloorplanError as error:
        rows, errors, bels, region_of, moved = [], [str(error)], {}, {}, 0
    text = report(rows, errors, moved, max_fill)
    if output:
        with open(output, "w") as handle:
            handle.write(text)
    print(text, end="")
    if errors:
        raise FloorplanError(f"{len(errors)} floorplan errors")
    mode = os.environ.get("FLOORPLAN_MODE", "regions")
    if mode not in ("regions", "sites"):
        raise FloorplanError(f"FLOORPLAN_MODE is {mode}, not regions or sites")
    copies = {}
    if mode == "sites":
        copies = {cell_name: name for cell_name, name in region_of.items() if cell_name.startswith(POOL_RESET_COPIES)}
        region_of = {cell_name: name for cell_name, name in region_of.items()
                     if context.cells[cell_name].type in (EBR, MULT)}
    if os.environ.get("FLOORPLAN_ASSIGNMENT"):
        write_assignment(context, os.environ["FLOORPLAN_ASSIGNMENT"], bels, {**region_of, **copies}, halo)
    if not check_only:
        apply(context, bels, region_of)
        print(f"floorplan: {fix_sites(context, bels, region_of)} EBR and multipliers bound to their sites")
        print(f"floorplan: {bind_reset_copies(context, copies)} pool reset copies bound to flip-flop sites")
        print(f"floorplan: {len(region_of)} cells constrained to {len(REGIONS)} regions")


def verify(path, top, assignment):
    """Return the cells of a placed design that sit outside the region they were given."""
    with open(path) as handle:
        design = json.load(handle)
    with open(assignment) as handle:
        plan = json.load(handle)
    modules = design.get("modules", {})
    module = modules.get(top) or (next(iter(modules.values())) if len(modules) == 1 else None)
    if module is None:
        raise FloorplanError(f"{path} has no module {top}")
    if not plan.get("cells"):
        raise FloorplanError(f"{assignment} constrains no cell")
    outside = []
    for name, region in sorted(plan["cells"].items()):
        cell = module["cells"].get(name)
        if cell is None:
            raise FloorplanError(f"constrained cell {name} is not in {path}")
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        found = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not found:
            raise FloorplanError(f"cell {name} has no placement in {path}")
        x, y = int(found[1]), int(found[2])
        entry = plan["regions"][region]
        if cell["type"] in (EBR, MULT):
            held = [x, y] in entry["sites"].get(cell["type"], [])
        else:
            held = inside(entry["logic"], x, y)
        if not held:
            outside.append(f"{name} ({cell['type']}) at {bel} is outside region {region}")
    return len(plan["cells"]), len(plan["regions"]), outside


def command_line():
    parser = argparse.ArgumentParser(description="Check a placed design against the floorplan")
    parser.add_argument("--verify", required=True, help="placed or routed nextpnr JSON")
    parser.add_argument("--top", default="corridor_top")
    parser.add_argument("--assignment", required=True, help="regions and cells written by the placement run")
    args = parser.parse_args()
    print(f"floorplan: verifying {args.verify}")
    try:
        placed, regions, outside = verify(args.verify, args.top, args.assignment)
    except (OSError, json.JSONDecodeError, FloorplanError) as error:
        print(f"floorplan: ERROR: {error}")
        return 2
    for line in outside[:20]:
        print(f"floorplan: {line}")
    print(f"floorplan: {placed} cells in {regions} regions, {len(outside)} outside their region")
    return 1 if outside else 0


if "ctx" in globals():
    main(ctx)  # noqa: F821
elif __name__ == "__main__":
    sys.exit(command_line())
