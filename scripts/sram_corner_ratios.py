import os
import re
import sys

pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
sram_dir = f"{pdk}/sky130A/libs.ref/sky130_sram_macros/lib"
cell_dir = f"{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib"
older_macro = "sram_1rw1r_32_256_8_sky130"

# The older macro's views against its TT_1p8V_25C view
SRAM_VIEWS = ["SS_1p8V_25C", "FF_1p8V_25C", "TT_1p7V_25C", "TT_1p9V_25C", "TT_1p8V_0C", "TT_1p8V_100C"]

# Cell corners against tt_025C_1v80
CELL_CORNERS = ["ss_100C_1v60", "ff_n40C_1v95", "tt_100C_1v80", "ss_n40C_1v60", "ss_n40C_1v76", "ff_n40C_1v76"]

# Cell arcs: cell, output or checked pin, related pin, kind
CELL_ARCS = [
    ("dfxtp_1", "Q", "CLK", "delay"),
    ("inv_2", "Y", "A", "delay"),
    ("buf_2", "X", "A", "delay"),
    ("nand2_1", "Y", "A", "delay"),
    ("nor2_1", "Y", "A", "delay"),
    ("clkbuf_4", "X", "A", "delay"),
    ("dfxtp_1", "D", "CLK", "setup_rising"),
]

# Mid-table point for every cell arc (ns, pF), inside every table's range
SLEW = 0.1225
LOAD = 0.009
CHECK_SLEW = 0.1225


# LIBERTY READING

def fail(message):
    print(f"FAIL corner ratios: {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError:
        fail(f"cannot read {path}")


def group_body(text, start):
    """Text between the brace that opens at or after start and its match."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    fail("unbalanced braces")


def groups(text, kind, name=None):
    """Groups of a kind anywhere in text, nested ones included, as (name, body)."""
    found = []
    for match in re.finditer(r"\b" + kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text):
        if name is None or match.group(1) == name:
            found.append((match.group(1), group_body(text, match.start())))
    return found


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def indices(body):
    index_1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
    index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body)
    return (numbers(index_1.group(1)) if index_1 else [0.0]), (numbers(index_2.group(1)) if index_2 else [0.0])


def templates(text):
    return {name: indices(body) for name, body in groups(text, "lu_table_template")}


def table(body, kind, shapes):
    """The (index_1, index_2, rows) of a table group such as cell_rise. A table
    without indices of its own takes its template's."""
    match = re.search(kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", body)
    if not match:
        return None
    inner = group_body(body, match.start())
    values = re.search(r"values\s*\((.*?)\)\s*;", inner, re.S)
    if not values:
        return None
    first, second = indices(inner)
    if "index_1" not in inner and match.group(1) in shapes:
        first, second = shapes[match.group(1)]
    flat = numbers(values.group(1))
    if len(flat) != len(first) * len(second):
        return None
    rows = [flat[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
    return first, second, rows


def interpolate(entry, x, y):
    first, second, rows = entry

    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        low = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= value) - 1))
        return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])

    low_1, high_1, weight_1 = bracket(first, x)
    low_2, high_2, weight_2 = bracket(second, y)
    top = rows[low_1][low_2] * (1 - weight_2) + rows[low_1][high_2] * weight_2
    bottom = rows[high_1][low_2] * (1 - weight_2) + rows[high_1][high_2] * weight_2
    return top * (1 - weight_1) + bottom * weight_1


def timing_arcs(cell_body, pin_name, related, timing_type):
    """The timing groups of a pin whose related pin and type match."""
    found = []
    for name, body in groups(cell_body, "pin"):
        if pin_name != re.sub(r"\[.*", "", name):
            continue
        for _, timing in groups(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", timing)
            pin = re.search(r"related_pin\s*:\s*\"?(\w+)", timing)
            if pin and pin.group(1) == related and (kind.group(1) if kind else "combinational") in timing_type:
                found.append(timing)
    return found


# THE OLDER MACRO

def sram_figures(view):
    text = read(f"{sram_dir}/{older_macro}_{view}.lib")
    cells = groups(text, "cell", older_macro)
    if not cells:
        fail(f"no cell {older_macro} in its {view} view")
    body = cells[0][1]
    shapes = templates(text)
    figures = {}
    delays = [table(arc, "cell_rise", shapes) for arc in timing_arcs(body, "dout0", "clk0", ["falling_edge", "rising_edge"])]
    setups = [table(arc, "rise_constraint", shapes) for arc in timing_arcs(body, "addr0", "clk0", ["setup_rising"])]
    holds = [table(arc, "rise_constraint", shapes) for arc in timing_arcs(body, "addr0", "clk0", ["hold_rising"])]
    if not delays or not setups or not holds or None in delays + setups + holds:
        fail(f"no clock-to-output, setup or hold table on the {view} view")
    figures["clock to output, least load"] = delays[0][2][0][0]
    figures["clock to output, largest load"] = delays[0][2][-1][-1]
    figures["setup"] = setups[0][2][0][0]
    figures["hold"] = holds[0][2][0][0]
    return figures


# STANDARD CELLS

def cell_figures(corner):
    text = read(f"{cell_dir}/sky130_fd_sc_hd__{corner}.lib")
    shapes = templates(text)
    figures = {}
    for cell, pin, related, kind in CELL_ARCS:
        cells = groups(text, "cell", f"sky130_fd_sc_hd__{cell}")
        if not cells:
            fail(f"no cell {cell} at {corner}")
        body = cells[0][1]
        if kind == "delay":
            arcs = timing_arcs(body, pin, related, ["combinational", "rising_edge", "combinational_rise"])
            entries = [table(arc, edge, shapes) for arc in arcs for edge in ("cell_rise", "cell_fall")]
            label = f"{cell} {related} to {pin}"
            point = (SLEW, LOAD)
        else:
            arcs = timing_arcs(body, pin, related, [kind])
            entries = [table(arc, edge, shapes) for arc in arcs for edge in ("rise_constraint", "fall_constraint")]
            label = f"{cell} {pin} {kind.split('_')[0]}"
            point = (CHECK_SLEW, CHECK_SLEW)
        entries = [entry for entry in entries if entry]
        if not entries:
            fail(f"no table for {label} at {corner}")
        figures[label] = sum(interpolate(entry, *point) for entry in entries) / len(entries)
    return figures


# RATIOS

def ratios(title, reference_name, reference, others):
    print(title)
    print(f"  {'figure':36s} {reference_name:>14s}" + "".join(f" {name:>14s}" for name in others))
    for label, base in reference.items():
        line = f"  {label:36s} {base:14.4f}"
        for figures in others.values():
            value = figures[label]
            line += f" {value / base:14.3f}" if base else f" {value:14.4f}"
        print(line)
    print()


sram = {view: sram_figures(view) for view in SRAM_VIEWS}
ratios(f"{older_macro}: figure at TT_1p8V_25C (ns), then each view's ratio to it",
       "TT_1p8V_25C", sram_figures("TT_1p8V_25C"), sram)

cells = {corner: cell_figures(corner) for corner in CELL_CORNERS}
ratios(f"sky130_fd_sc_hd at {SLEW} ns in and {LOAD} pF out (checks at {CHECK_SLEW} ns on both pins): "
       "figure at tt_025C_1v80 (ns), then each corner's ratio to it",
       "tt_025C_1v80", cell_figures("tt_025C_1v80"), cells)
