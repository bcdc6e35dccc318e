# Floorplan of the correlator
#
# nextpnr runs this before placement (--pre-place). The same script serves
# the whole design and the matcher's out-of-context harness. The slot bands
# apply only when FLOORPLAN_SLOTS is 1, because regions in the whole design
# stall the static placer's strict legalisation.

import os
import re

SLOTS = 8
MULTIPLIERS_PER_SLOT = 13
DSP_ROWS = (10, 34)
BAND_ABOVE = 8
BAND_BELOW = 10
LEFT_LANES = 18
CROSSING_GROUPS = ("left", "fall", "rise")
CROSSING_FIRST_COLUMN = 2
CROSSING_COLUMNS = 3


def bel_attribute(cell):
    for key, value in cell.attrs:
        if key == "BEL":
            return str(value)
    return None


if os.environ.get("FLOORPLAN_SLOTS") == "1":
    # Collect the multiplier columns of each DSP row
    columns = {row: [] for row in DSP_ROWS}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "MULT18X18D":
            loc = ctx.getBelLocation(bel)
            if loc.y in columns:
                columns[loc.y].append(loc.x)

    # Give slot k a band around thirteen adjacent multipliers (twelve squares
    # and the pTrel product), four slots per row
    slots_per_row = SLOTS // len(DSP_ROWS)
    for slot in range(SLOTS):
        row = DSP_ROWS[slot // slots_per_row]
        xs = sorted(set(columns[row]))
        position = slot % slots_per_row
        first = xs[MULTIPLIERS_PER_SLOT * position]
        last = xs[MULTIPLIERS_PER_SLOT * position + MULTIPLIERS_PER_SLOT - 1]
        name = f"slot{slot}"
        ctx.createRectangularRegion(name, first - 2, row - BAND_ABOVE, last + 2, row + BAND_BELOW)
        print(f"floorplan: {name} x {first - 2}..{last + 2}, y {row - BAND_ABOVE}..{row + BAND_BELOW}")

    # Constrain the matcher and kinematics slots, and the harness registers
    # that feed one slot out of context
    slot_pattern = re.compile(r"g_slot\[(\d)\]|sector_read_data_q\[(\d)\]|muons_q\[(\d)\]")
    slot_counts = [0] * SLOTS
    for name, cell in ctx.cells:
        match = slot_pattern.search(name)
        if match:
            slot = int(next(group for group in match.groups() if group is not None))
            ctx.constrainCellToRegion(name, f"slot{slot}")
            slot_counts[slot] += 1
    print("floorplan: cells per slot", slot_counts)

# Place the left frame-done crossing beside the left lanes. The pads are
# already placed, so the block is centred on the rows of lanes 0 to 17. The
# flip-flops are bound before placement rather than given a region, because
# with a region the static placer's strict legalisation of the whole design
# did not finish. done_taken is left to the placer: it is packed with the
# LUT that feeds it, and binding it alone aborts the annealing refinement.
# Its half-cycle path from done_fall keeps it close.
lane_pattern = re.compile(r"^lane_in\[(\d+)\]\$tr_io$")
bel_pattern = re.compile(r"^X(\d+)/Y(\d+)/PIO")
lane_pad_rows = {}
for name, cell in ctx.cells:
    match = lane_pattern.match(name)
    if match and int(match.group(1)) < LEFT_LANES:
        bel = bel_pattern.match(bel_attribute(cell) or "")
        if bel and int(bel.group(1)) == 0:
            lane_pad_rows[int(match.group(1))] = int(bel.group(2))
lane_rows = list(lane_pad_rows.values())

crossing_pattern = re.compile(r"framer\.done_(left|fall|rise)_")
crossing_groups = {}
for name, cell in ctx.cells:
    match = crossing_pattern.search(name)
    if match:
        crossing_groups.setdefault(match.group(1), []).append(name)

if crossing_groups:
    if len(lane_rows) != LEFT_LANES:
        raise RuntimeError(f"floorplan: found {len(lane_rows)} placed left lane pads, expected {LEFT_LANES}")
    lane_rows.sort()
    centre = lane_rows[LEFT_LANES // 2]

    # Give each group one row of whole tiles, since a tile mixing the groups'
    # clocks is not a legal placement
    top = centre - len(CROSSING_GROUPS) // 2
    bound = 0
    for offset, group in enumerate(CROSSING_GROUPS):
        names = sorted(crossing_groups.get(group, []))
        if len(names) != LEFT_LANES:
            raise RuntimeError(f"floorplan: found {len(names)} done_{group} flip-flops, expected {LEFT_LANES}")
        bels = []
        for column in range(CROSSING_FIRST_COLUMN, CROSSING_FIRST_COLUMN + CROSSING_COLUMNS):
            for letter in "ABCD":
                for flip_flop in (0, 1):
                    bels.append(f"X{column}/Y{top + offset}/SLICE{letter}.FF{flip_flop}")
        if len(bels) < len(names):
            raise RuntimeError("floorplan: the crossing block has too few flip-flops")
        for bel, name in zip(bels, names):
            ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)
            bound += 1
    print(f"floorplan: left crossing, {bound} flip-flops bound from X{CROSSING_FIRST_COLUMN}/Y{top},"
          f" lane rows {lane_rows[0]}..{lane_rows[-1]}")

# Put the spy and lane monitor block RAMs in the middle of the bottom block
# RAM row. Left to the placer they took the left half of the two middle rows,
# beside the elastic buffers, and pushed the sector lists and the matcher
# apart.
def free_memory_sites(row):
    sites = []
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD":
            loc = ctx.getBelLocation(bel)
            if loc.y == row and ctx.checkBelAvail(bel):
                sites.append((loc.x, bel))
    return sorted(sites)


SPY_ROW = 82
spy_sites = free_memory_sites(SPY_ROW)
spy_memories = []
for name, cell in ctx.cells:
    if cell.type == "DP16KD" and re.search(r"^core\.(spy|monitors)\.", name):
        spy_memories.append(name)
spy_memories.sort()
if spy_memories:
    if len(spy_memories) > len(spy_sites):
        raise RuntimeError(f"floorplan: {len(spy_memories)} spy memories, {len(spy_sites)} sites in row {SPY_ROW}")
    first = (len(spy_sites) - len(spy_memories)) // 2
    for (x, bel), name in zip(spy_sites[first:], spy_memories):
        ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)
    print(f"floorplan: {len(spy_memories)} spy and monitor memories bound in row {SPY_ROW}"
          f" from X{spy_sites[first][0]}")

# Bind each slot's multipliers to thirteen adjacent sites of one DSP row,
# slots 0 to 3 in row 34 and 4 to 7 in row 58, and the sector list replica
# of each slot pair to the block RAM row beside it. Left to the placer, a
# slot's twelve squares were spread over the whole width of the die and over
# three rows, so every slot's logic covered half the device.
SLOT_ROWS = (34, 58)
LIST_ROWS = (22, 70)
SLOTS_PER_ROW = SLOTS // len(SLOT_ROWS)
square_pattern = re.compile(r"g_slot\[(\d)\]\.slot_matcher\.g_square\[(\d)\]\.(eta|phi)_square\.")
product_pattern = re.compile(r"g_slot\[(\d)\]\.slot_kinematics\.")
replica_pattern = re.compile(r"lists\.g_replica\[(\d)\]\.g_list\[(\d)\]\.list_ram\.g_half\[(\d)\]")

slot_multipliers = {slot: [] for slot in range(SLOTS)}
replica_memories = {}
for name, cell in ctx.cells:
    if cell.type == "MULT18X18D":
        match = square_pattern.search(name)
        if match:
            key = (int(match.group(2)), match.group(3))
            slot_multipliers[int(match.group(1))].append((key, name))
            continue
        match = product_pattern.search(name)
        if match:
            slot_multipliers[int(match.group(1))].append(((-1, "product"), name))
    elif cell.type == "DP16KD":
        match = replica_pattern.search(name)
        if match:
            replica_memories.setdefault(int(match.group(1)), []).append(((int(match.group(2)), int(match.group(3))), name))

if any(slot_multipliers.values()) and os.environ.get("FLOORPLAN_SLOTS") != "1":
    sites = {"MULT18X18D": {}, "DP16KD": {}}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind in sites:
            loc = ctx.getBelLocation(bel)
            sites[kind].setdefault(loc.y, []).append((loc.x, loc.z, bel))
    for kind in sites:
        for row in sites[kind]:
            sites[kind][row].sort()

    # Put the pTrel product in the middle of its slot's squares
    bound = 0
    for slot in range(SLOTS):
        cells = [name for key, name in sorted(slot_multipliers[slot]) if key[0] >= 0]
        products = [name for key, name in slot_multipliers[slot] if key[0] < 0]
        cells = cells[:len(cells) // 2] + products + cells[len(cells) // 2:]
        row = SLOT_ROWS[slot // SLOTS_PER_ROW]
        band = sites["MULT18X18D"][row]
        width = len(band) // SLOTS_PER_ROW
        if len(cells) > width:
            raise RuntimeError(f"floorplan: slot {slot} has {len(cells)} multipliers, its band {width} sites")
        first = width * (slot % SLOTS_PER_ROW) + (width - len(cells)) // 2
        for (x, z, bel), name in zip(band[first:], cells):
            ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)
            bound += 1
    print(f"floorplan: {bound} multipliers bound, slots 0 to 3 in row {SLOT_ROWS[0]}, 4 to 7 in row {SLOT_ROWS[1]}")

    # Spread each replica over every other site under its two slots
    bound = 0
    replicas_per_row = len(replica_memories) // len(LIST_ROWS)
    for replica, memories in sorted(replica_memories.items()):
        row = LIST_ROWS[replica // replicas_per_row]
        free = [site for site in sites["DP16KD"][row] if ctx.checkBelAvail(site[2])]
        span = len(sites["DP16KD"][row]) // replicas_per_row
        low = sites["DP16KD"][row][span * (replica % replicas_per_row)][0]
        high = sites["DP16KD"][row][span * (replica % replicas_per_row + 1) - 1][0]
        candidates = [site for site in free if low <= site[0] <= high][::2]
        if len(candidates) < len(memories):
            raise RuntimeError(f"floorplan: replica {replica} needs {len(memories)} sites, row {row} has {len(candidates)}")
        for (x, z, bel), (key, name) in zip(candidates, sorted(memories)):
            ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)
            bound += 1
    print(f"floorplan: {bound} sector list memories bound in rows {LIST_ROWS[0]} and {LIST_ROWS[1]}")

# Bind the frame-done crossing of all 30 lanes as one block beside the
# assembler's arrival logic: the receivers' done_toggle copies (sclk_left
# and sclk_right) in one row and the first synchronizer stages (clk_proc)
# in the row below, so that every toggle route is a tile or two long and
# within the crossing's 2.2 ns (Clock crossings document). Left to the
# placer, a toggle lay wherever its receiver drifted, up to 33 columns from
# its stage (route 16: lane 19 at 3.733 ns). Both flip-flops of a lane are
# fed by a flip-flop with no logic between, so neither is packed with a
# LUT. Each clock takes whole tiles.
DONE_FIRST_COLUMN = 36
DONE_ROW = 62
done_pattern = re.compile(r"^core\.g_lane\[(\d+)\]\.receiver\.done_toggle_TRELLIS_FF")
meta_pattern = re.compile(r"g_lane\[(\d+)\]\.arrival_window\.toggle_meta_TRELLIS_FF")
done_cells = {}
meta_cells = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    match = done_pattern.search(name)
    if match:
        done_cells.setdefault(int(match.group(1)), []).append(name)
    match = meta_pattern.search(name)
    if match:
        meta_cells.setdefault(int(match.group(1)), []).append(name)

if done_cells or meta_cells:
    lanes = sorted(done_cells)
    if lanes != list(range(len(lanes))) or sorted(meta_cells) != lanes \
            or any(len(done_cells[lane]) != 1 or len(meta_cells[lane]) != 1 for lane in lanes):
        raise RuntimeError(f"floorplan: {len(done_cells)} lanes with a done_toggle flip-flop and"
                           f" {len(meta_cells)} with a toggle_meta flip-flop, expected one each per lane")

    def tile_flip_flops(column, row):
        return [f"X{column}/Y{row}/SLICE{letter}.FF{ff}" for letter in "ABCD" for ff in (0, 1)]

    # Toggles: the left lanes from the first column, the right lanes from
    # the next whole tile. Stages: all lanes in order in the row below.
    left = [lane for lane in lanes if lane < LEFT_LANES]
    right = [lane for lane in lanes if lane >= LEFT_LANES]
    left_tiles = -(-len(left) // 8)
    placement = []
    for index, lane in enumerate(left):
        placement.append((done_cells[lane][0], DONE_FIRST_COLUMN + index // 8, DONE_ROW, index % 8))
    for index, lane in enumerate(right):
        placement.append((done_cells[lane][0], DONE_FIRST_COLUMN + left_tiles + index // 8, DONE_ROW, index % 8))
    for index, lane in enumerate(lanes):
        placement.append((meta_cells[lane][0], DONE_FIRST_COLUMN + index // 8, DONE_ROW + 1, index % 8))
    for name, column, row, slot in placement:
        bel = tile_flip_flops(column, row)[slot]
        if not ctx.checkBelAvail(bel):
            raise RuntimeError(f"floorplan: {bel} for {name} is taken")
        ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)
    print(f"floorplan: frame-done block, {len(lanes)} toggles in row {DONE_ROW} and {len(lanes)} stages in row"
          f" {DONE_ROW + 1} from X{DONE_FIRST_COLUMN}")

# Bind the side phase detector's beat copies and their clk_eth stages as one
# block: the three stages in one tile and each copy in a tile beside it (one
# tile per clock and edge), so that the three routes are one tile long each
# and their spread stays within the crossing's 0.5 ns skew (Clock crossings
# document). Left to the placer, the spread was 0.527 ns (route 18, grade 8
# seed 1) and 0.777 ns (grade 7 seed 1). Each copy is fed by a flip-flop
# with no logic between, and so is each stage.
BEAT_COLUMN = 45
BEAT_ROW = 62
beat_sources = {
    "left": re.compile(r"^core\.framer\.left_beat_copy_TRELLIS_FF"),
    "right": re.compile(r"^core\.framer\.right_beat_copy_TRELLIS_FF"),
    "late": re.compile(r"^core\.framer\.right_beat_late_copy_TRELLIS_FF"),
}
beat_stage_pattern = re.compile(r"^core\.framer\.beat_meta_TRELLIS_FF")
beat_cells = {}
beat_stages = []
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    for key, pattern in beat_sources.items():
        if pattern.search(name):
            beat_cells.setdefault(key, []).append(name)
    if beat_stage_pattern.search(name):
        beat_stages.append(name)

# Synthesis names the stages by number, not by bit, so each stage is
# matched to its copy through the net that feeds it
for name in beat_stages:
    sources = []
    for port, info in ctx.cells[name].ports:
        if port in ("DI", "M") and info.net is not None and info.net.driver.cell is not None:
            sources.append(info.net.driver.cell.name)
    for key in beat_sources:
        if sources and all(source in beat_cells.get(key, []) for source in sources):
            beat_cells.setdefault(f"stage_{key}", []).append(name)
            break
    else:
        raise RuntimeError(f"floorplan: side beat stage {name} is fed by {sources}, not by one beat copy")

if beat_cells:
    expected = ["late", "left", "right", "stage_late", "stage_left", "stage_right"]
    if sorted(beat_cells) != expected or any(len(names) != 1 for names in beat_cells.values()):
        raise RuntimeError(f"floorplan: side beat flip-flops {beat_cells}, expected one each of {expected}")
    placement = [
        (beat_cells["left"][0], f"X{BEAT_COLUMN - 1}/Y{BEAT_ROW}/SLICED.FF0"),
        (beat_cells["right"][0], f"X{BEAT_COLUMN + 1}/Y{BEAT_ROW}/SLICEA.FF0"),
        (beat_cells["late"][0], f"X{BEAT_COLUMN}/Y{BEAT_ROW - 1}/SLICEB.FF0"),
        (beat_cells["stage_left"][0], f"X{BEAT_COLUMN}/Y{BEAT_ROW}/SLICEA.FF0"),
        (beat_cells["stage_right"][0], f"X{BEAT_COLUMN}/Y{BEAT_ROW}/SLICEA.FF1"),
        (beat_cells["stage_late"][0], f"X{BEAT_COLUMN}/Y{BEAT_ROW}/SLICEB.FF0"),
    ]
    for name, bel in placement:
        if not ctx.checkBelAvail(bel):
            raise RuntimeError(f"floorplan: {bel} for {name} is taken")
        ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)
    print(f"floorplan: side beat block, 3 copies and 3 stages around X{BEAT_COLUMN}/Y{BEAT_ROW}")

# Bind each lane's elastic buffer to the block RAM row nearest its pad, the
# left lanes at the left end of that row and the right lanes at its right
# end. Within a row the lanes whose pads lie farthest from it take the sites
# nearest the edge, which keeps the longest pad-to-buffer distance short.
# Left to the placer, lane 0's buffer lay 54 columns and 52 rows from its
# receiver and missed sclk_left by 1.159 ns (route 22, grade 7 seed 1), and
# the right receivers were drawn toward the assembler, more than 100 columns
# from their pads (route 18, lanes 18, 21, 23, 24 and 29). With every right
# buffer in row 46, lane 18's buffer lay 32 rows below its pad, its receiver
# was spread between the two and its frame check missed sclk_right (routes
# 29 and 30, grade 7). The buffers' reads on clk_proc cross the die instead.
# Run after the spy, list and multiplier bindings, so that it takes only the
# sites they leave, which in rows 22 and 70 are every other site.
buffer_pattern = re.compile(r"^core\.g_lane\[(\d+)\]\.receiver\.buffer\.")
right_pad_rows = {}
for name, cell in ctx.cells:
    match = lane_pattern.match(name)
    if match and int(match.group(1)) >= LEFT_LANES:
        bel = bel_pattern.match(bel_attribute(cell) or "")
        if bel and int(bel.group(1)) > 0:
            right_pad_rows[int(match.group(1))] = int(bel.group(2))
lane_buffers = {}
for name, cell in ctx.cells:
    match = buffer_pattern.match(name)
    if cell.type == "DP16KD" and match:
        lane_buffers.setdefault(int(match.group(1)), []).append(name)

if lane_buffers or lane_pad_rows:
    pad_rows = dict(lane_pad_rows)
    pad_rows.update(right_pad_rows)
    lanes_expected = list(range(LEFT_LANES + len(right_pad_rows)))
    unmatched = [lane for lane in lanes_expected if len(lane_buffers.get(lane, [])) != 1]
    if unmatched or sorted(lane_buffers) != lanes_expected:
        raise RuntimeError(f"floorplan: lanes {unmatched} have no single elastic buffer DP16KD, expected one"
                           f" for each of lanes 0 to {lanes_expected[-1]}")
    if sorted(lane_pad_rows) != list(range(LEFT_LANES)):
        raise RuntimeError(f"floorplan: found {len(lane_pad_rows)} placed left lane pads, expected {LEFT_LANES}")

    # Collect the free sites of each half of each block RAM row
    memory_sites = []
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD":
            loc = ctx.getBelLocation(bel)
            memory_sites.append((loc.y, loc.x, bel))
    columns = [x for row, x, bel in memory_sites]
    middle = (min(columns) + max(columns)) // 2
    halves = {"left": {}, "right": {}}
    for row, x, bel in memory_sites:
        half = "left" if x < middle else "right"
        halves[half].setdefault(row, [])
        if ctx.checkBelAvail(bel):
            halves[half][row].append((x, bel))

    bound = []
    for half, lanes_of_half in (("left", sorted(lane_pad_rows)), ("right", sorted(right_pad_rows))):
        memory_rows = halves[half]
        # Group the lanes by their nearest row
        row_lanes = {}
        for lane in lanes_of_half:
            pad_row = pad_rows[lane]
            row = min(memory_rows, key=lambda memory_row: (abs(memory_row - pad_row), memory_row))
            row_lanes.setdefault(row, []).append(lane)
        # Fill each row from its edge end, farthest pad first
        for row, lanes in sorted(row_lanes.items()):
            free = sorted(memory_rows[row], reverse=half == "right")
            if len(free) < len(lanes):
                raise RuntimeError(f"floorplan: lanes {lanes} need {len(lanes)} free DP16KD sites in the {half}"
                                   f" half of row {row}, it has {len(free)}")
            lanes = sorted(lanes, key=lambda lane: (-abs(row - pad_rows[lane]), lane))
            for (x, bel), lane in zip(free, lanes):
                ctx.bindBel(bel, ctx.cells[lane_buffers[lane][0]], STRENGTH_USER)
                bound.append((lane, x, row))
    print(f"floorplan: {len(bound)} elastic buffers bound,",
          ", ".join(f"lane {lane} X{x}/Y{row} (pad Y{pad_rows[lane]})" for lane, x, row in sorted(bound)))

# Keep the control path at the top of the die below the RGMII pads, out of
# the top right corner where lane 18's pad is. The receive buffer and the
# answer buffer are bound to the block RAM sites of the top row nearest the
# pads, and the executor's register bus copies (its request and the answer it
# takes back) to whole tiles a few rows above them. The copies have no logic in
# front of them, and what they drive is a flip-flop or the executor's own
# logic, so the long routes to the register bus beside the bridges run from
# flip-flop to flip-flop. Left to the placer, the executor was split between
# the top right corner and the bridges near the bottom of the die, and its
# own paths crossed back (route 29: clk_eth missed on every grade 7 seed, and
# lane 18's receiver pushed twenty rows below its pad).
CONTROL_MEMORIES = ("core.control.fifo.storage.ram", "core.control.transmitter.responses.ram")
CONTROL_COPY_PATTERN = re.compile(r"^core\.control\.executor\.bus_(request|write|address|write_data|answered|answer_error|answer_data)_TRELLIS_FF")
CONTROL_COPY_ROWS_ABOVE = 4
CONTROL_COPY_COLUMNS = 4
pad_columns = []
for name, cell in ctx.cells:
    if name.startswith("rgmii_") and name.endswith("$tr_io"):
        bel = re.match(r"^X(\d+)/Y(\d+)/PIO", bel_attribute(cell) or "")
        if bel:
            pad_columns.append(int(bel.group(1)))
memories = []
copies = []
for name, cell in ctx.cells:
    if name in CONTROL_MEMORIES:
        memories.append(name)
    elif CONTROL_COPY_PATTERN.match(name):
        copies.append(name)
copies.sort()
if memories or copies:
    if not pad_columns:
        raise RuntimeError("floorplan: no placed RGMII pads")
    if len(memories) != len(CONTROL_MEMORIES):
        raise RuntimeError(f"floorplan: found {len(memories)} control block RAMs, expected {len(CONTROL_MEMORIES)}")
    if len(copies) != 84:
        raise RuntimeError(f"floorplan: found {len(copies)} executor bus copies, expected 84")
    pad_column = sorted(pad_columns)[len(pad_columns) // 2]
    memory_row = None
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD":
            y = ctx.getBelLocation(bel).y
            memory_row = y if memory_row is None else min(memory_row, y)
    sites = sorted(free_memory_sites(memory_row), key=lambda site: abs(site[0] - pad_column))
    for (x, bel), name in zip(sites, memories):
        ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)
        print(f"floorplan: {name} bound at X{x}/Y{memory_row}")
    # Whole tiles of free flip-flops, centred on the pad column
    tiles = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "TRELLIS_FF" and ctx.checkBelAvail(bel):
            loc = ctx.getBelLocation(bel)
            tiles.setdefault((loc.x, loc.y), []).append(bel)
    first_row = memory_row - CONTROL_COPY_ROWS_ABOVE
    bels = []
    row = first_row
    while len(bels) < len(copies) and row < first_row + 20:
        for column in range(pad_column - CONTROL_COPY_COLUMNS // 2, pad_column + (CONTROL_COPY_COLUMNS + 1) // 2):
            tile = sorted(tiles.get((column, row), []))
            if len(tile) == 8:
                bels += tile
        row += 1
    if len(bels) < len(copies):
        raise RuntimeError("floorplan: too few free tiles for the executor bus copies")
    for bel, name in zip(bels, copies):
        ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)
    print(f"floorplan: {len(copies)} executor bus copies bound in rows {first_row}..{row - 1},"
          f" columns {pad_column - CONTROL_COPY_COLUMNS // 2}..{pad_column + (CONTROL_COPY_COLUMNS + 1) // 2 - 1}")
