# ===========================================================================
# floorplan.py
# Placement regions for nextpnr-ecp5, run with --pre-place
# ===========================================================================
#
# The device grid of the LFE5U-85F runs from column 0 to 126 and row 0 to 95.
# The block RAM rows are at rows 22, 46, 70 and 82 and the multiplier rows
# at 10, 34 and 58 (Trellis tilegrid.json). ADCs 0 and 1 enter on the left
# edge and ADCs 2 and 3 on the right edge, both between rows 47 and 77, so
# channels 0 to 15 are recorded on the left and 16 to 31 on the right
# (constraints/pinplan.csv).
#
# Each half holds the records of its 16 channels, the record word paths of
# its two ADCs, the delay-and-sum side of both lanes that reads them, and
# the trackers of both lanes that feed that side. The SRAM bank
# controllers and their row FIFOs are kept at their pins: bank A at the top
# left, bank B at the top right and bank C at the lower right. The regions
# are not exclusive: unconstrained cells may be placed anywhere.
#
# The record block RAMs of each channel can also be held together. The
# block RAM sites come in groups of four along each block RAM row, seven
# groups left of the centre spine and six right of it. Channel c takes one
# group, so its two buffers and both parities sit side by side and the
# buffer select beside them reads four neighbouring RAMs. The left channels
# fill the groups of rows 46 and 70, nearest the ADC pins, and then row 82
# from the left edge; the right channels likewise from the right edge.
#
# Each ADC's capture, alignment, reset and word FIFO can be held beside its
# own pins (adc), because the first routed run placed ADC 2 across the die,
# the Ethernet port by its pins on the left edge (eth), and the frame path
# (frame reader, sum FIFOs, envelope and gates) in the top centre between
# the banks (frame). With nextpnr 0.11.1 these parts stop legalisation
# (runs/pnr-third-floorplan.md), as the records part does. The halves and
# sram parts together legalise on the two-slot netlist on every seed and
# cut the placed wire length by about a sixth (runs/pnr-fifth-four-seeds.md).
#
# The pinned part binds every record block RAM and interpolation multiplier
# to a fixed site instead of a region, which the placer takes as fixed and
# so never stalls on. Spreading the channels over all four block RAM rows
# halved router2's lowest overuse (runs/pnr-sixth-pinned.md), so flow/pnr.sh
# applies the sram, halves and pinned parts by default.
#
# nextpnr runs this file with `ctx` defined. The cell names are the
# flattened instance paths of the synthesized netlist. WFD_FLOORPLAN lists
# the parts to apply: halves, sram, pinned, records, adc, eth and frame
# (default sram).

import collections
import os
import re

REGIONS = {
    #            x0   y0   x1   y1
    "left":   (  1,  20,  62,  94),
    "right":  ( 64,  20, 125,  94),
    "bank_a": (  1,   1,  62,  24),
    "bank_b": ( 64,   1, 125,  24),
    "bank_c": ( 80,  56, 125,  94),
    "adc_0":  (  1,  30,  18,  66),
    "adc_1":  (  1,  46,  18,  94),
    "adc_2":  (108,  30, 125,  66),
    "adc_3":  (108,  46, 125,  94),
    "eth":    (  1,  12,  40,  42),
    "frame":  ( 40,   1, 100,  30),
}

LEFT_CHANNEL  = r"(?:[0-9]|1[0-5])"
RIGHT_CHANNEL = r"(?:1[6-9]|2[0-9]|3[01])"

RULES = [
    ("left",   r"^u_das_core\.u_records\.g_channel\[" + LEFT_CHANNEL + r"\]\."),
    ("right",  r"^u_das_core\.u_records\.g_channel\[" + RIGHT_CHANNEL + r"\]\."),
    ("left",   r"^u_das_core\.u_records\.g_adc\[[01]\]\."),
    ("right",  r"^u_das_core\.u_records\.g_adc\[[23]\]\."),
    ("left",   r"^u_das_core\.u_records\.g_snap_half\[0\]\."),
    ("right",  r"^u_das_core\.u_records\.g_snap_half\[1\]\."),
    ("left",   r"^u_das_core\.g_lane\[[01]\]\.u_lane\.u_left\."),
    ("right",  r"^u_das_core\.g_lane\[[01]\]\.u_lane\.u_right\."),
    ("left",   r"^u_path_delay_gen\.lanes\[[01]\]\.lane_unit\.trackers\[" + LEFT_CHANNEL + r"\]\."),
    ("right",  r"^u_path_delay_gen\.lanes\[[01]\]\.lane_unit\.trackers\[" + RIGHT_CHANNEL + r"\]\."),
    ("bank_a", r"^u_sram\.g_(bank|row_fifo)\[0\]\."),
    ("bank_b", r"^u_sram\.g_(bank|row_fifo)\[1\]\."),
    ("bank_c", r"^u_sram\.g_(bank|row_fifo)\[2\]\."),
    ("adc_0",  r"^u_adc_capture\.g_adc\[0\]\."),
    ("adc_1",  r"^u_adc_capture\.g_adc\[1\]\."),
    ("adc_2",  r"^u_adc_capture\.g_adc\[2\]\."),
    ("adc_3",  r"^u_adc_capture\.g_adc\[3\]\."),
    ("eth",    r"^u_eth_port\."),
    ("frame",  r"^(u_envelope|u_gates|u_sram\.u_reader|u_sram\.u_sums)\."),
]

# Each part names the regions it applies
PARTS = {
    "halves": ("left", "right"),
    "sram":   ("bank_a", "bank_b", "bank_c"),
    "adc":    ("adc_0", "adc_1", "adc_2", "adc_3"),
    "eth":    ("eth",),
    "frame":  ("frame",),
}

parts = set(os.environ.get("WFD_FLOORPLAN", "sram").split(","))
unknown = parts - set(PARTS) - {"records", "pinned"}
if unknown:
    raise RuntimeError(f"floorplan: unknown parts {sorted(unknown)}")

kept = {region for part in parts if part in PARTS for region in PARTS[part]}
REGIONS = {name: box for name, box in REGIONS.items() if name in kept}
RULES = [(region, pattern) for region, pattern in RULES if region in kept]

# Record block RAM groups
if "records" in parts:
    sites = collections.defaultdict(list)
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD":
            location = ctx.getBelLocation(bel)
            sites[location.y].append(location.x)

    groups = {}
    for row, columns in sites.items():
        columns.sort()
        if len(columns) != 52:
            raise RuntimeError(f"floorplan: {len(columns)} block RAM sites in row {row}, expected 52")
        groups[row] = [columns[index:index + 4] for index in range(0, 52, 4)]

    left_groups = [(row, group) for row in (46, 70) for group in groups[row][:7]]
    left_groups += [(82, group) for group in groups[82][:2]]
    right_groups = [(row, group) for row in (46, 70) for group in groups[row][7:]]
    right_groups += [(82, group) for group in groups[82][-4:]]

    for channel in range(32):
        row, group = left_groups[channel] if channel < 16 else right_groups[channel - 16]
        name = f"records_{channel}"
        REGIONS[name] = (group[0], row, group[-1], row)
        RULES.insert(0, (name, r"^u_das_core\.u_records\.g_channel\[" + str(channel) +
                         r"\]\.u_channel\..*u_block$"))

# Record block RAMs and interpolation multipliers bound to fixed sites
# (pinned). Each side spreads its 16 channels over four block RAM rows and
# four site groups of the row, so that the trackers and delay-and-sum
# channels that gather round a channel's RAMs spread over the half instead
# of piling up round the rows nearest the ADC pins. ADC 0 and ADC 2 take
# rows 22 and 46, ADC 1 and ADC 3 rows 70 and 82. The two multipliers of a
# channel, one per lane, take the multiplier sites below the channel's RAM
# group: rows 22 and 46 use multiplier row 34, rows 70 and 82 row 58, so
# every multiplier is 12 or 24 rows from its RAMs. The cells are bound
# before placement and the placer treats them as fixed.
PINNED_ROWS        = (22, 46, 70, 82)
PINNED_MULT_ROW    = {22: 34, 46: 34, 70: 58, 82: 58}
PINNED_LEFT_GROUPS = (0, 2, 4, 5)    # site groups counted from the left edge
PINNED_RIGHT_GROUPS = (7, 8, 10, 12)
pinned_cells = {}

if "pinned" in parts:
    sites = collections.defaultdict(dict)
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind in ("DP16KD", "MULT18X18D"):
            location = ctx.getBelLocation(bel)
            sites[(kind, location.y)][location.x] = bel

    def groups_of(kind, row):
        columns = sorted(sites[(kind, row)])
        if len(columns) != 52:
            raise RuntimeError(f"floorplan: {len(columns)} {kind} sites in row {row}, expected 52")
        return [[sites[(kind, row)][x] for x in columns[index:index + 4]] for index in range(0, 52, 4)]

    for channel in range(32):
        side, local = divmod(channel, 16)
        row = PINNED_ROWS[local // 4]
        group = (PINNED_RIGHT_GROUPS if side else PINNED_LEFT_GROUPS)[local % 4]
        rams = groups_of("DP16KD", row)[group]
        for index, (buffer, parity) in enumerate(((0, 0), (0, 1), (1, 0), (1, 1))):
            pinned_cells[f"u_das_core.u_records.g_channel[{channel}].u_channel.g_buffer[{buffer}]"
                         f".g_parity[{parity}].u_ram.u_block"] = rams[index]
        # Two channels share a RAM group column, the upper one the first two
        # multiplier sites of the group below it
        multipliers = groups_of("MULT18X18D", PINNED_MULT_ROW[row])[group]
        upper = row in (22, 70)
        half = "u_right" if side else "u_left"
        for lane in range(2):
            pinned_cells[f"u_das_core.g_lane[{lane}].u_lane.{half}.g_multiply[{local}].u_multiply"] = \
                multipliers[(0 if upper else 2) + lane]

    # The image FIFO's two RAMs take the free sites of row 22 nearest the
    # image transmitter, which reads them in clk_eth. Left to the placer,
    # one went to row 46 on the far side and its read enable took 4.18 ns
    # of routing (clk_eth 113.8 MHz on seed 3 of 3edd37f).
    IMAGE_FIFO_COLUMN = 44
    taken = set(pinned_cells.values())
    free = sorted((abs(x - IMAGE_FIFO_COLUMN), x) for x, bel in sites[("DP16KD", 22)].items()
                  if bel not in taken)
    for index, (_, x) in enumerate(free[:2]):
        pinned_cells[f"u_eth_port.u_core.u_image_tx.u_fifo.storage.0.{index}"] = sites[("DP16KD", 22)][x]

    # The register bank's two shadow RAMs take the free sites of row 22
    # nearest column 52, above the imaging core. Left to the placer they
    # went to row 46 in the middle of the left half, and the bank's logic
    # and RAM inputs followed, 6% of the wire demand of the densest tile
    # block there (scripts/wire_demand.py, seed 1 of 065854f).
    SHADOW_COLUMN = 52
    taken = set(pinned_cells.values())
    free = sorted((abs(x - SHADOW_COLUMN), x) for x, bel in sites[("DP16KD", 22)].items()
                  if bel not in taken)
    for index, (_, x) in enumerate(free[:2]):
        pinned_cells[f"u_reg_bank.shadow_ram.{index}.0"] = sites[("DP16KD", 22)][x]

    # Each ADC's alignment reset register takes a site four columns in from
    # the middle of its lanes. Left free, ADC 2's went to the middle of the
    # die on two seeds of 3939d1b and its fan-out into the alignment logic
    # missed adc_clk by 0.9 ns.
    def attribute(cell, key):
        for name, value in cell.attrs:
            if str(name) == key:
                return str(value)
        return None

    flop_sites = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "TRELLIS_FF":
            location = ctx.getBelLocation(bel)
            flop_sites.setdefault((location.x, location.y), []).append((location.z, bel))

    for adc in range(4):
        lanes = [f"adc_fco[{adc}]$tr_io$IOL"] + [f"adc_data[{8 * adc + lane}]$tr_io$IOL" for lane in range(8)]
        rows, columns = [], []
        for lane in lanes:
            if lane not in ctx.cells:
                raise RuntimeError(f"floorplan: I/O logic cell {lane} not in the netlist")
            match = re.match(r"X(\d+)/Y(\d+)/", attribute(ctx.cells[lane], "BEL") or "")
            if not match:
                raise RuntimeError(f"floorplan: I/O logic cell {lane} has no site")
            columns.append(int(match.group(1)))
            rows.append(int(match.group(2)))
        column = 4 if max(columns) < 63 else 122
        row = round(sum(rows) / len(rows))
        if row in (10, 22, 34, 46, 58, 70, 82):
            row += 1
        pinned_cells[f"u_adc_capture.g_adc[{adc}].u_group.rst_align_TRELLIS_FF_Q"] = \
            sorted(flop_sites[(column, row)])[0][1]

    for cell_name, bel in pinned_cells.items():
        if cell_name not in ctx.cells:
            raise RuntimeError(f"floorplan: pinned cell {cell_name} not in the netlist")
        ctx.bindBel(bel, ctx.cells[cell_name], STRENGTH_USER)
    print(f"floorplan: {len(pinned_cells)} record, image FIFO and shadow RAMs, multipliers and ADC alignment resets pinned")

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

compiled = [(region, re.compile(pattern)) for region, pattern in RULES]
counts = {region: 0 for region in REGIONS}

# Only logic, LUT RAM, block RAM and multiplier cells are held. Pads, I/O
# logic and the clock cells (CLKDIVF, ECLKSYNCB, DCCA) have fixed sites,
# mostly outside the regions, and holding one would stall legalisation.
REGION_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B")

# A carry chain, a wide multiplexer, a LUT RAM or a LUT with the flip-flop
# that takes its output is placed as one cluster, and a cluster whose cells
# are held in different regions, or held in part, cannot be legalised. The
# packer also adds carry cells with names of its own ($nextpnr_CCU2C). So
# every cluster takes the region of its first held cell.
CLUSTER_PORTS = {"FCI", "FCO", "FXA", "FXB", "OFX", "WD", "WAD0", "WAD1", "WAD2", "WAD3",
                 "WDO0", "WDO1", "WDO2", "WDO3", "WADO0", "WADO1", "WADO2", "WADO3"}

joined = collections.defaultdict(set)
for cell_name, cell in ctx.cells:
    if cell.type not in REGION_TYPES:
        continue
    for port_name, port in cell.ports:
        if port.net is None:
            continue
        if port_name in CLUSTER_PORTS:
            joined[port.net.name].add(cell_name)
        elif port_name == "DI" and cell.type == "TRELLIS_FF":
            driver = port.net.driver.cell
            if driver is not None and driver.type == "TRELLIS_COMB":
                joined[port.net.name].update((cell_name, driver.name))

neighbours = collections.defaultdict(set)
for cells in joined.values():
    for name in cells:
        neighbours[name].update(cells)

# WFD_FLOORPLAN_FLOPS=1 holds only the flip-flops of the regions and lets
# the logic between them follow
flops_only = os.environ.get("WFD_FLOORPLAN_FLOPS", "0") == "1"

held = dict.fromkeys(pinned_cells, "pinned")
for cell_name, cell in ctx.cells:
    if cell.type not in REGION_TYPES or cell_name in held:
        continue
    if flops_only and cell.type != "TRELLIS_FF":
        continue
    for region, pattern in compiled:
        if pattern.search(cell_name):
            cluster = {cell_name}
            pending = [cell_name]
            while pending:
                for other in neighbours[pending.pop()]:
                    if other not in cluster:
                        cluster.add(other)
                        pending.append(other)
            if flops_only:
                cluster = {cell_name}
            for member in cluster:
                if member not in held:
                    held[member] = region
                    ctx.constrainCellToRegion(member, region)
                    counts[region] += 1
            break

for region, count in counts.items():
    if not region.startswith("records_"):
        print(f"floorplan: {count} cells in region {region}")
    if count == 0:
        raise RuntimeError(f"floorplan: no cell matched region {region}")
    if region.startswith("records_") and count != 4:
        raise RuntimeError(f"floorplan: {count} block RAMs in region {region}, expected 4")
