import argparse
import gzip
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--quadrant-lef", required=True)
parser.add_argument("--vault-lef", required=True)
parser.add_argument("--kit", required=True, help="the ASAP7 platform folder")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# BUDGETS
# Port budgets of the quadrant, in ps. The quadrant's output delay is what the partner needs
# before its clock edge (its setup), and the quadrant's input delay the latest that the
# partner's data may change after it (its clock-to-output). The minimum delays of 0 give hold 0
# and earliest clock-to-output 0.
LINK_INPUT_DELAY = 430
LINK_OUTPUT_DELAY = 430
TSV_INPUT_DELAY = 720
TSV_OUTPUT_DELAY = 560
MIN_DELAY = 0

# Every port of the quadrant is driven by this cell and loaded with this load.
PORT_DRIVER = "BUFx4_ASAP7_75t_R"
PORT_LOAD_FF = 5.0

# FOOTPRINTS
# The other south pins (clocks, resets, test and scan) lie between the link pins, so the PHY
# stands off the quadrant's edge and leaves them a channel on M4.
PHY_DEPTH_UM = 40.0
PHY_GAP_UM = 5.0
PHY_MARGIN_UM = 1.0
ARRAY_DEPTH_UM = 20.0
OBS_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PIN_CLEARANCE_UM = 0.3

CORNERS = ["SS", "FF"]
HEADER = "Written by blackbox/write_views.py from the quadrant's LEF and port budgets; do not edit."


def read_macro(path, name):
    """Size and signal pins of one LEF macro: {pin: (direction, use, layer, rect)}."""
    text = open(path).read()
    start = text.index(f"MACRO {name}\n")
    body = text[start:text.index(f"\nEND {name}\n", start)]
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body).groups())
    pins = {}
    for pin, block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        use = re.search(r"USE (\w+) ;", block)
        use = use.group(1) if use else "SIGNAL"
        if use in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+) ;", block).group(1)
        layer = re.search(r"LAYER (\w+) ;", block).group(1)
        rect = tuple(map(float, re.search(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", block).groups()))
        pins[pin] = (direction, use, layer, rect)
    return width, height, pins


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def um(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def centre(rect):
    return round((rect[0] + rect[2]) / 2, 3)


quadrant_width, quadrant_height, quadrant_pins = read_macro(args.quadrant_lef, "kvc_quadrant")
vault_width, vault_height, vault_pins = read_macro(args.vault_lef, "kvc_vault")

# PIN GROUPS
link_pins = {pin: shape for pin, shape in quadrant_pins.items()
             if pin == "ck_link" or pin.startswith(("link_rx_", "link_tx_"))}
south_pins = {pin for pin, shape in quadrant_pins.items() if shape[3][1] <= 0.0}
if not link_pins or set(link_pins) - south_pins:
    sys.exit("the link pins are not all on the quadrant's south edge")
array_pins = {pin: shape for pin, shape in vault_pins.items() if pin.startswith("tsv_")}
if not array_pins:
    sys.exit("the partition has no tsv_ pins")


def flip(direction):
    return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}[direction]


def obstruction(width, height, pin_edge):
    """One rectangle a layer, kept clear of the pin edge on the pin layer."""
    lines = ["  OBS"]
    for layer in OBS_LAYERS:
        low, high = 0.0, height
        if layer == "M5":
            if pin_edge == "north":
                high -= PIN_CLEARANCE_UM
            else:
                low += PIN_CLEARANCE_UM
        lines += [f"    LAYER {layer} ;", f"      RECT 0 {um(low)} {um(width)} {um(high)} ;"]
    lines.append("  END")
    return lines


def write_lef(path, macro, width, height, pins, pin_edge):
    lines = [f"# {HEADER}", "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {macro}", "  CLASS BLOCK ;", f"  FOREIGN {macro} 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {um(width)} BY {um(height)} ;", "  SYMMETRY X Y ;"]
    for pin, (direction, use, layer, x_low, x_high) in sorted(pins.items(), key=lambda item: item[1][3]):
        y_low, y_high = (height - 0.084, height) if pin_edge == "north" else (0.0, 0.084)
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT {um(x_low)} {um(y_low)} {um(x_high)} {um(y_high)} ;",
                  "    END", f"  END {pin}"]
    lines += obstruction(width, height, pin_edge)
    lines += [f"END {macro}", "", "END LIBRARY", ""]
    open(path, "w").write("\n".join(lines))


# LINK PHY ABSTRACT
# The PHY spans the link pins and faces them from below, each pin straight under its own.
xs = [rect[0] for _, _, _, rect in link_pins.values()] + [rect[2] for _, _, _, rect in link_pins.values()]
phy_x = math.floor(min(xs) - PHY_MARGIN_UM)
phy_width = math.ceil(max(xs) + PHY_MARGIN_UM) - phy_x
phy_y = -PHY_GAP_UM - PHY_DEPTH_UM
phy = {}
for pin, (direction, use, layer, rect) in link_pins.items():
    use = "CLOCK" if pin == "ck_link" else "SIGNAL"
    direction = "OUTPUT" if pin == "ck_link" else flip(direction)
    phy[pin] = (direction, use, layer, round(rect[0] - phy_x, 3), round(rect[2] - phy_x, 3))
write_lef(f"{args.out}/link_phy.lef", "link_phy", phy_width, PHY_DEPTH_UM, phy, "north")

# TSV ARRAY ABSTRACT
# The array is as wide as the partition and carries the partition's TSV pins at the same
# offsets, so each array stands over its vault in the vault's orientation.
array = {}
for pin, (direction, use, layer, rect) in array_pins.items():
    use = "CLOCK" if pin == "tsv_ck" else "SIGNAL"
    array[pin] = (flip(direction), use, layer, rect[0], rect[2])
write_lef(f"{args.out}/tsv_array.lef", "tsv_array", vault_width, ARRAY_DEPTH_UM, array, "south")

# Each vault's group of north pins must be the array's pins moved (R0) or mirrored (MY).
placements = []
for vault in range(4):
    offsets = set()
    mirrored = set()
    for pin, shape in array_pins.items():
        top_pin = f"tsv{vault}_{pin[4:]}"
        if top_pin not in quadrant_pins:
            sys.exit(f"the quadrant has no pin {top_pin}")
        top_rect = quadrant_pins[top_pin][3]
        if top_rect[3] < quadrant_height:
            sys.exit(f"{top_pin} is not on the quadrant's north edge")
        offsets.add(round(centre(top_rect) - centre(shape[3]), 3))
        mirrored.add(round(centre(top_rect) + centre(shape[3]) - vault_width, 3))
    if len(offsets) == 1:
        placements.append((f"u_tsv{vault}", offsets.pop(), quadrant_height, "R0"))
    elif len(mirrored) == 1:
        placements.append((f"u_tsv{vault}", mirrored.pop(), quadrant_height, "MY"))
    else:
        sys.exit(f"the pins of tsv{vault}_* match the array in no orientation")
placements.insert(0, ("u_link_phy", phy_x, phy_y, "R0"))


# LIBERTY
def kit_library(corner):
    path = f"{args.kit}/lib/NLDM/asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz"
    return gzip.open(path, "rt").read()


def driver_transition(text):
    """Rise and fall transition of the port driver at the port load, with its fastest input."""
    cell = text[text.index(f"cell ({PORT_DRIVER})"):]
    cell = cell[:cell.index("\n  cell (", 1)] if "\n  cell (" in cell[1:] else cell
    result = []
    for kind in ("rise_transition", "fall_transition"):
        table = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                          r"\s*values \( \\\s*\"([^\"]+)\"", cell)
        loads = [float(value) for value in table.group(2).split(",")]
        row = [float(value) for value in table.group(3).split(",")]
        upper = next(index for index, load in enumerate(loads) if load >= PORT_LOAD_FF)
        low, high = loads[upper - 1], loads[upper]
        share = (PORT_LOAD_FF - low) / (high - low)
        result.append(round(row[upper - 1] + share * (row[upper] - row[upper - 1]), 2))
    return result


def conditions(text):
    return {key: re.search(rf"nom_{key} : ([\d.]+);", text).group(1) for key in ("process", "temperature", "voltage")}


def setup_hold(clock, setup):
    lines = []
    for kind, value in (("setup_rising", setup), ("hold_rising", MIN_DELAY)):
        lines += ["      timing () {", f'        related_pin : "{clock}";', f"        timing_type : {kind};",
                  f'        rise_constraint (scalar) {{ values ("{value}"); }}',
                  f'        fall_constraint (scalar) {{ values ("{value}"); }}', "      }"]
    return lines


def clock_to_output(clock, latest, transition):
    # The early arc carries sdf_cond, as in the layout tool's timing models, so that the
    # timer keeps both and takes the smaller for hold and the larger for setup.
    lines = []
    for value, early in ((latest, False), (MIN_DELAY, True)):
        lines += ["      timing () {", f'        related_pin : "{clock}";', "        timing_type : rising_edge;"]
        if early:
            lines.append("        sdf_cond : \"1'b1\";")
        lines += [f'        cell_rise (scalar) {{ values ("{value}"); }}',
                  f'        cell_fall (scalar) {{ values ("{value}"); }}',
                  f'        rise_transition (scalar) {{ values ("{transition[0]}"); }}',
                  f'        fall_transition (scalar) {{ values ("{transition[1]}"); }}', "      }"]
    return lines


def write_liberty(path, cell, corner, pins, clock, area, setup, latest, text):
    nominal = conditions(text)
    transition = driver_transition(text)
    widths = {}
    for pin in pins:
        match = re.match(r"(.+)\[(\d+)\]$", pin)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
    lines = [f"/* {HEADER} */", f"library ({cell}_{corner}) {{",
             '  comment : "Port budgets of the quadrant, no silicon timing.";',
             "  delay_model : table_lookup;", '  time_unit : "1ps";', "  capacitive_load_unit (1,fF);",
             '  voltage_unit : "1V";', '  current_unit : "1mA";', '  pulling_resistance_unit : "1kohm";',
             '  leakage_power_unit : "1pW";']
    for edge in ("rise", "fall"):
        lines += [f"  input_threshold_pct_{edge} : 50;", f"  output_threshold_pct_{edge} : 50;",
                  f"  slew_lower_threshold_pct_{edge} : 10;", f"  slew_upper_threshold_pct_{edge} : 90;"]
    lines += [f"  nom_{key} : {value};" for key, value in nominal.items()]
    for bus, width in sorted(widths.items()):
        lines += [f"  type ({bus}) {{", "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {width};", f"    bit_from : {width - 1};", "    bit_to : 0;",
                  "    downto : true;", "  }"]
    lines += [f"  cell ({cell}) {{", f"    area : {area:.1f};", "    dont_use : true;",
              "    dont_touch : true;", "    interface_timing : true;"]

    groups = {}
    for pin, (direction, use, _, _, _) in pins.items():
        groups.setdefault(bus_name(pin), (direction, use))
    for name, (direction, use) in sorted(groups.items()):
        group = f"bus ({name})" if name in widths else f"pin ({name})"
        lines += [f"    {group} {{"]
        if name in widths:
            lines.append(f"      bus_type : {name};")
        lines.append(f"      direction : {direction.lower()};")
        if use == "CLOCK":
            lines.append("      clock : true;")
        if direction == "INPUT":
            lines.append(f"      capacitance : {PORT_LOAD_FF};")
            if use != "CLOCK":
                lines += setup_hold(clock, setup)
        elif use != "CLOCK":
            lines += clock_to_output(clock, latest, transition)
        lines.append("    }")
    lines += ["  }", "}", ""]
    open(path, "w").write("\n".join(lines))


for corner in CORNERS:
    text = kit_library(corner)
    write_liberty(f"{args.out}/link_phy_{corner}.lib", "link_phy", corner, phy, "ck_link",
                  phy_width * PHY_DEPTH_UM, LINK_OUTPUT_DELAY, LINK_INPUT_DELAY, text)
    write_liberty(f"{args.out}/tsv_array_{corner}.lib", "tsv_array", corner, array, "tsv_ck",
                  vault_width * ARRAY_DEPTH_UM, TSV_OUTPUT_DELAY, TSV_INPUT_DELAY, text)
    print(f"{corner} output transition {driver_transition(text)} ps")

# PLACEMENT
print(f"link_phy {um(phy_width)} x {um(PHY_DEPTH_UM)} um, {len(phy)} pins")
print(f"tsv_array {um(vault_width)} x {um(ARRAY_DEPTH_UM)} um, {len(array)} pins")
for instance, x, y, orientation in placements:
    print(f"{instance} at ({um(x)}, {um(y)}) {orientation} in the quadrant's coordinates")
