"""Pin sides, layers and groups as the floorplan scripts place them (flow/bank/pins.tcl, flow/top/floorplan.tcl)."""

import fnmatch
import re
from dataclasses import dataclass


@dataclass
class Interface:
    name: str
    side: str
    layers: tuple
    ports: tuple
    span: tuple = None


# ldq_bank: every signal pin on the south edge on M3, each group spread over its share of the die width,
# ports in the listed order and bus bits in index order from west to east.
BANK = (
    Interface("requests", "south", ("M3",),
              ("ins_valid", "ins_port", "ins_set", "ins_tag", "ins_mask", "ins_age", "ins_fwd_valid", "ins_fwd_age",
               "chk_valid", "chk_kill", "chk_port", "chk_set", "chk_tag", "chk_mask", "chk_age"), (0.03, 0.42)),
    Interface("results", "south", ("M3",),
              ("rej_valid", "rej_port", "rej_age", "res_valid", "res_port", "res_hit", "res_age",
               "evict_valid", "evict_age"), (0.42, 0.50)),
    Interface("broadcast", "south", ("M3",),
              ("clk", "rst_n", "ret_valid", "ret_age", "flush_valid", "flush_age"), (0.50, 0.58)),
    Interface("scan", "south", ("M3",), ("scan_en", "scan_in", "scan_out"), (0.90, 0.97)),
)

# ldq_top: patterns in the order of placement along each edge, each pattern's ports in dictionary order.
# West and east run from south to north, north and south from west to east.
TOP = (
    Interface("store check 1", "west", ("M4", "M6"), ("st1_*",)),
    Interface("store check 0", "west", ("M4", "M6"), ("st0_*",)),
    Interface("insert 2", "west", ("M4", "M6"), ("ins2_*",)),
    Interface("insert 1", "west", ("M4", "M6"), ("ins1_*",)),
    Interface("insert 0", "west", ("M4", "M6"), ("ins0_*",)),
    Interface("snoop", "east", ("M4", "M6"), ("snp_*",)),
    Interface("clock and reset", "north", ("M3", "M5"), ("clk", "rst_n")),
    Interface("retire and flush", "north", ("M3", "M5"), ("ret_*", "flush_*")),
    Interface("violation", "north", ("M3", "M5"), ("vio_*",)),
    Interface("register port", "south", ("M3", "M5"), ("rp_*",)),
    Interface("scan", "south", ("M3", "M5"), ("scan_*",)),
)

# Supply pins are straps over the whole block on its top supply layer.
SUPPLY = {"ldq_bank": "M5", "ldq_top": "M9"}
SUPPLY_INTERFACE = "supply"
SUPPLY_SIDE = "area"

LEVELS = {"ldq_bank": BANK, "ldq_top": TOP}


def dictionary_key(name):
    """Tcl's lsort -dictionary: case folded, embedded numbers compared as integers."""
    return [(0, int(part), "") if part.isdigit() else (1, 0, part.lower()) for part in re.findall(r"\d+|\D+", name)]


def bus_key(name):
    """(base, bit) of a port, bit -1 for a scalar."""
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def interface_of(level, name):
    """The interface that places a port, and the port's rank in the placement order within the whole edge."""
    for interface in LEVELS[level]:
        if level == "ldq_bank":
            base, bit = bus_key(name)
            if base in interface.ports:
                return interface, (interface.ports.index(base), bit)
        else:
            for index, pattern in enumerate(interface.ports):
                if fnmatch.fnmatchcase(name, pattern):
                    return interface, (index, dictionary_key(name))
    return None, None
