#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# floorplan.py: top outline, partition row, SRAM column and pins
# -----------------------------------------------------------------------------
"""Derives the floorplan of the block top from its synthesized database.

Run it as `openroad -python floorplan.py --odb 1_synth.odb --out PLAN`. Every
object is found in the database by its master or by its connections, never by
a fixed instance path. The plan is written as plan.mk (outline), plan.tcl (for
the flow's hooks) and plan.json (for the checks).
"""

import argparse
import json
import math
import re
import sys
from collections import Counter
from pathlib import Path

import odb

# =============================================================================
# Grid and outline
# =============================================================================
SITE = 0.48
ROW = 3.78
UNIT = 30.24            # abutment grid of the chip: 63 sites by 8 rows
UNITS_X = 175
UNITS_Y = 65
MARGIN_SITES = 10
MARGIN_ROWS = 1
TRACK_V = 0.48          # vertical layers carry a track on every site
TRACK_H = 0.42          # horizontal layers carry nine tracks a row

# =============================================================================
# Floorplan sizes
# =============================================================================
NORTH_GAP = 20.0        # partition top below the north edge
CHANNEL = 40.32         # plain channel between partitions (84 sites)
CHANNEL_MAX = 50.0
WEST_REGION = 1059.84   # FIFO column and memory-writer port
MEM_PORT = 201.60       # logic between the west edge and the SRAM column
MEM_PIN_STEP = 4        # tracks between memory-writer pins
CORRIDOR = 120.96       # read-back corridor along the south edge (32 rows)
BANK_CHANNEL = 30.24    # logic channel above each SRAM pin edge (8 rows)
PIN_BAND = 7.56         # no cells in two rows under a partition's south pins
ROOT_DEPTH = 37.80      # trunk root below the end of channel 1-2
ROOT_KEEPOUT = (60.48, 30.24)
GATE_REACH = 100.0      # regional gates within this distance of the root
GATE_STEP = 40.32
ENABLE_REACH = 150.0    # gate enable flops within this distance of the gates
REGION_DENSITY = 0.45  # cell area over region area, leaving room for repair
PACKER_DENSITY = 0.35  # the packer's region at 0.45 overflowed global route (R16)
CONTROL_MIN = 806.40    # least width of the sequencer and register-file region

# =============================================================================
# Pins and power
# =============================================================================
PIN_WIDTH = 0.40
PIN_LENGTH = 0.84
PIN_LAYER_V = "Metal4"
PIN_LAYERS_H = ("Metal3", "Metal5")
TM2_WIDTH = 3.0         # under 5 um, so the wide-metal spacing rule never binds
TM2_SPACING = 2.5
TM2_PITCH = 75.60

CLOCK_GATE = "sg13g2_slgcp_1"
BUFFER_PREFIX = "sg13g2_buf_"
GATE_DRIVER = "sg13g2_buf_16"


def snap_down(value, pitch, origin=0.0):
    return round(math.floor((value - origin) / pitch + 1e-6) * pitch + origin, 3)


def snap_up(value, pitch, origin=0.0):
    return round(math.ceil((value - origin) / pitch - 1e-6) * pitch + origin, 3)


def snap(value, pitch, origin=0.0):
    return round(round((value - origin) / pitch) * pitch + origin, 3)


def fail(message):
    sys.exit(f"floorplan: {message}")


# =============================================================================
# Queries on the synthesized database
# =============================================================================
class Netlist:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.dbu = self.db.getTech().getDbUnitsPerMicron()

    def um(self, value):
        return value / self.dbu

    def cell_area(self, names):
        """Summed area of the named instances, in um2."""
        total = 0.0
        for name in names:
            master = self.block.findInst(name).getMaster()
            total += self.um(master.getWidth()) * self.um(master.getHeight())
        return total

    def under(self, prefix):
        return [inst.getName() for inst in self.block.getInsts()
                if inst.getName().startswith(prefix + "/") and not inst.getMaster().isBlock()]

    def instances_of(self, master):
        return sorted((inst for inst in self.block.getInsts() if inst.getMaster().getName() == master),
                      key=lambda inst: inst.getName())

    def master(self, name):
        found = self.db.findMaster(name)
        if found is None:
            fail(f"master {name} is not in the database")
        return found

    def pin_box(self, master, terminal):
        """Centre and layer of a master's pin, in um of the master."""
        mterm = master.findMTerm(terminal)
        if mterm is None:
            fail(f"{master.getName()} has no pin {terminal}")
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                return (self.um(shape.xMin() + shape.xMax()) / 2, self.um(shape.yMin() + shape.yMax()) / 2,
                        shape.getTechLayer().getName())
        fail(f"{master.getName()}/{terminal} has no shape")

    def ports(self):
        return sorted(self.block.getBTerms(), key=lambda bterm: bterm.getName())

    @staticmethod
    def others_on_net(net, skip=None):
        return [iterm for iterm in net.getITerms() if iterm.getInst() != skip] if net else []

    def driver(self, iterm):
        for other in self.others_on_net(iterm.getNet(), iterm.getInst()):
            if other.isOutputSignal():
                return other
        return None

    def input_cone(self, inst, depth=8):
        """The logic between a flop's data input and the registers before it."""
        found = set()
        frontier = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() == "D"]
        for _ in range(depth):
            following = []
            for iterm in frontier:
                source = self.driver(iterm)
                if source is None:
                    continue
                cell = source.getInst()
                if cell.getMaster().isBlock() or is_register(cell.getMaster()) or cell.getName() in found:
                    continue
                # Synthesis buffers are stripped at the floorplan, so they
                # are passed through and not listed.
                if not cell.getMaster().getName().startswith(BUFFER_PREFIX):
                    found.add(cell.getName())
                following += [it for it in cell.getITerms() if it.isInputSignal() and it.getNet()]
            frontier = following
        return found

    def register_behind(self, iterm, depth=4):
        """The flop that drives a pin, through buffers and inverters."""
        for _ in range(depth):
            source = self.driver(iterm)
            if source is None:
                return None
            inst = source.getInst()
            inputs = [it for it in inst.getITerms() if it.isInputSignal() and it.getNet()]
            if is_register(inst.getMaster()):
                return inst
            if len(inputs) != 1:
                return None
            iterm = inputs[0]
        return None


def is_register(master):
    terminals = {mterm.getName() for mterm in master.getMTerms()}
    return "CLK" in terminals and bool(re.match(r"sg13g2_s?df", master.getName()))


def unit_of(names):
    """The most common first path component of instance names."""
    prefixes = Counter(name.split("/")[0] for name in names if "/" in name)
    if not prefixes:
        return None
    return prefixes.most_common(1)[0][0]


def channel_index(inst):
    digits = re.findall(r"\d+", inst.getName())
    if not digits:
        fail(f"partition {inst.getName()} carries no channel number")
    return int(digits[-1])


# =============================================================================
# Plan
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--partition", default="gadwall_channel")
    parser.add_argument("--sram", default="RM_IHPSG13_2P_256x32_c2_bm_bist")
    args = parser.parse_args()
    netlist = Netlist(args.odb)

    # outline and core
    die = (0.0, 0.0, round(UNITS_X * UNIT, 3), round(UNITS_Y * UNIT, 3))
    core = (round(MARGIN_SITES * SITE, 3), round(MARGIN_ROWS * ROW, 3),
            round(die[2] - MARGIN_SITES * SITE, 3), round(die[3] - MARGIN_ROWS * ROW, 3))

    def row_up(value):
        return snap_up(value, ROW, core[1])

    def row_down(value):
        return snap_down(value, ROW, core[1])

    def site_down(value):
        return snap_down(value, SITE, core[0])

    # ---------------------------------------------------------------------
    # Partition row
    # ---------------------------------------------------------------------
    partition_master = netlist.master(args.partition)
    width = netlist.um(partition_master.getWidth())
    height = netlist.um(partition_master.getHeight())
    partitions = sorted(netlist.instances_of(args.partition), key=channel_index)
    if [channel_index(inst) for inst in partitions] != list(range(len(partitions))) or len(partitions) != 4:
        fail(f"expected partitions 0 to 3, found {[inst.getName() for inst in partitions]}")

    # The pitch is a whole number of sites, so every origin lies on the site
    # grid, and the row sits on a row boundary about NORTH_GAP below the edge.
    channel = CHANNEL
    pitch = snap_up(width + channel, SITE)
    span = 3 * pitch + width
    west_region = WEST_REGION
    first_x = snap_up(core[0] + west_region - core[0] + channel, SITE, core[0])
    if first_x + span > core[2]:
        first_x = site_down(core[2] - span)
        west_region = round(first_x - channel, 3)
    channel = round(pitch - width, 3)
    if channel > CHANNEL_MAX:
        fail(f"channel of {channel} um is over {CHANNEL_MAX} um")

    partition_y = snap(die[3] - NORTH_GAP - height, ROW, core[1])
    if partition_y + height > core[3] - 3 * ROW:
        partition_y = row_down(core[3] - 3 * ROW - height)
    partition_top = round(partition_y + height, 3)
    origins = [(round(first_x + index * pitch, 3), partition_y) for index in range(4)]

    # ---------------------------------------------------------------------
    # South strip, corridor and trunk root
    # ---------------------------------------------------------------------
    strip = (west_region, core[1], core[2], partition_y)
    corridor = (core[0], core[1], core[2], row_up(core[1] + CORRIDOR))
    spine_x = snap(origins[1][0] + width + channel / 2, SITE, core[0])
    root = (spine_x, row_down(partition_y - ROOT_DEPTH))
    root_keepout = (round(root[0] - ROOT_KEEPOUT[0] / 2, 3), round(root[1] - ROOT_KEEPOUT[1] / 2, 3),
                    round(root[0] + ROOT_KEEPOUT[0] / 2, 3), round(root[1] + ROOT_KEEPOUT[1] / 2, 3))

    # ---------------------------------------------------------------------
    # SRAM column of the stream FIFO
    # ---------------------------------------------------------------------
    sram_master = netlist.master(args.sram)
    sram_width = netlist.um(sram_master.getWidth())
    sram_height = netlist.um(sram_master.getHeight())
    srams = netlist.instances_of(args.sram)
    if len(srams) != 4:
        fail(f"expected the FIFO's four SRAMs, found {len(srams)}")
    for sram in srams:
        pin_y = netlist.pin_box(sram_master, "A_CLK")[1]
        if pin_y > sram_height / 2:
            fail(f"{args.sram} pins are not on its lower edge")
    sram_x = snap_up(core[0] + MEM_PORT, SITE, core[0])
    sram_pitch = snap_up(sram_height + BANK_CHANNEL, ROW)
    # Each SRAM is mirrored about X, so that its pins face the channel above it.
    sram_places = [(sram.getName(), sram_x, round(corridor[3] + level * sram_pitch, 3))
                   for level, sram in enumerate(srams)]
    column_top = round(sram_places[-1][2] + sram_height + BANK_CHANNEL, 3)
    if sram_x + sram_width > west_region - channel:
        fail(f"SRAM column ends at {sram_x + sram_width:.2f} um, past the west region at {west_region} um")
    if column_top > partition_top:
        fail(f"SRAM column ends at {column_top} um, above the partition row")

    # ---------------------------------------------------------------------
    # Units, found from the interfaces that they own
    # ---------------------------------------------------------------------
    def loads_of_port(prefix):
        names = []
        for bterm in netlist.ports():
            if bterm.getName().startswith(prefix) and bterm.getNet():
                names += [iterm.getInst().getName() for iterm in bterm.getNet().getITerms()]
        return names

    def partition_neighbours(pin_prefix, want_driver):
        names = []
        for partition in partitions:
            for iterm in partition.getITerms():
                if iterm.getMTerm().getName().startswith(pin_prefix) and iterm.getNet():
                    for other in netlist.others_on_net(iterm.getNet(), partition):
                        if other.isOutputSignal() == want_driver:
                            names.append(other.getInst().getName())
        return names

    units = {
        "register_file": unit_of(loads_of_port("axi_")),
        "sequencer": unit_of(partition_neighbours("ctl_", True)),
        "packer": unit_of(partition_neighbours("out_", False)),
        "fifo": unit_of(sram.getName() for sram in srams),
        "readback": unit_of(loads_of_port("rb_in")),
    }
    missing = [role for role, prefix in units.items() if prefix is None]
    if missing:
        fail(f"no instances found for {missing}")

    # read-back stages, and the memory-writer port registers
    stage1 = sorted({name for name in loads_of_port("rb_in") if name.startswith(units["readback"] + "/")})
    stage2 = sorted({iterm.getInst().getName() for bterm in netlist.ports()
                     if bterm.getName().startswith("rb_out") and bterm.getNet()
                     for iterm in bterm.getNet().getITerms() if iterm.isOutputSignal()})
    # The port registers take their input logic along, so that mem_ready
    # reaches its multiplexers at the west edge and only the registered SRAM
    # words cross the column.
    mem_port = {iterm.getInst().getName() for bterm in netlist.ports()
                if re.match(r"mem_(data|valid)", bterm.getName()) and bterm.getNet()
                for iterm in bterm.getNet().getITerms() if iterm.isOutputSignal()}
    # The FIFO's skid buffer feeds only these registers. Left free, its 384
    # flops spread over the whole west region, and their nets to the port
    # reached 560 fF (R15), so they join the port's region.
    mem_port |= {name for name in netlist.under(units["fifo"])
                 if name.startswith(units["fifo"] + "/skid_")
                 and is_register(netlist.block.findInst(name).getMaster())}
    for name in list(mem_port):
        mem_port |= netlist.input_cone(netlist.block.findInst(name))
    mem_port = sorted(mem_port)

    # ---------------------------------------------------------------------
    # Regional gates, found by the partition clock pins that they drive
    # ---------------------------------------------------------------------
    gates = {}
    for gate in netlist.instances_of(CLOCK_GATE):
        output = gate.findITerm("GCLK")
        drivers = [iterm.getInst() for iterm in netlist.others_on_net(output.getNet(), gate)
                   if iterm.getInst().getMaster().getName() == GATE_DRIVER]
        if len(drivers) != 1:
            continue
        drive = drivers[0]
        targets = [iterm for iterm in netlist.others_on_net(drive.findITerm("X").getNet(), drive)]
        reached = [channel_index(iterm.getInst()) for iterm in targets
                   if iterm.getInst().getMaster().getName() == args.partition]
        role = f"channel{reached[0]}" if reached else "packer"
        if role in gates:
            fail(f"two regional gates drive {role}")
        enable = netlist.register_behind(gate.findITerm("GATE"))
        gates[role] = (gate.getName(), drive.getName(), enable.getName() if enable else None)
    expected = ["packer", "channel0", "channel1", "channel2", "channel3"]
    if sorted(gates) != sorted(expected):
        fail(f"regional gates found for {sorted(gates)}, expected {expected}")

    # The gates stand in one row just below the root's keep-out, west to east
    # in the order of their branches. Each drive buffer is beside its gate,
    # and the flop that launches the gate's enable is in the row below it.
    gate_cell = netlist.master(CLOCK_GATE)
    gate_width = netlist.um(gate_cell.getWidth())
    gate_y = row_down(root_keepout[1] - ROW)
    gate_places = []
    for order, role in enumerate(expected):
        x = site_down(root[0] + (order - 2) * GATE_STEP - gate_width)
        gate_name, drive_name, enable_name = gates[role]
        gate_places.append((gate_name, x, gate_y, "R0"))
        gate_places.append((drive_name, snap_up(x + gate_width, SITE, core[0]), gate_y, "R0"))
        if enable_name is None:
            fail(f"no flop launches the enable of regional gate {role}")
        gate_places.append((enable_name, x, round(gate_y - ROW, 3), "R0"))
        reach = math.hypot(x + gate_width - root[0], gate_y - root[1])
        if reach > GATE_REACH:
            fail(f"regional gate {role} at {reach:.1f} um from the root")

    # ---------------------------------------------------------------------
    # Regions
    # ---------------------------------------------------------------------
    # Each region is sized from its cells at REGION_DENSITY and stands where
    # its interfaces are: the control units below channel 1-2 around the
    # root, the packer at the strip's west end, each read-back stage at its
    # end of the corridor. The FIFO has no region of its own. The global
    # placer does not keep a region's cells off the macros inside it, and the
    # SRAM pins draw the FIFO's cells to the bank channels anyway.
    control_low = corridor[3]
    control_high = round(partition_y - PIN_BAND, 3)
    strip_height = control_high - control_low

    def needed(names):
        return netlist.cell_area(names) / REGION_DENSITY

    control_area = needed(netlist.under(units["sequencer"]) + netlist.under(units["register_file"]))
    control_half = snap_up(max(CONTROL_MIN, control_area / strip_height) / 2, SITE)
    packer_area = netlist.cell_area(netlist.under(units["packer"])) / PACKER_DENSITY
    packer_width = snap_up(packer_area / strip_height, SITE)
    stage_width = snap_up(max(needed(stage1), needed(stage2)) / (corridor[3] - corridor[1]), SITE)
    if west_region + packer_width > root[0] - control_half:
        fail(f"packer region of {packer_width:.0f} um meets the control region")

    mem_port_area = (sram_x - core[0]) * (column_top - corridor[3])
    if needed(mem_port) > mem_port_area:
        fail(f"memory-writer port and skid buffer need {needed(mem_port):.0f} um2, "
             f"their region has {mem_port_area:.0f} um2")

    regions = [
        ("control", [units["sequencer"], units["register_file"]], None,
         [(round(root[0] - control_half, 3), control_low, round(root[0] + control_half, 3), control_high)]),
        ("packer", [units["packer"]], None,
         [(west_region, control_low, round(west_region + packer_width, 3), control_high)]),
        ("mem_port", [], mem_port,
         [(core[0], corridor[3], sram_x, column_top)]),
        ("readback_in", [], stage1,
         [(core[0], core[1], round(core[0] + stage_width, 3), corridor[3])]),
        ("readback_out", [], stage2,
         [(round(core[2] - stage_width, 3), core[1], core[2], corridor[3])]),
    ]

    # ---------------------------------------------------------------------
    # Keep-outs
    # ---------------------------------------------------------------------
    # Channels hold only routing and the clock spine, the two rows under each
    # partition keep its south pins clear, and the room for the trunk root is
    # kept for the trunk buffers of the next stage. All of them lose their
    # rows, which the placers honour where they ignore placement blockages.
    keepouts = [(round(origins[0][0] - channel, 3), partition_y, origins[0][0], partition_top)]
    keepouts += [(round(x + width, 3), partition_y, origins[index + 1][0], partition_top)
                 for index, (x, _) in enumerate(origins[:-1])]
    keepouts.append((round(origins[3][0] + width, 3), round(partition_y - PIN_BAND, 3), core[2], partition_top))
    keepouts += [(x, round(partition_y - PIN_BAND, 3), round(x + width, 3), partition_y) for x, _ in origins]
    keepouts.append(root_keepout)

    # ---------------------------------------------------------------------
    # Pins
    # ---------------------------------------------------------------------
    pins = []
    placed = set()

    def add_pin(name, layer, x, y, edge):
        if edge in ("north", "south"):
            size = (PIN_WIDTH, PIN_LENGTH)
            y = die[3] - PIN_LENGTH / 2 if edge == "north" else PIN_LENGTH / 2
        else:
            size = (PIN_LENGTH, PIN_WIDTH)
            x = die[2] - PIN_LENGTH / 2 if edge == "east" else PIN_LENGTH / 2
        pins.append((name, edge, layer, round(x, 3), round(y, 3), size))
        placed.add(name)

    ports = {bterm.getName(): bterm for bterm in netlist.ports()}

    def bus(prefix):
        names = [name for name in ports if re.fullmatch(rf"{prefix}(\[\d+\])?", name)]
        return sorted(names, key=lambda name: int(re.findall(r"\d+", name)[-1]) if "[" in name else -1)

    # samples: each bit straight above the partition pin that it feeds
    for bterm in ports.values():
        name = bterm.getName()
        if not re.match(r"smp_ch\d+_", name):
            continue
        reached = [iterm for iterm in Netlist.others_on_net(bterm.getNet())
                   if iterm.getInst().getMaster().getName() == args.partition]
        if len(reached) != 1:
            fail(f"{name} does not feed exactly one partition pin")
        partition = reached[0].getInst()
        x, y, layer = netlist.pin_box(partition_master, reached[0].getMTerm().getName())
        if y < height / 2:
            fail(f"{partition.getName()}/{reached[0].getMTerm().getName()} is not on the north edge")
        add_pin(name, layer, origins[channel_index(partition)][0] + x, None, "north")

    # clock, reset and trigger above channel 1-2, clock in the middle
    north_middle = ["smp_trig_lane[3]", "smp_trig_lane[2]", "rst_smp_n", "clk_smp",
                    "smp_trig_valid", "smp_trig_lane[1]", "smp_trig_lane[0]"]
    for order, name in enumerate(north_middle):
        add_pin(name, PIN_LAYER_V, spine_x + (order - 3) * 4 * TRACK_V, None, "north")

    # read-back bus at the south ends of the west and east edges, on two
    # layers so that every track of the corridor's edge carries a pin
    def edge_column(names, edge, y_start):
        for order, name in enumerate(names):
            layer = PIN_LAYERS_H[order % 2]
            add_pin(name, layer, None, snap(y_start + order * TRACK_H, TRACK_H), edge)
        return snap(y_start + len(names) * TRACK_H, TRACK_H)

    rb_low = core[1] + 2 * ROW
    edge_column(bus("rb_in"), "west", rb_low)
    edge_column(bus("rb_out"), "east", rb_low)

    # memory writer above the read-back bus on the west edge
    mem_names = ["rst_mem_n", "clk_mem", "mem_ready", "mem_valid"] + bus("mem_data")
    mem_low = corridor[3] + ROW
    for order, name in enumerate(mem_names):
        add_pin(name, PIN_LAYERS_H[0], None, snap(mem_low + order * MEM_PIN_STEP * TRACK_H, TRACK_H), "west")

    # register interface, configuration clock and test ports at the south centre
    south_names = []
    for group in ("axi_aw", "axi_w", "axi_b", "axi_ar", "axi_r", "axi_irq"):
        south_names += sorted((name for name in ports if name.startswith(group) and name not in south_names),
                              key=lambda name: (re.sub(r"\[\d+\]$", "", name),
                                                int(re.findall(r"\d+", name)[-1]) if "[" in name else -1))
    south_names = ["rst_cfg_n", "clk_cfg"] + south_names + ["test_mode", "scan_en"] + bus("scan_in") + bus("scan_out")
    south_step = 2 * TRACK_V
    south_low = spine_x - (len(south_names) - 1) * south_step / 2
    for order, name in enumerate(south_names):
        add_pin(name, PIN_LAYER_V, snap(south_low + order * south_step, TRACK_V), None, "south")

    unplaced = sorted(set(ports) - placed)
    if unplaced:
        fail(f"no edge planned for ports {unplaced[:8]}")
    duplicates = [name for name, count in Counter(name for name, *_ in pins).items() if count > 1]
    if duplicates:
        fail(f"ports planned twice: {duplicates[:8]}")

    # ---------------------------------------------------------------------
    # Power grid offsets
    # ---------------------------------------------------------------------
    # One TopMetal2 pair lies in the rows between the partitions and the
    # north edge, so that their rails reach the block's supply straps.
    pair_low = partition_top + (core[3] - partition_top - 2 * TM2_WIDTH - TM2_SPACING) / 2
    if pair_low < partition_top:
        fail("no room for a TopMetal2 pair north of the partitions")
    tm2_offset = round((pair_low - core[1]) % TM2_PITCH, 3)

    # ---------------------------------------------------------------------
    # Outputs
    # ---------------------------------------------------------------------
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    def box(values):
        return "{" + " ".join(f"{value:.3f}" for value in values) + "}"

    (out / "plan.mk").write_text(
        "# outline written by flow/gadwall/floorplan.py\n"
        f"export DIE_AREA  = {' '.join(f'{value:.3f}' for value in die)}\n"
        f"export CORE_AREA = {' '.join(f'{value:.3f}' for value in core)}\n")

    lines = ["# floorplan plan written by flow/gadwall/floorplan.py", "namespace eval ::gadwall_plan {"]
    lines.append("  variable fixed {")
    for index, (x, y) in enumerate(origins):
        lines.append(f"    {{{{{partitions[index].getName()}}} {x:.3f} {y:.3f} R0}}")
    for name, x, y in sram_places:
        lines.append(f"    {{{{{name}}} {x:.3f} {y:.3f} MX}}")
    for name, x, y, orient in gate_places:
        lines.append(f"    {{{{{name}}} {x:.3f} {y:.3f} {orient}}}")
    lines.append("  }")
    lines.append("  variable kept {")
    lines += [f"    {{{drive}}}" for _, drive, _ in gates.values()]
    lines.append("  }")
    lines.append("  variable regions {")
    # Listed members are placed in their groups first, then every other
    # instance under a unit's path.
    for name, prefixes, members, areas in regions:
        lines.append(f"    {{{name} {{{' '.join(prefixes)}}} {{{' '.join(box(area) for area in areas)}}} {{")
        lines += [f"      {{{member}}}" for member in members or []]
        lines.append("    }}")
    lines.append("  }")
    lines.append("  variable row_keepouts {")
    lines += [f"    {box(area)}" for area in keepouts]
    lines.append("  }")
    lines.append("  variable pins {")
    lines += [f"    {{{{{name}}} {layer} {x:.3f} {y:.3f} {size[0]:.2f} {size[1]:.2f}}}"
              for name, edge, layer, x, y, size in pins]
    lines.append("  }")
    lines.append(f"  variable tm2_width   {TM2_WIDTH:.2f}")
    lines.append(f"  variable tm2_spacing {TM2_SPACING:.2f}")
    lines.append(f"  variable tm2_pitch   {TM2_PITCH:.2f}")
    lines.append(f"  variable tm2_offset  {tm2_offset:.3f}")
    lines.append("}")
    (out / "plan.tcl").write_text("\n".join(lines) + "\n")

    summary = {
        "die": die, "core": core, "unit_um": UNIT, "site_um": SITE, "row_um": ROW,
        "partition": {"master": args.partition, "width": width, "height": height,
                      "pitch": pitch, "channel": channel,
                      "origins": {inst.getName(): origin for inst, origin in zip(partitions, origins)}},
        "west_region": west_region, "strip": strip, "corridor": corridor,
        "root": root, "root_keepout": root_keepout, "spine_x": spine_x,
        "sram": {"master": args.sram, "places": {name: (x, y) for name, x, y in sram_places},
                 "orient": "MX", "column_top": column_top},
        "gates": {role: {"gate": gate, "drive": drive, "enable": enable}
                  for role, (gate, drive, enable) in gates.items()},
        "gate_reach_um": GATE_REACH, "enable_reach_um": ENABLE_REACH,
        "fixed": {name: (x, y) for name, x, y, _ in gate_places},
        "units": units,
        "regions": {name: area for name, _, _, area in regions},
        "row_keepouts": keepouts,
        "pins": {name: {"edge": edge, "layer": layer, "x": x, "y": y} for name, edge, layer, x, y, _ in pins},
        "tm2": {"width": TM2_WIDTH, "spacing": TM2_SPACING, "pitch": TM2_PITCH, "offset": tm2_offset},
    }
    (out / "plan.json").write_text(json.dumps(summary, indent=2) + "\n")

    print(f"floorplan: die {die[2]:.2f} x {die[3]:.2f} um ({die[2] / die[3]:.3f}:1), "
          f"partitions {width:.2f} x {height:.2f} um at pitch {pitch:.2f} um, channel {channel:.2f} um")
    print(f"floorplan: row from x {origins[0][0]:.2f} to {origins[3][0] + width:.2f} um at y {partition_y:.2f} "
          f"(top {partition_top:.2f}, {die[3] - partition_top:.2f} um below the edge), "
          f"west region {west_region:.2f} um, strip {partition_y - core[1]:.2f} um tall")
    print(f"floorplan: SRAM column x {sram_x:.2f} y {sram_places[0][2]:.2f} to {column_top:.2f} um, "
          f"root {root}, {len(pins)} pins, units {units}")


if __name__ == "__main__":
    main()
