#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from splice_def import SpliceError, entries, read_lines, section  # noqa: E402

# TECHNOLOGY


def technology(path):
    """Layer order and the layers of each via of a technology LEF."""
    order, vias = [], {}
    via = None
    if not path:
        return order, vias
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                order.append(words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif via is not None and words[0] == "LAYER":
                vias[via].append(words[1].rstrip(";"))
            elif via is not None and words[0] == "END" and words[1:] == [via]:
                via = None
    return order, vias


def block_vias(lines, path):
    vias = {}
    try:
        start, end = section(lines, "VIAS", path)
    except SpliceError:
        return vias
    for name, (first, last) in entries(lines, start, end).items():
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", "".join(lines[first:last]))
        if match:
            vias[name] = list(match.groups())
    return vias


# DEF WIRING

WIRE_TYPES = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
STATEMENT_WORDS = {"SHAPE", "MASK", "STYLE"}


def split_entry(text):
    """Connections, other attributes and wiring statements of a net entry."""
    body = re.sub(r"^\s*- \S+", "", text, count=1).rstrip().rstrip(";")
    tokens = re.findall(r"\(|\)|[^\s()]+", body)
    connections, attributes, statements = [], [], []
    statement = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            index = close + 1
            if statement is None:
                connections.append(" ".join(values))
                continue
            if statement[-1] == "RECT":
                statement.append("(" + " ".join(values) + ")")
                continue
            point = [last[i] if value == "*" and last else value for i, value in enumerate(values[:2])]
            last = point
            statement.append("(" + " ".join(point + values[2:]) + ")")
            continue
        if token == "+" and index + 1 < len(tokens):
            word = tokens[index + 1]
            if word in WIRE_TYPES:
                statement = [word, tokens[index + 2]]
                statements.append(statement)
                last = None
                index += 3
            elif word in STATEMENT_WORDS and statement is not None:
                statement.extend([word, tokens[index + 2]])
                index += 3
            else:
                statement = None
                attributes.append(f"{word} {tokens[index + 2]}" if index + 2 < len(tokens) else word)
                index += 3
            continue
        if token == "NEW" and statements:
            statement = [statements[-1][0], tokens[index + 1]]
            statements.append(statement)
            last = None
            index += 2
            continue
        if statement is not None:
            statement.append(token)
        index += 1
    return sorted(connections), sorted(attributes), sorted(" ".join(item) for item in statements)


def wiring_layers(statements, vias):
    layers = set()
    for statement in statements:
        words = statement.split()
        points = sum(word.startswith("(") for word in words)
        if points > 1 or "RECT" in words:
            layers.add(words[1])
        for word in words[2:]:
            if word in vias:
                layers.update(vias[word])
    return layers


# COMPARISON


def components(lines, path):
    start, end = section(lines, "COMPONENTS", path)
    found = {}
    for name, (first, last) in entries(lines, start, end).items():
        text = "".join(lines[first:last])
        master = text.split()[2]
        match = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", text)
        found[name] = (master, match.groups() if match else None)
    return found


def net_table(lines, name, path):
    start, end = section(lines, name, path)
    return {net: "".join(lines[first:last]) for net, (first, last) in entries(lines, start, end).items()}


def outside_sections(lines, path):
    kept = []
    spans = []
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        try:
            spans.append(section(lines, name, path))
        except SpliceError:
            pass
    inside = set()
    for start, end in spans:
        inside.update(range(start, end + 1))
    for index, line in enumerate(lines):
        if index not in inside:
            kept.append(line)
    return kept


def compare(base_path, eco_path, lef):
    base = read_lines(base_path)
    eco = read_lines(eco_path)
    order, vias = technology(lef)
    vias.update(block_vias(base, base_path))
    vias.update(block_vias(eco, eco_path))
    report = {}

    base_components = components(base, base_path)
    eco_components = components(eco, eco_path)
    report["added"] = sorted(set(eco_components) - set(base_components))
    report["removed"] = sorted(set(base_components) - set(eco_components))
    common = set(base_components) & set(eco_components)
    report["resized"] = sorted(name for name in common if base_components[name][0] != eco_components[name][0])
    report["moved"] = sorted(name for name in common if base_components[name][1] != eco_components[name][1])
    report["components"] = (len(base_components), len(eco_components))

    base_pins = net_table(base, "PINS", base_path)
    eco_pins = net_table(eco, "PINS", eco_path)
    report["pins"] = sorted(name for name in set(base_pins) | set(eco_pins) if base_pins.get(name) != eco_pins.get(name))

    outside_base = outside_sections(base, base_path)
    outside_eco = outside_sections(eco, eco_path)
    report["other"] = sorted({line.split()[0] for line in set(outside_base) ^ set(outside_eco) if line.split()})

    rows = []
    for kind in ("SPECIALNETS", "NETS"):
        base_nets = net_table(base, kind, base_path)
        eco_nets = net_table(eco, kind, eco_path)
        for name in sorted(set(base_nets) | set(eco_nets)):
            if base_nets.get(name) == eco_nets.get(name):
                continue
            if name not in base_nets or name not in eco_nets:
                text = base_nets.get(name) or eco_nets.get(name)
                layers = wiring_layers(split_entry(text)[2], vias)
                rows.append((kind, name, "added" if name in eco_nets else "removed",
                             layers if name in base_nets else set(), layers if name in eco_nets else set()))
                continue
            base_connections, base_attributes, base_wiring = split_entry(base_nets[name])
            eco_connections, eco_attributes, eco_wiring = split_entry(eco_nets[name])
            changes = []
            if base_connections != eco_connections:
                changes.append("connections")
            if base_attributes != eco_attributes:
                changes.append("attributes")
            if base_wiring != eco_wiring:
                changes.append("wiring")
            if not changes:
                continue
            changed = set(base_wiring) ^ set(eco_wiring)
            rows.append((kind, name, " ".join(changes),
                         wiring_layers([item for item in base_wiring if item in changed], vias),
                         wiring_layers([item for item in eco_wiring if item in changed], vias)))
    report["nets"] = rows
    report["order"] = order
    return report


def layer_text(layers, order):
    rank = {name: index for index, name in enumerate(order)}
    return " ".join(sorted(layers, key=lambda name: (rank.get(name, len(rank)), name))) or "-"


def print_report(report, out=sys.stdout):
    order = report["order"]
    base_count, eco_count = report["components"]
    print(f"components: {base_count:,} in the base, {eco_count:,} in the ECO; {len(report['added'])} added, "
          f"{len(report['removed'])} removed, {len(report['moved'])} moved, {len(report['resized'])} resized", file=out)
    for kind in ("added", "removed", "moved", "resized"):
        for name in report[kind][:50]:
            print(f"  {kind} {name}", file=out)
    print(f"pins that differ: {len(report['pins'])} {' '.join(report['pins'][:20])}", file=out)
    print(f"other statements that differ: {' '.join(report['other']) or 'none'}", file=out)
    rows = report["nets"]
    print("", file=out)
    print(f"nets that differ: {len(rows)}", file=out)
    if rows:
        width = max(len(row[1]) for row in rows)
        print(f"  {'net':{width}}  {'what differs':24}  {'layers of the removed wiring':36}  layers of the new wiring",
              file=out)
        for kind, name, changes, base_layers, eco_layers in rows:
            label = changes if kind == "NETS" else f"{changes} (special)"
            print(f"  {name:{width}}  {label:24}  {layer_text(base_layers, order):36}  "
                  f"{layer_text(eco_layers, order)}", file=out)
    touched = set()
    for row in rows:
        touched |= row[3] | row[4]
    print(f"layers whose wiring differs: {layer_text(touched, order)}", file=out)
    untouched = [name for name in order if name not in touched]
    if order:
        print(f"layers whose wiring is unchanged: {' '.join(untouched)}", file=out)


def main():
    parser = argparse.ArgumentParser(
        description="Lists the nets, components and GDS layers that differ between a base layout and its ECO.")
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("--lef", help="technology LEF, for the layer order and the layers of its vias")
    parser.add_argument("--gds", nargs=2, metavar=("BASE_GDS", "ECO_GDS"), help="also compare the GDS files layer by layer")
    parser.add_argument("--layer-names", help="KLayout layer properties (.lyp) that name the GDS layers")
    parser.add_argument("--nets", help="file of the nets that may differ; any other difference then fails")
    arguments = parser.parse_args()

    try:
        report = compare(arguments.base_def, arguments.eco_def, arguments.lef)
    except SpliceError as error:
        sys.exit(f"compare: {error}")
    print_report(report)

    if arguments.gds:
        import layer_diff
        print("")
        layer_diff.print_report(*layer_diff.compare(*arguments.gds, layer_diff.layer_names(arguments.layer_names)))

    if arguments.nets:
        with open(arguments.nets) as stream:
            allowed = {line.strip() for line in stream if line.strip()}
        faults = [f"net {row[1]}" for row in report["nets"] if row[1] not in allowed]
        faults += [f"component {name} {kind}" for kind in ("added", "removed", "moved", "resized")
                   for name in report[kind]]
        faults += [f"pin {name}" for name in report["pins"]]
        faults += [f"statement {word}" for word in report["other"]]
        if faults:
            sys.exit(f"compare: {len(faults)} differences beyond the listed nets: {', '.join(faults[:20])}")


if __name__ == "__main__":
    main()
