import collections
import os
import re
import sys

UNITS = ["sym_rx", "sym_store", "coef_store", "mac_lane", "ring_rx", "ring_store", "merge", "ring_tx", "sym_tx",
         "scheduler", "spi_port"]
SKIPPED = re.compile(r"sg13g2_(buf_\d+|tiehi|tielo)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}

# CELL AREAS
platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lib")
sram = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib")
libraries = [f"{platform}/sg13g2_stdcell_slow_1p08V_125C.lib", f"{platform}/sg13g2_io_slow_1p08V_3p0V_125C.lib",
             f"{sram}/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib",
             f"{sram}/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"]
area = {}
for library in libraries:
    cell = None
    for line in open(library):
        if found := re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line):
            cell = found[1]
        elif cell and (found := re.match(r"\s*area\s*:\s*([\d.]+)", line)):
            area.setdefault(cell, float(found[1]))
            cell = None

# MODULES
# Each module's own library cells and its instances of other modules.
modules = {}
text = open(sys.argv[1]).read()
for name, body in re.findall(r"^module\s+(\S+?)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
    instances = re.findall(r"^\s*([\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\(", body, re.M)
    modules[name] = [kind for kind, _ in instances if kind not in KEYWORDS]
top = "furth_chip"


def base(module):
    """The module behind a name that synthesis gives a variant, such as name__hash or name$1."""
    return re.sub(r"(__[0-9a-f]+|\$\d+)$", "", module)


# UNITS
# A unit is the first module on the way down from the top that the list names.
# Cells outside every unit count to the module that holds them.
counts = collections.defaultdict(lambda: collections.Counter())
places = collections.Counter()


def walk(module, unit):
    own = base(module)
    if unit is None and own in UNITS:
        unit = own
    if unit in (None, own):
        places[own] += 1
    for kind in modules[module]:
        if kind in modules:
            walk(kind, unit)
        else:
            counts[unit or own][kind] += 1


walk(top, None)


def logic(cells):
    return {kind: number for kind, number in cells.items() if not SKIPPED.match(kind) and kind in area
            and not kind.startswith(("sg13g2_IOPad", "RM_IHPSG13"))}


# TABLE
rows = []
for key in [unit for unit in UNITS if unit in counts] + sorted(key for key in counts if key not in UNITS):
    cells = logic(counts[key])
    if not cells:
        continue
    rows.append((key, places[key], sum(cells.values()), sum(number * area[kind] for kind, number in cells.items())))
every = collections.Counter()
for cells in counts.values():
    every.update(cells)
skipped = sum(number for kind, number in every.items() if SKIPPED.match(kind))
macros = {kind: number for kind, number in every.items() if kind.startswith(("sg13g2_IOPad", "RM_IHPSG13"))}

print(f"{'unit':24} {'places':>6} {'cells':>8} {'area um2':>12}")
for key, number, cells, size in rows:
    print(f"{key:24} {number:6d} {cells:8d} {size:12.0f}")
print(f"{'total':24} {'':6} {sum(row[2] for row in rows):8d} {sum(row[3] for row in rows):12.0f}")
print(f"buffers and ties left out: {skipped}")
print("pads and macros: " + ", ".join(f"{number} {kind}" for kind, number in sorted(macros.items())))
